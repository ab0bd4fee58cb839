module tb_top #(
  parameter string VARIANT     = "wide",
  parameter int    FRAME_LEN   = 512,
  parameter int    REGION_LOG2 = 22,
  parameter bit    BREAK_TRCD  = 1'b0,
  // 4.1 us instead of the design's 50 ms, so that events reach the host within a short run
  parameter int    EVENT_REPEAT = 256
);

  import rtsa_pkg::*;
  import tb_pkg::*;
  import host_net_pkg::*;

  localparam bit NARROW   = VARIANT == "narrow";
  localparam int BANDS    = NARROW ? 16 : 4;

  // shortened waits: the controller's power-up wait covers the model's with 20 cycles to spare
  localparam real SDRAM_CLOCK_NS   = 7.5;
  localparam real SDRAM_POWER_UP_NS = 2_000.0;
  localparam int  POWER_UP_CYCLES  = int'(SDRAM_POWER_UP_NS / SDRAM_CLOCK_NS) + 20;
  localparam int  PHY_RESET_CYCLES = 200;
  // one clock below the model's tRCD of 15 ns
  localparam int  SDRAM_T_RCD      = BREAK_TRCD ? 1 : 3;

  // shell register map
  localparam logic [23:0] SHELL_STATUS = 24'h00_0008;
  localparam logic [23:0] SHELL_EVENTS = 24'h00_000C;
  localparam logic [23:0] SHELL_RESET  = 24'h00_0010;
  localparam logic [23:0] SHELL_STABLE = 24'h00_0014;
  localparam logic [23:0] PATTERN_ON   = 24'h00_0034;
  localparam logic [23:0] PATTERN_OFF  = 24'h00_0038;
  localparam logic [23:0] LOSS_COUNT   = 24'h00_0020;
  localparam logic [23:0] ADC_SPI      = 24'h00_0030;
  localparam logic [23:0] DELAY_TAP    = 24'h00_0040;
  localparam logic [23:0] EYE_COUNT    = 24'h00_0080;
  localparam int RESET_CAP = 0, RESET_DP = 1, RESET_TRIG = 2, RESET_MEM = 3, RESET_TX = 4, RESET_RX = 5;
  localparam int ALIGN_ENABLE = 8;
  localparam int STATUS_LOST = 5, STATUS_ALIGNED = 7, STATUS_FAULT = 8, STATUS_GATE = 9;

  // core register map
  localparam logic [23:0] CORE_STATUS   = 24'h01_0000;
  localparam logic [23:0] APPLY         = 24'h01_0004;
  localparam logic [23:0] TRIG_WIDTH    = 24'h01_0008;
  localparam logic [23:0] TRIG_COUNT    = 24'h01_000C;
  localparam logic [23:0] TRIG_TS_LO    = 24'h01_0010;
  localparam logic [23:0] TRIG_TS_HI    = 24'h01_0014;
  localparam logic [23:0] TRIG_BAND     = 24'h01_0018;
  localparam logic [23:0] APPLY_FRAME   = 24'h01_001C;
  localparam logic [23:0] FRAMER_STATUS = 24'h01_0020;
  localparam logic [23:0] REC_LENGTH    = 24'h01_0024;
  localparam logic [23:0] TRIG_SOURCE   = 24'h01_0028;
  localparam logic [23:0] SHELL_TRIG_IN = 24'h00_003C;
  localparam logic [23:0] BAND_BASE     = 24'h01_1000;
  localparam logic [23:0] WINDOW_BASE   = 24'h02_0000;

  // record registers, memory domain
  localparam logic [23:0] REC_RELEASE   = 24'h01_0040;
  localparam logic [23:0] REC_STATUS    = 24'h01_0044;
  localparam logic [23:0] REC_OPEN_NUMBER = 24'h01_004C;
  localparam int REC_OPEN = 16;

  // host port and mac
  localparam logic [23:0] HOST_STATUS   = 24'h00_1014;
  localparam logic [23:0] RX_FRAMES     = 24'h00_1100;
  localparam logic [23:0] TX_FRAMES     = 24'h00_1114;

  // pins
  logic       adc_a_dco_p, adc_b_dco_p;
  logic [6:0] adc_a_data_p, adc_b_data_p;
  logic       adc_sclk, adc_cs_n;
  wire        adc_sdio;
  logic       osc_25m = 1'b0;
  logic       sdram_clk, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [12:0] sdram_addr;
  logic [1:0] sdram_ba;
  logic [3:0] sdram_dqm;
  wire [31:0] sdram_dq;
  logic       rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  logic [3:0] rgmii_txd, rgmii_rxd;
  logic       mdc, phy_rst_n;
  wire        mdio;
  logic       trig_out;
  logic       trig_in = 1'b0;
  logic       rst_in_n = 1'b0;
  logic [3:0] led;

  rtsa_top #(
    .VARIANT          (VARIANT),
    .FRAME_LEN        (FRAME_LEN),
    .POWER_UP_CYCLES  (POWER_UP_CYCLES),
    .PHY_RESET_CYCLES (PHY_RESET_CYCLES),
    .EVENT_REPEAT     (EVENT_REPEAT),
    .REGION_LOG2      (REGION_LOG2),
    .SDRAM_T_RCD      (SDRAM_T_RCD)
  ) dut (
    .adc_a_dco_p, .adc_a_data_p, .adc_b_dco_p, .adc_b_data_p,
    .adc_sclk, .adc_sdio, .adc_cs_n,
    .osc_25m,
    .sdram_clk, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_addr, .sdram_ba, .sdram_dqm, .sdram_dq,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .mdc, .mdio, .phy_rst_n,
    .trig_in, .trig_out, .rst_in_n, .led
  );

  adc_source u_adc (
    .dco_a(adc_a_dco_p), .data_a(adc_a_data_p), .dco_b(adc_b_dco_p), .data_b(adc_b_data_p),
    .sclk(adc_sclk), .cs_n(adc_cs_n), .sdio(adc_sdio)
  );

  // local oscillator, wandering by up to 100 ppm against the ADC clock
  real osc_half = 20.0;
  real osc_drift = 0.0002;

  always begin
    #(osc_half * 1ns) osc_25m = ~osc_25m;
    if (osc_25m) begin
      osc_half += osc_drift * ($urandom_range(0, 2) - 1.0);
      if (osc_half > 20.002) osc_half = 20.002;
      if (osc_half < 19.998) osc_half = 19.998;
    end
  end

  sdram_model #(.CLOCK_NS(SDRAM_CLOCK_NS), .POWER_UP_NS(SDRAM_POWER_UP_NS)) u_sdram (
    .clk(sdram_clk), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n), .we_n(sdram_we_n),
    .ba(sdram_ba), .addr(sdram_addr), .dqm(sdram_dqm), .dq(sdram_dq)
  );

  phy_model u_phy (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .mdc, .mdio, .phy_rst_n
  );

  // host timers scaled from 50 ms and 200 ms to the simulation
  host_model #(.REPEAT_NS(30.0e3), .READOUT_REPEAT_NS(150.0e3)) u_host ();


  // register bus transactions of both masters, for the cycle counts that the network hides
  typedef struct {
    logic [23:0] addr;
    logic        we;
    longint      start;
    int          cycles;
    logic [1:0]  status;
    logic [31:0] rdata;
  } bus_access_t;

  longint      ctrl_cycle = 0;
  bus_access_t bus_current;
  bus_access_t bus_log [$];
  int          bus_cycles = 0;
  logic [5:0]  in_reset_seen = '1;
  longint      reset_end_cycle [6];
  bit          pending_in_reset = 1'b0;

  always @(posedge dut.clk_ctrl) begin
    ctrl_cycle++;
    for (int domain = 0; domain < 6; domain++)
      if (in_reset_seen[domain] && !dut.u_shell.in_reset[domain]) reset_end_cycle[domain] = ctrl_cycle;
    in_reset_seen = dut.u_shell.in_reset;
    if (dut.u_shell.rb_req) begin
      bus_current.addr = dut.u_shell.rb_addr;
      bus_current.we = dut.u_shell.rb_we;
      bus_current.start = ctrl_cycle;
      pending_in_reset = domain_of(bus_current.addr) >= 0 && dut.u_shell.in_reset[domain_of(bus_current.addr)];
    end
    if (dut.u_shell.rb_ack) begin
      bus_current.cycles = int'(ctrl_cycle - bus_current.start);
      bus_current.status = dut.u_shell.rb_status;
      bus_current.rdata = dut.u_shell.rb_rdata;
      bus_cycles = bus_current.cycles;
      bus_log.push_back(bus_current);
      if (pending_in_reset)
        check(bus_current.status == 2'd3, $sformatf("%s of %06h taken with status %0d while its domain was in reset",
                                                    bus_current.we ? "write" : "read", bus_current.addr,
                                                    bus_current.status));
    end
  end

  // a request to a domain in reset must be refused
  function automatic int domain_of(input logic [23:0] addr);
    if (addr >= TRIG_COUNT && addr <= TRIG_BAND) return RESET_TRIG;
    if (addr == APPLY_FRAME || addr == FRAMER_STATUS) return RESET_DP;
    if (addr >= REC_RELEASE && addr < 24'h01_0080) return RESET_MEM;
    if (addr >= RX_FRAMES && addr < TX_FRAMES) return RESET_RX;
    if (addr == TX_FRAMES || addr == TX_FRAMES + 24'd4) return RESET_TX;
    return -1;
  endfunction

  // the first or the latest transaction on one address since a place in the log
  function automatic int bus_find(input int from, input logic [23:0] addr, input bit we, input bit latest);
    int found;
    found = -1;
    for (int i = from; i < bus_log.size(); i++)
      if (bus_log[i].addr == addr && bus_log[i].we == we && (latest || found < 0)) found = i;
    return found;
  endfunction

  // register bus through the host port; a control reset ends the session, after which the host
  // opens again and the access is repeated, which is safe for every access the testbench makes
  byte unsigned last_status;
  int          host_accesses = 0;

  task automatic host_access(input bit write, input logic [23:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output byte unsigned status);
    for (int attempt = 0; attempt < 3; attempt++) begin
      u_host.register_access(write, addr, wdata, rdata, status);
      if (status != ST_SESSION) break;
    end
    host_accesses++;
    last_status = status;
    check(status != ST_TIMEOUT, $sformatf("%s of %06h: no response from the device", write ? "write" : "read", addr));
  endtask

  // A task with delays is expanded at every call in this simulator, so a single process calls the host model
  // and the register tasks hand it their accesses in turn.
  int           access_issued = 0;
  int           access_done = 0;
  bit           access_go = 1'b0;
  bit           access_write;
  logic [23:0]  access_addr;
  logic [31:0]  access_wdata, access_rdata;
  byte unsigned access_status;

  // a train of accesses goes the same way, with its requests and answers in these queues
  bit           access_train = 1'b0;
  bit           train_write [$];
  logic [23:0]  train_addr [$];
  logic [31:0]  train_data [$];
  byte unsigned train_status [$];
  logic [31:0]  train_rdata [$];

  initial forever begin
    wait (access_go);
    if (access_train) begin
      u_host.request_train(train_write, train_addr, train_data, train_status, train_rdata);
      host_accesses += train_addr.size();
    end else begin
      host_access(access_write, access_addr, access_wdata, access_rdata, access_status);
    end
    access_go = 1'b0;
  end

  task automatic reg_access(input bit write, input logic [23:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output byte unsigned status);
    int ticket;
    ticket = access_issued++;
    wait (access_done == ticket && !access_go);
    access_write = write;
    access_addr = addr;
    access_wdata = wdata;
    access_go = 1'b1;
    wait (!access_go);
    rdata = access_rdata;
    status = access_status;
    access_done++;
  endtask

  task automatic reg_train(input bit write [$], input logic [23:0] addr [$], input logic [31:0] data [$],
                           output byte unsigned status [$], output logic [31:0] rdata [$]);
    int ticket;
    ticket = access_issued++;
    wait (access_done == ticket && !access_go);
    train_write = write;
    train_addr = addr;
    train_data = data;
    access_train = 1'b1;
    access_go = 1'b1;
    wait (!access_go);
    access_train = 1'b0;
    status = train_status;
    rdata = train_rdata;
    access_done++;
  endtask

  task automatic reg_write(input logic [23:0] addr, input logic [31:0] data, output bit err);
    logic [31:0] unused;
    byte unsigned status;
    reg_access(1'b1, addr, data, unused, status);
    err = status != ST_OK;
  endtask

  task automatic reg_read(input logic [23:0] addr, output logic [31:0] data, output bit err);
    byte unsigned status;
    reg_access(1'b0, addr, 32'd0, data, status);
    err = status != ST_OK;
  endtask

  task automatic write_ok(input logic [23:0] addr, input logic [31:0] data);
    bit err;
    reg_write(addr, data, err);
    check(!err, $sformatf("write of %h to %06h answered with an error", data, addr));
  endtask

  task automatic read_ok(input logic [23:0] addr, output logic [31:0] data);
    bit err;
    reg_read(addr, data, err);
    check(!err, $sformatf("read of %06h answered with an error", addr));
  endtask

  // accesses that can be repeated go as one train, each checked as above
  task automatic write_train(input logic [23:0] addr [$], input logic [31:0] data [$]);
    bit write [$];
    logic [31:0] unused [$];
    byte unsigned status [$];
    foreach (addr[i]) write.push_back(1'b1);
    reg_train(write, addr, data, status, unused);
    foreach (addr[i]) begin
      check(status[i] != ST_TIMEOUT, $sformatf("write of %06h: no response from the device", addr[i]));
      check(status[i] == ST_OK, $sformatf("write of %h to %06h answered with an error", data[i], addr[i]));
    end
  endtask

  task automatic read_train(input logic [23:0] addr [$], output logic [31:0] data [$]);
    bit write [$];
    logic [31:0] zero [$];
    byte unsigned status [$];
    foreach (addr[i]) begin
      write.push_back(1'b0);
      zero.push_back('0);
    end
    reg_train(write, addr, zero, status, data);
    foreach (addr[i]) begin
      check(status[i] != ST_TIMEOUT, $sformatf("read of %06h: no response from the device", addr[i]));
      check(status[i] == ST_OK, $sformatf("read of %06h answered with an error", addr[i]));
    end
  endtask

  // dump of what the core saw
  int dump;

  function automatic longint unsigned now_ps();
    return longint'($realtime / 1ps);
  endfunction

  always @(posedge dut.clk_dp)
    if (dump != 0 && dut.rst_dp_n && dut.adc_valid[0])
      $fwrite(dump, "W %h %h %h %h %h %0d\n", dut.adc_ts, 14'(dut.adc_a[0]), 14'(dut.adc_a[1]),
              14'(dut.adc_b[0]), 14'(dut.adc_b[1]), dut.adc_resync[0]);

  always @(posedge dut.clk_dp)
    if (dump != 0 && dut.rst_dp_n && dut.u_core.frame_valid[0] && dut.u_core.frame_first[0])
      $fwrite(dump, "T %h %0d %0d %0d\n", dut.u_core.frame_tag[0].start_ts, dut.u_core.frame_tag[0].usable,
              dut.u_core.frame_tag[0].epoch, dut.u_core.frame_tag[0].seq);

  // clk_trig cycles since power-up, the time base of the trigger-source lines
  longint trig_cycle = 0;
  logic [7:0] settings_seen = '1;
  logic       trig_ext_seen = 1'b0;

  always @(posedge dut.clk_trig) begin
    logic [7:0] settings;
    trig_cycle++;
    settings = {dut.rst_trig_n, dut.u_core.band_enable, dut.u_core.ext_enable, 1'b0, dut.u_core.ext_band};
    if (dump != 0 && settings != settings_seen)
      $fwrite(dump, "M %0d %0d %0d %0d %0d\n", trig_cycle, settings[7], settings[6], settings[5], settings[3:0]);
    settings_seen = settings;
    if (dump != 0 && dut.trig_ext !== trig_ext_seen) $fwrite(dump, "I %0d %0d\n", trig_cycle, dut.trig_ext);
    trig_ext_seen = dut.trig_ext;
    if (dut.rst_trig_n) note_external();
    if (dump != 0 && dut.rst_trig_n) begin
      for (int side = 0; side < 2; side++) begin
        // The samples of a read that a datapath reset overtook reach the pretrigger buffers and
        // an open record but not the engines, so they are dumped under a kind of their own.
        if (dut.u_core.smp_valid[side])
          $fwrite(dump, "%s %0d %0d %h %h %h %h %0d %0d %0d\n", dut.u_core.engine_take[side] ? "S" : "P",
                  side, dut.u_core.smp_band[side],
                  dut.u_core.smp_iq[side].i, dut.u_core.smp_iq[side].q, dut.u_core.smp_mag[side],
                  dut.u_core.smp_ts[side], dut.u_core.smp_tag[side].usable, dut.u_core.smp_tag[side].epoch,
                  trig_cycle);
        if (dut.u_core.ev_valid[side])
          $fwrite(dump, "E %0d %h %0d %0d\n", side, dut.u_core.ev_ts[side], dut.u_core.ev_band[side], trig_cycle);
      end
      if (dut.trig_event) begin
        $fwrite(dump, "A %h %0d %0d %0d %0d\n", dut.trig_ts, dut.trig_band, now_ps(), dut.trig_source, trig_cycle);
        $fwrite(dump, "Q %h %0d %h\n", dut.trig_ts, dut.trig_band, dut.trig_record);
      end
    end
  end

  // external trigger: the sample times of its band, the events it raised, and edges driven on the pin
  localparam int SLOT_PERIOD = NARROW ? 8 : 2;

  longint      slot_cycle = -1;
  realtime     slot_time = 0;
  logic [63:0] slot_ts_of [longint];
  longint      ext_cycle [$];
  logic [63:0] ext_ts [$];
  realtime     ext_time [$];
  int          band_accepted = 0;
  int          band_offered = 0;
  int          meet_count = 0;
  int          ext_open = 0;
  int          ext_frozen = 0;
  int          ext_recorded = 0;
  bit          ext_blocked = 1'b0;
  realtime     trig_in_rises [$];

  function automatic void note_external();
    int side;
    logic [15:0] mask;
    side = int'(NARROW ? dut.u_core.ext_band[3] : dut.u_core.ext_band[1]);
    if (dut.u_core.smp_take[side] && dut.u_core.smp_band[side] == dut.u_core.ext_band) begin
      slot_cycle = trig_cycle;
      slot_time = $realtime;
      slot_ts_of[trig_cycle] = dut.u_core.smp_ts[side];
    end
    for (int k = 0; k < 2; k++)
      if (dut.u_core.ev_valid[k]) begin
        band_offered++;
        if (dut.u_core.band_enable) band_accepted++;
      end
    if (dut.u_core.x_valid) begin
      mask = record_mask(dut.u_core.x_band);
      if (dut.u_core.band_enable && (dut.u_core.ev_valid[0] || dut.u_core.ev_valid[1])) meet_count++;
      ext_blocked = dut.u_core.rec_busy || dut.u_core.rec_start || (dut.u_core.frozen & mask) != '0;
      if (dut.u_core.rec_busy) ext_open++;
      else if ((dut.u_core.frozen & mask) != '0) ext_frozen++;
    end
    if (dut.trig_event && dut.trig_source) begin
      ext_cycle.push_back(trig_cycle);
      ext_ts.push_back(dut.trig_ts);
      ext_time.push_back($realtime);
      check((dut.trig_record == '1) == ext_blocked,
            $sformatf("external event at ts %h: record %h, %s", dut.trig_ts, dut.trig_record,
                      ext_blocked ? "a record was open or its bands frozen" : "no record was open or frozen"));
      if (dut.trig_record != '1) ext_recorded++;
    end
  endfunction

  task automatic trig_in_pulse(input realtime high);
    trig_in = 1'b1;
    trig_in_rises.push_back($realtime);
    if (dump != 0) $fwrite(dump, "J %0d\n", now_ps());
    #(high);
    trig_in = 1'b0;
  endtask

  // the setting reaches the trigger domain within a microsecond of the acknowledge
  task automatic set_source(input int source, input int band);
    write_ok(TRIG_SOURCE, 32'((band << 4) | source));
    #(2us);
  endtask

  // external events after a time, or after a place in the queue
  function automatic int external_since(input realtime from);
    int count;
    count = 0;
    foreach (ext_time[i]) if (ext_time[i] >= from) count++;
    return count;
  endfunction

  // An edge that the pin shows first at clk_trig edge m = slot - 2 - shift, with slot a sample time
  // of the external band four band-sample periods ahead. Shifts 0 to SLOT_PERIOD - 1 must take that
  // sample time, shift -1 the next one.
  task automatic aligned_edge(input int shift, output longint slot, output realtime rise);
    longint seen, m;
    seen = slot_cycle;
    while (slot_cycle == seen) @(posedge dut.clk_trig);
    #(1ps);
    slot = slot_cycle + 4 * SLOT_PERIOD;
    m = slot - 2 - shift;
    #(slot_time + (m - 1 - slot_cycle) * 16ns + 8ns - $realtime);
    rise = $realtime;
    trig_in_pulse(64ns);
  endtask

  // reset edges as the record path sees them
  always @(negedge dut.rst_trig_n) if (dump != 0) $fwrite(dump, "Z trigger %0d\n", now_ps());
  always @(negedge dut.rst_rec_n) if (dump != 0 && dut.rst_trig_n) $fwrite(dump, "Z group %0d\n", now_ps());
  always @(negedge dut.rst_dp_n) if (dump != 0) $fwrite(dump, "Z datapath %0d\n", now_ps());
  always @(negedge dut.u_shell.rst_mem_n) if (dump != 0) $fwrite(dump, "Z memory %0d\n", now_ps());

  // records started, and the sample time on the band stream when the frozen flags fall
  logic [31:0] last_record = '1;
  logic [3:0]  last_record_band;
  int          records_started = 0;
  logic [15:0] frozen_seen = '0;

  // the timestamp restarts after a datapath reset, so one key can hold several events
  logic [32:0] record_of_event [logic [67:0]][$];

  always @(posedge dut.clk_trig)
    if (dut.rst_trig_n && dut.trig_event) record_of_event[{dut.trig_band, dut.trig_ts}].push_back({dut.trig_source, dut.trig_record});

  always @(posedge dut.clk_trig)
    if (dut.rst_trig_n && dut.trig_event && dut.trig_record != '1) begin
      last_record = dut.trig_record;
      last_record_band = dut.trig_band;
      records_started++;
    end

  always @(posedge dut.clk_mem) begin
    if (dump != 0 && (frozen_seen & ~dut.rec_frozen) != 0)
      $fwrite(dump, "F %h %h\n", dut.u_core.smp_ts[0], frozen_seen & ~dut.rec_frozen);
    frozen_seen = dut.rec_frozen;
  end

  // record closes at the dma, and the record fifo fill as entries written and not yet taken
  realtime     close_time [logic [31:0]];
  logic [31:0] watched_record = '1;
  bit          watched_closed = 1'b0;
  realtime     last_start_time = 0;
  int          rec_fifo_peak = 0;
  int          overlap_fifo_peak = 0;
  bit          overlap_on = 1'b0;
  int          overlap_ended = 0;

  always @(posedge dut.clk_trig)
    if (dut.rst_trig_n && dut.trig_event && dut.trig_record != '1) last_start_time = $realtime;

  always @(posedge dut.clk_mem) begin
    int fill;
    if (dut.u_shell.u_dma.closed_valid) begin
      close_time[dut.u_shell.u_dma.closed_record] = $realtime;
      if (dut.u_shell.u_dma.closed_record == watched_record) watched_closed = 1'b1;
    end
    fill = int'(12'(dut.u_shell.u_dma.u_rec_fifo.wr_bin - dut.u_shell.u_dma.u_rec_fifo.rd_bin));
    if (fill > rec_fifo_peak) rec_fifo_peak = fill;
    if (overlap_on && fill > overlap_fifo_peak) overlap_fifo_peak = fill;
  end

  // what the trigger registers must show
  int          events_since_reset = 0;
  logic [63:0] last_event_ts = '0;
  logic [3:0]  last_event_band = '0;

  always @(posedge dut.clk_trig or negedge dut.rst_trig_n)
    if (!dut.rst_trig_n) begin
      events_since_reset = 0;
      last_event_ts = '0;
      last_event_band = '0;
    end else begin
      for (int side = 0; side < 2; side++)
        if (dut.u_core.ev_valid[side] && dut.u_core.band_enable) events_since_reset++;
      if (dut.u_core.x_valid) events_since_reset++;
      if (dut.trig_event) begin
        last_event_ts = dut.trig_ts;
        last_event_band = dut.trig_band;
      end
    end

  // trigger output at the pin
  int      rise_count = 0;
  realtime last_rise = 0;

  always @(trig_out) begin
    if (dump != 0) $fwrite(dump, "O %0d %0d\n", now_ps(), trig_out);
    if (trig_out === 1'b1) begin
      rise_count++;
      last_rise = $realtime;
    end
  end

  // the gate on trig_out, for telling a late edge from a late event
  always @(dut.u_shell.trig_gate_n)
    if (dump != 0) $fwrite(dump, "G %0d %0d\n", now_ps(), dut.u_shell.trig_gate_n);

  function automatic void mark(input string kind);
    if (dump != 0) $fwrite(dump, "R %s %0d\n", kind, now_ps());
    $display("%0t %s", $realtime, kind);
    $fflush();
  endfunction

  // sample index of a timestamp, learnt from channel A's first words after every restart of the
  // capture, then every captured word is checked on both channels against what the pins carried
  longint ts_offset = -1;
  bit     offset_unique = 1'b0;
  int     match_words = 0;
  int     word_errors = 0;
  int     words_checked = 0;
  logic [13:0] recent [8][2];
  logic [63:0] recent_ts [8];
  // off while lanes sit outside their windows, and channel B alone off after it failed its deskew
  bit     check_words = 1'b1;
  bit     check_b = 1'b1;

  always @(posedge dut.clk_dp)
    if (dut.rst_dp_n && dut.adc_valid[0] && check_words) begin
      if (dut.adc_resync[0]) begin
        match_words = 0;
        ts_offset = -1;
      end
      if (ts_offset < 0) begin
        // silence says nothing about the place, so the search slides on until the words carry a signal
        for (int w = 0; w < 7; w++) begin
          recent[w] = recent[w + 1];
          recent_ts[w] = recent_ts[w + 1];
        end
        recent[7] = '{14'(dut.adc_a[0]), 14'(dut.adc_a[1])};
        recent_ts[7] = dut.adc_ts;
        match_words++;
        if (match_words >= 8 && match_words % 8 == 0) find_offset();
      end else begin
        longint sample;
        logic [13:0] seen [4], pins [4];
        sample = longint'(dut.adc_ts) + ts_offset;
        seen = '{14'(dut.adc_a[0]), 14'(dut.adc_a[1]), 14'(dut.adc_b[0]), 14'(dut.adc_b[1])};
        for (int j = 0; j < 4; j++) pins[j] = u_adc.sent(j / 2, sample + j % 2);
        words_checked++;
        if (!check_b)
          for (int j = 2; j < 4; j++) begin
            seen[j] = '0;
            pins[j] = '0;
          end
        if (seen != pins) begin
          if (word_errors < 5)
            check(1'b0, $sformatf("word at ts %h: a %h %h b %h %h, the pins carried a %h %h b %h %h (sample %0d)",
                                  dut.adc_ts, seen[0], seen[1], seen[2], seen[3], pins[0], pins[1], pins[2], pins[3],
                                  sample));
          word_errors++;
        end
      end
    end

  // the first word after every start of the delivery carries adc_resync
  bit resync_due = 1'b1;

  always @(posedge dut.clk_dp or negedge dut.rst_dp_n)
    if (!dut.rst_dp_n || !dut.adc_valid[0]) begin
      resync_due = 1'b1;
    end else begin
      if (resync_due) check(dut.adc_resync[0], $sformatf("word at ts %h starts the delivery without adc_resync",
                                                        dut.adc_ts));
      resync_due = 1'b0;
    end

  // both inputs see the same strobes on every cycle
  int strobe_errors = 0;

  always @(posedge dut.clk_dp)
    if (dut.adc_valid[0] !== dut.adc_valid[1] || dut.adc_resync[0] !== dut.adc_resync[1] ||
        dut.trig_phase[0] !== dut.trig_phase[1]) begin
      if (strobe_errors < 5)
        check(1'b0, $sformatf("strobe copies differ: adc_valid %b %b, adc_resync %b %b, trig_phase %b %b",
                              dut.adc_valid[0], dut.adc_valid[1], dut.adc_resync[0], dut.adc_resync[1],
                              dut.trig_phase[0], dut.trig_phase[1]));
      strobe_errors++;
    end

  function automatic void find_offset();
    longint candidates, found;
    bit silent;
    silent = 1'b1;
    for (int w = 0; w < 8; w++) silent &= recent[w][0] == '0 && recent[w][1] == '0;
    if (silent) return;
    candidates = 0;
    found = -1;
    for (longint start = u_adc.index - 4096; start < u_adc.index; start++) begin
      bit same;
      same = 1'b1;
      for (int w = 0; w < 8 && same; w++)
        same = u_adc.sent(0, start + 2 * w) === recent[w][0] && u_adc.sent(0, start + 2 * w + 1) === recent[w][1];
      if (same) begin
        found = start - longint'(recent_ts[0]);
        candidates++;
      end
    end
    // a periodic stimulus leaves the place open, so no latency is measured from it
    ts_offset = found;
    offset_unique = candidates == 1;
    check(candidates > 0, $sformatf("channel A words at ts %h are not in the ADC stream", recent_ts[0]));
    if (candidates > 1) $display("%0t captured words match %0d places of the ADC stream, latency not measured",
                                 $realtime, candidates);
  endfunction

  // latency from the pin time of the event's sample to the output edge that it caused
  int      latency_count = 0;
  realtime latency_value [1024];
  int      latency_band [1024];
  string   latency_phase = "power-up";
  string   phase_name [1024];

  always @(posedge dut.clk_trig)
    if (dut.rst_trig_n && dut.trig_event && !dut.trig_source && ts_offset >= 0 && offset_unique) begin
      longint sample;
      realtime pin;
      logic [63:0] ts;
      logic [3:0] band;
      bit was_high;
      ts = dut.trig_ts;
      band = dut.trig_band;
      was_high = trig_out === 1'b1;
      sample = longint'(ts) + ts_offset;
      pin = u_adc.pin_time(sample);
      fork
        begin
          int rises;
          rises = rise_count;
          // the output register adds one clk_trig cycle
          repeat (3) @(posedge dut.clk_trig);
          if (!was_high && rise_count > rises && pin > 0 && latency_count < 1024) begin
            latency_value[latency_count] = last_rise - pin;
            latency_band[latency_count] = int'(band);
            phase_name[latency_count] = latency_phase;
            if (dump != 0) $fwrite(dump, "L %h %0d %0d %s\n", ts, band, longint'((last_rise - pin) / 1ps), latency_phase);
            latency_count++;
          end
        end
      join_none
    end

  // configuration from the case
  int          config_count = 0;
  int          write_count [8];
  logic [23:0] write_addr [8][$];
  logic [31:0] write_data [8][$];
  bit          write_needed [8][$];
  logic [31:0] shadow [logic [23:0]];

  function automatic void load_config(input string path);
    int fd, index;
    logic [23:0] addr;
    logic [31:0] data;
    string kind;
    fd = open_read(path);
    if (fd == 0) return;
    while ($fscanf(fd, " %s", kind) == 1) begin
      if (kind == "epoch") begin
        void'($fscanf(fd, " %d", index));
        config_count = index + 1;
        write_count[index] = 0;
      end else if (kind == "w") begin
        void'($fscanf(fd, " %h %h", addr, data));
        write_addr[config_count - 1].push_back(addr);
        write_data[config_count - 1].push_back(data);
        // the shadow keeps what the previous configuration wrote, so only changes are sent
        write_needed[config_count - 1].push_back(!shadow.exists(addr) || shadow[addr] != data);
        shadow[addr] = data;
        write_count[config_count - 1]++;
      end
    end
    $fclose(fd);
    if (config_count == 0) fail_setup({"no configuration in ", path});
  endfunction

  // value of a register after configuration index was written
  function automatic logic [31:0] config_value(input int index, input logic [23:0] addr);
    logic [31:0] value;
    value = '0;
    for (int c = 0; c <= index && c < config_count; c++)
      for (int i = 0; i < write_count[c]; i++) if (write_addr[c][i] == addr) value = write_data[c][i];
    return value;
  endfunction

  task automatic write_config(input int index);
    realtime start;
    logic [23:0] addr [$];
    logic [31:0] data [$];
    start = $realtime;
    for (int i = 0; i < write_count[index]; i++)
      if (write_needed[index][i]) begin
        addr.push_back(write_addr[index][i]);
        data.push_back(write_data[index][i]);
      end
    write_train(addr, data);
    $display("%0t configuration %0d: %0d of %0d writes sent in %.1f us", $realtime, index, addr.size(),
             write_count[index], ($realtime - start) / 1us);
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    bit err;
    for (int i = 0; i < 100000; i++) begin
      reg_read(CORE_STATUS, status, err);
      if (!err && !status[0]) return;
      #(1us);
    end
    check(1'b0, "apply stayed busy");
  endtask

  task automatic apply_config(input int index);
    logic [31:0] status, frame;
    write_config(index);
    write_ok(APPLY, 32'd1);
    wait_not_busy();
    // APPLY_FRAME lives in the datapath domain and answers only once it runs
    u_adc.running = 1'b1;
    wait_running();
    read_ok(CORE_STATUS, status);
    read_ok(APPLY_FRAME, frame);
    if (dump != 0) $fwrite(dump, "C %0d %0d %h %0d\n", index, status[15:8], frame, now_ps());
    $display("%0t configuration %0d applied as epoch %0d from frame start %h", $realtime, index, status[15:8], frame);
  endtask

  // bring-up
  task automatic wait_running();
    logic [31:0] status;
    bit err;
    for (int i = 0; i < 400; i++) begin
      reg_read(SHELL_STATUS, status, err);
      if (!err && !status[STATUS_GATE] && !status[STATUS_LOST]) return;
      #(500ns);
    end
    // nothing after this can pass, so the run ends here instead of at the time-out
    check(1'b0, $sformatf("the trigger output gate never opened, shell status %h", status));
    finish_report();
  endtask

  task automatic power_up();
    rst_in_n = 1'b0;
    #(2us);
    rst_in_n = 1'b1;
    wait (dut.rst_ctrl_n === 1'b1);
    shell_setup();
  endtask

  // Alignment on the ramp, then a shorter stable time than the default. The sequencer reads
  // CONTROL bit 8 when the capture starts, and the default stable time holds it in HOLD for
  // 1 ms, so the stable time goes last, or a running ADC starts the capture unaligned while
  // the host is still writing.
  bit align_on = 1'b1;

  task automatic shell_setup();
    write_ok(PATTERN_ON, 32'(u_adc.PATTERN_ON));
    write_ok(PATTERN_OFF, 32'(u_adc.PATTERN_OFF));
    write_ok(SHELL_RESET, 32'(align_on) << ALIGN_ENABLE);
    write_ok(SHELL_STABLE, 32'd8);
  endtask

  task automatic soft_reset(input int domain, input realtime hold);
    write_ok(SHELL_RESET, 32'((1 << ALIGN_ENABLE) | (1 << domain)));
    #(hold);
    write_ok(SHELL_RESET, 32'(1 << ALIGN_ENABLE));
  endtask

  // status registers against what the testbench saw
  task automatic check_registers();
    logic [31:0] status, framer, count, low, high, band;
    read_ok(SHELL_STATUS, status);
    check(status[STATUS_ALIGNED] && !status[STATUS_FAULT],
          $sformatf("shell status %h: channel B not aligned or a capture fault", status));
    read_ok(FRAMER_STATUS, framer);
    check(framer[1:0] == 2'b00 && int'(framer[31:16]) <= FRAME_LEN / 4 && int'(framer[31:16]) > FRAME_LEN / 8,
          $sformatf("FRAMER_STATUS %h: overflow, or a peak fill outside N/8 to N/4", framer));
    // silence the input until the last event has left the pipeline, so the registers stand still
    // the trigger latency is about 12 ns per frame sample, so wait that long and 20 us more
    u_adc.mute = 1'b1;
    #(20us + FRAME_LEN * 12ns);
    read_ok(TRIG_COUNT, count);
    read_ok(TRIG_TS_LO, low);
    read_ok(TRIG_TS_HI, high);
    read_ok(TRIG_BAND, band);
    check(count == 32'(events_since_reset), $sformatf("TRIG_COUNT %0d, %0d events since the trigger reset",
                                                      count, events_since_reset));
    check({high, low} == last_event_ts && band[3:0] == last_event_band,
          $sformatf("last trigger registers ts %h band %0d, last event ts %h band %0d", {high, low}, band,
                    last_event_ts, last_event_band));
    u_adc.mute = 1'b0;
  endtask

  // scenarios
  task automatic run_traffic(input realtime length);
    #(length);
  endtask

  task automatic wait_events(input int count, input realtime limit);
    int start;
    realtime deadline;
    start = latency_count;
    deadline = $realtime + limit;
    while (latency_count < start + count && $realtime < deadline) #(1us);
    check(latency_count >= start + count,
          $sformatf("%s: %0d trigger edges measured, %0d expected", latency_phase, latency_count - start, count));
  endtask

  task automatic setup_after_reset(input int bad_before);
    int cut;
    wait (dut.rst_ctrl_n === 1'b1);
    shell_setup();
    // The board reset holds the transmit domain as well, so it cuts the frame in progress, if
    // one is. The phy sees the cut frame end only once TXC runs again, which the set-up needs.
    cut = tx_bad_frames() - bad_before;
    tx_cut_frames += cut;
    check(cut <= 1, $sformatf("%0d bad frames at the phy across the board reset", cut));
    // the shadow table and windows survive, so APPLY alone restores the configuration
    write_ok(APPLY, 32'd1);
    wait_not_busy();
    wait_running();
  endtask

  task automatic board_reset();
    int bad_before;
    mark("reset_all");
    bad_before = tx_bad_frames();
    rst_in_n = 1'b0;
    #(1ns * $urandom_range(500, 3000));
    rst_in_n = 1'b1;
    setup_after_reset(bad_before);
    begin
      logic [31:0] status, frame;
      read_ok(CORE_STATUS, status);
      read_ok(APPLY_FRAME, frame);
      if (dump != 0) $fwrite(dump, "C %0d %0d %h %0d\n", current_config, status[15:8], frame, now_ps());
    end
  endtask

  task automatic lose_clock(input realtime length);
    mark("clock_lost");
    u_adc.running = 1'b0;
    #(length);
    mark("clock_back");
    u_adc.running = 1'b1;
  endtask

  int current_config = 0;

  function automatic string domain_name(input int domain);
    case (domain)
      RESET_CAP: return "capture";
      RESET_DP: return "datapath";
      RESET_TRIG: return "trigger";
      RESET_MEM: return "memory";
      RESET_TX: return "transmit";
      default: return "receive";
    endcase
  endfunction

  // R2: one latency per band after power-up, every reset kind and clock recovery
  task automatic scenario_latency();
    int kinds [7] = '{RESET_CAP, RESET_DP, RESET_TRIG, RESET_MEM, -1, -2, RESET_CAP};
    bit measured [BANDS];
    longint band_latency [BANDS];
    measured = '{default: 1'b0};
    wait_events(4, 200us);
    foreach (kinds[k]) begin
      #(1ns * $urandom_range(1000, 9000));
      if (kinds[k] >= 0) begin
        mark({"reset_", domain_name(kinds[k]) == "trigger" ? "trig" : domain_name(kinds[k])});
        soft_reset(kinds[k], 1ns * $urandom_range(200, 3000));
        latency_phase = {domain_name(kinds[k]), " reset"};
      end else if (kinds[k] == -1) begin
        board_reset();
        latency_phase = "board reset";
      end else begin
        lose_clock(1ns * $urandom_range(5000, 20000));
        latency_phase = "clock recovery";
      end
      wait_running();
      wait_events(4, 200us);
    end

    // every band keeps one latency through all of it
    for (int band = 0; band < BANDS; band++) begin
      realtime first;
      int count;
      count = 0;
      for (int i = 0; i < latency_count; i++)
        if (latency_band[i] == band) begin
          if (count == 0) first = latency_value[i];
          // a shift of one clock would move it by 4 ns or more, so picoseconds settle it
          check(longint'(latency_value[i] / 1ps) == longint'(first / 1ps),
                $sformatf("band %0d: latency %.3f ns after %s, %.3f ns after %s", band, latency_value[i] / 1ns,
                          phase_name[i], first / 1ns, phase_name[0]));
          count++;
        end
      if (count > 0) $display("band %0d: trigger latency %.3f ns over %0d triggers", band, first / 1ns, count);
      if (count > 0) begin
        measured[band] = 1'b1;
        band_latency[band] = longint'(first / 1ps);
      end
    end

    // within a time step an input's bands leave in band order, one clk_trig cycle apart
    for (int band = 0; band < BANDS; band++)
      for (int other = band + 1; other < BANDS; other++)
        if (measured[band] && measured[other] && band / (BANDS / 2) == other / (BANDS / 2))
          check(band_latency[other] - band_latency[band] == 64'(16000 * (other - band)),
                $sformatf("bands %0d and %0d of one input differ in latency by %0d ps", band, other,
                          band_latency[other] - band_latency[band]));
    check(latency_count > 0, "no trigger latency measured");
  endtask

  // a reset of one domain in mid-traffic, then an access in the first cycle after it ends
  logic [23:0] probe_address [6] = '{SHELL_STATUS, APPLY_FRAME, TRIG_COUNT, REC_STATUS, TX_FRAMES, RX_FRAMES};

  // A reset through the host port is a train of requests sent back to back: the soft reset, a read
  // of the domain while it is held, then after the hold the release and a read that reaches the bus as
  // soon as the port has answered the release. The host keeps one request outstanding by the
  // protocol, which the testbench breaks on purpose here, because a transmit reset loses every
  // answer until the release and the device executes the train in order either way.
  task automatic host_reset_train(input int domain, input realtime hold, input logic [23:0] held_addr,
                                  input logic [23:0] probe_addr, output byte unsigned status);
    host_packet train [4];
    logic [31:0] data [4];
    logic [23:0] addr [4];
    bit ok;
    addr = '{SHELL_RESET, held_addr, SHELL_RESET, probe_addr};
    data = '{32'((1 << ALIGN_ENABLE) | (1 << domain)), 32'd0, 32'(1 << ALIGN_ENABLE), 32'd0};
    if (!u_host.established) u_host.open_session(ok);
    for (int i = 0; i < 4; i++) begin
      train[i] = u_host.header(REQUEST, u_host.seq + 32'(i) + 1);
      train[i].op = i % 2 == 0;
      train[i].address = 32'(addr[i]);
      train[i].data = data[i];
    end
    u_host.seq += 4;
    u_host.waiting = 1'b1;
    u_host.answer = null;
    u_host.send_packet(train[0]);
    if (held_addr != '0) begin
      #(200ns);
      u_host.send_packet(train[1]);
    end else begin
      train[1].address = 32'(SHELL_STATUS);
      u_host.send_packet(train[1]);
    end
    #(hold);
    status = ST_TIMEOUT;
    for (int attempt = 0; attempt < 10 && status == ST_TIMEOUT; attempt++) begin
      u_host.send_packet(train[2]);
      u_host.send_packet(train[3]);
      u_host.wait_for_answer(30.0e3, 1);
      if (u_host.answer != null) status = u_host.answer.status;
    end
    u_host.waiting = 1'b0;
  endtask

  // The receive domain drops every frame while it is held, so the host port cannot release it, and
  // the train goes through the JTAG master instead.
  bit jtag_ready = 1'b0;

  task automatic jtag_reset_train(input int domain, input realtime hold, input logic [23:0] held_addr,
                                  input logic [23:0] probe_addr, output byte unsigned status);
    logic [63:0] captured;
    logic [31:0] data [4];
    logic [23:0] addr [4];
    addr = '{SHELL_RESET, held_addr, SHELL_RESET, probe_addr};
    data = '{32'((1 << ALIGN_ENABLE) | (1 << domain)), 32'd0, 32'(1 << ALIGN_ENABLE), 32'd0};
    if (!jtag_ready) begin
      dut.u_shell.u_jtag.u_jtagg.jtag_reset();
      dut.u_shell.u_jtag.u_jtagg.jtag_ir(8'h32);
      jtag_ready = 1'b1;
    end
    // a status scan is itself a refused update, so only the first one after a request tells
    for (int i = 0; i < 4; i++) begin
      int polls;
      bit refused;
      if (i == 2) #(hold);
      dut.u_shell.u_jtag.u_jtagg.jtag_dr(57, {7'd0, i % 2 == 0, addr[i], data[i]}, captured);
      polls = 0;
      do begin
        dut.u_shell.u_jtag.u_jtagg.jtag_idle(4);
        dut.u_shell.u_jtag.u_jtagg.jtag_dr(35, 64'd0, captured);
        if (polls == 0) refused = captured[34];
        polls++;
      end while (!captured[33] && polls < 100);
      check(captured[33] && !refused, $sformatf("jtag request %0d of the %s reset refused or unanswered", i,
                                                domain_name(domain)));
    end
    status = captured[32] ? ST_DOMAIN_IN_RESET : ST_OK;
  endtask

  // a reset alone: the read while held is refused at once, the first read after the control-domain
  // view has left reset is answered
  task automatic reset_and_probe(input int domain, input realtime hold, input logic [23:0] held_addr,
                                 input logic [23:0] probe_addr);
    byte unsigned status;
    int first, held, probe;
    first = bus_log.size();
    if (domain == RESET_RX) jtag_reset_train(domain, hold, held_addr, probe_addr, status);
    else host_reset_train(domain, hold, held_addr, probe_addr, status);
    if (held_addr != '0) begin
      held = bus_find(first, held_addr, 1'b0, 1'b0);
      check(held >= 0 && bus_log[held].status == 2'd3 && bus_log[held].cycles <= 16,
            $sformatf("%s in reset: read of %06h %s", domain_name(domain), held_addr,
                      held < 0 ? "never reached the bus" : $sformatf("answered with status %0d after %0d cycles",
                                                                     bus_log[held].status, bus_log[held].cycles)));
    end
    probe = bus_find(first, probe_addr, 1'b0, 1'b1);
    check(status == ST_OK && probe >= 0 && bus_log[probe].status == 2'd0 && bus_log[probe].cycles <= 200,
          $sformatf("read of %06h after the %s reset: status %0d", probe_addr, domain_name(domain), status));
    if (probe >= 0)
      $display("%0t %s reset ended, read of %06h on the bus %0d cycles later, answered after %0d cycles, status %0d",
               $realtime, domain_name(domain), probe_addr, bus_log[probe].start - reset_end_cycle[domain],
               bus_log[probe].cycles, bus_log[probe].status);
  endtask

  // transmit frames that the phy model found bad
  int tx_cut_frames = 0;

  function automatic int tx_bad_frames();
    return u_phy.tx_fcs_errors + u_phy.tx_preamble_errors + u_phy.tx_short_frames + u_phy.tx_gap_errors;
  endfunction

  task automatic scenario_resets();
    int order [6] = '{RESET_TRIG, RESET_DP, RESET_CAP, RESET_MEM, RESET_TX, RESET_RX};
    order.shuffle();

    // The ADC clock starts only after the configuration, so the first trigger edge comes a
    // pipeline time after the gate opens, and the first reset waits for it to give a latency
    // after power-up.
    wait_events(2, 200us);
    foreach (order[k]) begin
      int domain, bad_before;
      domain = order[k];
      #(1ns * $urandom_range(2000, 12000));
      mark({"reset_", domain == RESET_TRIG ? "trig" : domain_name(domain)});
      bad_before = tx_bad_frames();
      reset_and_probe(domain, 1ns * $urandom_range(300, 2000), domain == RESET_CAP ? 24'd0 : probe_address[domain],
                      probe_address[domain]);
      // the transmit reset cuts the frame in progress, if one is, and no other
      if (domain == RESET_TX) begin
        int cut;
        cut = tx_bad_frames() - bad_before;
        tx_cut_frames += cut;
        check(cut <= 1, $sformatf("%0d bad frames at the phy across the transmit reset", cut));
        $display("%0t %0d frame cut by the transmit reset", $realtime, cut);
      end
      wait_running();
      latency_phase = {domain_name(domain), " reset"};
      wait_events(2, 200us);
    end
  endtask

  // clock loss: output held low within a bound, status raised, recovery without writes
  task automatic scenario_clock_loss();
    logic [31:0] saved [BANDS][5];
    logic [31:0] width_before, value, events, status;
    realtime stop, fall;
    bit err;

    for (int band = 0; band < BANDS; band++)
      for (int field = 0; field < 5; field++) begin
        logic [23:0] addr;
        addr = BAND_BASE + 24'(32 * band + 4 * field);
        saved[band][field] = config_value(current_config, addr);
      end
    write_ok(TRIG_WIDTH, 32'd60000);
    read_ok(TRIG_WIDTH, width_before);
    write_ok(SHELL_EVENTS, 32'hF);

    // stop the clock while a long pulse is on the output
    wait (trig_out === 1'b1);
    #(1ns * $urandom_range(100, 2000));
    check(trig_out === 1'b1, "trigger pulse ended before the clock was stopped");
    stop = $realtime;
    mark("clock_lost");
    u_adc.running = 1'b0;
    wait (trig_out === 1'b0);
    fall = $realtime;
    $display("trigger output inactive %.3f us after the ADC clock stopped", (fall - stop) / 1us);
    check(fall - stop < 5us, $sformatf("trigger output still active %.3f us after the clock stopped", (fall - stop) / 1us));
    #(5us);
    read_ok(SHELL_STATUS, status);
    check(status[STATUS_LOST] && status[STATUS_GATE], $sformatf("shell status %h without lost clock and closed gate", status));
    read_ok(SHELL_EVENTS, events);
    check(events[0], $sformatf("event register %h without the lost-clock event", events));
    reg_read(TRIG_COUNT, value, err);
    check(err, "trigger-domain register answered without error while the clock is lost");

    // held low for the whole loss
    fork
      begin
        #(1ns * $urandom_range(10000, 30000));
      end
      begin
        @(posedge trig_out);
        check(1'b0, "trigger output rose while the ADC clock was lost");
      end
    join_any
    disable fork;
    mark("clock_back");
    u_adc.running = 1'b1;
    latency_phase = "clock recovery";
    wait_running();

    // nothing written again: the configuration reads back as before
    begin
      logic [23:0] addr [$];
      logic [31:0] values [$];
      for (int band = 0; band < BANDS; band++)
        for (int field = 0; field < 5; field++) addr.push_back(BAND_BASE + 24'(32 * band + 4 * field));
      read_train(addr, values);
      foreach (addr[i])
        check(values[i] == saved[i / 5][i % 5], $sformatf("band %0d register %0d reads %h after recovery, %h before",
                                                          i / 5, i % 5, values[i], saved[i / 5][i % 5]));
    end
    read_ok(TRIG_WIDTH, value);
    check(value == width_before, $sformatf("TRIG_WIDTH reads %0d after recovery, %0d before", value, width_before));
    read_ok(SHELL_EVENTS, events);
    check(events[1], $sformatf("event register %h without the clock-returned event", events));
    write_ok(TRIG_WIDTH, 32'd16);
    wait_events(2, 200us);
  endtask

  // R6: reconfiguration in mid-traffic, refused writes while busy, single-band window update
  task automatic scenario_reconfig();
    logic [31:0] status, value, frame;
    bit err;
    int lb, refused, extra_applies;
    extra_applies = 0;

    #(1ns * $urandom_range(5000, 20000));
    check(config_count >= 2, "the case needs two configurations");
    write_config(1);

    // APPLY, then status reads, a band table read, shadow writes and APPLY requests back to back,
    // because a request over the network takes longer than the busy time at this frame length
    begin
      host_packet train [20];
      logic [23:0] addr [20];
      logic [31:0] data [20];
      bit write [20];
      int first, count, busy_before, busy_after;
      bit ok;
      addr[0] = APPLY; data[0] = 32'd1; write[0] = 1'b1;
      addr[1] = CORE_STATUS; write[1] = 1'b0;
      addr[2] = BAND_BASE + 24'h08; write[2] = 1'b0;
      count = 3;
      for (int k = 0; k < 5; k++) begin
        addr[count] = CORE_STATUS; write[count] = 1'b0;
        addr[count + 1] = BAND_BASE + 24'h08; data[count + 1] = write_data[1][2]; write[count + 1] = 1'b1;
        addr[count + 2] = APPLY; data[count + 2] = 32'd1; write[count + 2] = 1'b1;
        count += 3;
      end
      addr[count] = CORE_STATUS; write[count] = 1'b0;
      count++;
      if (!u_host.established) u_host.open_session(ok);
      first = bus_log.size();
      for (int i = 0; i < count; i++) begin
        train[i] = u_host.header(REQUEST, u_host.seq + 32'(i) + 1);
        train[i].op = write[i];
        train[i].address = 32'(addr[i]);
        train[i].data = write[i] ? data[i] : 32'd0;
      end
      u_host.seq += 32'(count);
      u_host.waiting = 1'b1;
      u_host.answer = null;
      for (int i = 0; i < count; i++) u_host.send_packet(train[i]);
      u_host.wait_for_answer(100.0e3, 1);
      u_host.waiting = 1'b0;
      check(bus_log.size() == first + count, $sformatf("%0d of the %0d requests sent while busy reached the bus",
                                                       bus_log.size() - first, count));

      // a request is judged only when status reads before and after it show busy
      if (bus_log.size() == first + count) begin
        check(bus_log[first].status == 2'd0 && bus_log[first + 1].rdata[0],
              $sformatf("APPLY answered with status %0d, CORE_STATUS %h after it", bus_log[first].status,
                        bus_log[first + 1].rdata));
        check(bus_log[first + 2].status == 2'd0 && bus_log[first + 2].rdata == write_data[1][2],
              $sformatf("band table read while busy gave %h, status %0d", bus_log[first + 2].rdata,
                        bus_log[first + 2].status));
        refused = 0;
        for (int i = first + 3; i + 3 < first + count; i += 3) begin
          // busy in both reads of one applied epoch, so no APPLY was taken between them
          busy_before = bus_log[i].rdata[0];
          busy_after = bus_log[i + 3].rdata[0] && bus_log[i + 3].rdata[15:8] == bus_log[i].rdata[15:8];
          if (busy_before && busy_after) begin
            check(bus_log[i + 1].status == 2'd1, $sformatf("shadow write answered with status %0d while apply-busy",
                                                          bus_log[i + 1].status));
            check(bus_log[i + 2].status == 2'd1, $sformatf("APPLY answered with status %0d while apply-busy",
                                                          bus_log[i + 2].status));
            refused++;
          end
          // an APPLY after the busy time starts one more epoch with the same settings
          if (bus_log[i + 2].status == 2'd0) extra_applies++;
        end
      end
    end
    $display("%0t %0d shadow writes and APPLY requests refused while busy, %0d more epochs applied after it",
             $realtime, refused, extra_applies);
    check(refused > 0, "apply-busy ended before a refused request could be tried");
    wait_not_busy();
    read_ok(CORE_STATUS, status);
    read_ok(APPLY_FRAME, frame);
    for (int e = extra_applies; e >= 0; e--)
      if (dump != 0) $fwrite(dump, "C 1 %0d %h %0d\n", 8'(status[15:8] - 8'(e)), frame, now_ps());
    current_config = 1;
    $display("%0t configuration 1 applied as epoch %0d from frame start %h", $realtime, status[15:8], frame);
    #(1ns * $urandom_range(10000, 30000));

    // new window for band 0 of input A alone: every fourth coefficient halved, read back first
    begin
      logic [23:0] addr [$];
      logic [31:0] values [$], halved [$];
      for (int m = 0; m < FRAME_LEN / (NARROW ? 32 : 8); m += 4) begin
        addr.push_back(WINDOW_BASE + 24'(8 * m));
        addr.push_back(WINDOW_BASE + 24'(8 * m + 4));
      end
      read_train(addr, values);
      for (int i = 0; i < addr.size(); i += 2) begin
        check(values[i] == shadow[addr[i]] && values[i + 1] == shadow[addr[i + 1]],
              $sformatf("window entry %0d of input A reads %h %h, configuration 1 wrote %h %h", 2 * i, values[i],
                        values[i + 1], shadow[addr[i]], shadow[addr[i + 1]]));
        halved.push_back(32'($signed(values[i]) >>> 1));
        halved.push_back(32'($signed(values[i + 1]) >>> 1));
      end
      write_train(addr, halved);
      if (dump != 0) foreach (addr[i]) $fwrite(dump, "X 2 %06h %h\n", addr[i], halved[i]);
    end
    write_ok(APPLY, 32'd1);
    wait_not_busy();
    read_ok(CORE_STATUS, status);
    read_ok(APPLY_FRAME, frame);
    if (dump != 0) $fwrite(dump, "C 2 %0d %h %0d\n", status[15:8], frame, now_ps());
    current_config = 2;

    // the other bands' windows are still those of configuration 1
    lb = FRAME_LEN / (NARROW ? 32 : 8);
    begin
      logic [23:0] addr [$];
      logic [31:0] values [$];
      for (int m = lb; m < FRAME_LEN / 4; m += 7) addr.push_back(WINDOW_BASE + 24'(8 * m));
      read_train(addr, values);
      foreach (addr[i])
        check(values[i] == shadow[addr[i]], $sformatf("window entry %0d of input A reads %h after a band 0 update, was %h",
                                                      lb + 7 * i, values[i], shadow[addr[i]]));
    end
    #(30us + FRAME_LEN * 12ns);
  endtask

  // the first frame after a restart never triggers, even with a stale overlap that would
  task automatic scenario_first_frame();
    string kinds [3] = '{"capture", "datapath", "clock"};
    foreach (kinds[k]) begin
      int edges;
      u_adc.mute = 1'b0;
      #(1ns * $urandom_range(15000, 25000) + FRAME_LEN * 12ns);
      check(rise_count > 0, "the stimulus raised no trigger before the restart");
      // silence from the restart on, so any later event can only come from stale samples
      u_adc.mute = 1'b1;
      if (kinds[k] == "capture") begin
        mark("reset_capture");
        soft_reset(RESET_CAP, 1ns * $urandom_range(200, 2000));
        latency_phase = "capture reset";
      end else if (kinds[k] == "datapath") begin
        mark("reset_datapath");
        soft_reset(RESET_DP, 1ns * $urandom_range(200, 2000));
        latency_phase = "datapath reset";
      end else begin
        lose_clock(1ns * $urandom_range(5000, 15000));
        latency_phase = "clock recovery";
      end
      wait_running();
      edges = rise_count;
      mark("silent");
      #(20us + FRAME_LEN * 12ns);
      check(rise_count == edges, $sformatf("%0d trigger edges after the %s restart with a silent input",
                                            rise_count - edges, kinds[k]));
    end
    u_adc.mute = 1'b0;
    #(1ns * $urandom_range(15000, 25000) + FRAME_LEN * 12ns);
  endtask

  // sequencer states in STATUS bits 27:24
  localparam int STATE_HOLD = 0, STATE_RUN = 11;

  task automatic wait_state(input int state, input realtime limit);
    logic [31:0] status;
    realtime deadline;
    bit err;
    deadline = $realtime + limit;
    do begin
      reg_read(SHELL_STATUS, status, err);
      if (!err && int'(status[27:24]) == state) return;
      #(500ns);
    end while ($realtime < deadline);
    check(1'b0, $sformatf("sequencer state %0d not reached within %.0f us, shell status %h", state, limit / 1us,
                          status));
  endtask

  // restart of the datapath as the core sees it: the release, the frames of input A leaving the framer
  // in order, and the first frame at either selector
  realtime     dp_release_time = 0;
  int          restart_frames = 0;
  realtime     restart_frame_time [4];
  logic [7:0]  restart_frame_epoch [4];
  realtime     first_spectrum_time = 0;
  realtime     apply_bus_time = 0;
  realtime     trig_release_time = 0;

  always @(posedge dut.rst_dp_n) begin
    dp_release_time = $realtime;
    restart_frames = 0;
    first_spectrum_time = 0;
  end

  always @(posedge dut.rst_trig_n) trig_release_time = $realtime;

  always @(posedge dut.clk_dp)
    if (dut.rst_dp_n) begin
      if (dut.u_core.frame_valid[0] && dut.u_core.frame_first[0] && restart_frames < 4) begin
        restart_frame_time[restart_frames] = $realtime;
        restart_frame_epoch[restart_frames] = dut.u_core.frame_tag[0].epoch;
        restart_frames++;
      end
      if ((dut.u_core.spec_ready[0] || dut.u_core.spec_ready[1]) && first_spectrum_time == 0)
        first_spectrum_time = $realtime;
    end

  always @(posedge dut.clk_ctrl)
    if (dut.u_shell.rb_req && dut.u_shell.rb_we && dut.u_shell.rb_addr == APPLY) apply_bus_time = $realtime;

  // band 0 samples and engine events while a case watches them, with the epoch of every sample
  bit          epoch_watch = 1'b0;
  logic [7:0]  sample_epoch [logic [64:0]];
  logic [63:0] band0_ts [$];
  logic [7:0]  band0_epoch [$];
  realtime     band0_time [$];
  logic [63:0] event_ts [$];
  logic [3:0]  event_band [$];
  int          event_side [$];

  always @(posedge dut.clk_trig)
    if (epoch_watch && dut.rst_trig_n)
      for (int side = 0; side < 2; side++) begin
        if (dut.u_core.engine_take[side]) begin
          sample_epoch[{1'(side), dut.u_core.smp_ts[side]}] = dut.u_core.smp_tag[side].epoch;
          if (dut.u_core.smp_band[side] == 0 && dut.u_core.smp_tag[side].usable) begin
            band0_ts.push_back(dut.u_core.smp_ts[side]);
            band0_epoch.push_back(dut.u_core.smp_tag[side].epoch);
            band0_time.push_back($realtime);
          end
        end
        if (dut.u_core.ev_valid[side]) begin
          event_ts.push_back(dut.u_core.ev_ts[side]);
          event_band.push_back(dut.u_core.ev_band[side]);
          event_side.push_back(side);
        end
      end

  task automatic start_watch();
    sample_epoch.delete();
    band0_ts.delete();
    band0_epoch.delete();
    band0_time.delete();
    event_ts.delete();
    event_band.delete();
    event_side.delete();
    epoch_watch = 1'b1;
  endtask

  // No engine event in a frame of the disabled epoch, and exactly one in the firing epoch, on band 0 at the
  // fifth sample of its first frame, because thresholds of 0 hold every sample above and the count
  // reaches the duration of 5 there. TRIG_COUNT must read that one event.
  task automatic check_epoch_events(input string name, input logic [7:0] disabled, input logic [7:0] firing);
    logic [63:0] fifth;
    logic [31:0] count;
    int seen, fired;
    seen = 0;
    fired = 0;
    fifth = '1;
    foreach (band0_ts[i])
      if (band0_epoch[i] == firing) begin
        seen++;
        if (seen == 5) fifth = band0_ts[i];
      end
    check(seen >= 5, $sformatf("%s: %0d usable band 0 samples of epoch %0d reached the engines, 5 needed", name, seen,
                               firing));
    foreach (event_ts[i]) begin
      logic [64:0] key;
      logic [7:0] epoch;
      key = {1'(event_side[i]), event_ts[i]};
      epoch = sample_epoch.exists(key) ? sample_epoch[key] : 8'hFF;
      check(epoch != disabled, $sformatf("%s: band %0d event at ts %h in a frame of epoch %0d, whose bands are disabled",
                                         name, event_band[i], event_ts[i], epoch));
      if (epoch == firing) begin
        fired++;
        check(event_band[i] == 0 && event_ts[i] == fifth,
              $sformatf("%s: band %0d event at ts %h in epoch %0d, expected band 0 at ts %h", name, event_band[i],
                        event_ts[i], firing, fifth));
      end
    end
    check(fired == 1, $sformatf("%s: %0d engine events in epoch %0d, expected 1", name, fired, firing));
    read_ok(TRIG_COUNT, count);
    check(count == 1, $sformatf("%s: TRIG_COUNT %0d, expected 1", name, count));
    $display("%0t %s: %0d engine events, %0d in epoch %0d at ts %h, TRIG_COUNT %0d", $realtime, name,
             event_ts.size(), fired, firing, fifth, count);
  endtask

  // band table of one configuration, windows left out
  task automatic write_band_table(input int index);
    logic [23:0] addr [$];
    logic [31:0] data [$];
    for (int i = 0; i < write_count[index]; i++)
      if (write_addr[index][i] < WINDOW_BASE) begin
        addr.push_back(write_addr[index][i]);
        data.push_back(write_data[index][i]);
      end
    write_train(addr, data);
  endtask

  task automatic record_apply(input int index);
    logic [31:0] status, frame;
    read_ok(CORE_STATUS, status);
    read_ok(APPLY_FRAME, frame);
    if (dump != 0) $fwrite(dump, "C %0d %0d %h %0d\n", index, status[15:8], frame, now_ps());
    $display("%0t configuration %0d applied as epoch %0d from frame start %h, engine A at epoch %0d", $realtime, index,
             status[15:8], frame, status[23:16]);
    check(!status[0] && status[23:16] == status[15:8],
          $sformatf("CORE_STATUS %h after apply-busy cleared: engine A not at the applied epoch", status));
  endtask

  // Configuration 0 applied while the whole path is held and configuration 1 written to the shadow copy.
  // Its APPLY must reach the bus after the first usable frame of the restarted stream has taken the held
  // epoch and before the first frame reaches the selectors.
  task automatic scenario_apply_restart();
    logic [31:0] status;
    logic [7:0] held, applied;
    realtime back, sent;
    check(config_count >= 2, "the case needs two configurations");
    #(1ns * $urandom_range(5000, 15000));
    mark("clock_lost");
    u_adc.running = 1'b0;
    wait_state(STATE_HOLD, 50us);

    write_band_table(0);
    write_ok(APPLY, 32'd1);
    read_ok(CORE_STATUS, status);
    check(!status[0], $sformatf("CORE_STATUS %h: apply-busy still set at the first read after an APPLY in HOLD", status));
    wait_not_busy();
    read_ok(CORE_STATUS, status);
    held = status[15:8];
    if (dump != 0) $fwrite(dump, "C 0 %0d 0 %0d\n", held, now_ps());
    write_config(1);

    start_watch();
    mark("clock_back");
    back = $realtime;
    u_adc.running = 1'b1;
    // The bus sees the request about 2 us after it is sent, and frame 1 takes its epoch a hop (1.5 us)
    // after frame 0 leaves the framer, which the first spectrum follows about 2 us later. Sending half a
    // hop after frame 0 puts the request near the middle of that window.
    wait (dp_release_time > back && restart_frames >= 1);
    #(restart_frame_time[0] + FRAME_LEN * 3 / 8 * 4ns - $realtime);
    sent = $realtime;
    write_ok(APPLY, 32'd1);
    $display("%0t datapath released at %.3f us, frames of input A leave the framer at %.3f, %.3f us, first spectrum at %.3f us, APPLY sent at %.3f us and on the bus at %.3f us",
             $realtime, dp_release_time / 1us, restart_frame_time[0] / 1us, restart_frame_time[1] / 1us,
             first_spectrum_time / 1us, sent / 1us, apply_bus_time / 1us);
    wait_not_busy();
    record_apply(1);
    read_ok(CORE_STATUS, status);
    applied = status[15:8];
    check(applied == held + 8'd1, $sformatf("applied epoch %0d after epoch %0d", applied, held));
    check(restart_frame_epoch[1] == held && apply_bus_time > dp_release_time && first_spectrum_time > apply_bus_time,
          $sformatf("APPLY on the bus at %.3f us, first usable frame of epoch %0d, first spectrum at %.3f us: the request missed its window",
                    apply_bus_time / 1us, restart_frame_epoch[1], first_spectrum_time / 1us));
    wait_state(STATE_RUN, 50us);
    wait_running();
    #(20us + FRAME_LEN * 12ns);
    epoch_watch = 1'b0;
    check_epoch_events("restart", held, applied);
  endtask

  // Configuration 1 written in mid-traffic, then APPLY and a trigger reset set and cleared as one train, so
  // that the engines leave reset on band samples of the previous epoch.
  task automatic scenario_apply_trigger_reset();
    logic [31:0] status;
    logic [7:0] held, applied;
    logic [23:0] addr [$];
    logic [31:0] data [$];
    realtime first_new;
    int old_after;
    check(config_count >= 2, "the case needs two configurations");
    #(1ns * $urandom_range(5000, 15000));
    read_ok(CORE_STATUS, status);
    held = status[15:8];
    write_config(1);

    start_watch();
    mark("reset_trig");
    addr = '{APPLY, SHELL_RESET, SHELL_RESET};
    data = '{32'd1, 32'((1 << ALIGN_ENABLE) | (1 << RESET_TRIG)), 32'(1 << ALIGN_ENABLE)};
    write_train(addr, data);
    wait_not_busy();
    record_apply(1);
    read_ok(CORE_STATUS, status);
    applied = status[15:8];
    check(applied == held + 8'd1, $sformatf("applied epoch %0d after epoch %0d", applied, held));
    wait_running();
    #(20us + FRAME_LEN * 12ns);
    epoch_watch = 1'b0;

    // five band 0 samples of the held epoch after the reset, enough to fire on them
    first_new = 0;
    old_after = 0;
    foreach (band0_ts[i]) begin
      if (band0_epoch[i] == applied && first_new == 0) first_new = band0_time[i];
      if (band0_epoch[i] == held && band0_time[i] > trig_release_time) old_after++;
    end
    $display("%0t APPLY on the bus at %.3f us, trigger reset released at %.3f us, %0d band 0 samples of epoch %0d after it, first of epoch %0d at %.3f us",
             $realtime, apply_bus_time / 1us, trig_release_time / 1us, old_after, held, applied, first_new / 1us);
    check(trig_release_time > apply_bus_time && old_after >= 5,
          $sformatf("trigger reset released at %.3f us, APPLY at %.3f us, %0d band 0 samples of epoch %0d after it: the train missed its window",
                    trig_release_time / 1us, apply_bus_time / 1us, old_after, held));
    check_epoch_events("trigger reset", held, applied);
  endtask

  // each channel's clock stopped alone: the clock-lost and clock-returned events name it
  task automatic scenario_clock_channel();
    for (int channel = 0; channel < 2; channel++) begin
      int first, lost, returned;
      realtime deadline;
      #(1ns * $urandom_range(3000, 8000));
      first = u_host.events.size();
      mark(channel == 0 ? "clock_lost_a" : "clock_lost_b");
      if (channel == 0) u_adc.stop_a = 1'b1;
      else u_adc.stop_b = 1'b1;
      wait_state(STATE_HOLD, 50us);
      #(1ns * $urandom_range(2000, 6000));
      mark("clock_back");
      if (channel == 0) u_adc.stop_a = 1'b0;
      else u_adc.stop_b = 1'b0;
      wait_state(STATE_RUN, 200us);
      wait_running();

      // events leave one per repeat period, 4.1 us here
      deadline = $realtime + 60us;
      do begin
        lost = 0;
        returned = 0;
        for (int i = first; i < u_host.events.size(); i++) begin
          if (u_host.events[i].code == EV_CLOCK_LOST) lost++;
          if (u_host.events[i].code == EV_CLOCK_RETURNED) returned++;
        end
        if (lost > 0 && returned > 0) break;
        #(1us);
      end while ($realtime < deadline);
      #(10us);
      lost = 0;
      returned = 0;
      for (int i = first; i < u_host.events.size(); i++) begin
        host_packet ev;
        ev = u_host.events[i];
        check(ev.code inside {EV_CLOCK_LOST, EV_CLOCK_RETURNED} && ev.channel == 16'(channel),
              $sformatf("channel %s stopped: event code %0d with channel %0d", channel == 0 ? "A" : "B", ev.code,
                        ev.channel));
        if (ev.code == EV_CLOCK_LOST) lost++;
        if (ev.code == EV_CLOCK_RETURNED) returned++;
      end
      check(lost == 1 && returned == 1,
            $sformatf("channel %s stopped: %0d clock-lost and %0d clock-returned events, one each expected",
                      channel == 0 ? "A" : "B", lost, returned));
      $display("%0t channel %s stopped and restarted: %0d events, %0d clock lost, %0d clock returned", $realtime,
               channel == 0 ? "A" : "B", u_host.events.size() - first, lost, returned);
    end
  endtask

  // external trigger, pin edges against the timestamp and the output edge they produce
  localparam int SOURCE_NONE = 0, SOURCE_BAND = 1, SOURCE_EXTERNAL = 2, SOURCE_EITHER = 3;

  int      ext_select_band = 0;
  int      measured_shift [$];
  longint  pin_latency [$];
  realtime out_latency [$];
  string   pin_phase [$];

  // one aligned edge for each kind of shift, each checked against the sample time it must take
  task automatic measure_external(input string phase);
    int shifts [3] = '{0, SLOT_PERIOD - 1, -1};
    foreach (shifts[k]) begin
      longint slot, expected, sample;
      realtime rise;
      int first_index, rises, at;
      first_index = ext_cycle.size();
      rises = rise_count;
      aligned_edge(shifts[k], slot, rise);
      expected = shifts[k] < 0 ? slot + SLOT_PERIOD : slot;
      #(2us);
      at = -1;
      for (int i = first_index; i < ext_cycle.size(); i++) if (ext_cycle[i] == expected + 4) at = i;
      check(ext_cycle.size() == first_index + 1 && at == first_index && slot_ts_of.exists(expected)
            && ext_ts[first_index] == slot_ts_of[expected],
            $sformatf("%s: edge with shift %0d gave %0d external events, none at cycle %0d with the ts of the sample time at %0d",
                      phase, shifts[k], ext_cycle.size() - first_index, expected + 4, expected));
      if (at < 0 || ts_offset < 0 || !offset_unique) continue;
      sample = longint'(ext_ts[at]) + ts_offset;
      measured_shift.push_back(shifts[k]);
      pin_latency.push_back(longint'((u_adc.pin_time(sample) - rise) / 1ps));
      out_latency.push_back(rise_count > rises ? last_rise - rise : 0);
      pin_phase.push_back(phase);
      if (dump != 0) $fwrite(dump, "K %0d %0d %0d %s\n", shifts[k], pin_latency[$], longint'(out_latency[$] / 1ps),
                             phase);
    end
  endtask

  // every shift keeps one pin-to-timestamp and one pin-to-output latency through all resets
  task automatic judge_external_latency();
    int shifts [3] = '{0, SLOT_PERIOD - 1, -1};
    foreach (shifts[k]) begin
      int first, count;
      first = -1;
      count = 0;
      foreach (measured_shift[i])
        if (measured_shift[i] == shifts[k]) begin
          if (first < 0) first = i;
          check(pin_latency[i] == pin_latency[first] && out_latency[i] == out_latency[first],
                $sformatf("shift %0d: timestamp %0d ps and output %.3f ns from the pin after %s, %0d ps and %.3f ns after %s",
                          shifts[k], pin_latency[i], out_latency[i] / 1ns, pin_phase[i], pin_latency[first],
                          out_latency[first] / 1ns, pin_phase[first]));
          count++;
        end
      check(count > 0, $sformatf("no external latency measured for shift %0d", shifts[k]));
      if (count > 0)
        $display("external edge, shift %0d: sample of the timestamp %.3f ns from the pin edge, output edge %.3f ns after it, %0d phases",
                 shifts[k], pin_latency[first] / 1000.0, out_latency[first] / 1ns, count);
    end
  endtask

  task automatic scenario_external_latency();
    int kinds [7] = '{RESET_CAP, RESET_DP, RESET_TRIG, RESET_MEM, -1, -2, RESET_CAP};
    set_source(SOURCE_EXTERNAL, ext_select_band);
    measure_external("power-up");
    foreach (kinds[k]) begin
      string phase;
      #(1ns * $urandom_range(1000, 9000));
      if (kinds[k] == RESET_TRIG) begin
        // an edge in the first clk_trig cycle after the reset ends
        realtime start;
        mark("reset_trig");
        start = $realtime;
        fork
          soft_reset(RESET_TRIG, 1ns * $urandom_range(200, 3000));
          begin
            @(posedge dut.rst_trig_n);
            trig_in_pulse(200ns);
          end
        join
        wait_running();
        #(5us);
        check(external_since(start) == 0, $sformatf("%0d external events from an edge in the first cycle after the trigger reset",
                                                     external_since(start)));
        phase = "trigger reset";
      end else if (kinds[k] >= 0) begin
        mark({"reset_", domain_name(kinds[k])});
        soft_reset(kinds[k], 1ns * $urandom_range(200, 3000));
        phase = {domain_name(kinds[k]), " reset"};
      end else if (kinds[k] == -1) begin
        board_reset();
        set_source(SOURCE_EXTERNAL, ext_select_band);
        phase = "board reset";
      end else begin
        realtime start;
        mark("clock_lost");
        u_adc.running = 1'b0;
        #(1ns * $urandom_range(5000, 10000));
        start = $realtime;
        trig_in_pulse(300ns);
        #(1ns * $urandom_range(2000, 5000));
        mark("clock_back");
        u_adc.running = 1'b1;
        wait_running();
        #(5us);
        check(external_since(start) == 0, $sformatf("%0d external events from an edge during the clock loss",
                                                     external_since(start)));
        phase = "clock recovery";
      end
      wait_running();
      #(2us);
      measure_external(phase);
    end
    judge_external_latency();
  endtask

  // band only, external only, either and none, each with edges at random times
  task automatic random_edges(input int count);
    repeat (count) begin
      #(1ns * $urandom_range(2000, 4000));
      trig_in_pulse(1ns * $urandom_range(40, 400));
    end
    #(2us);
  endtask

  // edges at random times under one source setting, with the external and band events it must take
  task automatic source_phase(input int source, input string name, input int count);
    realtime start;
    int offered, accepted, edges, external;
    bit want_band, want_external;
    want_band = source[0];
    want_external = source[1];
    start = $realtime;
    offered = band_offered;
    accepted = band_accepted;
    edges = trig_in_rises.size();
    random_edges(count);
    external = external_since(start);
    edges = trig_in_rises.size() - edges;
    check(external == (want_external ? edges : 0) && band_offered > offered
          && band_accepted - accepted == (want_band ? band_offered - offered : 0),
          $sformatf("%s: %0d external events from %0d edges, %0d of %0d band events taken", name, external, edges,
                    band_accepted - accepted, band_offered - offered));
    $display("%0t %s: %0d external events from %0d edges, %0d of %0d band events taken", $realtime, name, external,
             edges, band_accepted - accepted, band_offered - offered);
  endtask

  task automatic scenario_external_source();
    source_phase(SOURCE_BAND, "band only (reset value)", 8);
    set_source(SOURCE_EXTERNAL, ext_select_band);
    source_phase(SOURCE_EXTERNAL, "external only", 8);
    set_source(SOURCE_EITHER, ext_select_band);
    source_phase(SOURCE_EITHER, "either", 8);
    meet_external();
    set_source(SOURCE_NONE, ext_select_band);
    source_phase(SOURCE_NONE, "no source", 4);
    set_source(SOURCE_BAND, 0);
  endtask

  // An external event put on the cycle of a band event of the same band. A band that is counting
  // its duration fires on a known later sample time if its magnitude stays up, so the edge is
  // placed for that one, and this is tried until the two meet.
  task automatic meet_external();
    realtime deadline;
    int side, local_band;
    side = ext_select_band / (BANDS / 2);
    deadline = $realtime + 300us;
    while (meet_count == 0 && $realtime < deadline) begin
      longint slot;
      @(posedge dut.clk_trig);
      #(1ps);
      if (side == 0) begin
        if (dut.u_core.g_input[0].u_trigger_engine.write_en) try_meet(0, slot);
      end else begin
        if (dut.u_core.g_input[1].u_trigger_engine.write_en) try_meet(1, slot);
      end
    end
    check(meet_count > 0, "no external event met a band event in one clk_trig cycle");
    $display("%0t external and band events met in %0d clk_trig cycles", $realtime, meet_count);
  endtask

  task automatic try_meet(input int side, output longint slot);
    int unsigned count, last, local_band, state;
    longint now, m;
    realtime base;
    now = trig_cycle;
    base = $realtime - 1ps;
    slot = -1;
    if (side == 0) begin
      count = dut.u_core.g_input[0].u_trigger_engine.write_context.count;
      state = dut.u_core.g_input[0].u_trigger_engine.write_context.state;
      last = dut.u_core.g_input[0].u_trigger_engine.mid_last_count;
      local_band = dut.u_core.g_input[0].u_trigger_engine.mid_band;
    end else begin
      count = dut.u_core.g_input[1].u_trigger_engine.write_context.count;
      state = dut.u_core.g_input[1].u_trigger_engine.write_context.state;
      last = dut.u_core.g_input[1].u_trigger_engine.mid_last_count;
      local_band = dut.u_core.g_input[1].u_trigger_engine.mid_band;
    end
    if (side * (BANDS / 2) + local_band != ext_select_band || state != 1) return;
    // the sample written in the coming cycle was on the stream two cycles before it, and the band
    // fires when the old count reaches last
    slot = now - 1 + (last - count + 1) * SLOT_PERIOD;
    if (slot < now + 3) return;
    m = slot - 2;
    #(base + (m - 1 - now) * 16ns + 8ns - $realtime);
    trig_in_pulse(64ns);
    #(200ns);
  endtask

  // records: a plan of steps, each record read back through the host port and dumped for the model
  function automatic logic [15:0] record_mask(input logic [3:0] band);
    return NARROW ? 16'hF << (band & 4'hC) : 16'd1 << band;
  endfunction

  task automatic wait_record_start(input int count, input realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    while (records_started < count && $realtime < deadline) #(200ns);
    check(records_started >= count, $sformatf("record %0d never started", count));
  endtask

  // the record is closed once the DMA has frozen its bands and holds no open record
  task automatic wait_record_closed(input logic [15:0] mask, input realtime limit);
    logic [31:0] status;
    realtime deadline;
    bit err;
    deadline = $realtime + limit;
    do begin
      #(2us);
      reg_read(REC_STATUS, status, err);
    end while ((err || status[REC_OPEN] || (status[15:0] & mask) != mask) && $realtime < deadline);
    check(!err && !status[REC_OPEN] && (status[15:0] & mask) == mask,
          $sformatf("record with bands %h not closed, REC_STATUS %h", mask, status));
  endtask

  // one record closed, whether or not the next one has started since
  task automatic wait_closed_record(input logic [31:0] number, input logic [15:0] mask, input realtime limit);
    logic [31:0] status, open;
    realtime deadline;
    bit err, err_open;
    deadline = $realtime + limit;
    do begin
      #(2us);
      reg_read(REC_STATUS, status, err);
      reg_read(REC_OPEN_NUMBER, open, err_open);
    end while ((err || err_open || open == number || (status[15:0] & mask) != mask) && $realtime < deadline);
    check(!err && !err_open && open != number && (status[15:0] & mask) == mask,
          $sformatf("record %0d with bands %h not closed, REC_STATUS %h, open record %0d", number, mask, status, open));
  endtask

  words_t record_words;
  int     readout_cuts = 0;

  task automatic read_record(input logic [31:0] number, input bit cut_memory);
    byte unsigned status;
    // with cut_memory, a memory reset while the DATA packets stream, and the host asks again for what it lost
    fork
      u_host.readout(number, record_words, status);
      if (cut_memory) begin
        int received;
        received = u_host.data_received;
        while (u_host.data_received < received + 3) #(100ns);
        mark("reset_memory");
        readout_cuts++;
        write_ok(SHELL_RESET, 32'((1 << ALIGN_ENABLE) | (1 << RESET_MEM)));
        #(1ns * $urandom_range(200, 1000));
        write_ok(SHELL_RESET, 32'(1 << ALIGN_ENABLE));
      end
    join
    check(status == ST_OK && record_words.size() >= 8,
          $sformatf("readout of record %0d: status %0d, %0d words", number, status, record_words.size()));
    if (dump != 0) begin
      $fwrite(dump, "B %h %0d", number, record_words.size());
      foreach (record_words[i]) $fwrite(dump, " %h", record_words[i]);
      $fwrite(dump, "\n");
    end
    $display("%0t record %0d read with status %0d, %0d words, header %h pretrigger %0d length %0d", $realtime, number, status,
             record_words.size(), record_words.size() > 7 ? record_words[0] : 0,
             record_words.size() > 7 ? record_words[5] : 0, record_words.size() > 7 ? record_words[6] : 0);
    // payload rate over the DATA frames, the last one counted with its gap of 12 bytes
    if (u_host.readout_frames > 1)
      $display("%0t record %0d: %0d DATA frames, %0d payload bytes, %.2f MB/s, gap mean %.2f min %.0f max %.0f bytes, %0d gaps of 12 bytes, %0d other frames between (%0d EVENT)",
               $realtime, number, u_host.readout_frames, u_host.readout_bytes,
               real'(u_host.readout_bytes) / ((u_host.readout_last_end - u_host.readout_first_start + 96ns) / 1us),
               u_host.readout_gap_sum / 8ns / (u_host.readout_frames - 1), u_host.readout_gap_min / 8ns,
               u_host.readout_gap_max / 8ns, u_host.readout_tight, u_host.readout_others, u_host.readout_events);
  endtask

  // The held record is read back while the next one streams into SDRAM. History comes from the
  // pretrigger buffers, so the overlap on the SDRAM starts with the readout's first SDRAM read and
  // ends with the readout's end or the streaming record's close, whichever comes first. The SDRAM
  // model's word counts over it give the bus load against 133.33 MHz x 4 bytes.
  task automatic read_overlapped(input logic [31:0] held, input logic [31:0] streaming, input int length);
    realtime start, stop, stream_start;
    longint writes, reads;
    real window_us, write_rate, read_rate, load;
    overlap_ended = 0;
    watched_record = streaming;
    watched_closed = close_time.exists(streaming);
    stream_start = last_start_time;
    reads = u_sdram.read_words;
    fork
      begin
        read_record(held, 1'b0);
        if (overlap_ended == 0) overlap_ended = 1;
      end
      begin
        wait (u_sdram.read_words != reads || overlap_ended != 0 || watched_closed);
        start = $realtime;
        writes = u_sdram.write_words;
        reads = u_sdram.read_words;
        overlap_fifo_peak = 0;
        overlap_on = 1'b1;
        wait (overlap_ended != 0 || watched_closed);
        if (overlap_ended == 0) overlap_ended = 2;
        stop = $realtime;
        writes = u_sdram.write_words - writes;
        reads = u_sdram.read_words - reads;
        overlap_on = 1'b0;
      end
    join
    window_us = (stop - start) / 1us;
    write_rate = window_us > 0.0 ? 4.0 * real'(writes) / window_us : 0.0;
    read_rate = window_us > 0.0 ? 4.0 * real'(reads) / window_us : 0.0;
    load = 100.0 * (write_rate + read_rate) / (133.33 * 4.0);
    $display("overlap: record %0d read while record %0d streams, %.1f us from the first SDRAM read until the %s",
             held, streaming, window_us, overlap_ended == 1 ? "readout ended" : "streaming record closed");
    $display("overlap: sdram %0d words written (%.1f MB/s) and %0d read (%.1f MB/s), %.1f%% of 533.3 MB/s",
             writes, write_rate, reads, read_rate, load);
    $display("overlap: record fifo peak %0d of 2048 entries", overlap_fifo_peak);
    while (!watched_closed && $realtime < start + length * (NARROW ? 128ns : 32ns) + 600us) #(1us);
    check(watched_closed && window_us * 1us >= 0.5 * (close_time[streaming] - stream_start),
          $sformatf("overlap of %.1f us, less than half of record %0d", window_us, streaming));
    if (watched_closed)
      $display("record %0d: %0d words in %.1f us from its trigger to its close, %.1f MB/s", streaming,
               length * (NARROW ? 4 : 1), (close_time[streaming] - stream_start) / 1us,
               4.0 * length * (NARROW ? 4 : 1) / ((close_time[streaming] - stream_start) / 1us));
  endtask

  task automatic scenario_record();
    string plan, step;
    int length, position;
    logic [31:0] value, number, last_read, held;
    logic [15:0] mask;
    realtime close_limit;

    plan = plusarg_string("record_plan", "record,release,record");
    length = plusarg_int("record_length", 256);
    write_ok(REC_LENGTH, 32'(length));
    if (dump != 0) $fwrite(dump, "N %0d\n", length);
    // a long record adds its own length to the usual wait for its close
    close_limit = 600us + length * (NARROW ? 128ns : 32ns);
    mask = '0;
    held = '1;
    last_read = '1;
    position = 0;
    while (position < plan.len()) begin
      int next, count, domain;
      bit cut_memory, read;
      next = position;
      while (next < plan.len() && plan[next] != ",") next++;
      step = plan.substr(position, next - 1);
      position = next + 1;
      mark({"step_", step});
      read = 1'b0;
      cut_memory = 1'b0;
      domain = -1;

      // a whole record, or one cut by a reset or a clock loss while it streams
      if (step == "record" || step == "readcut" || step.substr(0, 3) == "cut_") begin
        // a record that started since the last release is taken, otherwise the next one
        if (last_record == last_read || last_record == '1) wait_record_start(records_started + 1, 400us);
        number = last_record;
        last_read = last_record;
        mask = record_mask(last_record_band);
        if (step == "cut_trig") domain = RESET_TRIG;
        if (step == "cut_memory") domain = RESET_MEM;
        if (step == "cut_group") domain = 6;
        if (step == "cut_capture") domain = RESET_CAP;
        if (domain >= 0) begin
          #(1ns * $urandom_range(1000, 3000) + 1us * plusarg_int("cut_us", 0));
          mark({"reset_", domain == 6 ? "group" : domain == RESET_TRIG ? "trig" : domain_name(domain)});
          if (domain == RESET_MEM) begin
            reset_and_probe(RESET_MEM, 1ns * $urandom_range(200, 1000), REC_STATUS, REC_STATUS);
          end else begin
            soft_reset(domain, 1ns * $urandom_range(200, 1000));
          end
          if (domain == RESET_TRIG || domain == RESET_CAP) wait_running();
        end
        if (step == "cut_clock") begin
          // quiet input first, so the event queue has room for the clock events
          u_adc.mute = 1'b1;
          #(70us);
          lose_clock(1ns * $urandom_range(5000, 15000));
          wait_running();
          u_adc.mute = 1'b0;
        end
        wait_record_closed(mask, close_limit);
        read = 1'b1;
        cut_memory = step == "readcut";
      end else if (step == "hold") begin
        // a whole record, closed and left unread for the overlap step
        if (last_record == last_read || last_record == '1)
          wait_record_start(records_started + 1, 400us + 4096 * (NARROW ? 128ns : 32ns));
        held = last_record;
        last_read = last_record;
        wait_closed_record(held, record_mask(last_record_band), close_limit);
      end else if (step == "overlap") begin
        if (held == '1) fail_setup("an overlap step needs a held record before it");
        if (last_record == held) wait_record_start(records_started + 1, 400us);
        number = last_record;
        last_read = last_record;
        mask = record_mask(last_record_band);
        read_overlapped(held, number, length);
        held = '1;
        wait_closed_record(number, mask, close_limit);
        read = 1'b1;
      end else if (step == "release") begin
        // every frozen band, so that records the plan did not read cannot hold the bands for ever
        read_ok(REC_STATUS, value);
        count = records_started;
        last_read = last_record;
        write_ok(REC_RELEASE, 32'(value[15:0]));
        read_ok(REC_STATUS, value);
        // a new record can take a released band before the status is read
        check((value[15:0] & mask) == 0 || records_started > count,
              $sformatf("REC_STATUS %h after the release of bands %h", value, mask));
      end else if (step == "mute") begin
        u_adc.mute = 1'b1;
      end else if (step == "unmute") begin
        u_adc.mute = 1'b0;
      end else if (step.substr(0, 5) == "reset_") begin
        domain = step == "reset_trig" ? RESET_TRIG : step == "reset_datapath" ? RESET_DP : RESET_CAP;
        mark({"reset_", domain == RESET_TRIG ? "trig" : domain_name(domain)});
        soft_reset(domain, 1ns * $urandom_range(200, 1000));
        wait_running();
      end else begin
        fail_setup({"unknown record step ", step});
      end

      if (read) begin
        read_record(number, cut_memory);
        // the frozen buffers hold until the release, whatever was reset meanwhile
        read_ok(REC_STATUS, value);
        check((value[15:0] & mask) == mask, $sformatf("REC_STATUS %h after the readout, bands %h frozen", value, mask));
      end
    end
    $display("record fifo peak %0d of 2048 entries", rec_fifo_peak);
  endtask

  // ADC deskew as the host program's deskew command runs it, against lanes with their own windows
  // nominal tap and intrinsic delay of the DELAYF model
  localparam real TAP_NS = 0.025;
  localparam real INTRINSIC_NS = 0.1;

  real   window_centre [14];
  real   window_half [14];
  int    sweep_first = 0;
  int    sweep_last = 127;
  int    deskew_tap [14];
  string deskew_state [14];
  int    deskew_counts [14][128];
  int    reset_cut_before = 0;

  // A lane is good where its noise-free part of the bit spans the DCO edge. Its skew against the
  // DCO, delayed by 2 ns, places the window and its noise zone sets the width. Window bounds on
  // half taps keep every sampling edge clear of a zone edge.
  task automatic set_lane_windows(input string spec);
    int position, next, lane;
    real centre, half, skew, blur;
    string item;
    position = 0;
    lane = 0;
    u_adc.dco_delay = 2.0;
    while (position < spec.len() && lane < 14) begin
      next = position;
      while (next < spec.len() && spec[next] != ",") next++;
      item = spec.substr(position, next - 1);
      position = next + 1;
      centre = 0.0;
      half = 0.0;
      if (item != "dead" && $sscanf(item, "%f:%f", centre, half) != 2) fail_setup({"bad lane window ", item});
      window_centre[lane] = centre;
      window_half[lane] = half;
      skew = half > 0.0 ? u_adc.dco_delay - INTRINSIC_NS - centre * TAP_NS : 1.0;
      blur = half > 0.0 ? 1.0 - half * TAP_NS : 1.0;
      if (lane < 7) begin
        u_adc.lane_skew_a[lane] = skew;
        u_adc.lane_blur_a[lane] = blur;
      end else begin
        u_adc.lane_skew_b[lane - 7] = skew;
        u_adc.lane_blur_b[lane - 7] = blur;
      end
      lane++;
    end
    if (lane != 14) fail_setup($sformatf("%0d lane windows given, 14 needed", lane));
  endtask

  function automatic void expected_window(input int lane, output int first, output int last);
    first = -1;
    last = -1;
    if (window_half[lane] == 0.0) return;
    first = int'($ceil(window_centre[lane] - window_half[lane]));
    last = int'($floor(window_centre[lane] + window_half[lane]));
    if (first < sweep_first) first = sweep_first;
    if (last > sweep_last) last = sweep_last;
    if (first > last) begin
      first = -1;
      last = -1;
    end
  endfunction

  // the widest run of clean taps, the lower one on a tie
  function automatic void widest_run(input int lane, output int first, output int last);
    int start;
    start = -1;
    first = -1;
    last = -1;
    for (int tap = sweep_first; tap <= sweep_last; tap++)
      if (deskew_counts[lane][tap] != 0) begin
        start = -1;
      end else begin
        if (start < 0) start = tap;
        if (first < 0 || tap - start > last - first) begin
          first = start;
          last = tap;
        end
      end
  endfunction

  task automatic send_frame(input logic [31:0] frame);
    logic [31:0] value;
    byte unsigned status;
    for (int i = 0; i < 100; i++) begin
      reg_access(1'b1, ADC_SPI, frame, value, status);
      if (status != ST_BUSY) break;
      #(1us);
    end
    check(status == ST_OK, $sformatf("ADC_SPI write of %h answered with status %0d", frame, status));
    for (int i = 0; i < 100; i++) begin
      read_ok(ADC_SPI, value);
      if (!value[31]) break;
      #(1us);
    end
    check(!value[31], "ADC serial port stayed busy");
  endtask

  task automatic set_taps(input int lanes [$], input int taps [$]);
    logic [23:0] addr [$];
    logic [31:0] data [$];
    bit moving;
    if (lanes.size() == 0) return;
    foreach (lanes[i]) begin
      addr.push_back(DELAY_TAP + 24'(4 * lanes[i]));
      data.push_back(32'(taps[i]));
    end
    write_train(addr, data);
    for (int attempt = 0; attempt < 100; attempt++) begin
      read_train(addr, data);
      moving = 1'b0;
      foreach (data[i]) moving |= data[i][31];
      if (!moving) break;
    end
    check(!moving, "a tap was still moving after 100 reads");
  endtask

  // One train per tap: the taps, a read showing that they have stopped, the counter clears and the
  // counts. A tap still moving at its read was cleared too early, and the step is sent again.
  task automatic deskew_step(input int lanes [$], input int tap, output int counts [$], output bit moving);
    bit write [$];
    logic [23:0] addr [$];
    logic [31:0] data [$], rdata [$];
    byte unsigned status [$];
    int n;
    n = lanes.size();
    for (int group = 0; group < 4; group++)
      foreach (lanes[i]) begin
        write.push_back(group % 2 == 0);
        addr.push_back((group < 2 ? DELAY_TAP : EYE_COUNT) + 24'(4 * lanes[i]));
        data.push_back(group == 0 ? 32'(tap) : '0);
      end
    reg_train(write, addr, data, status, rdata);
    counts.delete();
    moving = 1'b0;
    for (int i = 0; i < n; i++) begin
      moving |= rdata[n + i][31];
      counts.push_back(int'(rdata[3 * n + i][15:0]));
    end
    foreach (status[i])
      if (status[i] != ST_OK) counts[0] = -1;
  endtask

  task automatic control_reset_pulse();
    mark("reset_control");
    reset_cut_before = tx_bad_frames();
    rst_in_n = 1'b0;
    #(2us);
    rst_in_n = 1'b1;
  endtask

  task automatic deskew_run(input int reset_position, input int reset_tap, output bit reset_seen);
    int unsigned epoch;
    logic [31:0] value, pattern_on, pattern_off;
    logic [23:0] addr [$];
    logic [31:0] data [$];
    int original [14];
    bit blocked [2];
    reset_seen = 1'b0;
    epoch = u_host.epoch;
    blocked = '{1'b0, 1'b0};

    read_ok(SHELL_STATUS, value);
    check(int'(value[27:24]) == STATE_RUN, $sformatf("deskew started in sequencer state %0d", value[27:24]));
    read_ok(PATTERN_ON, pattern_on);
    read_ok(PATTERN_OFF, pattern_off);
    for (int lane = 0; lane < 14; lane++) addr.push_back(DELAY_TAP + 24'(4 * lane));
    read_train(addr, data);
    foreach (data[lane]) original[lane] = int'(data[lane][6:0]);
    for (int lane = 0; lane < 14; lane++) begin
      deskew_tap[lane] = -1;
      deskew_state[lane] = "ok";
      for (int tap = 0; tap < 128; tap++) deskew_counts[lane][tap] = -1;
    end

    send_frame(pattern_on);
    check(u_adc.ramp, "the ADC did not switch to its ramp");

    for (int position = 0; position < 7; position++) begin
      int lanes [$], taps [$];
      for (int channel = 0; channel < 2; channel++)
        if (blocked[channel]) deskew_state[7 * channel + position] = "skipped";
        else lanes.push_back(7 * channel + position);
      if (lanes.size() == 0) break;

      for (int tap = sweep_first; tap <= sweep_last; tap++) begin
        int counts [$];
        bit moving;
        if (position == reset_position && tap == reset_tap)
          fork
            begin
              #(3us);
              control_reset_pulse();
            end
          join_none
        do deskew_step(lanes, tap, counts, moving);
        while (moving && u_host.epoch == epoch);

        // the procedure stops at a control reset and only takes the ADC off its ramp
        if (u_host.epoch != epoch) begin
          reset_seen = 1'b1;
          mark("deskew_reset_seen");
          send_frame(pattern_off);
          check(!u_adc.ramp, "the ADC stayed on its ramp after the control reset");
          read_train(addr, data);
          foreach (data[lane])
            check(data[lane] == 0 || ((lane == lanes[0] || lane == lanes[lanes.size() - 1]) && data[lane] == 32'(tap)),
                  $sformatf("DELAY_TAP of lane %0d reads %h after the control reset", lane, data[lane]));
          read_ok(PATTERN_OFF, value);
          check(value == 0, $sformatf("PATTERN_OFF reads %h after the control reset", value));
          $display("%0t control reset seen at lane %0d tap %0d, the ADC is back on data", $realtime, position, tap);
          return;
        end
        foreach (lanes[i]) begin
          check(counts[0] >= 0, $sformatf("an access of the step at lane %0d tap %0d failed", position, tap));
          deskew_counts[lanes[i]][tap] = counts[i];
        end
      end

      foreach (lanes[i]) begin
        int first, last;
        widest_run(lanes[i], first, last);
        if (first < 0) begin
          deskew_state[lanes[i]] = "failed";
          blocked[lanes[i] / 7] = 1'b1;
          taps.push_back(original[lanes[i]]);
        end else begin
          deskew_tap[lanes[i]] = (first + last) / 2;
          taps.push_back(deskew_tap[lanes[i]]);
        end
        $display("%0t lane %0d: %s, tap %0d of %0d..%0d", $realtime, lanes[i], deskew_state[lanes[i]],
                 deskew_tap[lanes[i]], first, last);
      end
      set_taps(lanes, taps);
    end

    begin
      int lanes [$], taps [$];
      for (int lane = 0; lane < 14; lane++)
        if (deskew_state[lane] == "skipped") begin
          lanes.push_back(lane);
          taps.push_back(original[lane]);
        end
      set_taps(lanes, taps);
    end
    send_frame(pattern_off);
    check(!u_adc.ramp, "the ADC stayed on its ramp after the deskew");
  endtask

  task automatic scenario_deskew(input string out);
    bit reset_seen, dead_b;
    int file, code;

    // first sweep, cut by a control reset, then the shell set up again as after a board reset
    deskew_run(plusarg_int("deskew_reset_lane", 1), plusarg_int("deskew_reset_tap", 5), reset_seen);
    check(reset_seen, "the control reset in the sweep went unnoticed");
    setup_after_reset(reset_cut_before);

    deskew_run(-1, -1, reset_seen);
    check(!reset_seen, "a control reset seen in the second sweep");

    // every lane at the centre of its window, or failed without one and the lanes above it skipped
    file = $fopen({out, "/deskew.txt"}, "w");
    $fwrite(file, "R %0d %0d\n", sweep_first, sweep_last);
    dead_b = 1'b0;
    for (int lane = 0; lane < 14; lane++) begin
      int first, last;
      expected_window(lane, first, last);
      for (int tap = sweep_first; tap <= sweep_last; tap++)
        if (deskew_counts[lane][tap] >= 0) $fwrite(file, "K %0d %0d %0d\n", lane, tap, deskew_counts[lane][tap]);
      $fwrite(file, "W %0d %0d %0d\n", lane, first, last);
      $fwrite(file, "T %0d %0d %s\n", lane, deskew_tap[lane], deskew_state[lane]);
      if (deskew_state[lane] != "ok") dead_b |= lane >= 7;
      // a lane above a failed one is not measured, which the check script confirms
      if (deskew_state[lane] == "skipped") continue;
      if (first >= 0)
        check(deskew_tap[lane] == (first + last) / 2,
              $sformatf("lane %0d: tap %0d chosen (%s), the model's window is %0d..%0d", lane, deskew_tap[lane],
                        deskew_state[lane], first, last));
      else
        check(deskew_state[lane] != "ok", $sformatf("lane %0d has no good tap but was set to %0d", lane,
                                                    deskew_tap[lane]));
    end
    $fclose(file);
    code = $system($sformatf("python3 %s/deskew_check.py %s/deskew.txt%s >%s/deskew_check.log 2>&1",
                             plusarg_string("check_dir", "tb/check"), out,
                             plusarg_int("corrupt_deskew", 0) != 0 ? " --corrupt" : "", out));
    void'($system($sformatf("tail -n 16 %s/deskew_check.log", out)));
    check(code == 0, $sformatf("the host program's choice differs, see %s/deskew_check.log", out));

    // with every lane good, channel B is aligned again on the ramp and both channels are checked
    if (!dead_b) begin
      logic [31:0] status;
      align_on = 1'b1;
      mark("reset_capture");
      soft_reset(RESET_CAP, 1ns * $urandom_range(200, 1000));
      wait_running();
      read_ok(SHELL_STATUS, status);
      check(status[STATUS_ALIGNED], $sformatf("channel B not aligned after the deskew, shell status %h", status));
    end
    ts_offset = -1;
    match_words = 0;
    check_b = !dead_b;
    check_words = 1'b1;
    mark("deskewed");
    #(real'(plusarg_int("traffic_us", 30)) * 1us);
  endtask

  // host events against what the pins and registers showed
  task automatic check_events(input string needed);
    int codes [8];
    codes = '{default: 0};
    #(40us);
    foreach (u_host.events[i]) begin
      host_packet ev;
      ev = u_host.events[i];
      if (ev.code < 8) codes[ev.code]++;
      if (ev.code == EV_RECORD_CLOSED && ev.channel[1:0] != 2'b00)
        $display("%0t record %0d closed with flags %0d", $realtime, ev.record, ev.channel[1:0]);
    end
    $display("%0d events delivered: %0d trigger, %0d clock lost, %0d clock returned, %0d overflow, %0d record closed",
             u_host.events.size(), codes[EV_TRIGGER], codes[EV_CLOCK_LOST], codes[EV_CLOCK_RETURNED],
             codes[EV_OVERFLOW], codes[EV_RECORD_CLOSED]);
    if (dump != 0)
      foreach (u_host.events[i])
        $fwrite(dump, "V %0d %0d %0d %0d %h %h\n", u_host.events[i].seq, u_host.events[i].code, u_host.events[i].band,
                u_host.events[i].channel, u_host.events[i].record, u_host.events[i].timestamp);
    // every trigger the host hears of carries the band, timestamp, record number and source of the arbiter
    if (needed != "") begin
      int refused, matched, external;
      refused = 0;
      matched = 0;
      external = 0;
      foreach (u_host.events[i])
        if (u_host.events[i].code == EV_TRIGGER) begin
          logic [67:0] key;
          logic [32:0] seen;
          key = {u_host.events[i].band[3:0], u_host.events[i].timestamp};
          seen = {u_host.events[i].channel[0], u_host.events[i].record};
          check(record_of_event.exists(key) && seen inside {record_of_event[key]},
                $sformatf("trigger event of band %0d at %h with record %h and source %0d, not seen at the arbiter",
                          u_host.events[i].band, u_host.events[i].timestamp, u_host.events[i].record,
                          u_host.events[i].channel[0]));
          if (u_host.events[i].record == '1) refused++;
          if (u_host.events[i].channel[0]) external++;
          matched++;
        end
      $display("%0d trigger events matched the arbiter, %0d of them without a record, %0d external", matched, refused,
               external);
      check(refused > 0, "no trigger event without a record reached the host");
      check(ext_every_us == 0 || external > 0, "no external trigger event reached the host");
    end
    if (needed == "clock") begin
      bit truncated_close;
      truncated_close = 1'b0;
      foreach (u_host.events[i])
        if (u_host.events[i].code == EV_RECORD_CLOSED && u_host.events[i].channel[1:0] == 2'b11) truncated_close = 1'b1;
      check(codes[EV_CLOCK_LOST] > 0 && codes[EV_CLOCK_RETURNED] > 0 && truncated_close,
            "clock lost, clock returned and a truncated record close not all seen by the host");
    end
  endtask

  int ext_every_us = 0;
  bit ext_stop = 1'b0;
  // SDRAM read calibration against read windows that the testbench places per pin
  localparam logic [23:0] MEM_CAL = 24'h00_00C0;
  localparam int STATUS_CAL_FAILED = 11;
  localparam int CAL_DONE = 16, CAL_NO_TAP = 17;
  // A word is caught on the second clk_mem edge after the part's edge that launched it, and the
  // input register model sees its pin 4.5 ns late, so a tap-0 capture samples the pin that time
  // after the launching edge, less 4.5 ns and the intrinsic delay, and every tap 25 ps earlier.
  // The time is measured on the clocks, because clk_mem from the PLL model is high for three of
  // its five VCO periods.
  localparam real SDRAM_ROUND_TRIP_NS = 4.5;
  real sdram_capture_ns = 0.0;

  task automatic measure_capture();
    realtime launch;
    @(posedge sdram_clk);
    launch = $realtime;
    @(posedge dut.clk_mem);
    @(posedge dut.clk_mem);
    sdram_capture_ns = ($realtime - launch) / 1ns - SDRAM_ROUND_TRIP_NS - INTRINSIC_NS;
    $display("%0t SDRAM capture at tap 0 samples the pins %.3f ns after the launching edge", $realtime,
             sdram_capture_ns);
  endtask

  bit sdram_windowed = 1'b0;
  int calibrations = 0;
  int rises_at_calibration = 0;

  // Each pin takes runs of clean taps (first:last, several joined by +) or dead.
  task automatic set_sdram_windows(input string spec);
    int position, next, pin, split;
    string item, run;
    u_sdram.clear_windows();
    position = 0;
    pin = 0;
    while (position < spec.len() && pin < 32) begin
      next = position;
      while (next < spec.len() && spec[next] != ",") next++;
      item = spec.substr(position, next - 1);
      position = next + 1;
      if (item == "dead") u_sdram.add_dead_pin(pin, sdram_capture_ns, TAP_NS);
      while (item != "dead" && item.len() > 0) begin
        int first, last;
        split = 0;
        while (split < item.len() && item[split] != "+") split++;
        run = item.substr(0, split - 1);
        item = split < item.len() ? item.substr(split + 1, item.len() - 1) : "";
        if ($sscanf(run, "%d:%d", first, last) != 2 || first < 0 || last > 127 || first > last)
          fail_setup({"bad sdram window ", run});
        foreach (u_sdram.clean_first[pin][j])
          if (first <= u_sdram.clean_last[pin][j] + 1 && last >= u_sdram.clean_first[pin][j] - 1)
            fail_setup($sformatf("sdram windows of pin %0d touch, so they form one run", pin));
        u_sdram.add_clean_run(pin, first, last, sdram_capture_ns, TAP_NS);
      end
      pin++;
    end
    if (pin != 32) fail_setup($sformatf("%0d sdram windows given, 32 needed", pin));
    sdram_windowed = 1'b1;
  endtask

  // what the memory did between the end of each memory reset and mem_ready
  longint reads_at_release = 0;
  longint writes_at_release = 0;
  bit     mem_ready_seen = 1'b0;
  bit     cut_in_calibration = 1'b0;
  longint reads_before_cut = 0;

  always @(posedge dut.u_shell.rst_mem_n) begin
    reads_at_release = u_sdram.read_words;
    writes_at_release = u_sdram.write_words;
  end

  always @(negedge dut.u_shell.rst_mem_n) begin
    cut_in_calibration = !mem_ready_seen && u_sdram.read_words > reads_at_release;
    reads_before_cut = u_sdram.read_words - reads_at_release;
  end

  always @(posedge dut.clk_mem) begin
    if (dut.u_shell.mem_ready && !mem_ready_seen && sdram_windowed)
      check(u_sdram.read_words - reads_at_release >= 128 && u_sdram.write_words > writes_at_release,
            $sformatf("mem_ready after %0d words written and %0d read since the memory reset, a sweep needs a pattern and 128 reads",
                      u_sdram.write_words - writes_at_release, u_sdram.read_words - reads_at_release));
    mem_ready_seen = dut.u_shell.mem_ready;
  end

  // MEM_CAL of every pin and STATUS against the windows, once the calibration is done
  task automatic check_memory_calibration(input string when);
    logic [23:0] addr [$];
    logic [31:0] data [$];
    logic [31:0] value;
    bit any_dead, done;
    string taps;
    done = 1'b0;
    for (int i = 0; i < 200 && !done; i++) begin
      read_ok(MEM_CAL, value);
      done = value[CAL_DONE];
      if (!done) #(2us);
    end
    check(done, $sformatf("%s: calibration not done, MEM_CAL of pin 0 reads %h", when, value));
    for (int pin = 0; pin < 32; pin++) addr.push_back(MEM_CAL + 24'(4 * pin));
    addr.push_back(SHELL_STATUS);
    read_train(addr, data);
    any_dead = 1'b0;
    taps = "";
    for (int pin = 0; pin < 32; pin++) begin
      int tap, width;
      logic [31:0] expect_value;
      u_sdram.widest_run(pin, tap, width);
      any_dead |= width == 0;
      // a run over all 128 taps reads as 127 wide
      expect_value = 32'(tap) | 32'(width > 127 ? 127 : width) << 8 | 32'd1 << CAL_DONE | 32'(width == 0) << CAL_NO_TAP;
      check(data[pin] == expect_value, $sformatf("%s: MEM_CAL of pin %0d reads %h, the windows give tap %0d width %0d (%h)",
                                                 when, pin, data[pin], tap, width, expect_value));
      taps = {taps, $sformatf(" %0d/%0d", data[pin][6:0], data[pin][14:8])};
    end
    check(data[32][STATUS_CAL_FAILED] == any_dead,
          $sformatf("%s: STATUS %h, bit %0d should be %0d", when, data[32], STATUS_CAL_FAILED, any_dead));
    check(dut.u_shell.mem_ready === 1'b1, $sformatf("%s: mem_ready low after the calibration", when));
    calibrations++;
    rises_at_calibration = rise_count;
    $display("%0t memory calibration after %s, tap/width of pins 0 to 31:%s", $realtime, when, taps);
  endtask

  // a memory reset held until the windows change, with done read as clear meanwhile
  task automatic memory_reset(input string windows);
    logic [31:0] value;
    mark("reset_memory");
    write_ok(SHELL_RESET, 32'((1 << ALIGN_ENABLE) | (1 << RESET_MEM)));
    for (int i = 0; i < 100 && dut.u_shell.rst_mem_n !== 1'b0; i++) #(100ns);
    if (windows != "") set_sdram_windows(windows);
    read_ok(MEM_CAL + 24'(4 * 31), value);
    check(!value[CAL_DONE], $sformatf("MEM_CAL of pin 31 reads %h in the memory reset", value));
    #(1ns * $urandom_range(200, 1000));
    write_ok(SHELL_RESET, 32'(1 << ALIGN_ENABLE));
  endtask

  // A reset after every calibration, one of them while a calibration runs. The reset in the sweep
  // is requested once the sweep has read a few words, so that it lands before the sweep ends.
  task automatic scenario_memcal();
    string later [3];
    longint cut_reads;
    check_memory_calibration("power-up");
    if (!plusarg_int("memcal_resets", 0)) return;
    later[0] = plusarg_string("sdram_windows_reset", "");
    later[1] = plusarg_string("sdram_windows_cut", "");
    later[2] = plusarg_string("sdram_windows_after_cut", "");
    foreach (later[i]) if (later[i] == "") fail_setup("the reset case needs three more window sets");

    memory_reset(later[0]);
    check_memory_calibration("a memory reset");

    memory_reset(later[1]);
    cut_reads = plusarg_int("memcal_cut_reads", 16);
    for (int i = 0; i < 2000 && !(dut.u_shell.rst_mem_n === 1'b1 && u_sdram.read_words > reads_at_release + cut_reads); i++)
      #(100ns);
    memory_reset(later[2]);
    check(cut_in_calibration, $sformatf("the memory reset came after the calibration, %0d words read since the previous one",
                                        reads_before_cut));
    $display("%0t memory reset in the calibration after %0d words read", $realtime, reads_before_cut);
    check_memory_calibration("a memory reset in the calibration");
  endtask

  // After a calibration alone the dump holds no sample, so it is removed before the comparison sees it.
  task automatic finish_memcal(input string out);
    check(u_sdram.violations == 0, $sformatf("%0d SDRAM timing or protocol violations, the first: %s",
                                             u_sdram.violations, u_sdram.messages.size() > 0 ? u_sdram.messages[0] : ""));
    check(calibrations > 0, "no calibration checked");
    if (dump != 0) $fclose(dump);
    void'($system({"rm -f ", out, "/dump.txt"}));
    finish_report();
  endtask

  initial begin
    string out, scenario, config_path, samples_path, record_plan;
    int seed, config_loss;

    out = plusarg_string("out", "");
    scenario = plusarg_string("scenario", "traffic");
    config_path = plusarg_string("config", "");
    samples_path = plusarg_string("samples", "");
    seed = plusarg_int("seed", 1);
    void'($urandom(seed));

    dump = 0;
    if (out == "") fail_setup("no +out directory");
    else begin
      dump = $fopen({out, "/dump.txt"}, "w");
      if (dump == 0) fail_setup({"cannot write ", out, "/dump.txt"});
      else $fwrite(dump, "H %s %0d %0d\n", VARIANT, FRAME_LEN, seed);
    end
    if (config_path == "") fail_setup("no +config file");
    else load_config(config_path);
    if (samples_path == "") fail_setup("no +samples file");
    else u_adc.load(samples_path);
    if (failed != 0) finish_report();

    // board: lane skews within the eye, channel B's clock anywhere in a sample period
    for (int k = 0; k < 7; k++) begin
      u_adc.lane_skew_a[k] = 0.001 * $urandom_range(0, 300);
      u_adc.lane_skew_b[k] = 0.001 * $urandom_range(0, 300);
    end
    u_adc.skew_b = 0.001 * $urandom_range(0, 3900);
    // the forwarded clock starts with the memory domain, and the power-up wait leaves time to measure it
    sdram_windowed = plusarg_string("sdram_windows", "") != "";
    if (sdram_windowed)
      fork
        begin
          measure_capture();
          set_sdram_windows(plusarg_string("sdram_windows", ""));
        end
      join_none
    if (scenario == "deskew") begin
      sweep_first = plusarg_int("deskew_first", 0);
      sweep_last = plusarg_int("deskew_last", 127);
      set_lane_windows(plusarg_string("lane_windows", ""));
      // lanes outside their windows until the deskew, so no alignment and no capture check before it
      align_on = 1'b0;
      check_words = 1'b0;
    end
    osc_half = 20.0 + 0.0001 * ($urandom_range(0, 40) - 20.0);
    #(1ns * $urandom_range(0, 40));

    // configured before the ADC clock starts, which spares the simulation the datapath meanwhile
    // a case can send its first configuration over a network that loses, duplicates and delays packets
    config_loss = plusarg_int("config_loss", 0);
    u_host.set_impairments(config_loss, config_loss, config_loss, 30.0e3);
    power_up();
    if (scenario == "memcal") begin
      scenario_memcal();
      finish_memcal(out);
    end
    if (sdram_windowed) check_memory_calibration("power-up");
    // REC_LENGTH is held on clk_ctrl, so a case that starts with a whole record sets it here and its
    // first record takes it too. A case that starts by cutting a record leaves that record at the reset
    // length, because the cut is timed from the step and the record starts as soon as the gate opens.
    record_plan = plusarg_string("record_plan", "record,release,record");
    if (scenario == "record" && (record_plan == "record" || record_plan.substr(0, 6) == "record,"
                                 || record_plan.substr(0, 4) == "hold,")) begin
      write_ok(REC_LENGTH, 32'(plusarg_int("record_length", 256)));
      if (dump != 0) $fwrite(dump, "N %0d\n", plusarg_int("record_length", 256));
    end
    // a case that records from trig_in selects it before any band can trigger
    ext_select_band = plusarg_int("ext_band", 0);
    ext_every_us = plusarg_int("ext_every_us", 0);
    if (ext_every_us > 0) set_source(SOURCE_EXTERNAL, ext_select_band);
    apply_config(0);
    u_host.set_impairments(0, 0, 0, 0.0);
    wait_running();
    mark("running");

    // self-test of the capture check: one lane of channel B inverted once the capture runs
    u_adc.broken_lane = plusarg_int("break_lane", -1);

    // external trigger as the record source, with edges at random times through the whole case
    if (ext_every_us > 0) begin
      fork
        while (!ext_stop) begin
          #(1ns * $urandom_range(500 * ext_every_us, 1500 * ext_every_us));
          if (!ext_stop) trig_in_pulse(1ns * $urandom_range(40, 400));
        end
      join_none
    end

    case (scenario)
      "traffic": run_traffic(real'(plusarg_int("traffic_us", 100)) * 1us);
      "latency": scenario_latency();
      "resets": scenario_resets();
      "clock_loss": scenario_clock_loss();
      "reconfig": scenario_reconfig();
      "first_frame": scenario_first_frame();
      "apply_restart": scenario_apply_restart();
      "apply_trigger_reset": scenario_apply_trigger_reset();
      "clock_channel": scenario_clock_channel();
      "record": scenario_record();
      "deskew": scenario_deskew(out);
      "external_latency": scenario_external_latency();
      "external_source": scenario_external_source();
      default: fail_setup({"unknown scenario ", scenario});
    endcase
    if (ext_every_us > 0) begin
      ext_stop = 1'b1;
      $display("%0d external events: %0d started a record, %0d met an open record, %0d frozen bands",
               ext_cycle.size(), ext_recorded, ext_open, ext_frozen);
      check(ext_recorded > 0 && ext_open > 0 && ext_frozen > 0,
            "external edges did not meet a free, an open and a frozen record each");
    end
    if (sdram_windowed)
      check(rise_count > rises_at_calibration, "no trigger edge after the memory calibration");
    if (scenario == "record") check_events(plusarg_string("record_events", "record"));
    if (scenario != "deskew") check_registers();
    mark("end");

    check(words_checked > 0 && word_errors == 0,
          $sformatf("%0d of %0d captured words differ from the pins", word_errors, words_checked));
    $display("%0d captured words checked against the pins", words_checked);

    // models on the memory and network pins
    check(u_sdram.violations == 0, $sformatf("%0d SDRAM timing or protocol violations, the first: %s",
                                             u_sdram.violations, u_sdram.messages.size() > 0 ? u_sdram.messages[0] : ""));
    check(u_host.violations == 0, $sformatf("%0d host model violations", u_host.violations));
    check(tx_bad_frames() == tx_cut_frames,
          $sformatf("transmit frames at the phy: %0d fcs, %0d preamble, %0d short, %0d gap errors, %0d of them cut by a transmit or board reset",
                    u_phy.tx_fcs_errors, u_phy.tx_preamble_errors, u_phy.tx_short_frames, u_phy.tx_gap_errors,
                    tx_cut_frames));
    // only a memory reset under a streaming readout may cut a DATA frame
    check(u_phy.tx_error_frames <= readout_cuts, $sformatf("%0d frames sent with TX_ER, %0d memory resets under a readout",
                                                           u_phy.tx_error_frames, readout_cuts));
    $display("%0d register accesses through the host port, %0d frames sent, %0d received, %0d sdram refreshes",
             host_accesses, u_phy.rx_frames, u_phy.tx_frames, u_sdram.refreshes);

    // records against the model, once the dump is complete
    if (scenario == "record" && dump != 0) begin
      int code;
      $fflush(dump);
      code = $system($sformatf("python3 %s/compare_record.py %s --region-log2 %0d%s >%s/compare_record.log 2>&1",
                               plusarg_string("check_dir", "tb/check"), out, REGION_LOG2,
                               plusarg_int("corrupt_record", 0) != 0 ? " --corrupt" : "", out));
      void'($system($sformatf("tail -n 12 %s/compare_record.log", out)));
      check(code == 0, $sformatf("records differ from the model, see %s/compare_record.log", out));
    end
    if (dump != 0) $fclose(dump);
    finish_report();
  end

endmodule
