module tb_mac;

  import tb_pkg::*;
  import host_net_pkg::*;

  localparam int PHY_RESET_CYCLES = 200;

  // offsets inside the mac register block
  localparam logic [7:0] RX_FRAMES = 8'h00;
  localparam logic [7:0] RX_FCS_ERRORS = 8'h04;
  localparam logic [7:0] RX_RUNTS = 8'h08;
  localparam logic [7:0] RX_OVERSIZE = 8'h0C;
  localparam logic [7:0] RX_OVERFLOWS = 8'h10;
  localparam logic [7:0] TX_FRAMES = 8'h14;
  localparam logic [7:0] TX_UNDERRUNS = 8'h18;
  localparam logic [7:0] MDIO = 8'h20;
  localparam logic [7:0] PHY_CONTROL = 8'h24;

  // clk_ctrl is clk_tx halved, as both come from one pll
  logic clk_tx = 1'b0;
  logic clk_ctrl = 1'b0;
  always #4 clk_tx = ~clk_tx;
  always @(posedge clk_tx) clk_ctrl <= ~clk_ctrl;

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
  logic       rxf_ready = 1'b1;
  logic       txf_valid = 1'b0;
  logic [7:0] txf_data = 8'h00;
  logic       txf_last = 1'b0;
  logic       txf_ready;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = 8'h00;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_status;

  rgmii_mac #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) dut (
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
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_status   (reg_status)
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

  bit corrupt;
  initial corrupt = plusarg_int("corrupt_expect", 0) != 0;

  // register port
  // the bench drives 1 ns after a rising edge and samples at the falling edge, to stay clear of the
  // design's own updates on that edge
  task automatic mac_reg(input bit write, input logic [7:0] offset, input logic [31:0] wdata,
                         output logic [31:0] rdata, output logic [1:0] status, input bit at_once = 1'b0);
    int cycles;
    if (!at_once) @(posedge clk_ctrl);
    #1;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = offset;
    reg_wdata = wdata;
    @(negedge clk_ctrl);
    check(!reg_ack, $sformatf("register 0x%02x acknowledged in the request cycle", offset));
    @(posedge clk_ctrl);
    #1;
    reg_req = 1'b0;
    for (cycles = 0; cycles < 1000; cycles++) begin
      @(negedge clk_ctrl);
      if (reg_ack) break;
    end
    rdata = reg_rdata;
    status = reg_status;
    if (!reg_ack) begin
      status = 2'bxx;
      check(1'b0, $sformatf("register 0x%02x answered", offset));
    end
  endtask

  function automatic string reg_name(input logic [7:0] offset);
    case (offset)
      RX_FRAMES: return "RX_FRAMES";
      RX_FCS_ERRORS: return "RX_FCS_ERRORS";
      RX_RUNTS: return "RX_RUNTS";
      RX_OVERSIZE: return "RX_OVERSIZE";
      RX_OVERFLOWS: return "RX_OVERFLOWS";
      TX_FRAMES: return "TX_FRAMES";
      TX_UNDERRUNS: return "TX_UNDERRUNS";
      default: return $sformatf("offset 0x%02x", offset);
    endcase
  endfunction

  task automatic expect_reg(input logic [7:0] offset, input logic [31:0] expected);
    logic [31:0] value;
    logic [1:0] status;
    mac_reg(1'b0, offset, 32'd0, value, status);
    check(status == 2'd0 && value == expected, $sformatf("%s %0d status %0d, expected %0d", reg_name(offset),
                                                         value, status, expected));
  endtask

  // receive side with random back-pressure
  bytes_t received[$];
  int rxf_stall_percent = 20;
  bit hold_rxf = 1'b0;
  bytes_t partial;
  always @(posedge clk_ctrl) begin
    if (rxf_valid && rxf_ready) begin
      partial.push_back(rxf_data);
      if (rxf_last) begin
        received.push_back(partial);
        partial.delete();
      end
    end
    rxf_ready <= !hold_rxf && $urandom_range(99) >= rxf_stall_percent;
  end

  bytes_t expected_rx[$];

  function automatic bytes_t random_frame(input int length);
    bytes_t frame;
    for (int i = 0; i < length; i++) frame.push_back(byte'($urandom));
    frame[0] = frame[0] & 8'hFE;
    return frame;
  endfunction

  task automatic phy_send(input bytes_t data, input int gap = 12, input bit bad_fcs = 1'b0, input int cut_to = 0,
                          input int error_at = -1);
    net_frame frame = new();
    frame.data = data;
    frame.gap_bytes = gap;
    frame.bad_fcs = bad_fcs;
    frame.cut_to = cut_to;
    frame.error_at = error_at;
    to_device.push_back(frame);
  endtask

  task automatic wait_rx_idle();
    for (int i = 0; i < 20000 && to_device.size() > 0; i++) #8;
    #(20000);
  endtask

  task automatic compare_rx(input string what);
    int count = expected_rx.size();
    check(received.size() == count, $sformatf("%s: %0d frames on rxf for %0d", what, received.size(), count));
    for (int i = 0; i < count && i < received.size(); i++) begin
      if (received[i] != expected_rx[i]) begin
        check(1'b0, $sformatf("%s: frame %0d of %0d bytes differs (%0d bytes on rxf)", what, i,
                              expected_rx[i].size(), received[i].size()));
        break;
      end
    end
    received.delete();
    expected_rx.delete();
  endtask

  // transmit side
  task automatic txf_send(input bytes_t frame);
    bit taken;
    @(posedge clk_tx);
    #1;
    txf_valid = 1'b1;
    txf_data = frame[0];
    txf_last = frame.size() == 1;
    for (int i = 0; i < frame.size(); ) begin
      @(negedge clk_tx);
      taken = txf_ready;
      @(posedge clk_tx);
      #1;
      if (!rst_tx_n) break;
      if (taken) begin
        i++;
        if (i < frame.size()) begin
          txf_data = frame[i];
          txf_last = i == frame.size() - 1;
        end
      end
    end
    txf_valid = 1'b0;
    txf_last = 1'b0;
  endtask

  function automatic bytes_t padded(input bytes_t frame);
    bytes_t result = frame;
    while (result.size() < 60) result.push_back(8'h00);
    return result;
  endfunction

  task automatic collect_tx(input int count, output bytes_t frames[$]);
    for (int i = 0; i < 200000 && from_device.size() < count; i++) #8;
    frames.delete();
    while (from_device.size() > 0) frames.push_back(from_device.pop_front().data);
  endtask

  // tests
  task automatic phy_reset_test();
    logic [31:0] value;
    logic [1:0] status;
    check(phy_rst_n === 1'b0, "phy held in reset after the control reset");
    mac_reg(1'b0, PHY_CONTROL, 32'd0, value, status);
    check(status == 0 && value[8], $sformatf("PHY_CONTROL 0x%08x shows the phy reset", value));
    for (int i = 0; i < PHY_RESET_CYCLES + 50 && phy_rst_n !== 1'b1; i++) @(posedge clk_ctrl);
    check(phy_rst_n === 1'b1, "phy reset released");
    mac_reg(1'b1, PHY_CONTROL, 32'd1, value, status);
    repeat (4) @(posedge clk_ctrl);
    check(phy_rst_n === 1'b0, "PHY_CONTROL bit 0 holds the phy in reset");
    mac_reg(1'b1, PHY_CONTROL, 32'd0, value, status);
    repeat (PHY_RESET_CYCLES / 2) @(posedge clk_ctrl);
    check(phy_rst_n === 1'b0, "phy reset lasts its full count after the bit clears");
    for (int i = 0; i < PHY_RESET_CYCLES + 50 && phy_rst_n !== 1'b1; i++) @(posedge clk_ctrl);
    check(phy_rst_n === 1'b1, "phy reset released again");
  endtask

  task automatic receive_test();
    bytes_t frame;
    int lengths[] = '{60, 61, 63, 64, 100, 128, 200, 251, 252};
    foreach (lengths[i]) begin
      frame = random_frame(lengths[i]);
      phy_send(frame, 300);
      expected_rx.push_back(frame);
    end
    for (int i = 0; i < 30; i++) begin
      frame = random_frame($urandom_range(60, 252));
      phy_send(frame, 300);
      expected_rx.push_back(frame);
    end
    wait_rx_idle();
    compare_rx("frames of 64 to 256 bytes");
    expect_reg(RX_FRAMES, 39);
  endtask

  task automatic bad_frame_test();
    bytes_t frame;
    bytes_t good;
    u_phy.quiet = 1'b1;
    phy_send(random_frame(100), 300, 1'b1);
    phy_send(random_frame(200), 300, 1'b0, 0, 50);
    phy_send(random_frame(59), 300);
    phy_send(random_frame(100), 300, 1'b0, 30);
    phy_send(random_frame(253), 300);
    phy_send(random_frame(600), 300);
    good = random_frame(80);
    good[0] = 8'h02;
    phy_send(good, 300);
    expected_rx.push_back(good);
    wait_rx_idle();
    compare_rx("bad frames dropped, a frame for another address passed");
    expect_reg(RX_FCS_ERRORS, 2);
    expect_reg(RX_RUNTS, corrupt ? 3 : 2);
    expect_reg(RX_OVERSIZE, 2);
    expect_reg(RX_FRAMES, 40);
    u_phy.quiet = 1'b0;
  endtask

  task automatic overflow_test();
    bytes_t frame;
    logic [31:0] drops;
    logic [1:0] status;
    int sent = 60;
    bytes_t sent_frames[$];
    hold_rxf = 1'b1;
    for (int i = 0; i < sent; i++) begin
      frame = random_frame(60);
      frame[1] = byte'(i);
      phy_send(frame, 12);
      sent_frames.push_back(frame);
    end
    wait_rx_idle();
    hold_rxf = 1'b0;
    #(60000);
    mac_reg(1'b0, RX_OVERFLOWS, 32'd0, drops, status);
    check(status == 0 && drops > 0 && received.size() + drops == sent,
          $sformatf("burst of %0d: %0d on rxf, %0d overflows", sent, received.size(), drops));
    // what arrives is a subsequence of what was sent, each frame whole
    for (int i = 0, j = 0; i < received.size(); i++) begin
      while (j < sent && sent_frames[j] != received[i]) j++;
      if (j == sent) begin
        check(1'b0, $sformatf("frame %0d on rxf after the overflow is not one that was sent in order", i));
        break;
      end
      j++;
    end
    $display("overflow: %0d of %0d back-to-back minimum frames kept with rxf held", received.size(), sent);
    received.delete();
  endtask

  task automatic transmit_test();
    bytes_t frames[$];
    bytes_t sent[$];
    bytes_t frame;
    int lengths[] = '{1, 14, 59, 60, 61, 64, 255, 256, 1000, 1514};
    from_device.delete();
    foreach (lengths[i]) begin
      frame = random_frame(lengths[i]);
      txf_send(frame);
      sent.push_back(padded(frame));
    end
    collect_tx(sent.size(), frames);
    check(frames.size() == sent.size(), $sformatf("%0d frames at the phy for %0d", frames.size(), sent.size()));
    foreach (sent[i]) if (i < frames.size())
      check(frames[i] == sent[i], $sformatf("frame of %0d bytes sent intact", sent[i].size()));
    expect_reg(TX_FRAMES, sent.size());
    expect_reg(TX_UNDERRUNS, 0);
  endtask

  task automatic rate_test();
    net_frame frames[$];
    bytes_t frame;
    int count = 20;
    real rate;
    from_device.delete();
    u_phy.tx_min_gap = 1 << 30;
    frame = random_frame(1514);
    fork
      for (int i = 0; i < count; i++) txf_send(frame);
    join_none
    for (int i = 0; i < 200000 && from_device.size() < count; i++) #8;
    while (from_device.size() > 0) frames.push_back(from_device.pop_front());
    check(frames.size() == count, $sformatf("%0d back-to-back frames at the phy", frames.size()));

    // one frame period is the first start to the last end plus one gap, over the count
    rate = 0.0;
    if (frames.size() == count) begin
      rate = 1514.0 * count / (frames[count - 1].end_time - frames[0].start_time + 96.0) * 1.0e3;
      foreach (frames[i]) check(frames[i].data == frame, $sformatf("back-to-back frame %0d intact", i));
    end
    $display("transmit: %0d frames of 1514 bytes back to back, %.2f MB/s of frame bytes, gap %0d bytes",
             count, rate, u_phy.tx_min_gap);
    check(u_phy.tx_min_gap == 12, $sformatf("back-to-back gap %0d bytes", u_phy.tx_min_gap));
    check(u_phy.tx_gap_errors == 0, $sformatf("%0d gaps below 12 bytes", u_phy.tx_gap_errors));
    check(rate > 122.5 && rate < 123.5, $sformatf("frame byte rate %.2f MB/s, 123.0 expected", rate));
  endtask

  task automatic rx_reset_test();
    bytes_t cut;
    bytes_t after;
    logic [31:0] value;
    logic [1:0] status;
    cut = random_frame(250);
    phy_send(cut, 12);
    wait (rgmii_rx_ctl === 1'b1);
    repeat (100) @(posedge rgmii_rxc);
    rst_rx_n <= 1'b0;
    repeat (2) @(posedge clk_ctrl);
    mac_reg(1'b0, RX_FRAMES, 32'd0, value, status);
    check(status == 2'd3, $sformatf("counter read during the receive reset status %0d", status));
    repeat (300) @(posedge rgmii_rxc);
    @(posedge rgmii_rxc);
    #1 rst_rx_n = 1'b1;
    after = random_frame(120);
    phy_send(after, 12);
    expected_rx.push_back(after);
    @(negedge rx_view[1]);
    mac_reg(1'b0, RX_FRAMES, 32'd0, value, status, 1'b1);
    check(status == 2'd0 && value == 0, $sformatf("counter read right after the receive reset: %0d status %0d",
                                                  value, status));
    wait_rx_idle();
    compare_rx("receive reset in mid-frame, then a frame at once");
    expect_reg(RX_FRAMES, 1);
    expect_reg(RX_FCS_ERRORS, 0);
  endtask

  task automatic tx_reset_test();
    bytes_t frames[$];
    bytes_t first;
    bytes_t after;
    logic [31:0] value;
    logic [1:0] status;
    from_device.delete();
    u_phy.quiet = 1'b1;
    first = random_frame(1000);
    after = random_frame(200);
    fork
      txf_send(first);
    join_none
    repeat (400) @(posedge clk_tx);
    rst_tx_n <= 1'b0;
    repeat (2) @(posedge clk_ctrl);
    mac_reg(1'b0, TX_FRAMES, 32'd0, value, status);
    check(status == 2'd3, $sformatf("counter read during the transmit reset status %0d", status));
    repeat (50) @(posedge clk_tx);
    check(rgmii_txc === 1'b0 && rgmii_tx_ctl === 1'b0 && rgmii_txd === 4'h0, "transmit pins low in reset");
    @(posedge clk_tx);
    #1 rst_tx_n = 1'b1;
    txf_send(after);
    collect_tx(1, frames);
    check(frames.size() == 1 && frames[0] == after, $sformatf("frame right after the transmit reset, %0d frames",
                                                               frames.size()));
    check(u_phy.tx_fcs_errors + u_phy.tx_short_frames + u_phy.tx_preamble_errors == 1,
          "cut frame seen once as a bad frame at the phy");
    wait (tx_view[1] == 1'b0);
    expect_reg(TX_FRAMES, 1);
    u_phy.quiet = 1'b0;
  endtask

  task automatic mdio_access(input bit write, input logic [4:0] phy, input logic [4:0] register,
                             input logic [15:0] wdata, output logic [15:0] rdata);
    logic [31:0] value;
    logic [1:0] status;
    mac_reg(1'b1, MDIO, {5'd0, write, phy, register, wdata}, value, status);
    check(status == 0, $sformatf("MDIO frame started, status %0d", status));
    mac_reg(1'b1, MDIO, {5'd0, write, phy, register, wdata}, value, status);
    check(status == 2'd1, $sformatf("MDIO write while a frame runs answered %0d", status));
    value = 32'h8000_0000;
    for (int i = 0; i < 2000 && value[31]; i++) begin
      repeat (20) @(posedge clk_ctrl);
      mac_reg(1'b0, MDIO, 32'd0, value, status);
    end
    check(!value[31], "MDIO frame finished");
    rdata = value[15:0];
  endtask

  task automatic mdio_test();
    logic [15:0] value;
    int writes = u_phy.mdio_writes;
    mdio_access(1'b0, 5'd1, 5'd3, 16'h0, value);
    check(value == 16'h5453, $sformatf("phy identifier 0x%04x read over MDIO", value));
    mdio_access(1'b1, 5'd1, 5'd9, 16'h0300, value);
    check(u_phy.mdio_writes == writes + 1 && u_phy.mdio_last_register == 9 && u_phy.mdio_last_data == 16'h0300,
          "MDIO write reached phy register 9");
    mdio_access(1'b0, 5'd1, 5'd9, 16'h0, value);
    check(value == 16'h0300, $sformatf("register 9 read back 0x%04x", value));
    check(u_phy.mdio_errors == 0, "MDIO frames well formed");
    check(u_phy.mdc_min_half >= 200.0, $sformatf("MDC half period %.0f ns", u_phy.mdc_min_half));
  endtask

  task automatic register_test();
    logic [31:0] value;
    logic [1:0] status;
    mac_reg(1'b1, RX_FRAMES, 32'd5, value, status);
    check(status == 2'd2, $sformatf("write to RX_FRAMES answered %0d", status));
    mac_reg(1'b0, 8'h1C, 32'd0, value, status);
    check(status == 2'd2, $sformatf("read of offset 0x1C answered %0d", status));
    mac_reg(1'b0, 8'h02, 32'd0, value, status);
    check(status == 2'd2, $sformatf("misaligned read answered %0d", status));
    mac_reg(1'b0, 8'hFC, 32'd0, value, status);
    check(status == 2'd2, $sformatf("read of offset 0xFC answered %0d", status));
  endtask

  initial begin
    void'($urandom(plusarg_int("seed", 1)));
    u_phy.ppm = real'(plusarg_int("ppm", 80));
    repeat (10) @(posedge clk_ctrl);
    #1 rst_ctrl_n = 1'b1;
    repeat (4) @(posedge clk_tx);
    #1 rst_tx_n = 1'b1;
    @(posedge rgmii_rxc);
    #1 rst_rx_n = 1'b1;
    wait (!tx_view[1] && !rx_view[1]);

    phy_reset_test();
    register_test();
    receive_test();
    bad_frame_test();
    transmit_test();
    rate_test();
    rx_reset_test();
    tx_reset_test();
    overflow_test();
    mdio_test();
    finish_report();
  end

  initial begin
    #(20.0e6);
    fail_setup("time-out");
    finish_report();
  end

endmodule
