module tb_mac_smoke;

  import rtsa_pkg::*;
  import tb_pkg::*;

  localparam int PHY_RESET_CYCLES = 1000;
  localparam int MAX_FRAMES = 64;

  logic clk_tx = 1'b0;
  logic clk_ctrl = 1'b0;
  always #4 clk_tx = ~clk_tx;
  always #8 clk_ctrl = ~clk_ctrl;

  logic rst_tx_n = 1'b0, rst_rx_n = 1'b0, rst_ctrl_n = 1'b0;
  logic tx_in_reset = 1'b1, rx_in_reset = 1'b1;

  logic       rgmii_txc, rgmii_tx_ctl, rgmii_rx_ctl, clk_rx;
  logic [3:0] rgmii_txd, rgmii_rxd;
  logic       mdc, phy_rst_n;
  wire        mdio;

  logic       rxf_valid, rxf_last, rxf_ready;
  logic [7:0] rxf_data;
  logic       txf_valid, txf_last, txf_ready;
  logic [7:0] txf_data;

  logic        reg_req = 1'b0, reg_we = 1'b0, reg_ack;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0, reg_rdata;
  logic [1:0]  reg_status;

  rgmii_mac #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) u_mac (.*);

  // loopback with an RGMII-ID receive clock
  // The bench can take over the receive pins to send frames that the transmitter never
  // makes. It drives them on both edges of clk_tx, as the loopback does.
  logic       drive_rx = 1'b0;
  logic       tb_rx_ctl = 1'b0;
  logic [3:0] tb_rxd = '0;
  logic       flip = 1'b0;

  assign #2 clk_rx = rgmii_txc;
  assign rgmii_rx_ctl = drive_rx ? tb_rx_ctl : rgmii_tx_ctl;
  assign rgmii_rxd    = drive_rx ? tb_rxd : rgmii_txd ^ {3'b000, flip};

  // mdio: pulled up, and driven by the bench for read data
  logic mdio_tb_drive = 1'b0, mdio_tb_bit = 1'b0;
  assign mdio = mdio_tb_drive ? mdio_tb_bit : 1'bz;
  pullup (mdio);

  // expected frames
  byte unsigned sent [MAX_FRAMES][$];
  int           sent_count = 0;
  byte unsigned expected [MAX_FRAMES][$];
  int           expected_count = 0;
  int           received_count = 0;

  function automatic void make_frame(input int length, input int seed, output byte unsigned frame [$]);
    frame = {};
    for (int i = 0; i < length; i++) frame.push_back(8'((i * 37 + seed * 11 + (i >> 3)) ^ seed));
  endfunction

  // transmit stream, one frame after the other without a gap
  task automatic send(input byte unsigned frame [$]);
    logic taken;
    @(negedge clk_tx);
    for (int i = 0; i < frame.size(); i++) begin
      txf_valid = 1'b1;
      txf_data  = frame[i];
      txf_last  = i == frame.size() - 1;
      do begin
        taken = txf_ready;
        @(negedge clk_tx);
      end while (!taken);
    end
    txf_valid = 1'b0;
    txf_last  = 1'b0;
  endtask

  // receive stream with random stalls
  // With drops allowed, a frame must match one of the expected frames not yet passed.
  byte unsigned current [$];
  int stall_seed = 7;
  bit hold_ready = 1'b0;
  bit allow_drops = 1'b0;
  int matched = 0;

  always @(posedge clk_ctrl) begin
    rxf_ready <= !hold_ready && ($urandom(stall_seed) % 4) != 0;
    stall_seed++;
    if (rxf_valid && rxf_ready) begin
      current.push_back(rxf_data);
      if (rxf_last && allow_drops) begin
        while (received_count < expected_count && current != expected[received_count]) received_count++;
        check(received_count < expected_count, $sformatf("frame of %0d bytes matches no frame sent", current.size()));
        matched++;
        received_count++;
        current = {};
      end else if (rxf_last) begin
        if (received_count >= expected_count) check(0, "frame received that was not expected");
        else check(current == expected[received_count],
                   $sformatf("frame %0d received with %0d bytes, %0d expected", received_count,
                             current.size(), expected[received_count].size()));
        if (received_count < expected_count && current != expected[received_count] && $test$plusargs("dump"))
          foreach (current[i]) $display("%0d %h %h", i, current[i], i < expected[received_count].size() ? expected[received_count][i] : 8'hxx);
        received_count++;
        current = {};
      end
    end
  end

  // wire monitor: frame lengths and gaps on tx_ctl
  int wire_frames = 0, wire_bytes = 0, gap_bytes = 0;
  int wire_length [MAX_FRAMES];
  int gap_before [MAX_FRAMES];
  int flip_frame = -1, flip_byte = 30;

  always @(posedge clk_tx) begin
    #1;
    if (rgmii_tx_ctl) begin
      if (wire_bytes == 0 && wire_frames < MAX_FRAMES) gap_before[wire_frames] = gap_bytes;
      wire_bytes++;
      gap_bytes = 0;
    end else if (wire_bytes != 0) begin
      if (wire_frames < MAX_FRAMES) wire_length[wire_frames] = wire_bytes;
      wire_frames++;
      wire_bytes = 0;
      gap_bytes = 1;
    end else begin
      gap_bytes++;
    end
    flip = wire_frames == flip_frame && wire_bytes == flip_byte;
  end

  // register bus
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read, output logic [1:0] status);
    @(posedge clk_ctrl);
    reg_req   <= 1'b1;
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    @(posedge clk_ctrl);
    reg_req <= 1'b0;
    while (!reg_ack) @(posedge clk_ctrl);
    read   = reg_rdata;
    status = reg_status;
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] read;
    logic [1:0]  status;
    reg_access(1'b0, address, '0, read, status);
    check(status == RB_OK && read == value,
          $sformatf("%s: status %0d value %0d, %0d expected", what, status, read, value));
  endtask

  // raw frame on the receive pins, with a correct fcs
  task automatic phy_send(input byte unsigned frame [$]);
    byte unsigned stream [$];
    logic [31:0] crc;
    crc = '1;
    foreach (frame[i]) begin
      crc ^= 32'(frame[i]);
      for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ (crc[0] ? 32'hEDB8_8320 : 32'd0);
    end
    crc = ~crc;
    stream = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
    stream = {stream, frame, crc[7:0], crc[15:8], crc[23:16], crc[31:24]};
    @(posedge clk_tx);
    drive_rx <= 1'b1;
    foreach (stream[i]) begin
      tb_rx_ctl <= 1'b1;
      tb_rxd    <= stream[i][3:0];
      @(negedge clk_tx);
      tb_rxd    <= stream[i][7:4];
      @(posedge clk_tx);
    end
    tb_rx_ctl <= 1'b0;
    tb_rxd    <= '0;
    repeat (16) @(posedge clk_tx);
    drive_rx <= 1'b0;
  endtask

  // mdio frame seen at the pin, and read data driven back
  logic [63:0] mdio_seen;
  logic [15:0] mdio_answer = 16'hA5C3;

  always @(posedge mdc) begin
    mdio_seen <= {mdio_seen[62:0], mdio};
  end

  task automatic mdio_reply();
    int edges = 0;
    while (edges < 47) begin
      @(posedge mdc);
      edges++;
    end
    // the second turnaround bit, then the data from bit 15
    #100;
    mdio_tb_drive = 1'b1;
    mdio_tb_bit   = 1'b0;
    @(posedge mdc);
    for (int i = 15; i >= 0; i--) begin
      #100;
      mdio_tb_drive = 1'b1;
      mdio_tb_bit   = mdio_answer[i];
      @(posedge mdc);
    end
    #100;
    mdio_tb_drive = 1'b0;
  endtask

  int lengths [] = '{60, 40, 252, 100, 59, 253, 64, 1};
  int expect_good;

  initial begin
    logic [31:0] read;
    logic [1:0]  status;
    byte unsigned frame [$];
    int start_time;

    txf_valid = 1'b0;
    txf_data  = '0;
    txf_last  = 1'b0;
    rxf_ready = 1'b0;

    // resets, control first
    repeat (4) @(posedge clk_ctrl);
    rst_ctrl_n <= 1'b1;
    repeat (4) @(posedge clk_ctrl);
    rst_tx_n <= 1'b1;
    rst_rx_n <= 1'b1;
    repeat (8) @(posedge clk_ctrl);
    tx_in_reset <= 1'b0;
    rx_in_reset <= 1'b0;
    start_time = $time;

    // phy reset held for its count after the control reset
    check(phy_rst_n == 1'b0, "phy reset released too early");
    wait (phy_rst_n == 1'b1);
    check(($time - start_time) / 16 >= PHY_RESET_CYCLES - 20 && ($time - start_time) / 16 <= PHY_RESET_CYCLES + 20,
          $sformatf("phy reset released after %0d control cycles", ($time - start_time) / 16));

    // back-to-back frames through the loopback, one of them oversize
    expect_good = 0;
    foreach (lengths[k]) begin
      make_frame(lengths[k], k + 1, frame);
      sent[sent_count++] = frame;
      if (lengths[k] <= 252) begin
        while (frame.size() < 60) frame.push_back(8'h00);
        expected[expected_count++] = frame;
        expect_good++;
      end
    end
    if ($test$plusargs("corrupt_expect")) expected[2][5] ^= 8'h01;
    for (int k = 0; k < sent_count; k++) send(sent[k]);
    repeat (2000) @(posedge clk_ctrl);

    check(received_count == expect_good, $sformatf("%0d frames received, %0d expected", received_count, expect_good));
    check(wire_frames == sent_count, $sformatf("%0d frames on the wire, %0d sent", wire_frames, sent_count));
    for (int k = 0; k < sent_count && k < wire_frames; k++) begin
      check(wire_length[k] == 8 + (lengths[k] < 60 ? 60 : lengths[k]) + 4,
            $sformatf("frame %0d lasted %0d bytes on the wire", k, wire_length[k]));
      if (k > 0) check(gap_before[k] == 12, $sformatf("gap of %0d bytes before frame %0d", gap_before[k], k));
    end

    expect_reg(8'h00, expect_good, "RX_FRAMES");
    expect_reg(8'h0C, 1, "RX_OVERSIZE");
    expect_reg(8'h14, sent_count, "TX_FRAMES");
    expect_reg(8'h18, 0, "TX_UNDERRUNS");

    // a corrupted byte and a runt are dropped and counted
    flip_frame = wire_frames;
    make_frame(80, 99, frame);
    send(frame);
    repeat (400) @(posedge clk_ctrl);
    flip_frame = -1;
    make_frame(59, 98, frame);
    phy_send(frame);
    make_frame(60, 97, frame);
    expected[expected_count++] = frame;
    phy_send(frame);
    repeat (400) @(posedge clk_ctrl);
    check(received_count == expected_count, $sformatf("%0d frames received, %0d expected", received_count, expected_count));
    if ($test$plusargs("dump")) for (int k = 0; k < 5; k++) begin
      reg_access(1'b0, 8'(4 * k), '0, read, status);
      $display("counter %0d = %0d", k, read);
    end
    expect_reg(8'h04, 1, "RX_FCS_ERRORS");
    expect_reg(8'h08, 1, "RX_RUNTS");
    expect_reg(8'h00, expect_good + 1, "RX_FRAMES");

    // addressing and reset answers
    reg_access(1'b1, 8'h00, 32'd5, read, status);
    check(status == RB_BAD_ADDRESS, "write to a counter accepted");
    reg_access(1'b0, 8'h1C, '0, read, status);
    check(status == RB_BAD_ADDRESS, "read of an unmapped offset accepted");
    reg_access(1'b0, 8'h21, '0, read, status);
    check(status == RB_BAD_ADDRESS, "misaligned read accepted");
    rx_in_reset <= 1'b1;
    rst_rx_n    <= 1'b0;
    reg_access(1'b0, 8'h00, '0, read, status);
    check(status == RB_IN_RESET, "counter read while the receive domain is in reset");
    rst_rx_n <= 1'b1;
    repeat (8) @(posedge clk_ctrl);
    rx_in_reset <= 1'b0;

    // receive reset while a frame is being delivered and five more wait in the buffer
    hold_ready = 1'b1;
    allow_drops = 1'b1;
    received_count = expected_count;
    for (int k = 0; k < 6; k++) begin
      make_frame(200, 50 + k, frame);
      expected[expected_count++] = frame;
      send(frame);
    end
    repeat (200) @(posedge clk_ctrl);
    hold_ready = 1'b0;
    wait (current.size() == 50);
    @(posedge clk_ctrl);
    rx_in_reset <= 1'b1;
    rst_rx_n    <= 1'b0;
    repeat (20) @(posedge clk_ctrl);
    rst_rx_n <= 1'b1;
    repeat (8) @(posedge clk_ctrl);
    rx_in_reset <= 1'b0;
    repeat (600) @(posedge clk_ctrl);
    make_frame(120, 60, frame);
    expected[expected_count++] = frame;
    send(frame);
    repeat (600) @(posedge clk_ctrl);
    check(matched == 2, $sformatf("%0d frames delivered around the receive reset, 2 expected", matched));
    check(received_count == expected_count, "frame after the receive reset not delivered");
    check(current.size() == 0, "partial frame left on rxf");
    expect_reg(8'h00, 1, "RX_FRAMES after the receive reset");
    allow_drops = 1'b0;

    // mdio write, then read
    reg_access(1'b1, 8'h20, {5'd0, 1'b1, 5'd3, 5'd9, 16'h1234}, read, status);
    check(status == RB_OK, "mdio write refused");
    reg_access(1'b1, 8'h20, {5'd0, 1'b1, 5'd3, 5'd9, 16'h1234}, read, status);
    check(status == RB_BUSY, "second mdio start while busy");
    do reg_access(1'b0, 8'h20, '0, read, status); while (read[31]);
    check(mdio_seen == {32'hFFFF_FFFF, 2'b01, 2'b01, 5'd3, 5'd9, 2'b10, 16'h1234},
          $sformatf("mdio write frame %h", mdio_seen));
    fork
      mdio_reply();
    join_none
    reg_access(1'b1, 8'h20, {5'd0, 1'b0, 5'd1, 5'd2, 16'h0000}, read, status);
    do reg_access(1'b0, 8'h20, '0, read, status); while (read[31]);
    check(read[15:0] == mdio_answer, $sformatf("mdio read data %h", read[15:0]));
    check(mdio_seen == {32'hFFFF_FFFF, 2'b01, 2'b10, 5'd1, 5'd2, 2'b10, mdio_answer},
          $sformatf("mdio read frame %h", mdio_seen));

    // phy reset hold
    reg_access(1'b1, 8'h24, 32'd1, read, status);
    repeat (4) @(posedge clk_ctrl);
    check(phy_rst_n == 1'b0, "phy reset not held");
    reg_access(1'b1, 8'h24, 32'd0, read, status);
    repeat (PHY_RESET_CYCLES / 2) @(posedge clk_ctrl);
    check(phy_rst_n == 1'b0, "phy reset pulse shortened");
    repeat (PHY_RESET_CYCLES) @(posedge clk_ctrl);
    check(phy_rst_n == 1'b1, "phy reset not released");

    finish_report();
  end

  initial begin
    #10ms;
    $display("FAIL time-out");
    failed++;
    finish_report();
  end

endmodule
