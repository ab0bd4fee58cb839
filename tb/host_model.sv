package host_net_pkg;

  typedef byte unsigned bytes_t[$];
  typedef int unsigned words_t[$];

  localparam shortint unsigned DEVICE_PORT = 16'h5254;
  localparam shortint unsigned MAGIC = 16'h5A54;
  localparam byte unsigned VERSION = 8'd1;
  localparam int WORDS_PER_PACKET = 361;

  // packet kinds
  localparam byte unsigned OPEN = 8'h01;
  localparam byte unsigned REQUEST = 8'h02;
  localparam byte unsigned READOUT = 8'h03;
  localparam byte unsigned EVACK = 8'h04;
  localparam byte unsigned KEEPALIVE = 8'h05;
  localparam byte unsigned OPENED = 8'h81;
  localparam byte unsigned RESPONSE = 8'h82;
  localparam byte unsigned DATA = 8'h84;
  localparam byte unsigned EVENT = 8'h85;
  localparam byte unsigned ALIVE = 8'h86;

  // statuses
  localparam byte unsigned ST_OK = 8'd0;
  localparam byte unsigned ST_BUSY = 8'd1;
  localparam byte unsigned ST_BAD_ADDRESS = 8'd2;
  localparam byte unsigned ST_DOMAIN_IN_RESET = 8'd3;
  localparam byte unsigned ST_SESSION = 8'd4;
  localparam byte unsigned ST_NO_RECORD = 8'd5;
  // not on the wire, returned by the host model when no answer came
  localparam byte unsigned ST_TIMEOUT = 8'hFF;

  // event codes
  localparam byte unsigned EV_TRIGGER = 8'd1;
  localparam byte unsigned EV_CLOCK_LOST = 8'd2;
  localparam byte unsigned EV_CLOCK_RETURNED = 8'd3;
  localparam byte unsigned EV_OVERFLOW = 8'd4;
  localparam byte unsigned EV_RECORD_CLOSED = 8'd5;

  function automatic int payload_bytes(input byte unsigned kind);
    case (kind)
      OPEN, EVACK, KEEPALIVE, ALIVE: return 16;
      OPENED: return 20;
      RESPONSE: return 24;
      REQUEST, READOUT: return 28;
      EVENT: return 32;
      default: return -1;
    endcase
  endfunction

  function automatic string kind_name(input byte unsigned kind);
    case (kind)
      OPEN: return "OPEN";
      REQUEST: return "REQUEST";
      READOUT: return "READOUT";
      EVACK: return "EVACK";
      KEEPALIVE: return "KEEPALIVE";
      OPENED: return "OPENED";
      RESPONSE: return "RESPONSE";
      DATA: return "DATA";
      EVENT: return "EVENT";
      ALIVE: return "ALIVE";
      default: return $sformatf("kind 0x%02x", kind);
    endcase
  endfunction

  class host_packet;
    byte unsigned kind;
    int unsigned nonce;
    int unsigned count;
    int unsigned seq;
    int unsigned epoch;
    byte unsigned op;
    int unsigned address;
    int unsigned data;
    byte unsigned status;
    byte unsigned rejected;
    int unsigned record;
    int unsigned first;
    int unsigned packets;
    int unsigned index;
    int word_count;
    words_t words;
    byte unsigned code;
    byte unsigned band;
    shortint unsigned channel;
    longint unsigned timestamp;
    logic [47:0] peer_mac;
    logic [31:0] peer_ip;
    shortint unsigned peer_port;
    realtime arrival;

    function string describe();
      string text;
      text = $sformatf("%s nonce %0d count %0d seq %0d", kind_name(kind), nonce, count, seq);
      case (kind)
        OPENED: text = {text, $sformatf(" epoch %0d", epoch)};
        REQUEST: text = {text, $sformatf(" op %0d address 0x%06x data 0x%08x", op, address, data)};
        RESPONSE: text = {text, $sformatf(" status %0d rejected 0x%02x data 0x%08x", status, rejected, data)};
        READOUT: text = {text, $sformatf(" record %0d first %0d packets %0d", record, first, packets)};
        DATA: text = {text, $sformatf(" record %0d index %0d status %0d words %0d", record, index, status,
                                      word_count)};
        EVENT: text = {text, $sformatf(" code %0d band %0d channel %0d record %0d timestamp %0d", code, band,
                                       channel, record, timestamp)};
        default: ;
      endcase
      return text;
    endfunction
  endclass

  // frames on the wire between the phy model and the host model, without preamble and fcs
  class net_frame;
    bytes_t data;
    bit bad_fcs;
    int cut_to;
    int error_at = -1;
    int gap_bytes = 12;
    realtime start_time;
    realtime end_time;
  endclass

  net_frame to_device[$];
  net_frame from_device[$];

  function automatic void put_be(ref bytes_t buffer, input longint unsigned value, input int size);
    for (int i = size - 1; i >= 0; i--) buffer.push_back(byte'(value >> (8 * i)));
  endfunction

  function automatic longint unsigned get_be(const ref bytes_t buffer, input int offset, input int size);
    longint unsigned value = 0;
    for (int i = 0; i < size; i++) value = (value << 8) | buffer[offset + i];
    return value;
  endfunction

  function automatic int unsigned crc32(const ref bytes_t buffer, input int first, input int length);
    int unsigned crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + length; i++) begin
      crc ^= buffer[i];
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic shortint unsigned ones_sum(const ref bytes_t buffer, input int first, input int length,
                                                input int unsigned start);
    int unsigned sum = start;
    for (int i = 0; i < length; i += 2) begin
      sum += {buffer[first + i], (i + 1 < length) ? buffer[first + i + 1] : 8'h00};
      sum = (sum & 32'hFFFF) + (sum >> 16);
    end
    return shortint'(sum);
  endfunction

  // payload of a host protocol packet
  function automatic bytes_t encode(host_packet packet);
    bytes_t buffer;
    put_be(buffer, MAGIC, 2);
    put_be(buffer, VERSION, 1);
    put_be(buffer, packet.kind, 1);
    put_be(buffer, packet.nonce, 4);
    put_be(buffer, packet.count, 4);
    put_be(buffer, packet.seq, 4);
    case (packet.kind)
      REQUEST: begin
        put_be(buffer, packet.op, 1);
        put_be(buffer, 0, 3);
        put_be(buffer, packet.address, 4);
        put_be(buffer, packet.data, 4);
      end
      READOUT: begin
        put_be(buffer, packet.record, 4);
        put_be(buffer, packet.first, 4);
        put_be(buffer, packet.packets, 4);
      end
      default: ;
    endcase
    return buffer;
  endfunction

  // empty when the payload is well formed
  function automatic string decode(const ref bytes_t buffer, input int offset, input int length,
                                   host_packet packet);
    int expected;
    if (length < 16) return "payload shorter than the header";
    if (get_be(buffer, offset, 2) != MAGIC) return "bad magic";
    if (buffer[offset + 2] != VERSION) return "bad version";
    packet.kind = buffer[offset + 3];
    packet.nonce = int'(get_be(buffer, offset + 4, 4));
    packet.count = int'(get_be(buffer, offset + 8, 4));
    packet.seq = int'(get_be(buffer, offset + 12, 4));
    expected = payload_bytes(packet.kind);
    if (packet.kind == DATA) begin
      if (length < 28) return "DATA shorter than 28 bytes";
      packet.record = int'(get_be(buffer, offset + 16, 4));
      packet.index = int'(get_be(buffer, offset + 20, 4));
      packet.status = buffer[offset + 24];
      packet.word_count = int'(get_be(buffer, offset + 26, 2));
      if (packet.word_count > WORDS_PER_PACKET) return "DATA with more than 361 words";
      if (length != 28 + 4 * packet.word_count) return "DATA length does not match its word count";
      packet.words.delete();
      for (int i = 0; i < packet.word_count; i++)
        packet.words.push_back(int'(get_be(buffer, offset + 28 + 4 * i, 4)));
      return "";
    end
    if (expected < 0) return $sformatf("unknown kind 0x%02x", packet.kind);
    if (length != expected) return $sformatf("%s of %0d bytes", kind_name(packet.kind), length);
    case (packet.kind)
      OPENED: packet.epoch = int'(get_be(buffer, offset + 16, 4));
      RESPONSE: begin
        packet.status = buffer[offset + 16];
        packet.rejected = buffer[offset + 17];
        packet.data = int'(get_be(buffer, offset + 20, 4));
        if (get_be(buffer, offset + 18, 2) != 0) return "RESPONSE reserved bytes not 0";
      end
      EVENT: begin
        packet.code = buffer[offset + 16];
        packet.band = buffer[offset + 17];
        packet.channel = shortint'(get_be(buffer, offset + 18, 2));
        packet.record = int'(get_be(buffer, offset + 20, 4));
        packet.timestamp = get_be(buffer, offset + 24, 8);
      end
      REQUEST: begin
        packet.op = buffer[offset + 16];
        packet.address = int'(get_be(buffer, offset + 20, 4));
        packet.data = int'(get_be(buffer, offset + 24, 4));
      end
      READOUT: begin
        packet.record = int'(get_be(buffer, offset + 16, 4));
        packet.first = int'(get_be(buffer, offset + 20, 4));
        packet.packets = int'(get_be(buffer, offset + 24, 4));
      end
      default: ;
    endcase
    return "";
  endfunction

  // ethernet, ipv4 and udp around a payload, padded to 60 bytes
  function automatic bytes_t udp_frame(input logic [47:0] dst_mac, input logic [47:0] src_mac,
                                       input logic [31:0] src_ip, input logic [31:0] dst_ip,
                                       input shortint unsigned src_port, input shortint unsigned dst_port,
                                       const ref bytes_t payload, input shortint unsigned ip_id);
    bytes_t frame;
    shortint unsigned checksum;
    int unsigned pseudo;
    put_be(frame, dst_mac, 6);
    put_be(frame, src_mac, 6);
    put_be(frame, 16'h0800, 2);

    put_be(frame, 8'h45, 1);
    put_be(frame, 0, 1);
    put_be(frame, 28 + payload.size(), 2);
    put_be(frame, ip_id, 2);
    put_be(frame, 16'h4000, 2);
    put_be(frame, 64, 1);
    put_be(frame, 17, 1);
    put_be(frame, 0, 2);
    put_be(frame, src_ip, 4);
    put_be(frame, dst_ip, 4);
    checksum = ~ones_sum(frame, 14, 20, 0);
    frame[24] = checksum[15:8];
    frame[25] = checksum[7:0];

    put_be(frame, src_port, 2);
    put_be(frame, dst_port, 2);
    put_be(frame, 8 + payload.size(), 2);
    put_be(frame, 0, 2);
    foreach (payload[i]) frame.push_back(payload[i]);
    pseudo = src_ip[31:16] + src_ip[15:0] + dst_ip[31:16] + dst_ip[15:0] + 17 + 8 + payload.size();
    checksum = ~ones_sum(frame, 34, 8 + payload.size(), pseudo);
    if (checksum == 0) checksum = 16'hFFFF;
    frame[40] = checksum[15:8];
    frame[41] = checksum[7:0];

    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  // header checks of a frame from the device, empty when good
  function automatic string check_udp(const ref bytes_t frame, output int payload_offset,
                                      output int payload_length);
    int ip_length;
    int udp_length;
    int unsigned pseudo;
    payload_offset = 42;
    payload_length = 0;
    if (frame.size() < 42) return "frame too short for udp";
    if (get_be(frame, 12, 2) != 16'h0800) return "not ipv4";
    if (frame[14] != 8'h45) return $sformatf("ip version and header length 0x%02x", frame[14]);
    if (ones_sum(frame, 14, 20, 0) != 16'hFFFF) return "ip header checksum";
    if (frame[23] != 17) return "not udp";
    if ((get_be(frame, 20, 2) & 16'h3FFF) != 0) return "fragmented";
    ip_length = int'(get_be(frame, 16, 2));
    if (ip_length < 28 || 14 + ip_length > frame.size()) return "ip total length";
    if (frame.size() > 60 && 14 + ip_length != frame.size()) return "frame longer than its ip packet";
    udp_length = int'(get_be(frame, 38, 2));
    if (udp_length != ip_length - 20) return "udp length";
    if (get_be(frame, 40, 2) != 0) begin
      pseudo = int'(get_be(frame, 26, 2)) + int'(get_be(frame, 28, 2)) + int'(get_be(frame, 30, 2))
             + int'(get_be(frame, 32, 2)) + 17 + udp_length;
      if (ones_sum(frame, 34, udp_length, pseudo) != 16'hFFFF) return "udp checksum";
    end
    payload_length = udp_length - 8;
    return "";
  endfunction

  function automatic bytes_t arp_frame(input bit reply, input logic [47:0] dst_mac,
                                       input logic [47:0] src_mac, input logic [31:0] src_ip,
                                       input logic [47:0] target_mac, input logic [31:0] target_ip);
    bytes_t frame;
    put_be(frame, dst_mac, 6);
    put_be(frame, src_mac, 6);
    put_be(frame, 16'h0806, 2);
    put_be(frame, 16'h0001, 2);
    put_be(frame, 16'h0800, 2);
    put_be(frame, 6, 1);
    put_be(frame, 4, 1);
    put_be(frame, reply ? 2 : 1, 2);
    put_be(frame, src_mac, 6);
    put_be(frame, src_ip, 4);
    put_be(frame, target_mac, 6);
    put_be(frame, target_ip, 4);
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

endpackage

module host_model #(
  parameter logic [47:0] HOST_MAC = 48'h02_00_5E_10_00_01,
  parameter logic [31:0] HOST_IP = {8'd192, 8'd168, 8'd10, 8'd1},
  parameter int HOST_PORT = 40_000,
  parameter logic [47:0] DEVICE_MAC = 48'h02_52_54_53_41_00,
  parameter logic [31:0] DEVICE_IP = {8'd192, 8'd168, 8'd10, 8'd10},
  parameter real REPEAT_NS = 50.0e6,
  parameter real READOUT_REPEAT_NS = 200.0e6,
  parameter real KEEPALIVE_NS = 1.0e9,
  parameter int REPEAT_LIMIT = 40,
  parameter int OUTSTANDING = 8
);

  import host_net_pkg::*;

  // session state
  int unsigned nonce = 0;
  int unsigned count = 0;
  bit established = 1'b0;
  bit opening = 1'b0;
  bit epoch_known = 1'b0;
  int unsigned epoch = 0;
  int unsigned event_expect = 1;
  int unsigned seq = 0;
  int unsigned tag = 0;
  bit waiting = 1'b0;
  host_packet answer;
  realtime last_sent = 0;

  // numbers of a request train, and the answers taken for them
  int unsigned train_first = 0;
  int unsigned train_count = 0;
  int train_repeats = 0;
  host_packet train_answers[int unsigned];

  // readout state
  int unsigned readout_record;
  bit readout_active = 1'b0;
  words_t readout_slots[int unsigned];
  int readout_end = -1;
  byte unsigned readout_status;
  realtime last_data = 0;

  // pacing of the DATA frames of the current readout, and other frames sent after its first
  int      readout_frames = 0;
  int      readout_others = 0;
  int      readout_events = 0;
  int      readout_tight = 0;
  longint  readout_bytes = 0;
  realtime readout_first_start = 0;
  realtime readout_last_end = 0;
  realtime readout_gap_sum = 0;
  realtime readout_gap_min = 0;
  realtime readout_gap_max = 0;

  // delivered events and what the model saw
  host_packet events[$];
  host_packet captured[$];
  bit raw_mode = 1'b0;
  bit attached = 1'b1;
  int violations = 0;
  int packets_sent = 0;
  int packets_received = 0;
  int data_received = 0;
  longint data_payload_bytes = 0;
  realtime data_first_start = 0;
  realtime data_last_end = 0;
  int alive_received = 0;
  int session_losses = 0;
  logic [47:0] arp_mac = '0;
  bit arp_seen = 1'b0;

  // impairments, in percent and nanoseconds
  int loss_percent = 0;
  int duplicate_percent = 0;
  int delay_percent = 0;
  real delay_max_ns = 0.0;
  int data_loss_percent = 0;
  bit keepalive_on = 1'b0;
  shortint unsigned ip_id = 0;

  function automatic void violation(input string what);
    violations++;
    if (violations <= 20) $display("FAIL %0t host model: %s", $time, what);
  endfunction

  task automatic set_impairments(input int loss, input int duplicate, input int delayed, input real max_ns);
    loss_percent = loss;
    duplicate_percent = duplicate;
    delay_percent = delayed;
    delay_max_ns = max_ns;
  endtask

  // one copy onto the wire, after its delay
  task automatic put_frame(net_frame frame, input real delay_ns);
    if (delay_ns > 0.0) #(delay_ns);
    frame.gap_bytes = 12;
    to_device.push_back(frame);
  endtask

  task automatic send_frame(input bytes_t data, input bit impaired);
    int copies;
    copies = 1;
    if (impaired && $urandom_range(99) < loss_percent) copies = 0;
    else if (impaired && $urandom_range(99) < duplicate_percent) copies = 2;
    for (int copy = 0; copy < copies; copy++) begin
      net_frame frame = new();
      real delay_ns;
      frame.data = data;
      delay_ns = 0.0;
      if (impaired && $urandom_range(99) < delay_percent)
        delay_ns = delay_max_ns * real'($urandom_range(1000)) / 1000.0;
      if (delay_ns > 0.0) begin
        fork
          put_frame(frame, delay_ns);
        join_none
      end else begin
        put_frame(frame, 0.0);
      end
    end
  endtask

  task automatic send_packet(host_packet packet, input bit impaired = 1'b1);
    bytes_t payload;
    payload = encode(packet);
    ip_id++;
    send_frame(udp_frame(DEVICE_MAC, HOST_MAC, HOST_IP, DEVICE_IP, 16'(HOST_PORT), DEVICE_PORT, payload, ip_id),
               impaired);
    packets_sent++;
    last_sent = $realtime;
  endtask

  function automatic host_packet header(input byte unsigned kind, input int unsigned packet_seq);
    host_packet packet = new();
    packet.kind = kind;
    packet.nonce = nonce;
    packet.count = (kind == OPEN) ? 0 : count;
    packet.seq = packet_seq;
    return packet;
  endfunction

  // acceptance rules
  function automatic bit mine(host_packet packet);
    return established && packet.nonce == nonce && packet.count == count;
  endfunction

  function automatic bit accept_opened(host_packet packet);
    if (established || packet.nonce != nonce) return 1'b0;
    if (epoch_known && packet.epoch < epoch) return 1'b0;
    if (!epoch_known || packet.epoch > epoch) begin
      epoch = packet.epoch;
      event_expect = packet.seq;
      epoch_known = 1'b1;
    end
    count = packet.count;
    seq = 0;
    established = 1'b1;
    return 1'b1;
  endfunction

  function automatic bit accept_response(host_packet packet);
    if (!mine(packet)) return 1'b0;
    if (packet.status == ST_SESSION) begin
      established = 1'b0;
      waiting = 1'b0;
      session_losses++;
      return 1'b0;
    end
    if (packet.seq - train_first < train_count) begin
      if (!train_answers.exists(packet.seq)) train_answers[packet.seq] = packet;
      return 1'b0;
    end
    if (waiting && packet.seq == seq) begin
      waiting = 1'b0;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit accept_data(host_packet packet);
    return mine(packet) && packet.seq == tag;
  endfunction

  // bit 1 deliver, bit 0 acknowledge
  function automatic bit [1:0] accept_event(host_packet packet);
    if (!mine(packet)) return 2'b00;
    if (packet.seq == event_expect) begin
      event_expect++;
      return 2'b11;
    end
    if (packet.seq < event_expect) return 2'b01;
    violation($sformatf("event %0d ahead of the expected %0d", packet.seq, event_expect));
    return 2'b00;
  endfunction

  function automatic host_packet next_request();
    seq++;
    waiting = 1'b1;
    return header(REQUEST, seq);
  endfunction

  function automatic host_packet next_readout(input int unsigned record);
    host_packet packet;
    tag++;
    packet = header(READOUT, tag);
    packet.record = record;
    return packet;
  endfunction

  function automatic void start_host(input int unsigned new_nonce);
    nonce = new_nonce;
    established = 1'b0;
    epoch_known = 1'b0;
    event_expect = 1;
    seq = 0;
    tag = 0;
    waiting = 1'b0;
  endfunction

  // receive side
  task automatic handle(host_packet packet);
    bit [1:0] verdict;
    packets_received++;
    if (raw_mode) begin
      captured.push_back(packet);
      return;
    end
    case (packet.kind)
      OPENED: if (opening) void'(accept_opened(packet));
      RESPONSE: if (accept_response(packet)) answer = packet;
      ALIVE: if (mine(packet)) alive_received++;
      DATA: begin
        data_received++;
        if (readout_active && accept_data(packet) && packet.record == readout_record) begin
          if (packet.status == ST_NO_RECORD) begin
            readout_status = ST_NO_RECORD;
            readout_end = 0;
          end else if (!readout_slots.exists(packet.index)) begin
            last_data = $realtime;
            readout_slots[packet.index] = packet.words;
            if (packet.word_count < WORDS_PER_PACKET) readout_end = int'(packet.index) + 1;
          end
        end
      end
      EVENT: begin
        verdict = accept_event(packet);
        if (verdict[1]) events.push_back(packet);
        if (verdict[0]) begin
          host_packet ack = header(EVACK, packet.seq);
          send_packet(ack);
        end
      end
      default: violation($sformatf("unexpected %s", kind_name(packet.kind)));
    endcase
  endtask

  task automatic receive_frame(net_frame frame);
    host_packet packet;
    string problem;
    int offset;
    int length;
    if (frame.data.size() < 14) begin
      violation("frame shorter than its ethernet header");
      return;
    end
    if (get_be(frame.data, 0, 6) != HOST_MAC && get_be(frame.data, 0, 6) != 48'hFFFF_FFFF_FFFF) begin
      violation($sformatf("frame for 0x%012x", get_be(frame.data, 0, 6)));
      return;
    end
    if (get_be(frame.data, 6, 6) != DEVICE_MAC)
      violation($sformatf("frame from 0x%012x", get_be(frame.data, 6, 6)));
    if (get_be(frame.data, 12, 2) == 16'h0806) begin
      if (frame.data.size() < 42 || get_be(frame.data, 20, 2) != 2 || get_be(frame.data, 28, 4) != DEVICE_IP
          || get_be(frame.data, 38, 4) != HOST_IP || get_be(frame.data, 32, 6) != HOST_MAC) begin
        violation("malformed arp reply");
      end else begin
        arp_mac = get_be(frame.data, 22, 6);
        arp_seen = 1'b1;
      end
      return;
    end
    problem = check_udp(frame.data, offset, length);
    if (problem == "") begin
      if (get_be(frame.data, 26, 4) != DEVICE_IP || get_be(frame.data, 30, 4) != HOST_IP)
        problem = "ip addresses";
      else if (get_be(frame.data, 34, 2) != DEVICE_PORT || get_be(frame.data, 36, 2) != HOST_PORT)
        problem = "udp ports";
    end
    if (problem != "") begin
      violation(problem);
      return;
    end
    packet = new();
    problem = decode(frame.data, offset, length, packet);
    if (problem != "") begin
      violation(problem);
      return;
    end
    packet.arrival = frame.end_time;
    if (packet.kind == DATA) begin
      if (data_payload_bytes == 0) data_first_start = frame.start_time;
      data_payload_bytes += length;
      data_last_end = frame.end_time;
    end
    if (readout_active && packet.kind == DATA) begin
      if (readout_frames == 0) begin
        readout_first_start = frame.start_time;
      end else begin
        realtime gap;
        gap = frame.start_time - readout_last_end;
        readout_gap_sum += gap;
        if (readout_frames == 1 || gap < readout_gap_min) readout_gap_min = gap;
        if (gap > readout_gap_max) readout_gap_max = gap;
        if (gap < 100.0) readout_tight++;
      end
      readout_frames++;
      readout_bytes += length;
      readout_last_end = frame.end_time;
    end else if (readout_active && readout_frames > 0) begin
      readout_others++;
      if (packet.kind == EVENT) readout_events++;
    end
    handle(packet);
  endtask

  task automatic deliver_later(net_frame frame, input real delay_ns);
    #(delay_ns);
    receive_frame(frame);
  endtask

  initial begin
    forever begin
      #8;
      while (attached && from_device.size() > 0) begin
        automatic net_frame frame = from_device.pop_front();
        automatic int copies = 1;
        automatic bit is_data = frame.data.size() > 46 && frame.data[45] == DATA;
        if ($urandom_range(99) < loss_percent) copies = 0;
        else if (is_data && $urandom_range(99) < data_loss_percent) copies = 0;
        else if ($urandom_range(99) < duplicate_percent) copies = 2;
        for (int copy = 0; copy < copies; copy++) begin
          if ($urandom_range(99) < delay_percent) begin
            automatic real delay_ns = delay_max_ns * real'($urandom_range(1000)) / 1000.0;
            fork
              deliver_later(frame, delay_ns);
            join_none
          end else begin
            receive_frame(frame);
          end
        end
      end
    end
  end

  // a keepalive learns of a session lost while idle
  initial begin
    forever begin
      #(KEEPALIVE_NS / 4.0);
      if (keepalive_on && established && $realtime - last_sent >= KEEPALIVE_NS)
        send_packet(header(KEEPALIVE, 0));
    end
  end

  // waits a timer period, and a readout as long as packets arrive
  task automatic wait_for_answer(input real limit_ns, input int what);
    realtime start = $realtime;
    while ($realtime - start < limit_ns || (what == 2 && $realtime - last_data < limit_ns)) begin
      #20;
      case (what)
        0: if (established) return;
        1: if (!waiting) return;
        2: if (readout_end >= 0 && readout_slots.num() >= readout_end) return;
        default: if (arp_seen) return;
      endcase
    end
  endtask

  task automatic open_session(output bit ok);
    if (nonce == 0) nonce = $urandom() | 32'd1;
    established = 1'b0;
    opening = 1'b1;
    for (int attempt = 0; attempt < REPEAT_LIMIT && !established; attempt++) begin
      send_packet(header(OPEN, 0));
      wait_for_answer(REPEAT_NS, 0);
    end
    opening = 1'b0;
    ok = established;
  endtask

  task automatic register_access(input bit write, input logic [23:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata, output byte unsigned status);
    host_packet request;
    bit ok;
    rdata = '0;
    status = ST_TIMEOUT;
    if (!established) begin
      open_session(ok);
      if (!ok) return;
    end
    request = next_request();
    request.op = write;
    request.address = 32'(address);
    request.data = write ? wdata : 32'd0;
    answer = null;
    for (int attempt = 0; attempt < REPEAT_LIMIT && waiting; attempt++) begin
      send_packet(request);
      wait_for_answer(REPEAT_NS, 1);
    end
    if (answer != null) begin
      status = answer.status;
      rdata = answer.data;
    end else if (!established) begin
      // the outcome is unknown but was executed at most once
      status = ST_SESSION;
      open_session(ok);
    end
    waiting = 1'b0;
  endtask

  // Requests sent back to back with up to OUTSTANDING numbers unanswered. The device drops every
  // number behind a lost request, so on the timer the train goes again from the oldest number
  // without an answer. An answer lost behind a later one leaves its request executed with an
  // unknown status, and that request is sent once more under a new number at the end, which
  // suits only requests that can be repeated in any order.
  task automatic request_train(input bit writes [$], input logic [23:0] addresses [$],
                               input logic [31:0] values [$], output byte unsigned statuses [$],
                               output logic [31:0] results [$]);
    int total, done, sent, reach, idle;
    int unsigned first;
    int again [$];
    realtime start;
    bit ok;
    total = addresses.size();
    statuses.delete();
    results.delete();
    for (int i = 0; i < total; i++) begin
      statuses.push_back(ST_TIMEOUT);
      results.push_back('0);
    end
    done = 0;
    sent = 0;
    reach = 0;
    idle = 0;
    first = seq + 1;
    waiting = 1'b0;
    while (done < total && idle < REPEAT_LIMIT) begin
      // a lost session numbers the rest of the train from 1 again
      if (!established) begin
        open_session(ok);
        if (!ok) break;
        first = seq + 1 - done;
        sent = done;
        reach = done;
      end
      train_first = first + done;
      train_count = total - done;

      while (sent < total && sent < done + OUTSTANDING) begin
        host_packet request;
        request = header(REQUEST, first + sent);
        request.op = writes[sent];
        request.address = 32'(addresses[sent]);
        request.data = writes[sent] ? values[sent] : 32'd0;
        send_packet(request);
        sent++;
      end
      if (sent > reach) reach = sent;

      start = $realtime;
      while (established && !train_answers.exists(first + done) && $realtime - start < REPEAT_NS) #20;
      if (!established) continue;
      if (train_answers.exists(first + done)) begin
        statuses[done] = train_answers[first + done].status;
        results[done] = train_answers[first + done].data;
        done++;
        idle = 0;
      end else begin
        bit later;
        later = 1'b0;
        for (int k = done + 1; k < sent; k++) later |= train_answers.exists(first + k);
        if (later) begin
          again.push_back(done);
          train_repeats++;
          done++;
        end else begin
          sent = done;
          idle++;
        end
      end
    end
    // the next request must not reuse a number sent here
    seq = first + reach - 1;
    train_count = 0;
    train_answers.delete();

    foreach (again[i]) begin
      int index;
      index = again[i];
      for (int attempt = 0; attempt < 3; attempt++) begin
        register_access(writes[index], addresses[index], values[index], results[index], statuses[index]);
        if (statuses[index] != ST_SESSION) break;
      end
    end
  endtask

  task automatic reg_write(input logic [23:0] address, input logic [31:0] wdata, output byte unsigned status);
    logic [31:0] unused;
    register_access(1'b1, address, wdata, unused, status);
  endtask

  task automatic reg_read(input logic [23:0] address, output logic [31:0] rdata, output byte unsigned status);
    register_access(1'b0, address, 32'd0, rdata, status);
  endtask

  // writes APPLY, repeating under new numbers while busy
  task automatic apply(output byte unsigned status);
    for (int attempt = 0; attempt < REPEAT_LIMIT; attempt++) begin
      reg_write(24'h01_0004, 32'd1, status);
      if (status != ST_BUSY) return;
      #(REPEAT_NS);
    end
  endtask

  // record words into words; the end comes from the record header unless expected_words is given
  task automatic readout(input int unsigned record, output words_t words, output byte unsigned status,
                         input int expected_words = 0);
    host_packet request;
    int missing;
    int total;
    bit ok;
    words.delete();
    status = ST_TIMEOUT;
    if (!established) begin
      open_session(ok);
      if (!ok) return;
    end
    request = next_readout(record);
    readout_record = record;
    readout_slots.delete();
    readout_end = -1;
    readout_status = ST_OK;
    readout_frames = 0;
    readout_others = 0;
    readout_events = 0;
    readout_tight = 0;
    readout_bytes = 0;
    readout_gap_sum = 0;
    readout_gap_max = 0;
    readout_active = 1'b1;
    missing = 0;
    for (int attempt = 0; attempt < REPEAT_LIMIT; attempt++) begin
      request.first = missing;
      request.packets = 0;
      send_packet(request);
      wait_for_answer(READOUT_REPEAT_NS, 2);

      // the header or the caller gives the length, a short packet ends the record otherwise
      if (expected_words > 0) total = expected_words;
      else if (readout_slots.exists(0) && readout_slots[0].size() >= 8 && readout_slots[0][0][31:24] == 8'd1)
        total = 8 + int'(readout_slots[0][5]) * $countones(readout_slots[0][4][31:16])
              + int'(readout_slots[0][6]);
      else total = -1;
      if (total >= 0) readout_end = (total + WORDS_PER_PACKET - 1) / WORDS_PER_PACKET;
      if (readout_status == ST_NO_RECORD) break;
      missing = 0;
      while (readout_slots.exists(missing)) missing++;
      if (readout_end >= 0 && missing >= readout_end) break;
    end
    readout_active = 1'b0;
    if (readout_status == ST_NO_RECORD) begin
      status = ST_NO_RECORD;
      return;
    end
    if (readout_end < 0 || missing < readout_end) return;
    for (int index = 0; index < readout_end; index++)
      foreach (readout_slots[index][i]) words.push_back(readout_slots[index][i]);
    status = ST_OK;
  endtask

  // oldest delivered event, opening a session first when none is open
  task automatic wait_event(output host_packet event_packet, input real limit_ns);
    realtime start = $realtime;
    bit ok;
    event_packet = null;
    while ($realtime - start < limit_ns) begin
      if (events.size() > 0) begin
        event_packet = events.pop_front();
        return;
      end
      if (!established) open_session(ok);
      #100;
    end
  endtask

  task automatic arp(output logic [47:0] mac, output bit ok);
    arp_seen = 1'b0;
    for (int attempt = 0; attempt < REPEAT_LIMIT && !arp_seen; attempt++) begin
      send_frame(arp_frame(1'b0, 48'hFFFF_FFFF_FFFF, HOST_MAC, HOST_IP, 48'h0, DEVICE_IP), 1'b1);
      wait_for_answer(REPEAT_NS, 3);
    end
    ok = arp_seen;
    mac = arp_mac;
  endtask

endmodule
