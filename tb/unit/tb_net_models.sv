module tb_net_models;

  import tb_pkg::*;
  import host_net_pkg::*;

  localparam logic [47:0] HOST_MAC = 48'h02_00_5E_10_00_01;
  localparam logic [47:0] DEVICE_MAC = 48'h02_52_54_53_41_00;
  localparam logic [31:0] HOST_IP = {8'd192, 8'd168, 8'd10, 8'd1};
  localparam logic [31:0] DEVICE_IP = {8'd192, 8'd168, 8'd10, 8'd10};
  localparam real REPEAT_NS = 20.0e3;

  // phy looped from its receive pins to its transmit pins
  logic       rxc;
  logic       rx_ctl;
  logic [3:0] rxd;
  logic       mdc = 1'b0;
  logic       mdio_drive = 1'b0;
  logic       mdio_out = 1'b1;
  wire        mdio;
  assign mdio = mdio_drive ? mdio_out : 1'bz;

  phy_model #(.TX_DELAY_NS(0.0)) u_phy (
    .rgmii_rxc    (rxc),
    .rgmii_rx_ctl (rx_ctl),
    .rgmii_rxd    (rxd),
    .rgmii_txc    (rxc),
    .rgmii_tx_ctl (rx_ctl),
    .rgmii_txd    (rxd),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_rst_n    (1'b1)
  );

  host_model #(
    .HOST_MAC          (HOST_MAC),
    .REPEAT_NS         (REPEAT_NS),
    .READOUT_REPEAT_NS (40.0e3),
    .KEEPALIVE_NS      (200.0e3)
  ) u_host ();

  bit corrupt;
  initial corrupt = plusarg_int("corrupt_expect", 0) != 0;

  // phy loop
  task automatic loop_frame(input int payload_length, input int gap, output net_frame back);
    bytes_t payload;
    net_frame frame = new();
    for (int i = 0; i < payload_length; i++) payload.push_back(byte'($urandom));
    frame.data = udp_frame(HOST_MAC, DEVICE_MAC, DEVICE_IP, HOST_IP, 16'h5254, 16'd40000, payload, 16'(gap));
    frame.gap_bytes = gap;
    to_device.push_back(frame);
    back = null;
    for (int wait_cycles = 0; wait_cycles < 4000 && from_device.size() == 0; wait_cycles++) #8;
    if (from_device.size() > 0) back = from_device.pop_front();
    check(back != null, $sformatf("looped frame of %0d payload bytes returned", payload_length));
    if (back != null) check(back.data == frame.data, $sformatf("looped frame of %0d payload bytes intact",
                                                               payload_length));
  endtask

  task automatic phy_loop();
    net_frame back;
    net_frame frame;
    int offset;
    int length;
    host_packet sent = new();
    host_packet decoded = new();
    bytes_t payload;
    string problem;
    int lengths[] = '{0, 1, 17, 18, 45, 46, 200, 1000, 1472};

    u_host.attached = 1'b0;
    foreach (lengths[i]) loop_frame(lengths[i], 12, back);

    // packet round trip
    sent.kind = REQUEST;
    sent.nonce = 32'hDEAD_0001;
    sent.count = 3;
    sent.seq = 32'hFFFF_FFFF;
    sent.op = 1;
    sent.address = 24'h01_1004;
    sent.data = 32'h1234_5678;
    payload = encode(sent);
    frame = new();
    frame.data = udp_frame(HOST_MAC, DEVICE_MAC, DEVICE_IP, HOST_IP, 16'h5254, 16'd40000, payload, 1);
    to_device.push_back(frame);
    #(2000);
    check(from_device.size() == 1, "request frame looped");
    if (from_device.size() > 0) begin
      back = from_device.pop_front();
      problem = check_udp(back.data, offset, length);
      check(problem == "", {"udp headers ", problem});
      problem = decode(back.data, offset, length, decoded);
      check(problem == "" && decoded.describe() == sent.describe(), {"request decoded ", decoded.describe()});
      if (corrupt) back.data[30] ^= 8'h01;
      check(check_udp(back.data, offset, length) == "", "ip header checksum of the looped frame");
    end

    // back-to-back frames at the minimum gap
    u_phy.tx_min_gap = 1 << 30;
    for (int i = 0; i < 4; i++) begin
      frame = new();
      payload.delete();
      for (int j = 0; j < 100; j++) payload.push_back(byte'(j));
      frame.data = udp_frame(HOST_MAC, DEVICE_MAC, DEVICE_IP, HOST_IP, 1, 2, payload, 16'(i));
      to_device.push_back(frame);
    end
    #(8 * 4 * 170);
    check(from_device.size() == 4, "four back-to-back frames looped");
    check(u_phy.tx_min_gap == 12, $sformatf("back-to-back gap %0d bytes", u_phy.tx_min_gap));
    from_device.delete();

    // the checker must see each impairment
    u_phy.quiet = 1'b1;
    frame = new();
    frame.data = udp_frame(HOST_MAC, DEVICE_MAC, DEVICE_IP, HOST_IP, 1, 2, payload, 9);
    frame.bad_fcs = 1'b1;
    to_device.push_back(frame);
    frame = new();
    frame.data = udp_frame(HOST_MAC, DEVICE_MAC, DEVICE_IP, HOST_IP, 1, 2, payload, 10);
    frame.cut_to = 40;
    frame.gap_bytes = 8;
    to_device.push_back(frame);
    frame = new();
    frame.data = udp_frame(HOST_MAC, DEVICE_MAC, DEVICE_IP, HOST_IP, 1, 2, payload, 11);
    to_device.push_back(frame);
    #(8 * 600);
    check(u_phy.tx_fcs_errors == 1, $sformatf("bad fcs seen %0d times", u_phy.tx_fcs_errors));
    check(u_phy.tx_short_frames == 1, $sformatf("runt seen %0d times", u_phy.tx_short_frames));
    check(u_phy.tx_gap_errors == 1, $sformatf("short gap seen %0d times", u_phy.tx_gap_errors));
    check(from_device.size() == 1, "only the good frame of three delivered");
    check(u_phy.tx_preamble_errors == 0, "preamble and sfd");
    from_device.delete();
    u_phy.quiet = 1'b0;
  endtask

  // management master of the bench
  task automatic mdio_bit(input logic value);
    mdio_drive = 1'b1;
    mdio_out = value;
    #(200);
    mdc = 1'b1;
    #(200);
    mdc = 1'b0;
  endtask

  task automatic mdio_frame(input logic [1:0] op, input logic [4:0] phy, input logic [4:0] register,
                            input logic [15:0] value, output logic [15:0] read_value);
    logic [13:0] head;
    head = {2'b01, op, phy, register};
    for (int i = 0; i < 32; i++) mdio_bit(1'b1);
    for (int i = 13; i >= 0; i--) mdio_bit(head[i]);
    if (op == 2'b01) begin
      mdio_bit(1'b1);
      mdio_bit(1'b0);
      for (int i = 15; i >= 0; i--) mdio_bit(value[i]);
      mdio_drive = 1'b0;
    end else begin
      mdio_drive = 1'b0;
      for (int i = 17; i >= 0; i--) begin
        #(200);
        mdc = 1'b1;
        if (i < 16) read_value[i] = mdio;
        if (i == 16) check(mdio === 1'b0, "mdio turnaround driven low");
        #(200);
        mdc = 1'b0;
      end
    end
    #(400);
  endtask

  task automatic mdio_test();
    logic [15:0] value;
    mdio_frame(2'b10, 5'd1, 5'd2, 16'h0, value);
    check(value == 16'h0052, $sformatf("phy identifier 0x%04x", value));
    mdio_frame(2'b01, 5'd1, 5'd4, 16'h01E1, value);
    mdio_frame(2'b01, 5'd7, 5'd4, 16'hFFFF, value);
    mdio_frame(2'b10, 5'd1, 5'd4, 16'h0, value);
    check(value == 16'h01E1, $sformatf("register 4 read back 0x%04x", value));
    check(u_phy.mdio_writes == 1 && u_phy.mdio_reads == 2 && u_phy.mdio_errors == 0,
          $sformatf("mdio writes %0d reads %0d errors %0d", u_phy.mdio_writes, u_phy.mdio_reads,
                    u_phy.mdio_errors));
  endtask

  // behavioural device for the host model, following "Host protocol"
  int unsigned dev_count = 0;
  int unsigned dev_epoch = 0;
  bit dev_open = 1'b0;
  int unsigned dev_nonce;
  int unsigned dev_last = 0;
  host_packet dev_stored;
  host_packet dev_events[$];
  int unsigned dev_event_base = 1;
  logic [31:0] dev_registers [int unsigned];
  int unsigned executed_data[$];
  int unsigned record_words[$];
  bit device_on = 1'b0;

  task automatic device_send(host_packet packet);
    bytes_t payload;
    net_frame frame = new();
    payload = encode(packet);
    if (packet.kind == DATA) begin
      put_be(payload, packet.record, 4);
      put_be(payload, packet.index, 4);
      put_be(payload, packet.status, 1);
      put_be(payload, 0, 1);
      put_be(payload, packet.words.size(), 2);
      foreach (packet.words[i]) put_be(payload, packet.words[i], 4);
    end else if (packet.kind == OPENED) begin
      put_be(payload, packet.epoch, 4);
    end else if (packet.kind == RESPONSE) begin
      put_be(payload, packet.status, 1);
      put_be(payload, packet.rejected, 1);
      put_be(payload, 0, 2);
      put_be(payload, packet.data, 4);
    end else if (packet.kind == EVENT) begin
      put_be(payload, packet.code, 1);
      put_be(payload, packet.band, 1);
      put_be(payload, packet.channel, 2);
      put_be(payload, packet.record, 4);
      put_be(payload, packet.timestamp, 8);
    end
    frame.data = udp_frame(HOST_MAC, DEVICE_MAC, DEVICE_IP, HOST_IP, 16'h5254, 16'd40000, payload, 0);
    from_device.push_back(frame);
  endtask

  function automatic host_packet reply(host_packet to, input byte unsigned kind);
    host_packet packet = new();
    packet.kind = kind;
    packet.nonce = to.nonce;
    packet.count = to.count;
    packet.seq = to.seq;
    return packet;
  endfunction

  task automatic device_receive(host_packet packet);
    host_packet answer;
    bit own;
    own = dev_open && packet.nonce == dev_nonce && packet.count == dev_count;
    if (packet.kind == OPEN) begin
      if (!(dev_open && packet.nonce == dev_nonce)) begin
        dev_count++;
        dev_open = 1'b1;
        dev_nonce = packet.nonce;
        dev_last = 0;
        dev_stored = null;
      end
      answer = reply(packet, OPENED);
      answer.count = dev_count;
      answer.seq = dev_event_base;
      answer.epoch = dev_epoch;
      device_send(answer);
    end else if (!own) begin
      answer = reply(packet, RESPONSE);
      answer.status = ST_SESSION;
      answer.rejected = packet.kind;
      device_send(answer);
    end else if (packet.kind == REQUEST) begin
      if (packet.seq == dev_last + 1) begin
        answer = reply(packet, RESPONSE);
        answer.status = ST_OK;
        if (packet.op == 1) begin
          dev_registers[packet.address] = packet.data;
          executed_data.push_back(packet.data);
        end else begin
          answer.data = dev_registers.exists(packet.address) ? dev_registers[packet.address] : 0;
        end
        dev_last = packet.seq;
        dev_stored = answer;
        device_send(answer);
      end else if (packet.seq == dev_last && dev_stored != null) begin
        device_send(dev_stored);
      end
    end else if (packet.kind == READOUT) begin
      int packets = (record_words.size() + WORDS_PER_PACKET - 1) / WORDS_PER_PACKET;
      int last = packet.packets == 0 ? packets : packet.first + packet.packets;
      for (int index = packet.first; index < last && index < packets; index++) begin
        answer = reply(packet, DATA);
        answer.record = packet.record;
        answer.index = index;
        answer.status = ST_OK;
        for (int i = index * WORDS_PER_PACKET; i < (index + 1) * WORDS_PER_PACKET && i < record_words.size(); i++)
          answer.words.push_back(record_words[i]);
        device_send(answer);
      end
    end else if (packet.kind == EVACK) begin
      if (dev_events.size() > 0 && packet.seq == dev_event_base) begin
        void'(dev_events.pop_front());
        dev_event_base++;
      end
    end else if (packet.kind == KEEPALIVE) begin
      device_send(reply(packet, ALIVE));
    end
  endtask

  initial begin
    forever begin
      #50;
      while (device_on && to_device.size() > 0) begin
        automatic net_frame frame = to_device.pop_front();
        automatic host_packet packet = new();
        int offset;
        int length;
        if (get_be(frame.data, 12, 2) == 16'h0806) begin
          frame.data = arp_frame(1'b1, HOST_MAC, DEVICE_MAC, DEVICE_IP, HOST_MAC, HOST_IP);
          from_device.push_back(frame);
          continue;
        end
        check(check_udp(frame.data, offset, length) == "", "host frame headers");
        if (decode(frame.data, offset, length, packet) == "") device_receive(packet);
      end
    end
  end

  initial begin
    forever begin
      #(REPEAT_NS);
      if (device_on && dev_open && dev_events.size() > 0) begin
        automatic host_packet packet = dev_events[0];
        packet.nonce = dev_nonce;
        packet.count = dev_count;
        packet.seq = dev_event_base;
        device_send(packet);
      end
    end
  end

  task automatic raise(input byte unsigned code, input int unsigned record);
    host_packet packet = new();
    packet.kind = EVENT;
    packet.code = code;
    packet.band = 8'hFF;
    packet.record = record;
    dev_events.push_back(packet);
  endtask

  task automatic host_test();
    byte unsigned status;
    logic [31:0] value;
    words_t words;
    host_packet event_packet;
    bit ok;
    logic [47:0] mac;

    u_phy.rx_enable = 1'b0;
    u_host.attached = 1'b1;
    device_on = 1'b1;

    u_host.arp(mac, ok);
    check(ok && mac == DEVICE_MAC, "arp reply taken");

    // requests over a lossy network execute once and in order
    u_host.open_session(ok);
    check(ok && u_host.count == 1, "session opened");
    u_host.set_impairments(20, 20, 30, 3.0 * REPEAT_NS);
    for (int i = 1; i <= 40; i++) begin
      u_host.reg_write(24'h01_1008, 32'(i), status);
      check(status == ST_OK, $sformatf("write %0d status %0d", i, status));
    end
    u_host.reg_read(24'h01_1008, value, status);
    check(status == ST_OK && value == 40, $sformatf("read back %0d", value));
    check(executed_data.size() == 40, $sformatf("%0d writes executed for 40", executed_data.size()));
    foreach (executed_data[i]) if (executed_data[i] != i + 1) begin
      check(1'b0, $sformatf("execution %0d wrote %0d", i, executed_data[i]));
      break;
    end

    // readout with lost data packets
    u_host.set_impairments(0, 10, 20, REPEAT_NS);
    u_host.data_loss_percent = 30;
    record_words.delete();
    record_words = '{32'h0100_0000, 7, 0, 1234, 32'h0001_0000, 300, 600, 0};
    for (int i = 0; i < 900; i++) record_words.push_back(32'(i * 7 + 1));
    u_host.readout(7, words, status);
    check(status == ST_OK && words.size() == record_words.size(),
          $sformatf("readout status %0d, %0d words", status, words.size()));
    check(words == record_words, "readout words");
    u_host.data_loss_percent = 0;

    // events repeated until acknowledged
    raise(EV_TRIGGER, 3);
    raise(EV_CLOCK_LOST, 0);
    raise(EV_OVERFLOW, 0);
    for (int i = 0; i < 3; i++) begin
      u_host.wait_event(event_packet, 40.0 * REPEAT_NS);
      check(event_packet != null && event_packet.seq == i + 1, $sformatf("event %0d delivered", i + 1));
    end
    #(10.0 * REPEAT_NS);
    check(dev_events.size() == 0 && u_host.events.size() == 0, "every event acknowledged once");

    // control reset and a new session
    u_host.set_impairments(0, 0, 0, 0.0);
    dev_open = 1'b0;
    dev_count++;
    dev_epoch++;
    dev_event_base = 1;
    u_host.reg_write(24'h01_1008, 32'd99, status);
    check(status == ST_SESSION && u_host.established && u_host.count == 3,
          $sformatf("session lost and reopened, status %0d count %0d", status, u_host.count));
    u_host.reg_write(24'h01_1008, 32'd100, status);
    check(status == ST_OK && dev_last == 1, "numbering restarted at 1");
    check(u_host.violations == 0, $sformatf("host model violations %0d", u_host.violations));
  endtask

  initial begin
    void'($urandom(plusarg_int("seed", 1)));
    #(100);
    phy_loop();
    mdio_test();
    host_test();
    finish_report();
  end

  initial begin
    #(20.0e6);
    fail_setup("time-out");
    finish_report();
  end

endmodule
