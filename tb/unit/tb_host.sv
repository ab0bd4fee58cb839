module tb_host #(
  parameter int EVENT_REPEAT = 1250
);

  import tb_pkg::*;
  import host_net_pkg::*;

  localparam logic [47:0] DEVICE_MAC = 48'h02_52_54_53_41_00;
  localparam logic [31:0] DEVICE_IP = 32'hC0A8_0A0A;
  localparam logic [47:0] HOST_MAC = 48'h02_00_5E_10_00_01;
  localparam logic [31:0] HOST_IP = 32'hC0A8_0A01;
  localparam int HOST_PORT = 40_000;
  localparam real EVENT_NS = EVENT_REPEAT * 16.0;
  localparam real REPEAT_NS = 20.0e3;

  // register map of the bus slave model
  localparam int unsigned CORE_STATUS = 32'h01_0000;
  localparam int unsigned APPLY = 32'h01_0004;
  localparam int unsigned REC_RELEASE = 32'h01_0040;
  localparam int unsigned REC_STATUS = 32'h01_0044;
  localparam int unsigned SCRATCH = 32'h01_1028;
  localparam logic [23:0] HOST_STATUS = 24'h00_1014;

  // clocks, clk_ctrl being clk_tx halved
  logic clk_tx = 1'b0;
  logic clk_ctrl = 1'b0;
  logic clk_mem = 1'b0;
  always #4 clk_tx = ~clk_tx;
  always @(posedge clk_tx) clk_ctrl <= ~clk_ctrl;
  always #3.75 clk_mem = ~clk_mem;

  logic rst_ctrl_n = 1'b0;
  logic rst_tx_n = 1'b0;
  logic rst_rx_n = 1'b0;
  logic [1:0] tx_view = 2'b11;
  logic [1:0] rx_view = 2'b11;
  always @(posedge clk_ctrl or negedge rst_tx_n)
    if (!rst_tx_n) tx_view <= 2'b11;
    else tx_view <= {tx_view[0], 1'b0};
  always @(posedge clk_ctrl or negedge rst_rx_n)
    if (!rst_rx_n) rx_view <= 2'b11;
    else rx_view <= {rx_view[0], 1'b0};

  wire        rgmii_rxc;
  wire        rgmii_rx_ctl;
  wire [3:0]  rgmii_rxd;
  wire        rgmii_txc;
  wire        rgmii_tx_ctl;
  wire [3:0]  rgmii_txd;
  wire        mdc;
  wire        mdio;
  wire        phy_rst_n;

  logic       rxf_valid;
  logic [7:0] rxf_data;
  logic       rxf_last;
  logic       rxf_ready;
  logic       txf_valid;
  logic [7:0] txf_data;
  logic       txf_last;
  logic       txf_ready;

  logic        rb_req;
  logic        rb_we;
  logic [23:0] rb_addr;
  logic [31:0] rb_wdata;
  logic        rb_ack = 1'b0;
  logic [31:0] rb_rdata = '0;
  logic [1:0]  rb_status = 2'd0;

  logic        host_reg_req = 1'b0;
  logic        host_reg_ack;
  logic [31:0] host_reg_rdata;
  logic [1:0]  host_reg_status;
  logic        mac_reg_req = 1'b0;
  logic        mac_reg_ack;
  logic [31:0] mac_reg_rdata;
  logic [1:0]  mac_reg_status;
  logic        slave_we;
  logic [23:0] slave_addr;
  logic [31:0] slave_wdata;

  logic        rdo_req;
  logic [31:0] rdo_record;
  logic [31:0] rdo_first;
  logic [31:0] rdo_packets;
  logic [31:0] rdo_context [9];
  logic        rdo_busy = 1'b0;
  logic        rdo_valid = 1'b0;
  logic        rdo_desc = 1'b0;
  logic [31:0] rdo_data = '0;
  logic [11:0] rdo_count = '0;
  logic        rdo_live = 1'b0;
  logic        rdo_pop;

  logic        ev_trig_valid = 1'b0;
  logic        ev_trig_source = 1'b0;
  logic [3:0]  ev_trig_band = '0;
  logic [63:0] ev_trig_ts = '0;
  logic [31:0] ev_trig_record = '0;
  logic        ev_closed_valid = 1'b0;
  logic [31:0] ev_closed_record = '0;
  logic [3:0]  ev_closed_band = '0;
  logic [1:0]  ev_closed_flags = '0;
  logic [63:0] ev_closed_ts = '0;
  logic        ev_lost_valid = 1'b0;
  logic        ev_returned_valid = 1'b0;
  logic        ev_channel = 1'b0;
  logic        ev_dropped = 1'b0;

  rgmii_mac #(.PHY_RESET_CYCLES(100)) u_mac (
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_rst_n    (phy_rst_n),
    .clk_tx       (clk_tx),
    .rst_tx_n     (rst_tx_n),
    .clk_rx       (rgmii_rxc),
    .rst_rx_n     (rst_rx_n),
    .clk_ctrl     (clk_ctrl),
    .rst_ctrl_n   (rst_ctrl_n),
    .tx_in_reset  (tx_view[1]),
    .rx_in_reset  (rx_view[1]),
    .rxf_valid    (rxf_valid),
    .rxf_data     (rxf_data),
    .rxf_last     (rxf_last),
    .rxf_ready    (rxf_ready),
    .txf_valid    (txf_valid),
    .txf_data     (txf_data),
    .txf_last     (txf_last),
    .txf_ready    (txf_ready),
    .reg_req      (mac_reg_req),
    .reg_we       (slave_we),
    .reg_addr     (slave_addr[7:0]),
    .reg_wdata    (slave_wdata),
    .reg_ack      (mac_reg_ack),
    .reg_rdata    (mac_reg_rdata),
    .reg_status   (mac_reg_status)
  );

  host_port #(.EVENT_REPEAT(EVENT_REPEAT)) dut (
    .clk_ctrl          (clk_ctrl),
    .rst_ctrl_n        (rst_ctrl_n),
    .clk_tx            (clk_tx),
    .rst_tx_n          (rst_tx_n),
    .tx_in_reset       (tx_view[1]),
    .rxf_valid         (rxf_valid),
    .rxf_data          (rxf_data),
    .rxf_last          (rxf_last),
    .rxf_ready         (rxf_ready),
    .txf_valid         (txf_valid),
    .txf_data          (txf_data),
    .txf_last          (txf_last),
    .txf_ready         (txf_ready),
    .rb_req            (rb_req),
    .rb_we             (rb_we),
    .rb_addr           (rb_addr),
    .rb_wdata          (rb_wdata),
    .rb_ack            (rb_ack),
    .rb_rdata          (rb_rdata),
    .rb_status         (rb_status),
    .reg_req           (host_reg_req),
    .reg_we            (slave_we),
    .reg_addr          (slave_addr[7:0]),
    .reg_wdata         (slave_wdata),
    .reg_ack           (host_reg_ack),
    .reg_rdata         (host_reg_rdata),
    .reg_status        (host_reg_status),
    .rdo_req           (rdo_req),
    .rdo_record        (rdo_record),
    .rdo_first         (rdo_first),
    .rdo_packets       (rdo_packets),
    .rdo_context       (rdo_context),
    .rdo_busy          (rdo_busy),
    .rdo_valid         (rdo_valid),
    .rdo_desc          (rdo_desc),
    .rdo_data          (rdo_data),
    .rdo_count         (rdo_count),
    .rdo_live          (rdo_live),
    .rdo_pop           (rdo_pop),
    .ev_trig_valid     (ev_trig_valid),
    .ev_trig_source    (ev_trig_source),
    .ev_trig_band      (ev_trig_band),
    .ev_trig_ts        (ev_trig_ts),
    .ev_trig_record    (ev_trig_record),
    .ev_closed_valid   (ev_closed_valid),
    .ev_closed_record  (ev_closed_record),
    .ev_closed_band    (ev_closed_band),
    .ev_closed_flags   (ev_closed_flags),
    .ev_closed_ts      (ev_closed_ts),
    .ev_lost_valid     (ev_lost_valid),
    .ev_returned_valid (ev_returned_valid),
    .ev_channel        (ev_channel),
    .ev_dropped        (ev_dropped)
  );

  phy_model u_phy (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_rst_n    (phy_rst_n)
  );

  host_model #(
    .HOST_MAC          (HOST_MAC),
    .HOST_IP           (HOST_IP),
    .HOST_PORT         (HOST_PORT),
    .REPEAT_NS         (REPEAT_NS),
    .READOUT_REPEAT_NS (100.0e3),
    .KEEPALIVE_NS      (400.0e3)
  ) u_host ();

  // acceptance rules of the cases, away from the network
  host_model u_judge ();
  initial u_judge.attached = 1'b0;

  // register bus slave with the shell decode
  bit busy = 1'b0;
  bit datapath_reset = 1'b0;
  bit trigger_reset = 1'b0;
  logic [15:0] held = '0;
  logic [31:0] shadow [int unsigned];
  int unsigned executed_address[$];
  int unsigned executed_data[$];
  bit executed_write[$];
  int bus_requests = 0;

  function automatic logic [1:0] model_access(input bit write, input int unsigned address,
                                              input logic [31:0] wdata, output logic [31:0] rdata);
    bit in_shadow;
    rdata = '0;
    in_shadow = (address >= 32'h01_1000 && address < 32'h01_1200) || (address >= 32'h02_0000 && address < 32'h04_0000);
    if (write && busy && (in_shadow || address == APPLY)) return 2'd1;
    if (address == CORE_STATUS) begin
      if (write) return 2'd2;
      rdata = {31'd0, busy};
      return 2'd0;
    end
    if (address == APPLY) begin
      if (write && wdata[0]) busy = !datapath_reset;
      return 2'd0;
    end
    if (address == REC_RELEASE) begin
      if (write) held &= ~wdata[15:0];
      return 2'd0;
    end
    if (address == REC_STATUS) begin
      if (write) return 2'd2;
      rdata = {16'd0, held};
      return 2'd0;
    end
    if (in_shadow) begin
      if (write) shadow[address] = wdata;
      else rdata = shadow.exists(address) ? shadow[address] : 32'd0;
      return 2'd0;
    end
    if (address >= 32'h01_000C && address < 32'h01_001C) begin
      if (write) return 2'd2;
      if (trigger_reset) return 2'd3;
      return 2'd0;
    end
    return 2'd2;
  endfunction

  typedef enum logic [1:0] {BUS_IDLE, BUS_MODEL, BUS_HOST, BUS_MAC} bus_state_t;
  bus_state_t bus_state = BUS_IDLE;
  int bus_delay;

  always @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      bus_state <= BUS_IDLE;
      rb_ack <= 1'b0;
      host_reg_req <= 1'b0;
      mac_reg_req <= 1'b0;
    end else begin
      logic [31:0] rdata;
      logic [1:0] status;
      rb_ack <= 1'b0;
      host_reg_req <= 1'b0;
      mac_reg_req <= 1'b0;
      if (rb_req && bus_state != BUS_IDLE) check(1'b0, "register bus request before the previous acknowledge");
      case (bus_state)
        BUS_IDLE: if (rb_req) begin
          bus_requests++;
          slave_we <= rb_we;
          slave_addr <= rb_addr;
          slave_wdata <= rb_wdata;
          if (rb_addr[23:8] == 16'h0010) begin
            host_reg_req <= 1'b1;
            bus_state <= BUS_HOST;
          end else if (rb_addr[23:8] == 16'h0011) begin
            mac_reg_req <= 1'b1;
            bus_state <= BUS_MAC;
          end else begin
            bus_delay <= $urandom_range(0, 6);
            bus_state <= BUS_MODEL;
          end
        end
        BUS_MODEL: if (bus_delay == 0) begin
          status = model_access(slave_we, 32'(slave_addr), slave_wdata, rdata);
          if (status == 2'd0) begin
            executed_address.push_back(32'(slave_addr));
            executed_data.push_back(slave_wdata);
            executed_write.push_back(slave_we);
          end
          rb_rdata <= rdata;
          rb_status <= status;
          rb_ack <= 1'b1;
          bus_state <= BUS_IDLE;
        end else begin
          bus_delay <= bus_delay - 1;
        end
        BUS_HOST: if (host_reg_ack) begin
          rb_rdata <= host_reg_rdata;
          rb_status <= host_reg_status;
          rb_ack <= 1'b1;
          bus_state <= BUS_IDLE;
        end
        BUS_MAC: if (mac_reg_ack) begin
          rb_rdata <= mac_reg_rdata;
          rb_status <= mac_reg_status;
          rb_ack <= 1'b1;
          bus_state <= BUS_IDLE;
        end
        default: bus_state <= BUS_IDLE;
      endcase
    end
  end

  // readout stand-in
  words_t records[int unsigned];
  bit request_pending = 1'b0;
  logic [31:0] pending_record;
  logic [31:0] pending_first;
  logic [31:0] pending_packets;
  logic [31:0] pending_context [9];
  int busy_cycles = 0;
  int readout_requests = 0;
  logic [32:0] fifo[$];
  longint pushed_total = 0;
  longint popped_total = 0;
  longint pushed_seen [2];
  int fifo_resets = 0;
  int memory_reset_cycles = 0;

  always @(posedge clk_ctrl) begin
    if (rdo_req && rst_ctrl_n) begin
      if (rdo_busy) check(1'b0, "rdo_req while the bridge is busy");
      readout_requests++;
      pending_record <= rdo_record;
      pending_first <= rdo_first;
      pending_packets <= rdo_packets;
      pending_context <= rdo_context;
      request_pending <= 1'b1;
      busy_cycles <= 8;
      rdo_busy <= 1'b1;
    end else if (busy_cycles > 0) begin
      busy_cycles <= busy_cycles - 1;
      if (busy_cycles == 1) rdo_busy <= 1'b0;
    end
  end

  // a transmit reset empties the fifo, and the dma drops the rest of what it was sending
  task automatic fifo_push(input bit is_descriptor, input logic [31:0] word, input int resets);
    while (fifo.size() >= 2048) @(posedge clk_mem);
    @(posedge clk_mem);
    if (resets != fifo_resets || !rst_tx_n || memory_reset_cycles > 0) return;
    fifo.push_back({is_descriptor, word});
    pushed_total++;
  endtask

  initial begin
    forever begin
      @(posedge clk_mem);
      if (request_pending) begin
        automatic logic [31:0] record = pending_record;
        automatic logic [31:0] first = pending_first;
        automatic logic [31:0] packets = pending_packets;
        automatic logic [31:0] descriptor [9] = pending_context;
        automatic int total;
        automatic int last;
        automatic int resets = fifo_resets;
        request_pending = 1'b0;
        check_context(descriptor);
        if (!records.exists(record)) begin
          for (int i = 0; i < 9; i++) fifo_push(1'b1, descriptor[i], resets);
          fifo_push(1'b1, record, resets);
          fifo_push(1'b1, first, resets);
          fifo_push(1'b1, {8'd0, 8'd5, 16'd0}, resets);
        end else begin
          total = (records[record].size() + WORDS_PER_PACKET - 1) / WORDS_PER_PACKET;
          last = (packets == 0 || first + packets > total) ? total : int'(first + packets);
          for (int index = int'(first); index < last && !request_pending && resets == fifo_resets; index++) begin
            automatic int base = index * WORDS_PER_PACKET;
            automatic int count = records[record].size() - base;
            if (count > WORDS_PER_PACKET) count = WORDS_PER_PACKET;
            for (int i = 0; i < 9; i++) fifo_push(1'b1, descriptor[i], resets);
            fifo_push(1'b1, record, resets);
            fifo_push(1'b1, index, resets);
            fifo_push(1'b1, {8'd0, 8'd0, 16'(count)}, resets);
            for (int i = 0; i < count; i++) fifo_push(1'b0, records[record][base + i], resets);
          end
        end
      end
    end
  end

  // the readout fifo is reset as a whole with the transmit domain, and with the memory domain
  // while the transmit side runs on
  always @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n || memory_reset_cycles > 0) begin
      if (rdo_live || !rst_tx_n) fifo_resets++;
      if (rst_tx_n) memory_reset_cycles <= memory_reset_cycles - 1;
      fifo.delete();
      popped_total <= pushed_total;
      pushed_seen <= '{pushed_total, pushed_total};
      rdo_valid <= 1'b0;
      rdo_desc <= 1'b0;
      rdo_data <= '0;
      rdo_count <= '0;
      rdo_live <= 1'b0;
    end else begin
      rdo_live <= 1'b1;
      if (rdo_pop) begin
        if (!rdo_valid) check(1'b0, "rdo_pop without rdo_valid");
        if (fifo.size() > 0) void'(fifo.pop_front());
        popped_total <= popped_total + 1;
      end
      pushed_seen <= '{pushed_total, pushed_seen[0]};
      rdo_valid <= fifo.size() > 0;
      rdo_desc <= fifo.size() > 0 ? fifo[0][32] : 1'b0;
      rdo_data <= fifo.size() > 0 ? fifo[0][31:0] : 32'd0;
      rdo_count <= 12'(pushed_seen[1] - popped_total - (rdo_pop ? 1 : 0));
    end
  end

  function automatic void check_context(input logic [31:0] descriptor [9]);
    check(descriptor[0] == HOST_MAC[47:16] && descriptor[1] == {HOST_MAC[15:0], 16'(HOST_PORT)}
          && descriptor[2] == HOST_IP && descriptor[3] == DEVICE_MAC[47:16]
          && descriptor[4] == {DEVICE_MAC[15:0], 16'h5254} && descriptor[5] == DEVICE_IP,
          "readout context addresses and ports");
  endfunction

  // events, one clk_ctrl cycle each
  task automatic raise(input byte unsigned code, input logic [31:0] record, input logic [3:0] band = 0,
                       input logic [63:0] timestamp = 0, input logic [1:0] flags = 0, input bit channel = 0);
    @(posedge clk_ctrl);
    #1;
    case (code)
      EV_TRIGGER: begin
        ev_trig_valid = 1'b1;
        ev_trig_band = band;
        ev_trig_ts = timestamp;
        ev_trig_record = record;
      end
      EV_RECORD_CLOSED: begin
        ev_closed_valid = 1'b1;
        ev_closed_band = band;
        ev_closed_ts = timestamp;
        ev_closed_record = record;
        ev_closed_flags = flags;
      end
      EV_CLOCK_LOST: begin
        ev_lost_valid = 1'b1;
        ev_channel = channel;
      end
      EV_CLOCK_RETURNED: begin
        ev_returned_valid = 1'b1;
        ev_channel = channel;
      end
      default: ev_dropped = 1'b1;
    endcase
    @(posedge clk_ctrl);
    #1;
    ev_trig_valid = 1'b0;
    ev_closed_valid = 1'b0;
    ev_lost_valid = 1'b0;
    ev_returned_valid = 1'b0;
    ev_dropped = 1'b0;
  endtask

  // resets
  task automatic release_domains();
    repeat (4) @(posedge clk_ctrl);
    #1 rst_ctrl_n = 1'b1;
    repeat (3) @(posedge clk_tx);
    #1 rst_tx_n = 1'b1;
    @(posedge rgmii_rxc);
    #1 rst_rx_n = 1'b1;
    wait (!tx_view[1] && !rx_view[1]);
  endtask

  // a control reset holds every other domain in reset and releases them in order
  task automatic control_reset();
    @(posedge clk_ctrl);
    #1;
    rst_ctrl_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_rx_n = 1'b0;
    busy = 1'b0;
    repeat (16) @(posedge clk_ctrl);
    release_domains();
  endtask

  // case replay
  host_packet seen[$];
  host_packet seen_events[$];
  int fd;

  task automatic take_captured();
    while (u_host.captured.size() > 0) begin
      host_packet packet = u_host.captured.pop_front();
      if (packet.kind == EVENT) seen_events.push_back(packet);
      else seen.push_back(packet);
    end
  endtask

  function automatic bit read_fields(output longint value [12], output int mask);
    int count;
    count = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d %d %d", mask, value[0], value[1], value[2], value[3],
                    value[4], value[5], value[6], value[7], value[8], value[9], value[10], value[11]);
    return count == 13;
  endfunction

  function automatic string compare(host_packet packet, input int mask, input longint value [12]);
    string names [12] = '{"kind", "nonce", "count", "seq", "status", "rejected", "data", "epoch", "record",
                          "index", "code", "first"};
    longint actual [12];
    actual = '{packet.kind, packet.nonce, packet.count, packet.seq, packet.status, packet.rejected, packet.data,
               packet.epoch, packet.record, packet.index, packet.code, packet.first};
    for (int i = 0; i < 12; i++)
      if (mask[i] && actual[i] != value[i])
        return $sformatf("%s %0d, expected %0d", names[i], actual[i], value[i]);
    return "";
  endfunction

  function automatic host_packet packet_of(input longint value [12]);
    host_packet packet = new();
    packet.kind = byte'(value[0]);
    packet.nonce = 32'(value[1]);
    packet.count = 32'(value[2]);
    packet.seq = 32'(value[3]);
    packet.status = byte'(value[4]);
    packet.rejected = byte'(value[5]);
    packet.data = 32'(value[6]);
    packet.epoch = 32'(value[7]);
    packet.record = 32'(value[8]);
    packet.index = 32'(value[9]);
    packet.code = byte'(value[10]);
    packet.first = 32'(value[11]);
    return packet;
  endfunction

  task automatic expect_packets(input string step, input bit events_only);
    int count;
    int mask [$];
    longint values [$][12];
    longint value [12];
    int field_mask;
    string keyword;
    int words_expected [int];
    realtime start;
    real limit;
    void'($fscanf(fd, "%s %d", keyword, count));
    if (keyword != "expect") begin
      fail_setup({step, ": no expect line"});
      return;
    end
    for (int i = 0; i < count; i++) begin
      void'($fscanf(fd, "%s", keyword));
      if (keyword != "packet" || !read_fields(value, field_mask)) begin
        fail_setup({step, ": bad packet line"});
        return;
      end
      mask.push_back(field_mask);
      values.push_back(value);
      if (value[0] == DATA && field_mask[0]) begin
        int position = $ftell(fd);
        int words;
        if ($fscanf(fd, "%s %d", keyword, words) == 2 && keyword == "data_words") words_expected[i] = words;
        else void'($fseek(fd, position, 0));
      end
    end

    // wait for the answers, then a little longer for anything that should not come
    start = $realtime;
    limit = events_only ? EVENT_NS + 5.0e3 : 200.0e3;
    while ($realtime - start < limit) begin
      #100;
      take_captured();
      if (!events_only && count > 0 && seen.size() >= count) break;
      if (!events_only && count == 0 && $realtime - start > 20.0e3) break;
    end
    if (!events_only) #(5.0e3);
    take_captured();

    if (events_only) begin
      check((seen_events.size() > 0) == (count > 0), $sformatf("%s: %0d event copies in one period, %0d expected",
                                                              step, seen_events.size(), count));
      foreach (seen_events[i]) if (count > 0) begin
        string problem = compare(seen_events[i], mask[0], values[0]);
        check(problem == "", $sformatf("%s: %s: %s", step, seen_events[i].describe(), problem));
      end
      seen_events.delete();
      return;
    end

    check(seen.size() == count, $sformatf("%s: %0d packets from the device, %0d expected", step, seen.size(), count));
    for (int i = 0; i < count && i < seen.size(); i++) begin
      string problem = compare(seen[i], mask[i], values[i]);
      check(problem == "", $sformatf("%s: %s: %s", step, seen[i].describe(), problem));
      if (seen[i].kind == DATA) check_data_words(step, seen[i], words_expected.exists(i) ? words_expected[i] : -1);
    end
    for (int i = count; i < seen.size(); i++) $display("  unexpected %s", seen[i].describe());
    seen.delete();
  endtask

  task automatic check_data_words(input string step, host_packet packet, input int expected_count);
    words_t expected;
    if (packet.status == ST_NO_RECORD || !records.exists(packet.record)) begin
      check(packet.word_count == 0, $sformatf("%s: %0d words in a NO_RECORD packet", step, packet.word_count));
      return;
    end
    for (int i = packet.index * WORDS_PER_PACKET; i < (packet.index + 1) * WORDS_PER_PACKET
         && i < records[packet.record].size(); i++)
      expected.push_back(records[packet.record][i]);
    check(packet.words == expected, $sformatf("%s: words of record %0d packet %0d", step, packet.record,
                                              packet.index));
    if (expected_count >= 0) check(packet.word_count == expected_count, $sformatf("%s: word count", step));
  endtask

  function automatic host_packet read_sent();
    longint field [10];
    host_packet packet = new();
    void'($fscanf(fd, "%d %d %d %d %d %d %d %d %d %d", field[0], field[1], field[2], field[3], field[4],
                  field[5], field[6], field[7], field[8], field[9]));
    packet.kind = byte'(field[0]);
    packet.nonce = 32'(field[1]);
    packet.count = 32'(field[2]);
    packet.seq = 32'(field[3]);
    packet.op = byte'(field[4]);
    packet.address = 32'(field[5]);
    packet.data = 32'(field[6]);
    packet.record = 32'(field[7]);
    packet.first = 32'(field[8]);
    packet.packets = 32'(field[9]);
    return packet;
  endfunction

  task automatic replay(input string path);
    string keyword;
    longint value [12];
    int mask;
    int step = 0;
    int a;
    int b;
    int c;
    fd = open_read(path);
    if (fd == 0) return;
    u_host.raw_mode = 1'b1;
    forever begin
      string label;
      if ($fscanf(fd, "%s", keyword) != 1) begin
        fail_setup("step file ends without its end line");
        break;
      end
      if (keyword == "end") break;
      step++;
      label = $sformatf("step %0d %s", step, keyword);
      case (keyword)
        "send": begin
          host_packet packet = read_sent();
          label = {label, " ", packet.describe()};
          u_host.send_packet(packet, 1'b0);
          expect_packets(label, 1'b0);
        end
        "train": begin
          host_packet packets [$];
          void'($fscanf(fd, "%d", a));
          for (int i = 0; i < a; i++) begin
            void'($fscanf(fd, "%s", keyword));
            if (keyword != "send") fail_setup({label, ": no send line in the train"});
            packets.push_back(read_sent());
            label = {label, " ", packets[i].describe()};
          end
          foreach (packets[i]) u_host.send_packet(packets[i], 1'b0);
          expect_packets(label, 1'b0);
        end
        "freeze": begin
          words_t words;
          void'($fscanf(fd, "%d %d %d %s", a, b, c, keyword));
          for (int i = 0; i < c; i++) begin
            int unsigned word;
            void'($fscanf(fd, "%d", word));
            words.push_back(word);
          end
          records[a] = words;
          held[b] = 1'b1;
          expect_packets(label, 1'b0);
        end
        "datapath_switched": begin
          busy = 1'b0;
          expect_packets(label, 1'b0);
        end
        "set_datapath_reset": begin
          void'($fscanf(fd, "%d", a));
          datapath_reset = a != 0;
          if (a != 0) busy = 1'b0;
          expect_packets(label, 1'b0);
        end
        "set_trigger_reset": begin
          void'($fscanf(fd, "%d", a));
          trigger_reset = a != 0;
          expect_packets(label, 1'b0);
        end
        "control_reset": begin
          control_reset();
          expect_packets(label, 1'b0);
        end
        "raise_event": begin
          longint record;
          void'($fscanf(fd, "%d %d", a, record));
          raise(byte'(a), 32'(record), 4'd2, 64'h0000_0001_0000_0000 + step);
          expect_packets(label, 1'b0);
        end
        "event_timer": begin
          take_captured();
          seen_events.delete();
          expect_packets(label, 1'b1);
        end
        "held": begin
          void'($fscanf(fd, "%d", a));
          check(held == 16'(a), $sformatf("%s: held bands 0x%04x, expected 0x%04x", label, held, a));
        end
        "new_host": begin
          void'($fscanf(fd, "%d", a));
          u_judge.start_host(a);
        end
        "host_accept_opened", "host_accept_response", "host_accept_data", "host_accept_event": begin
          host_packet packet;
          bit [1:0] verdict;
          string call = keyword;
          void'(read_fields(value, mask));
          void'($fscanf(fd, "%s %d %d", keyword, a, b));
          packet = packet_of(value);
          case (call)
            "host_accept_opened": verdict = {u_judge.accept_opened(packet), 1'b0};
            "host_accept_response": verdict = {u_judge.accept_response(packet), 1'b0};
            "host_accept_data": verdict = {u_judge.accept_data(packet), 1'b0};
            default: verdict = u_judge.accept_event(packet);
          endcase
          if (keyword != "verdict") fail_setup({label, ": no verdict line"});
          else if (call == "host_accept_event")
            check(verdict == {a[0], b[0]}, $sformatf("%s: host model verdict %b, expected %0d%0d", label, verdict,
                                                     a, b));
          else
            check(verdict[1] == a[0], $sformatf("%s: host model verdict %0d, expected %0d", label, verdict[1], a));
        end
        "host_request", "host_readout": begin
          host_packet packet;
          if (keyword == "host_readout") begin
            void'($fscanf(fd, "%d", a));
            packet = u_judge.next_readout(a);
          end else begin
            packet = u_judge.next_request();
          end
          void'($fscanf(fd, "%s", keyword));
          void'(read_fields(value, mask));
          begin
            string problem = compare(packet, mask, value);
            check(problem == "", $sformatf("%s: host model %s: %s", label, packet.describe(), problem));
          end
        end
        default: begin
          fail_setup({"unknown step ", keyword});
          break;
        end
      endcase
    end
    $fclose(fd);
    u_host.raw_mode = 1'b0;
  endtask

  // scenarios through the host model's own tasks
  task automatic host_reg(input bit write, input logic [23:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, input byte unsigned expected = ST_OK);
    byte unsigned status;
    u_host.register_access(write, address, wdata, rdata, status);
    check(status == expected, $sformatf("%s 0x%06x status %0d, expected %0d", write ? "write" : "read", address,
                                        status, expected));
  endtask

  task automatic filter_test();
    bytes_t payload;
    net_frame frame;
    host_packet packet;
    logic [31:0] value;
    logic [47:0] mac;
    bit ok;
    int requests;

    u_host.arp(mac, ok);
    check(ok && mac == DEVICE_MAC, $sformatf("arp reply with 0x%012x", mac));
    host_reg(1'b0, 24'h00_1020, 0, value);
    check(value == 1, $sformatf("ARP_REPLIES %0d", value));

    // a good request inside frames that must not reach the engine
    requests = executed_address.size();
    packet = u_host.header(REQUEST, u_host.seq + 1);
    packet.op = 1;
    packet.address = SCRATCH;
    packet.data = 32'hBAD0_0001;
    payload = encode(packet);
    frame = new();
    frame.data = udp_frame(48'h02_52_54_53_41_01, HOST_MAC, HOST_IP, DEVICE_IP, 16'(HOST_PORT), 16'h5254, payload, 1);
    to_device.push_back(frame);
    frame = new();
    frame.data = udp_frame(DEVICE_MAC, HOST_MAC, HOST_IP, DEVICE_IP, 16'(HOST_PORT), 16'h5254, payload, 2);
    frame.data[24] ^= 8'h40;
    to_device.push_back(frame);
    frame = new();
    frame.data = udp_frame(DEVICE_MAC, HOST_MAC, HOST_IP, DEVICE_IP, 16'(HOST_PORT), 16'h5255, payload, 3);
    to_device.push_back(frame);
    frame = new();
    frame.data = udp_frame(DEVICE_MAC, HOST_MAC, HOST_IP, 32'hC0A8_0A0B, 16'(HOST_PORT), 16'h5254, payload, 4);
    to_device.push_back(frame);
    frame = new();
    frame.data = udp_frame(DEVICE_MAC, HOST_MAC, HOST_IP, DEVICE_IP, 16'(HOST_PORT), 16'h5254, payload, 5);
    frame.data[42] ^= 8'h01;
    to_device.push_back(frame);
    #(40.0e3);
    check(executed_address.size() == requests, "no request executed from a filtered frame");
    host_reg(1'b0, 24'h00_1018, 0, value);
    check(value == 1, $sformatf("OTHER_FRAMES %0d", value));
    host_reg(1'b0, 24'h00_101C, 0, value);
    check(value == 2, $sformatf("BAD_PACKETS %0d", value));
    host_reg(1'b0, 24'h00_1008, 0, value);
    check(value == DEVICE_IP, $sformatf("IP_ADDRESS 0x%08x", value));
    host_reg(1'b0, 24'h00_1104, 0, value);
    check(value == 0, $sformatf("RX_FCS_ERRORS %0d", value));
    host_reg(1'b1, 24'h00_100C, 0, value, ST_BAD_ADDRESS);
    host_reg(1'b0, 24'h00_10FC, 0, value, ST_BAD_ADDRESS);
  endtask

  task automatic lossy_test();
    logic [31:0] value;
    int first;
    int count = 60;
    int writes [$];
    first = executed_address.size();
    u_host.set_impairments(15, 15, 30, 2.0 * REPEAT_NS);
    for (int i = 1; i <= count; i++) host_reg(1'b1, SCRATCH, 32'(1000 + i), value);
    host_reg(1'b0, SCRATCH, 0, value);
    check(value == 1000 + count, $sformatf("scratch register %0d after the lossy run", value));
    u_host.set_impairments(0, 0, 0, 0.0);
    for (int i = first; i < executed_address.size(); i++)
      if (executed_address[i] == SCRATCH && executed_write[i]) writes.push_back(int'(executed_data[i]));
    check(writes.size() == count, $sformatf("%0d scratch writes executed for %0d requests", writes.size(), count));
    foreach (writes[i]) if (writes[i] != 1001 + i) begin
      check(1'b0, $sformatf("execution %0d wrote %0d", i, writes[i]));
      break;
    end
    $display("lossy run: %0d requests, %0d packets sent by the host, %0d bus requests", count,
             u_host.packets_sent, bus_requests);
  endtask

  // window entries written and read back as trains over the same network
  task automatic train_test();
    bit write [$];
    logic [23:0] address [$];
    logic [31:0] data [$], rdata [$];
    byte unsigned status [$];
    int first, count, executions, repeats, order_errors, status_errors, data_errors;
    int seen [int unsigned];
    count = 60;
    first = executed_address.size();
    repeats = u_host.train_repeats;
    for (int i = 0; i < count; i++) begin
      write.push_back(1'b1);
      address.push_back(24'h02_0000 + 24'(4 * i));
      data.push_back(32'(3000 + i));
    end
    u_host.set_impairments(15, 15, 30, 2.0 * REPEAT_NS);
    u_host.request_train(write, address, data, status, rdata);
    repeats = u_host.train_repeats - repeats;

    // first executions in train order, a second one only for an answer lost behind a later one
    executions = 0;
    order_errors = 0;
    for (int i = first; i < executed_address.size(); i++)
      if (executed_write[i] && executed_address[i] >= 32'h02_0000 && executed_address[i] < 32'h02_0000 + 4 * count) begin
        int unsigned index;
        index = (executed_address[i] - 32'h02_0000) / 4;
        if (!seen.exists(index) && index != seen.num()) order_errors++;
        seen[index] = 1;
        executions++;
      end
    status_errors = 0;
    foreach (status[i]) status_errors += status[i] != ST_OK;
    check(status_errors == 0 && seen.num() == count && order_errors == 0 && executions == count + repeats,
          $sformatf("write train: %0d bad statuses, %0d of %0d written, %0d out of order, %0d executions for %0d repeats",
                    status_errors, seen.num(), count, order_errors, executions, repeats));

    foreach (write[i]) write[i] = 1'b0;
    u_host.request_train(write, address, data, status, rdata);
    u_host.set_impairments(0, 0, 0, 0.0);
    status_errors = 0;
    data_errors = 0;
    foreach (status[i]) begin
      status_errors += status[i] != ST_OK;
      data_errors += rdata[i] != data[i];
    end
    check(status_errors == 0 && data_errors == 0,
          $sformatf("read train: %0d bad statuses, %0d entries differ", status_errors, data_errors));
    $display("lossy trains: %0d writes and %0d reads, %0d requests sent again under a new number",
             count, count, u_host.train_repeats);
  endtask

  task automatic event_test();
    host_packet packet;
    logic [31:0] value;
    byte unsigned codes [5] = '{EV_TRIGGER, EV_RECORD_CLOSED, EV_CLOCK_LOST, EV_CLOCK_RETURNED, EV_OVERFLOW};
    int copies;
    u_host.set_impairments(20, 20, 20, REPEAT_NS);
    raise(EV_TRIGGER, 32'd9, 4'd3, 64'h1234_5678_9ABC_DEF0);
    raise(EV_RECORD_CLOSED, 32'd9, 4'd2, 64'h1234_5678_9ABC_DEF0, 2'b11);
    raise(EV_CLOCK_LOST, 32'd0, 0, 0, 0, 1'b1);
    raise(EV_CLOCK_RETURNED, 32'd0, 0, 0, 0, 1'b0);
    raise(EV_OVERFLOW, 32'd0);
    for (int i = 0; i < 5; i++) begin
      u_host.wait_event(packet, 60.0 * EVENT_NS);
      if (packet == null) begin
        check(1'b0, $sformatf("event %0d delivered", i + 1));
        break;
      end
      check(packet.code == codes[i], $sformatf("event %0d code %0d, expected %0d", i + 1, packet.code, codes[i]));
      case (packet.code)
        EV_TRIGGER: check(packet.band == 3 && packet.record == 9 && packet.timestamp == 64'h1234_5678_9ABC_DEF0
                          && packet.channel == 0, {"trigger event fields ", packet.describe()});
        EV_RECORD_CLOSED: check(packet.band == 2 && packet.record == 9 && packet.channel == 3
                                && packet.timestamp == 64'h1234_5678_9ABC_DEF0,
                                {"closed event fields ", packet.describe()});
        EV_CLOCK_LOST: check(packet.band == 8'hFF && packet.channel == 1 && packet.timestamp == 0,
                             {"clock lost event fields ", packet.describe()});
        EV_CLOCK_RETURNED: check(packet.band == 8'hFF && packet.channel == 0 && packet.timestamp == 0,
                                 {"clock returned event fields ", packet.describe()});
        default: check(packet.band == 8'hFF && packet.record == 0 && packet.timestamp == 0,
                       {"overflow event fields ", packet.describe()});
      endcase
    end
    u_host.set_impairments(0, 0, 0, 0.0);
    #(3.0 * EVENT_NS);
    check(u_host.events.size() == 0, "no event delivered twice");
    host_reg(1'b0, HOST_STATUS, 0, value);
    check(value[12:8] == 0 && value[16] && value[0], $sformatf("HOST_STATUS 0x%08x after every event was acknowledged",
                                                                value));
    host_reg(1'b1, HOST_STATUS, 32'h0001_0000, value);
    host_reg(1'b0, HOST_STATUS, 0, value);
    check(!value[16], $sformatf("HOST_STATUS 0x%08x after the overflow flag was cleared", value));

    // an unacknowledged event is repeated once per period, and an acknowledged one stops
    u_host.raw_mode = 1'b1;
    u_host.captured.delete();
    raise(EV_TRIGGER, 32'd10, 4'd1, 64'd77);
    #(4.5 * EVENT_NS);
    copies = u_host.captured.size();
    foreach (u_host.captured[i]) begin
      check(u_host.captured[i].kind == EVENT && u_host.captured[i].seq == u_host.event_expect
            && u_host.captured[i].record == 10, {"repeated event ", u_host.captured[i].describe()});
      if (i > 0) check(u_host.captured[i].arrival - u_host.captured[i - 1].arrival > 0.99 * EVENT_NS,
                       $sformatf("event copies %.0f ns apart", u_host.captured[i].arrival
                                 - u_host.captured[i - 1].arrival));
    end
    check(copies >= 4 && copies <= 5, $sformatf("%0d copies of an unacknowledged event in 4.5 periods", copies));
    if (copies > 0) begin
      u_host.send_packet(u_host.header(EVACK, u_host.captured[0].seq), 1'b0);
      u_host.event_expect++;
    end
    #(0.5 * EVENT_NS);
    u_host.captured.delete();
    #(3.0 * EVENT_NS);
    check(u_host.captured.size() == 0, $sformatf("%0d copies after the acknowledge", u_host.captured.size()));
    u_host.raw_mode = 1'b0;
  endtask

  function automatic words_t make_record(input int unsigned record, input int pretrigger, input int length);
    words_t words;
    words = '{32'h0100_0000, record, 32'h0000_0001, 32'h2345_6789, 32'h0001_0000, pretrigger, length,
              32'h0003_0000};
    for (int i = 0; i < pretrigger + length; i++) words.push_back({16'(record), 16'(i)} ^ 32'h5A5A_0000);
    return words;
  endfunction

  task automatic readout_test();
    words_t words;
    byte unsigned status;

    // lost data packets are asked for again
    records[5] = make_record(5, 1000, 2000);
    u_host.set_impairments(10, 10, 10, REPEAT_NS);
    u_host.data_loss_percent = 25;
    u_host.readout(5, words, status);
    check(status == ST_OK && words == records[5], $sformatf("record 5 read with lost packets, status %0d, %0d words",
                                                            status, words.size()));
    u_host.data_loss_percent = 0;
    u_host.set_impairments(0, 0, 0, 0.0);
    u_host.readout(77, words, status);
    check(status == ST_NO_RECORD && words.size() == 0, $sformatf("record 77 not held, status %0d", status));
  endtask

  // data frames leave back to back, 12 bytes apart, which gives 1,472 / 1,538 of 125 MB/s
  task automatic rate_test();
    words_t words;
    byte unsigned status;
    real rate;
    real gap;
    int packets = 40;
    records[6] = make_record(6, 0, packets * WORDS_PER_PACKET - 8);
    u_host.data_payload_bytes = 0;
    u_host.readout(6, words, status);
    check(status == ST_OK && words == records[6], $sformatf("record 6 of %0d packets read, status %0d", packets,
                                                            status));
    rate = real'(u_host.data_payload_bytes) / (u_host.data_last_end - u_host.data_first_start + 96.0) * 1.0e3;
    gap = ((u_host.data_last_end - u_host.data_first_start) / 8.0 - packets * 1526.0) / (packets - 1);
    $display("readout: %0d DATA frames of 1,472 payload bytes, %.2f MB/s of payload, mean gap %.1f bytes", packets,
             rate, gap);
    check(u_host.data_payload_bytes == packets * (28 + 4 * WORDS_PER_PACKET),
          $sformatf("%0d payload bytes", u_host.data_payload_bytes));
    check(rate >= 118.0 && rate <= 119.7, $sformatf("payload rate %.2f MB/s", rate));
    check(gap > 11.5 && gap < 12.5, $sformatf("mean gap between DATA frames %.1f bytes", gap));
  endtask

  task automatic restart_test();
    logic [31:0] value;
    byte unsigned status;
    int first;
    int runs;
    bit ok;
    first = executed_address.size();
    host_reg(1'b1, SCRATCH, 32'd1, value);
    control_reset();
    u_host.reg_write(SCRATCH, 32'd2, status);
    check(status == ST_SESSION && u_host.established, $sformatf("request after a control reset: status %0d", status));
    host_reg(1'b1, SCRATCH, 32'd3, value);
    host_reg(1'b0, 24'h00_1010, 0, value);
    check(value == 1, $sformatf("RESET_COUNT %0d", value));
    u_host.start_host(32'h0BAD_CAFE);
    u_host.open_session(ok);
    host_reg(1'b1, SCRATCH, 32'd4, value);
    check(ok && u_host.seq == 1, "restarted host numbers from 1");
    runs = 0;
    for (int i = first; i < executed_address.size(); i++)
      if (executed_address[i] == SCRATCH && executed_write[i] && executed_data[i] == 2) runs++;
    check(runs <= 1, $sformatf("write 2 executed %0d times", runs));
  endtask

  // each ethernet domain reset alone in mid-traffic
  task automatic reset_test();
    words_t words;
    byte unsigned status;
    logic [31:0] value;
    int first;
    int writes;
    int received;
    int resets = fifo_resets;
    records[8] = make_record(8, 500, 4000);

    // transmit reset while data frames leave
    fork
      u_host.readout(8, words, status);
      begin
        wait (u_host.data_received > 3);
        repeat (300) @(posedge clk_tx);
        #1 rst_tx_n = 1'b0;
        repeat (20) @(posedge clk_tx);
        #1 rst_tx_n = 1'b1;
      end
    join
    check(status == ST_OK && words == records[8], $sformatf("record 8 read across a transmit reset, status %0d",
                                                            status));
    check(fifo_resets > resets, "transmit reset emptied the readout fifo");

    // memory reset in the middle of a DATA frame, which empties the fifo under the frame
    resets = fifo_resets;
    received = u_host.data_received;
    records[9] = make_record(9, 300, 3000);
    fork
      u_host.readout(9, words, status);
      begin
        wait (u_host.data_received > received + 2);
        @(posedge rgmii_tx_ctl);
        repeat (400) @(posedge clk_tx);
        memory_reset_cycles = 20;
      end
    join
    check(status == ST_OK && words == records[9], $sformatf("record 9 read across a memory reset, status %0d",
                                                            status));
    check(fifo_resets == resets + 1, "memory reset emptied the readout fifo");
    check(u_phy.tx_error_frames == 1, $sformatf("%0d frames cut with TX_ER by the memory reset, 1 expected",
                                                u_phy.tx_error_frames));
    u_phy.tx_error_frames = 0;

    // receive reset while requests arrive
    first = executed_address.size();
    u_host.set_impairments(0, 0, 0, 0.0);
    fork
      for (int i = 1; i <= 20; i++) host_reg(1'b1, SCRATCH, 32'(2000 + i), value);
      begin
        repeat (6) @(posedge rgmii_rx_ctl);
        #1 rst_rx_n = 1'b0;
        repeat (40) @(posedge rgmii_rxc);
        @(posedge rgmii_rxc);
        #1 rst_rx_n = 1'b1;
      end
    join
    writes = 0;
    for (int i = first; i < executed_address.size(); i++)
      if (executed_address[i] == SCRATCH && executed_write[i]) begin
        check(executed_data[i] == 2001 + writes, $sformatf("write %0d across a receive reset", executed_data[i]));
        writes++;
      end
    check(writes == 20, $sformatf("%0d of 20 writes executed across a receive reset", writes));
    $display("resets: %0d bad frames at the phy, %0d READOUT requests", u_phy.tx_preamble_errors
             + u_phy.tx_fcs_errors + u_phy.tx_short_frames, readout_requests);
    check(u_phy.tx_preamble_errors + u_phy.tx_fcs_errors + u_phy.tx_short_frames == 1,
          "the frame cut by the transmit reset is the only bad one at the phy");
    u_phy.tx_fcs_errors = 0;
    u_phy.tx_short_frames = 0;
    u_phy.tx_preamble_errors = 0;
    u_phy.tx_gap_errors = 0;
  endtask

  string case_path;
  string scenario;

  initial begin
    void'($urandom(plusarg_int("seed", 1)));
    case_path = plusarg_string("case", "");
    scenario = plusarg_string("scenario", "");
    release_domains();
    wait (phy_rst_n === 1'b1);
    if (case_path != "") begin
      replay(case_path);
    end else if (scenario == "traffic") begin
      filter_test();
      lossy_test();
      train_test();
      event_test();
      readout_test();
      restart_test();
    end else if (scenario == "resets") begin
      u_phy.quiet = 1'b1;
      reset_test();
    end else if (scenario == "rate") begin
      rate_test();
    end else begin
      fail_setup("neither +case nor +scenario given");
    end
    check(u_host.violations == 0, $sformatf("host model saw %0d faults in device frames", u_host.violations));
    check(u_phy.tx_fcs_errors == 0 && u_phy.tx_preamble_errors == 0 && u_phy.tx_short_frames == 0
          && u_phy.tx_gap_errors == 0 && u_phy.tx_error_frames == 0, "frames at the phy well formed");
    finish_report();
  end

  initial begin
    #(30.0e6);
    fail_setup("time-out");
    finish_report();
  end

endmodule
