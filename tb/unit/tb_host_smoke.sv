module tb_host_smoke;

  localparam logic [47:0] DEVICE_MAC = 48'h02_52_54_53_41_00;
  localparam logic [31:0] DEVICE_IP  = 32'hC0A8_0A0A;
  localparam logic [47:0] HOST_MAC   = 48'h02_00_00_00_00_07;
  localparam logic [31:0] HOST_IP    = 32'hC0A8_0A01;
  localparam logic [15:0] HOST_PORT  = 16'd40000;
  localparam int EVENT_REPEAT = 2000;

  logic clk_ctrl = 1'b0, clk_tx = 1'b0;
  logic rst_ctrl_n = 1'b0, rst_tx_n = 1'b0;
  always #8 clk_ctrl = ~clk_ctrl;
  always #4 clk_tx = ~clk_tx;

  logic        rxf_valid = 1'b0, rxf_last = 1'b0, rxf_ready;
  logic [7:0]  rxf_data = '0;
  logic        txf_valid, txf_last, txf_ready;
  logic [7:0]  txf_data;
  logic        rb_req, rb_we, rb_ack;
  logic [23:0] rb_addr;
  logic [31:0] rb_wdata, rb_rdata;
  logic [1:0]  rb_status;
  logic        reg_req, reg_we, reg_ack;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic [1:0]  reg_status;
  logic        rdo_req, rdo_busy = 1'b0;
  logic [31:0] rdo_record, rdo_first, rdo_packets;
  logic [31:0] rdo_context [9];
  logic        rdo_valid, rdo_desc, rdo_pop;
  logic [31:0] rdo_data;
  logic [11:0] rdo_count;
  logic        ev_trig_valid = 1'b0;

  host_port #(.EVENT_REPEAT(EVENT_REPEAT)) dut (
    .clk_ctrl, .rst_ctrl_n, .clk_tx, .rst_tx_n, .tx_in_reset(!rst_tx_n),
    .rxf_valid, .rxf_data, .rxf_last, .rxf_ready,
    .txf_valid, .txf_data, .txf_last, .txf_ready,
    .rb_req, .rb_we, .rb_addr, .rb_wdata, .rb_ack, .rb_rdata, .rb_status,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_status,
    .rdo_req, .rdo_record, .rdo_first, .rdo_packets, .rdo_context, .rdo_busy,
    .rdo_valid, .rdo_desc, .rdo_data, .rdo_count, .rdo_pop,
    .ev_trig_valid, .ev_trig_band(4'd3), .ev_trig_ts(64'h0000_0001_2345_6789),
    .ev_trig_record(32'd17),
    .ev_closed_valid(1'b0), .ev_closed_record('0), .ev_closed_band('0), .ev_closed_flags('0),
    .ev_closed_ts('0), .ev_lost_valid(1'b0), .ev_returned_valid(1'b0), .ev_channel(1'b0),
    .ev_dropped(1'b0)
  );

  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // register bus: a small memory at 0x01_xxxx, the host port's own block at 0x00_10xx
  logic [31:0] memory [256];
  logic        own_pending = 1'b0;

  assign reg_req   = rb_req && rb_addr[23:8] == 16'h0010;
  assign reg_we    = rb_we;
  assign reg_addr  = rb_addr[7:0];
  assign reg_wdata = rb_wdata;

  always @(posedge clk_ctrl) begin
    rb_ack <= 1'b0;
    if (rb_req && rb_addr[23:8] == 16'h0010) begin
      own_pending <= 1'b1;
    end else if (rb_req) begin
      rb_ack    <= 1'b1;
      rb_rdata  <= '0;
      rb_status <= 2'd0;
      if (rb_addr[23:16] != 8'h01) rb_status <= 2'd2;
      else if (rb_we) memory[rb_addr[9:2]] <= rb_wdata;
      else rb_rdata <= memory[rb_addr[9:2]];
    end
    if (reg_ack && own_pending) begin
      own_pending <= 1'b0;
      rb_ack      <= 1'b1;
      rb_rdata    <= reg_rdata;
      rb_status   <= reg_status;
    end
  end

  // readout fifo
  logic [32:0] fifo [$];

  assign rdo_valid = fifo.size() != 0;
  assign rdo_desc  = rdo_valid ? fifo[0][32] : 1'b0;
  assign rdo_data  = rdo_valid ? fifo[0][31:0] : '0;
  assign rdo_count = 12'(fifo.size());

  always @(posedge clk_tx)
    if (rdo_pop) void'(fifo.pop_front());

  // frames to the device
  typedef logic [7:0] bytes_t [$];

  function automatic void put16(ref bytes_t frame, input logic [15:0] value);
    frame.push_back(value[15:8]);
    frame.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t frame, input logic [31:0] value);
    put16(frame, value[31:16]);
    put16(frame, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t frame, input logic [47:0] value);
    put16(frame, value[47:32]);
    put32(frame, value[31:0]);
  endfunction

  function automatic logic [15:0] ip_checksum(input bytes_t frame);
    logic [31:0] sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {frame[i], frame[i+1]};
    sum = sum[15:0] + sum[31:16];
    sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  function automatic bit ip_header_ok(input bytes_t frame);
    bytes_t header = frame;
    header[24] = 8'h00;
    header[25] = 8'h00;
    return {frame[24], frame[25]} == ip_checksum(header);
  endfunction

  function automatic bytes_t udp_frame(input logic [7:0] kind, input logic [31:0] nonce,
                                       input logic [31:0] count, input logic [31:0] seq,
                                       input logic [31:0] body [3], input int words);
    bytes_t frame;
    logic [15:0] checksum;
    put48(frame, DEVICE_MAC);
    put48(frame, HOST_MAC);
    put16(frame, 16'h0800);
    put16(frame, 16'h4500);
    put16(frame, 16'(28 + 16 + 4 * words));
    put32(frame, 32'h0000_4000);
    put16(frame, 16'h4011);
    put16(frame, 16'h0000);
    put32(frame, HOST_IP);
    put32(frame, DEVICE_IP);
    put16(frame, HOST_PORT);
    put16(frame, 16'h5254);
    put16(frame, 16'(8 + 16 + 4 * words));
    put16(frame, 16'h0000);
    put16(frame, 16'h5A54);
    frame.push_back(8'h01);
    frame.push_back(kind);
    put32(frame, nonce);
    put32(frame, count);
    put32(frame, seq);
    for (int i = 0; i < words; i++) put32(frame, body[i]);
    while (frame.size() < 60) frame.push_back(8'h00);
    checksum  = ip_checksum(frame);
    frame[24] = checksum[15:8];
    frame[25] = checksum[7:0];
    return frame;
  endfunction

  task automatic send(input bytes_t frame);
    foreach (frame[i]) begin
      rxf_valid <= 1'b1;
      rxf_data  <= frame[i];
      rxf_last  <= i == frame.size() - 1;
      do @(posedge clk_ctrl); while (!rxf_ready);
    end
    rxf_valid <= 1'b0;
    rxf_last  <= 1'b0;
  endtask

  // frames from the device, with the mac's gap after every frame
  bytes_t sent [$];
  bytes_t current;
  int     gap = 0;
  bit     started = 1'b0;
  int     stalls = 0;
  longint tx_cycle = 0;
  longint frame_start [$], frame_end [$];

  assign txf_ready = rst_tx_n && gap == 0;

  always @(posedge clk_tx) begin
    tx_cycle++;
    if (txf_valid && txf_ready && !started) frame_start.push_back(tx_cycle);
    if (txf_valid && txf_ready && txf_last) frame_end.push_back(tx_cycle);
    if (gap != 0) gap <= gap - 1;
    if (started && txf_ready && !txf_valid) stalls++;
    if (txf_valid && txf_ready) begin
      current.push_back(txf_data);
      started = 1'b1;
      if (txf_last) begin
        sent.push_back(current);
        current = {};
        started = 1'b0;
        gap <= 24;
      end
    end
  end

  // a transmit reset cuts the frame in progress
  always @(negedge rst_tx_n) begin
    current = {};
    started = 1'b0;
  end

  function automatic logic [31:0] get32(input bytes_t frame, input int at);
    return {frame[at], frame[at+1], frame[at+2], frame[at+3]};
  endfunction

  task automatic expect_frame(input int wait_cycles, output bytes_t frame, output bit got);
    got = 1'b0;
    repeat (wait_cycles) begin
      @(posedge clk_ctrl);
      if (sent.size() != 0) begin
        frame = sent.pop_front();
        got   = 1'b1;
        if (get32(frame, 12) >> 16 == 32'h0800)
          check(ip_header_ok(frame), "ip header checksum");
        return;
      end
    end
  endtask

  task automatic expect_silence(input int wait_cycles, input string what);
    repeat (wait_cycles) @(posedge clk_ctrl);
    check(sent.size() == 0, what);
    sent = {};
  endtask

  function automatic bytes_t arp_request(input logic [31:0] target);
    bytes_t frame;
    put48(frame, 48'hFFFF_FFFF_FFFF);
    put48(frame, HOST_MAC);
    put16(frame, 16'h0806);
    put32(frame, 32'h0001_0800);
    put32(frame, 32'h0604_0001);
    put48(frame, HOST_MAC);
    put32(frame, HOST_IP);
    put48(frame, 48'd0);
    put32(frame, target);
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  logic [31:0] none [3] = '{0, 0, 0};

  initial begin
    bytes_t frame;
    bit got;
    logic [31:0] count;

    repeat (5) @(posedge clk_ctrl);
    rst_ctrl_n <= 1'b1;
    rst_tx_n   <= 1'b1;
    repeat (20) @(posedge clk_ctrl);

    // arp
    send(arp_request(DEVICE_IP));
    expect_frame(400, frame, got);
    check(got && frame.size() == 42, "arp reply sent");
    if (got) begin
      check(get32(frame, 20) >> 16 == 32'd2, "arp reply opcode");
      check({get32(frame, 22), frame[26], frame[27]} == {DEVICE_MAC, 16'(DEVICE_IP >> 16)} ||
            {get32(frame, 22), get32(frame, 26)} == {DEVICE_MAC, DEVICE_IP[31:16]} , "arp sender");
      check(get32(frame, 38) == HOST_IP, "arp target ip");
    end
    send(arp_request(32'hC0A8_0A63));
    expect_silence(400, "arp for another address ignored");

    // open
    send(udp_frame(8'h01, 32'd7, 32'd0, 32'd0, none, 0));
    expect_frame(400, frame, got);
    check(got && frame[45] == 8'h81, "opened");
    if (got) begin
      count = get32(frame, 50);
      check(get32(frame, 46) == 32'd7 && count == 32'd1, "opened nonce and count");
      check(get32(frame, 54) == 32'd1 && get32(frame, 58) == 32'd0, "opened event number and epoch");
      check({get32(frame, 30), frame[36], frame[37]} == {HOST_IP, HOST_PORT}, "opened to the source");
    end

    // requests
    send(udp_frame(8'h02, 32'd7, count, 32'd1, '{32'h0100_0000, 32'h01_0010, 32'hCAFE_0001}, 3));
    expect_frame(400, frame, got);
    check(got && frame[45] == 8'h82 && frame[58] == 8'd0 && get32(frame, 54) == 32'd1, "write 1 ok");
    check(memory[4] == 32'hCAFE_0001, "write 1 executed");
    memory[4] = 32'h0;
    send(udp_frame(8'h02, 32'd7, count, 32'd1, '{32'h0100_0000, 32'h01_0010, 32'hCAFE_0001}, 3));
    expect_frame(400, frame, got);
    check(got && frame[58] == 8'd0 && memory[4] == 32'h0, "repeat answered, not executed");
    send(udp_frame(8'h02, 32'd7, count, 32'd3, '{32'h0000_0000, 32'h01_0010, 32'h0}, 3));
    expect_silence(400, "request 3 dropped");
    memory[5] = 32'h1234_5678;
    send(udp_frame(8'h02, 32'd7, count, 32'd2, '{32'h0000_0000, 32'h01_0014, 32'h0}, 3));
    expect_frame(400, frame, got);
    check(got && get32(frame, 62) == 32'h1234_5678, "read 2 data");
    send(udp_frame(8'h02, 32'd7, count, 32'd3, '{32'h0000_0000, 32'h02_0000, 32'h0}, 3));
    expect_frame(400, frame, got);
    check(got && frame[58] == 8'd2, "bad address numbered");
    send(udp_frame(8'h02, 32'd7, count, 32'd4, '{32'h0000_0000, 32'h00_100C, 32'h0}, 3));
    expect_frame(400, frame, got);
    check(got && frame[58] == 8'd0 && get32(frame, 62) == count, "own session count over the bus");

    // another session
    send(udp_frame(8'h05, 32'd7, count + 1, 32'd0, none, 0));
    expect_frame(400, frame, got);
    check(got && frame[45] == 8'h82 && frame[58] == 8'd4 && frame[59] == 8'h05, "session response");
    send(udp_frame(8'h05, 32'd7, count, 32'd0, none, 0));
    expect_frame(400, frame, got);
    check(got && frame[45] == 8'h86, "alive");

    // a repeated open keeps the session
    send(udp_frame(8'h01, 32'd7, 32'd0, 32'd0, none, 0));
    expect_frame(400, frame, got);
    check(got && frame[45] == 8'h81 && get32(frame, 50) == count, "repeated open keeps the count");

    // events
    @(posedge clk_ctrl) ev_trig_valid <= 1'b1;
    @(posedge clk_ctrl) ev_trig_valid <= 1'b0;
    expect_frame(EVENT_REPEAT + 400, frame, got);
    check(got && frame[45] == 8'h85 && get32(frame, 54) == 32'd1, "event 1 sent");
    if (got) check(frame[58] == 8'd1 && frame[59] == 8'd3 && get32(frame, 62) == 32'd17 &&
                   get32(frame, 70) == 32'h2345_6789, "event fields");
    expect_frame(EVENT_REPEAT + 400, frame, got);
    check(got && get32(frame, 54) == 32'd1, "event 1 repeated");
    send(udp_frame(8'h04, 32'd7, count, 32'd1, none, 0));
    expect_silence(EVENT_REPEAT + 400, "event acknowledged");

    // a full queue drops the new event and queues one overflow event once there is room
    for (int i = 0; i < 18; i++) begin
      @(posedge clk_ctrl) ev_trig_valid <= 1'b1;
      @(posedge clk_ctrl) ev_trig_valid <= 1'b0;
    end
    send(udp_frame(8'h02, 32'd7, count, 32'd5, '{32'h0000_0000, 32'h00_1014, 32'h0}, 3));
    expect_frame(400, frame, got);
    check(got && get32(frame, 62) == 32'h0001_1001, "status shows a full queue and the overflow flag");
    for (int number = 2; number <= 18; number++) begin
      expect_frame(EVENT_REPEAT + 400, frame, got);
      check(got && get32(frame, 54) == number, $sformatf("event %0d in order", number));
      if (got && number == 18) check(frame[58] == 8'd4 && frame[59] == 8'hFF, "overflow event after the queued ones");
      send(udp_frame(8'h04, 32'd7, count, 32'(number), none, 0));
    end
    expect_silence(EVENT_REPEAT + 400, "queue empty after the overflow event");

    // readout
    send(udp_frame(8'h03, 32'd7, count, 32'd9, '{32'd17, 32'd2, 32'd1}, 3));
    fork
      begin
        wait (rdo_req);
        check(rdo_record == 32'd17 && rdo_first == 32'd2 && rdo_packets == 32'd1, "readout request");
      end
      repeat (400) @(posedge clk_ctrl);
    join_any
    disable fork;
    @(posedge clk_tx);
    for (int i = 0; i < 9; i++) fifo.push_back({1'b1, rdo_context[i]});
    fifo.push_back({1'b1, 32'd17});
    fifo.push_back({1'b1, 32'd2});
    fifo.push_back({1'b1, 32'd361});
    for (int i = 0; i < 361; i++) fifo.push_back({1'b0, 32'hA000_0000 + i});
    for (int i = 0; i < 9; i++) fifo.push_back({1'b1, rdo_context[i]});
    fifo.push_back({1'b1, 32'd17});
    fifo.push_back({1'b1, 32'd3});
    fifo.push_back({1'b1, 32'd5});
    for (int i = 0; i < 5; i++) fifo.push_back({1'b0, 32'hB000_0000 + i});
    expect_frame(2000, frame, got);
    check(got && frame.size() == 70 + 4 * 361, "data frame length");
    if (got) begin
      check(frame[45] == 8'h84 && get32(frame, 54) == 32'd9 && get32(frame, 62) == 32'd2, "data header");
      check({frame[36], frame[37]} == HOST_PORT && get32(frame, 30) == HOST_IP, "data to the readout source");
      check(get32(frame, 70) == 32'hA000_0000 && get32(frame, 70 + 4 * 360) == 32'hA000_0000 + 360,
            "data words");
    end
    expect_frame(2000, frame, got);
    check(got && frame.size() == 70 + 4 * 5 && get32(frame, 62) == 32'd3, "second data frame");
    check(stalls == 0, "no gap inside a frame");
    check(frame_start[$] - frame_end[$-1] == 25, $sformatf("data frames back to back (%0d cycles from last to first byte)",
          frame_start[$] - frame_end[$-1]));

    // a data packet whose words are still arriving must not hold back a control frame
    for (int i = 0; i < 9; i++) fifo.push_back({1'b1, rdo_context[i]});
    fifo.push_back({1'b1, 32'd17});
    fifo.push_back({1'b1, 32'd4});
    fifo.push_back({1'b1, 32'd361});
    for (int i = 0; i < 100; i++) fifo.push_back({1'b0, 32'hC000_0000 + i});
    send(udp_frame(8'h05, 32'd7, count, 32'd0, none, 0));
    expect_frame(400, frame, got);
    check(got && frame[45] == 8'h86, "alive while a data packet waits for its words");
    @(posedge clk_tx);
    for (int i = 100; i < 361; i++) fifo.push_back({1'b0, 32'hC000_0000 + i});
    expect_frame(2000, frame, got);
    check(got && frame.size() == 70 + 4 * 361 && get32(frame, 62) == 32'd4 &&
          get32(frame, 70 + 4 * 360) == 32'hC000_0000 + 360, "data packet after its words arrived");

    // transmit reset while a control frame is being built
    send(udp_frame(8'h05, 32'd7, count, 32'd0, none, 0));
    repeat (20) @(posedge clk_ctrl);
    rst_tx_n <= 1'b0;
    repeat (10) @(posedge clk_ctrl);
    rst_tx_n <= 1'b1;
    repeat (200) @(posedge clk_ctrl);
    sent = {};
    send(udp_frame(8'h05, 32'd7, count, 32'd0, none, 0));
    expect_frame(400, frame, got);
    check(got && frame[45] == 8'h86 && frame.size() == 58, "alive after a transmit reset");
    expect_silence(400, "nothing else after a transmit reset");

    // control reset
    rst_ctrl_n <= 1'b0;
    repeat (3) @(posedge clk_ctrl);
    rst_ctrl_n <= 1'b1;
    repeat (5) @(posedge clk_ctrl);
    check(dut.reset_count == 32'd1 && dut.session_count == count + 1, "counts advance at a control reset");
    send(udp_frame(8'h05, 32'd7, count, 32'd0, none, 0));
    expect_frame(400, frame, got);
    check(got && frame[58] == 8'd4, "session lost in a control reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_host_smoke failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_host_smoke timed out");
  end

endmodule
