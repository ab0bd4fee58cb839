// Registers are reached through the JTAG master, the one register port that needs no PHY or
// host model. The bench keeps to what Icarus elaborates, so it also runs on the Yosys rendering.
`ifdef ELABORATED
  `define TAP dut.tap
`else
  `define TAP dut.u_shell.u_jtag.u_jtagg
`endif

module tb_jtag_top #(
  parameter VARIANT   = "wide",
  parameter FRAME_LEN = 512
);

  // shell and core registers
  localparam [23:0] SHELL_ID     = 24'h00_0000;
  localparam [23:0] SHELL_STATUS = 24'h00_0008;
  localparam [23:0] SHELL_RESET  = 24'h00_0010;
  localparam [23:0] SHELL_STABLE = 24'h00_0014;
  localparam [23:0] PATTERN_ON   = 24'h00_0034;
  localparam [23:0] PATTERN_OFF  = 24'h00_0038;
  localparam [23:0] CORE_STATUS  = 24'h01_0000;
  localparam [23:0] APPLY        = 24'h01_0004;
  localparam [23:0] TRIG_COUNT   = 24'h01_000C;
  localparam [31:0] ID_VALUE     = 32'h5254_5341;
  localparam STATUS_LOST = 5, STATUS_GATE = 9, ALIGN_ENABLE = 8;

  // ramp commands of the assumed adc
  localparam [23:0] RAMP_ON  = 24'h000D0F;
  localparam [23:0] RAMP_OFF = 24'h000D00;

  // pins
  reg         adc_a_dco_p = 1'b0, adc_b_dco_p = 1'b0;
  reg  [6:0]  adc_a_data_p = 7'd0, adc_b_data_p = 7'd0;
  wire        adc_sclk, adc_cs_n, adc_sdio;
  reg         osc_25m = 1'b0;
  wire        sdram_clk, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [12:0] sdram_addr;
  wire [1:0]  sdram_ba;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;
  wire        rgmii_txc, rgmii_tx_ctl;
  wire [3:0]  rgmii_txd;
  reg         rgmii_rxc = 1'b0;
  wire        mdc, mdio, phy_rst_n;
  wire        trig_out;
  reg         rst_in_n = 1'b0;
  wire [3:0]  led;

`ifdef ELABORATED
  rtsa_top dut (
`else
  rtsa_top #(.VARIANT(VARIANT), .FRAME_LEN(FRAME_LEN)) dut (
`endif
    .adc_a_dco_p(adc_a_dco_p), .adc_a_data_p(adc_a_data_p),
    .adc_b_dco_p(adc_b_dco_p), .adc_b_data_p(adc_b_data_p),
    .adc_sclk(adc_sclk), .adc_sdio(adc_sdio), .adc_cs_n(adc_cs_n),
    .osc_25m(osc_25m),
    .sdram_clk(sdram_clk), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_addr(sdram_addr), .sdram_ba(sdram_ba), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'd0),
    .mdc(mdc), .mdio(mdio), .phy_rst_n(phy_rst_n),
    .trig_in(1'b0), .trig_out(trig_out), .rst_in_n(rst_in_n), .led(led)
  );

  // results
  integer passed = 0;
  integer failed = 0;

  task check(input ok, input [8*120-1:0] what);
    if (ok) passed = passed + 1;
    else begin
      failed = failed + 1;
      $display("FAIL %0t %0s", $time, what);
    end
  endtask

  // clocks
  always #20 osc_25m = ~osc_25m;
  always #4 rgmii_rxc = ~rgmii_rxc;

  // adc, one sample per 4 ns on both channels
  // Lane k carries bit 2k+1 and then bit 2k, and the DCO edges sit in the middle of each bit.
  reg          adc_running = 1'b0;
  reg          ramp = 1'b0;
  integer      sample_count = 0;
  integer      sample_index = 0;
  reg   [13:0] samples_a [0:262143];
  reg   [13:0] samples_b [0:262143];
  reg   [13:0] value_a, value_b;
  integer      k;

  always begin
    wait (adc_running);
    if (ramp) begin
      value_a = sample_index[13:0];
      value_b = sample_index[13:0];
    end else if (sample_count > 0) begin
      value_a = samples_a[sample_index % sample_count];
      value_b = samples_b[sample_index % sample_count];
    end else begin
      value_a = 14'd0;
      value_b = 14'd0;
    end
    for (k = 0; k < 7; k = k + 1) begin
      adc_a_data_p[k] = value_a[2 * k + 1];
      adc_b_data_p[k] = value_b[2 * k + 1];
    end
    #1;
    adc_a_dco_p = 1'b1;
    adc_b_dco_p = 1'b1;
    #1;
    for (k = 0; k < 7; k = k + 1) begin
      adc_a_data_p[k] = value_a[2 * k];
      adc_b_data_p[k] = value_b[2 * k];
    end
    #1;
    adc_a_dco_p = 1'b0;
    adc_b_dco_p = 1'b0;
    #1;
    sample_index = sample_index + 1;
  end

  // adc serial port, 24-bit frames taken on rising SCLK
  reg [23:0] spi_frame;
  integer    spi_bits = 0;
  integer    spi_frames = 0;

  always @(negedge adc_cs_n) begin
    spi_frame = 24'd0;
    spi_bits = 0;
  end

  always @(posedge adc_sclk)
    if (adc_cs_n === 1'b0) begin
      spi_frame = {spi_frame[22:0], adc_sdio};
      spi_bits = spi_bits + 1;
    end

  always @(posedge adc_cs_n)
    if (spi_bits == 24) begin
      spi_frames = spi_frames + 1;
      if (spi_frame == RAMP_ON) ramp = 1'b1;
      if (spi_frame == RAMP_OFF) ramp = 1'b0;
    end

  // unknown control outputs
  // Every control output must be 0 or 1 from CHECK_AFTER after the reset pin is released. The
  // data and management pins of SDRAM and PHY are released by the shell, so there only X counts.
  localparam CHECK_AFTER = 5000;
  reg     x_armed = 1'b0;
  reg     x_seen = 1'b0;
  integer x_events = 0;
  wire [33:0] control = {trig_out, phy_rst_n, sdram_clk, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                         sdram_addr, sdram_ba, sdram_dqm, led, adc_sclk, adc_cs_n};
  wire [6:0]  phy = {rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc};

  function any_x(input [31:0] bus);
    integer i;
    begin
      any_x = 1'b0;
      for (i = 0; i < 32; i = i + 1) if (bus[i] === 1'bx) any_x = 1'b1;
    end
  endfunction

  wire unknown = (^control === 1'bx) || (^phy === 1'bx) || any_x(sdram_dq) ||
                 adc_sdio === 1'bx || mdio === 1'bx;

  initial begin
    wait (rst_in_n === 1'b1);
    #CHECK_AFTER;
    x_armed = 1'b1;
  end

  always @(unknown or x_armed)
    if (x_armed && unknown) begin
      x_events = x_events + 1;
      if (!x_seen)
        $display("FAIL %0t unknown control output: trig_out %b phy_rst_n %b sdram %b %b %b %b %b addr %b ba %b dqm %b led %b sclk %b cs_n %b sdio %b",
                 $time, trig_out, phy_rst_n, sdram_clk, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                 sdram_addr, sdram_ba, sdram_dqm, led, adc_sclk, adc_cs_n, adc_sdio);
      x_seen = 1'b1;
    end

  // a bad input for the check itself
  integer inject_x;

  initial begin
    if (!$value$plusargs("inject_x=%d", inject_x)) inject_x = 0;
    if (inject_x != 0) begin
      #(inject_x * 1000);
      $display("%0t forcing trig_out to x", $time);
      force trig_out = 1'bx;
      #100;
      release trig_out;
    end
  end

  // trigger output edges
  integer rises = 0;
  integer first_rise = 0;

  always @(posedge trig_out)
    if (trig_out === 1'b1) begin
      if (rises == 0) first_rise = $time;
      rises = rises + 1;
    end

  // trigger events and output edges, written for comparing the RTL and the netlist run
  integer events_file = 0;
  reg [8*256-1:0] events_path;

  initial
    if ($value$plusargs("events=%s", events_path)) begin
      events_file = $fopen(events_path, "w");
      if (events_file == 0) check(1'b0, "cannot write the events file");
    end

  always @(posedge dut.clk_trig)
    if (events_file != 0 && dut.trig_event === 1'b1)
      $fwrite(events_file, "A %h %0d %0.3f\n", dut.trig_ts, dut.trig_band, $realtime);

  always @(trig_out)
    if (events_file != 0) $fwrite(events_file, "O %b %0.3f\n", trig_out, $realtime);

  // SDRAM commands and data beats as the memory would take them, which brings the record FIFOs
  // into the comparison. Nothing drives the data pins from outside, so reads return no data.
  wire [2:0] sdram_command = {sdram_ras_n, sdram_cas_n, sdram_we_n};

  always @(posedge sdram_clk)
    if (events_file != 0 && ((sdram_cs_n === 1'b0 && sdram_command != 3'b111) || sdram_dqm != 4'hf))
      $fwrite(events_file, "M %b %b %h %h %h %0.3f\n", sdram_command, sdram_ba, sdram_addr, sdram_dqm, sdram_dq,
              $realtime);

  // register bus through the JTAG master
  // A request is one 57-bit ER1 scan of {we, address, data}. A scan of any other length
  // launches nothing and captures {refused, done, error, data} of the last request.
  localparam REQUEST_BITS = 57;
  localparam STATUS_BITS  = 35;
  integer jtag_requests = 0;

  task jtag_access(input we, input [23:0] addr, input [31:0] wdata, output [31:0] rdata, output err);
    reg [63:0] captured;
    integer polls;
    begin
      `TAP.jtag_dr(REQUEST_BITS, {7'd0, we, addr, wdata}, captured);
      `TAP.jtag_idle(8);
      `TAP.jtag_dr(STATUS_BITS, 64'd0, captured);
      polls = 0;
      if (captured[34]) begin
        check(1'b0, "jtag request refused");
        err = 1'b1;
        rdata = 32'd0;
      end else begin
        while (!captured[33] && polls < 100) begin
          `TAP.jtag_idle(4);
          `TAP.jtag_dr(STATUS_BITS, 64'd0, captured);
          polls = polls + 1;
        end
        if (!captured[33]) check(1'b0, "jtag request never answered");
        err = captured[32] || !captured[33];
        rdata = captured[31:0];
      end
      jtag_requests = jtag_requests + 1;
    end
  endtask

  task write_ok(input [23:0] addr, input [31:0] data);
    reg [31:0] unused;
    reg err;
    begin
      jtag_access(1'b1, addr, data, unused, err);
      if (err) check(1'b0, "register write answered with an error");
    end
  endtask

  task read_reg(input [23:0] addr, output [31:0] data, output err);
    jtag_access(1'b0, addr, 32'd0, data, err);
  endtask

  // configuration from a file of "w address data" lines, up to a given number of window entries
  integer file, count, windows, config_writes;
  reg reading;
  reg [23:0] window_addr;
  reg [31:0] window_data;
  reg [8*8-1:0]   kind;
  reg [8*256-1:0] path;
  reg [23:0]      addr;
  reg [31:0]      data;

  task write_config;
    begin
      config_writes = 0;
      if (!$value$plusargs("windows=%d", windows)) windows = FRAME_LEN / 4;
      file = $fopen(path, "r");
      if (file == 0) check(1'b0, "cannot open the configuration file");
      else begin
        reading = 1'b1;
        while (reading && $fscanf(file, " %s", kind) == 1) begin
          if (kind == "epoch") begin
            count = $fscanf(file, " %d", data);
            if (data != 0) reading = 1'b0;
          end else if (kind == "w") begin
            count = $fscanf(file, " %h %h", addr, data);
            if (addr[23:16] == 8'h01 || (addr[23:17] == 7'h01 && addr[15:3] < windows)) begin
              write_ok(addr, data);
              if (addr[23:17] == 7'h01 && data != 0) begin
                window_addr = addr;
                window_data = data;
              end
              config_writes = config_writes + 1;
            end
          end
        end
        $fclose(file);
        check(config_writes > 0, "no configuration written");
      end
    end
  endtask

  // samples file of "a b" hex lines
  task load_samples(input [8*256-1:0] samples_path);
    integer a, b;
    begin
      file = $fopen(samples_path, "r");
      if (file == 0) check(1'b0, "cannot open the samples file");
      else begin
        while (sample_count < 262144 && $fscanf(file, " %h %h", a, b) == 2) begin
          samples_a[sample_count] = a[13:0];
          samples_b[sample_count] = b[13:0];
          sample_count = sample_count + 1;
        end
        $fclose(file);
      end
    end
  endtask

  // sequence
  reg [31:0] value;
  reg        err;
  integer    run_us, wait_us, gate_open, start_time;
  integer    threshold_override;
  reg [8*256-1:0] samples_path;

  initial begin
    if (!$value$plusargs("run_us=%d", run_us)) run_us = 40;
    if (!$value$plusargs("trigger_us=%d", wait_us)) wait_us = 0;
    if ($value$plusargs("samples=%s", samples_path)) load_samples(samples_path);

    // power-up, test-logic reset and ER1 selected
    rst_in_n = 1'b0;
    #2000;
    rst_in_n = 1'b1;
    `TAP.jtag_reset();
    `TAP.jtag_ir(8'h32);
    wait (x_armed);

    read_reg(SHELL_ID, value, err);
    check(!err && value == ID_VALUE, "the shell ID does not read back through JTAG");
    $display("%0t shell ID %h, error %0d", $time, value, err);

    // configuration while the adc is silent, so the datapath stays in reset
    if ($value$plusargs("config=%s", path)) begin
      write_config;
      if ($value$plusargs("thr_on=%h", threshold_override))
        for (k = 0; k < 2 * (VARIANT == "narrow" ? 8 : 2); k = k + 1)
          write_ok(24'h01_1008 + 32 * k, threshold_override);
      write_ok(APPLY, 32'd1);
      $display("%0t %0d configuration writes and APPLY", $time, config_writes);
      read_reg(window_addr, value, err);
      check(!err && value == window_data, "the last window entry written does not read back");
      $display("%0t window entry %h reads %h, %h written, error %0d", $time, window_addr, value, window_data, err);
    end
    write_ok(SHELL_STABLE, 32'd8);
    write_ok(PATTERN_ON, {8'd0, RAMP_ON});
    write_ok(PATTERN_OFF, {8'd0, RAMP_OFF});
    write_ok(SHELL_RESET, 32'd1 << ALIGN_ENABLE);

    // adc on until the trigger output gate opens
    start_time = $time;
    adc_running = 1'b1;
    gate_open = 0;
    while (!gate_open && $time - start_time < 200000) begin
      read_reg(SHELL_STATUS, value, err);
      if (!err && !value[STATUS_GATE] && !value[STATUS_LOST]) gate_open = $time;
      else #2000;
    end
    check(gate_open != 0, "the trigger output gate never opened");
    $display("%0t gate seen open %0d ns after the adc started, %0d serial frames to the adc", $time,
             gate_open - start_time, spi_frames);
    check(spi_frames >= 2, "no ramp on and off frames on the adc serial port");

    // trigger output
    if (wait_us > 0) begin
      while (rises == 0 && $time - gate_open < wait_us * 1000) #1000;
      check(rises > 0, "no trigger output edge");
      if (rises > 0) $display("%0t first trigger output edge %0d ns after the adc started", $time, first_rise - start_time);
      read_reg(TRIG_COUNT, value, err);
      check(!err && value > 0, "TRIG_COUNT reads zero or with an error");
      $display("%0t TRIG_COUNT %0d, error %0d", $time, value, err);
    end

    #(run_us * 1000);
    check(x_armed && !x_seen, "an unknown control output after reset");
    if (events_file != 0) begin
      read_reg(TRIG_COUNT, value, err);
      $fwrite(events_file, "C %0d %0d %0.3f\n", value, err, $realtime);
      $fclose(events_file);
    end
    $display("%0t %0d trigger output edges, %0d unknown events, %0d jtag requests", $time, rises, x_events,
             jtag_requests);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
