module rtsa_shell
  import rtsa_pkg::*;
#(
  parameter int POWER_UP_CYCLES  = 26_667,
  parameter int PHY_RESET_CYCLES = 625_000,
  parameter int EVENT_REPEAT     = 3_125_000,
  parameter int REGION_LOG2      = 22,
  parameter int SDRAM_T_RCD      = 3
) (
  input  logic                       adc_a_dco_p,
  input  logic [6:0]                 adc_a_data_p,
  input  logic                       adc_b_dco_p,
  input  logic [6:0]                 adc_b_data_p,
  output logic                       adc_sclk,
  inout  wire                        adc_sdio,
  output logic                       adc_cs_n,

  input  logic                       osc_25m,

  output logic                       sdram_clk,
  output logic                       sdram_cs_n,
  output logic                       sdram_ras_n,
  output logic                       sdram_cas_n,
  output logic                       sdram_we_n,
  output logic [12:0]                sdram_addr,
  output logic [1:0]                 sdram_ba,
  output logic [3:0]                 sdram_dqm,
  inout  wire  [31:0]                sdram_dq,

  output logic                       rgmii_txc,
  output logic                       rgmii_tx_ctl,
  output logic [3:0]                 rgmii_txd,
  input  logic                       rgmii_rxc,
  input  logic                       rgmii_rx_ctl,
  input  logic [3:0]                 rgmii_rxd,
  output logic                       mdc,
  inout  wire                        mdio,
  output logic                       phy_rst_n,

  input  logic                       trig_in,
  output logic                       trig_out,
  input  logic                       rst_in_n,
  output logic [3:0]                 led,

  input  logic                       variant_narrow,
  input  logic [4:0]                 frame_log2,

  // core side
  output logic                       clk_dp,
  output logic                       rst_dp_n,
  output logic                       trig_phase [2],
  output logic                       adc_valid [2],
  output logic                       adc_resync [2],
  output logic signed [ADC_BITS-1:0] adc_a [2],
  output logic signed [ADC_BITS-1:0] adc_b [2],
  output logic [TS_BITS-1:0]         adc_ts,
  output logic                       clk_trig,
  output logic                       rst_trig_n,
  output logic                       trig_ext,
  output logic                       clk_ctrl,
  output logic                       rst_ctrl_n,
  output logic                       dp_in_reset,
  output logic                       trig_in_reset,
  output logic                       core_rb_req,
  output logic                       core_rb_we,
  output logic [23:0]                core_rb_addr,
  output logic [31:0]                core_rb_wdata,
  input  logic                       core_rb_ack,
  input  logic [31:0]                core_rb_rdata,
  input  logic [1:0]                 core_rb_status,
  input  logic                       core_trig_out,
  input  logic                       trig_ready,
  input  logic                       trig_event,
  input  logic [BAND_BITS-1:0]       trig_band,
  input  logic                       trig_source,
  input  logic [TS_BITS-1:0]         trig_ts,
  input  logic [31:0]                trig_record,
  output logic                       rst_rec_n,
  input  logic                       rec_valid,
  input  logic [1:0]                 rec_kind,
  input  logic [31:0]                rec_data,
  output logic                       rec_ready,
  output logic                       clk_mem,
  output logic [MAX_BANDS-1:0]       rec_frozen,
  output logic                       rec_close,
  output logic                       hist_rd_en,
  output logic [BAND_BITS-1:0]       hist_rd_band,
  output logic [11:0]                hist_rd_ptr,
  input  logic [31:0]                hist_rd_data
);

  localparam int CAP = 0, DP = 1, TRIG = 2, MEM = 3, TX = 4, RX = 5;

  logic clk_tx, clk_rx;
  logic wclk_a, wclk_b;
  logic sys_locked, mem_locked_raw, dp_locked_raw;
  logic [15:0] unused_pll;

  // oscillator plls
  // 25 MHz x 25 / 5 gives a 625 MHz VCO, divided by 5 for clk_tx and by 10 for clk_ctrl.
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "62.5" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(10), .CLKOS_CPHASE(2), .CLKOS_FPHASE(0)
  ) u_pll_sys (
    .CLKI(osc_25m), .CLKFB(clk_tx), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_tx), .CLKOS(clk_ctrl), .CLKOS2(unused_pll[0]), .CLKOS3(unused_pll[1]),
    .LOCK(sys_locked), .INTLOCK(unused_pll[2]), .REFCLK(unused_pll[3]), .CLKINTFB(unused_pll[4])
  );

  // 25 MHz / 3 x 16 gives 133.33 MHz, VCO 666.7 MHz with CLKOP divided by 5
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "133.333" *)
  EHXPLLL #(
    .CLKI_DIV(3), .CLKFB_DIV(16), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0)
  ) u_pll_mem (
    .CLKI(osc_25m), .CLKFB(clk_mem), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_mem), .CLKOS(unused_pll[5]), .CLKOS2(unused_pll[6]), .CLKOS3(unused_pll[7]),
    .LOCK(mem_locked_raw), .INTLOCK(unused_pll[8]), .REFCLK(unused_pll[9]), .CLKINTFB(unused_pll[10])
  );

  // control domain reset
  reset_sync u_rst_ctrl (.clk(clk_ctrl), .arst_n(rst_in_n && sys_locked), .rst_n(rst_ctrl_n));

  // adc capture
  logic eclk_stop, gear_reset, pll_dp_reset;
  logic delay_loadn, delay_direction;
  logic [13:0] delay_move;
  // The capture fifos combine the resets of their two sides, so these resets also feed logic.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_cap_a_n, rst_cap_b_n, rst_cap_dp_n;
  /* verilator lint_on SYNCASYNCNET */
  logic slip_b;
  logic [ADC_BITS-1:0] word_a [2];
  logic [ADC_BITS-1:0] word_b [2];
  logic [1:0] dco_toggle;
  logic eye_clear [2];
  logic [2:0] eye_lane [2];
  logic [15:0] eye_count [2];

  adc_capture u_capture_a (
    .dco_p(adc_a_dco_p), .data_p(adc_a_data_p),
    .eclk_stop, .gear_reset, .delay_loadn, .delay_move(delay_move[6:0]), .delay_direction,
    .wclk(wclk_a), .rst_wclk_n(rst_cap_a_n), .align_slip(1'b0), .word(word_a),
    .dco_toggle(dco_toggle[0]),
    .eye_clear(eye_clear[0]), .eye_lane(eye_lane[0]), .eye_count(eye_count[0])
  );

  adc_capture u_capture_b (
    .dco_p(adc_b_dco_p), .data_p(adc_b_data_p),
    .eclk_stop, .gear_reset, .delay_loadn, .delay_move(delay_move[13:7]), .delay_direction,
    .wclk(wclk_b), .rst_wclk_n(rst_cap_b_n), .align_slip(slip_b), .word(word_b),
    .dco_toggle(dco_toggle[1]),
    .eye_clear(eye_clear[1]), .eye_lane(eye_lane[1]), .eye_count(eye_count[1])
  );

  // datapath pll
  // wclk_a x 1 with feedback from the clk_dp network, so clk_dp is phase-locked to wclk_a.
  // VCO 625 MHz, CLKOP divided by 5 for clk_dp and CLKOS by 10 for clk_trig.
  (* FREQUENCY_PIN_CLKI = "125", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "62.5" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(10), .CLKOS_CPHASE(2), .CLKOS_FPHASE(0)
  ) u_pll_dp (
    .CLKI(wclk_a), .CLKFB(clk_dp), .RST(pll_dp_reset), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_dp), .CLKOS(clk_trig), .CLKOS2(unused_pll[11]), .CLKOS3(unused_pll[12]),
    .LOCK(dp_locked_raw), .INTLOCK(unused_pll[13]), .REFCLK(unused_pll[14]), .CLKINTFB(unused_pll[15])
  );

  // capture into clk_dp
  logic align_run, deliver, started, aligned, fault;
  logic valid_next, resync_next;

  capture_dp u_capture_dp (
    .wclk_a, .rst_cap_a_n, .word_a, .wclk_b, .rst_cap_b_n, .word_b, .slip_b,
    .clk_dp, .rst_cap_dp_n, .rst_dp_n, .align_run, .deliver,
    .started, .aligned, .fault,
    .valid_next, .resync_next, .adc_a, .adc_b, .adc_ts
  );

  // trigger clock phase
  // clk_trig rises with every second clk_dp edge. Its toggle is taken on the falling clk_dp
  // edge half a period after its launch, because at the rising edge that coincides with the
  // launch the hold margin would be only the routing less the skew between the two clock
  // networks. The next rising edge then sees it exactly where the rising-edge capture did,
  // and trig_phase is 1 in every clk_dp cycle that starts with a clk_trig rising edge.
  // power-up value instead of a reset, because the phase must be known before the trigger
  // domain leaves reset
  /* verilator lint_off PROCASSINIT */
  logic trig_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic toggle_fall;
  logic [1:0] toggle_seen;
  logic phase_next;

  always_ff @(posedge clk_trig) trig_toggle <= ~trig_toggle;

  always_ff @(negedge clk_dp) toggle_fall <= trig_toggle;

  always_ff @(posedge clk_dp) toggle_seen <= {toggle_seen[0], toggle_fall};

  assign phase_next = toggle_seen[0] ^ toggle_seen[1];

  // datapath strobes, one copy per input
  // Only the copies are duplicated. The phase is captured once, so the inputs cannot
  // disagree on it.
  dp_strobes u_strobe_a (
    .clk_dp, .rst_dp_n, .valid_next, .resync_next, .phase_next,
    .adc_valid(adc_valid[0]), .adc_resync(adc_resync[0]), .trig_phase(trig_phase[0])
  );

  dp_strobes u_strobe_b (
    .clk_dp, .rst_dp_n, .valid_next, .resync_next, .phase_next,
    .adc_valid(adc_valid[1]), .adc_resync(adc_resync[1]), .trig_phase(trig_phase[1])
  );

  // clock monitor and reset controller
  logic [1:0] present;
  logic stable, dp_locked, mem_locked;
  logic [10:0] dco_count [2];
  logic [15:0] stable_time;
  logic [5:0] soft_reset, request, request_q, released, in_reset;
  logic align_enable, aligned_ctrl, ready_ctrl, started_ctrl, fault_ctrl, fault_seen;
  logic [23:0] pattern_on, pattern_off;
  logic seq_spi_start, spi_done, spi_busy, reg_spi_start;
  logic [23:0] seq_spi_frame, reg_spi_frame;
  logic [7:0] spi_read_data;
  logic gate_closed, lost;
  logic [2:0] event_pulse;
  logic event_channel;
  logic [3:0] state_code;

  sync_bit u_dp_locked  (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(dp_locked_raw),  .q(dp_locked));
  sync_bit u_mem_locked (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(mem_locked_raw), .q(mem_locked));
  sync_bit u_aligned    (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(aligned), .q(aligned_ctrl));
  sync_bit u_trig_ready (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(trig_ready), .q(ready_ctrl));
  sync_bit u_started    (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(started), .q(started_ctrl));
  sync_bit u_fault      (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(fault),   .q(fault_ctrl));

  clock_monitor u_monitor (
    .clk_ctrl, .rst_ctrl_n, .dco_toggle, .stable_time, .present, .stable, .dco_count
  );

  reset_ctrl u_reset (
    .clk_ctrl, .rst_ctrl_n, .present, .stable, .dp_locked, .mem_locked,
    .soft_reset, .align_enable, .pattern_on, .pattern_off,
    .eclk_stop, .gear_reset, .pll_dp_reset,
    .request, .released, .in_reset,
    .align_run, .aligned(aligned_ctrl), .deliver, .fault(fault_ctrl), .trig_ready(ready_ctrl),
    .spi_start(seq_spi_start), .spi_frame(seq_spi_frame), .spi_done,
    .gate_closed, .lost, .event_pulse, .event_channel, .state_code
  );

  // domain resets, asserted at once and released in their own clock
  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n) request_q <= '1;
    else             request_q <= request;

  logic rst_mem_n, rst_tx_n, rst_rx_n;
  logic [7:0] domain_clk, domain_rst_n, domain_released;

  reset_sync u_rst_cap_a  (.clk(wclk_a),   .arst_n(!request_q[CAP]),  .rst_n(rst_cap_a_n));
  reset_sync u_rst_cap_b  (.clk(wclk_b),   .arst_n(!request_q[CAP]),  .rst_n(rst_cap_b_n));
  reset_sync u_rst_cap_dp (.clk(clk_dp),   .arst_n(!request_q[CAP]),  .rst_n(rst_cap_dp_n));
  reset_sync u_rst_dp     (.clk(clk_dp),   .arst_n(!request_q[DP]),   .rst_n(rst_dp_n));
  reset_sync u_rst_trig   (.clk(clk_trig), .arst_n(!request_q[TRIG]), .rst_n(rst_trig_n));
  reset_sync u_rst_mem    (.clk(clk_mem),  .arst_n(!request_q[MEM]),  .rst_n(rst_mem_n));
  reset_sync u_rst_tx     (.clk(clk_tx),   .arst_n(!request_q[TX]),   .rst_n(rst_tx_n));
  reset_sync u_rst_rx     (.clk(clk_rx),   .arst_n(!request_q[RX]),   .rst_n(rst_rx_n));

  assign clk_rx = rgmii_rxc;
  assign domain_clk   = {clk_rx, clk_tx, clk_mem, clk_trig, clk_dp, clk_dp, wclk_b, wclk_a};
  assign domain_rst_n = {rst_rx_n, rst_tx_n, rst_mem_n, rst_trig_n, rst_dp_n,
                         rst_cap_dp_n, rst_cap_b_n, rst_cap_a_n};

  // a domain reports its release from a flop of its own, one cycle after the reset lifts
  for (genvar domain = 0; domain < 8; domain++) begin : g_released
    logic live;

    always_ff @(posedge domain_clk[domain] or negedge domain_rst_n[domain])
      if (!domain_rst_n[domain]) live <= 1'b0;
      else                       live <= 1'b1;

    sync_bit u_sync (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(live), .q(domain_released[domain]));
  end

  assign released = {domain_released[7:3], &domain_released[2:0]};

  // The core's in-reset views come from flip-flops, as every shell output into the core must.
  // They follow the controller's flags by one cycle, which the core's bridges and apply tolerate.
  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      dp_in_reset   <= 1'b1;
      trig_in_reset <= 1'b1;
    end else begin
      dp_in_reset   <= in_reset[DP];
      trig_in_reset <= in_reset[TRIG];
    end

  // trigger output
  // The gate clears the output register asynchronously, because clk_trig may have stopped.
  // It opens in step with clk_trig.
  logic trig_gate_n;

  reset_sync u_trig_gate (.clk(clk_trig), .arst_n(!gate_closed), .rst_n(trig_gate_n));

  OFS1P3DX u_trig_out (.D(core_trig_out), .SP(1'b1), .SCLK(clk_trig), .CD(!trig_gate_n), .Q(trig_out));

  // adc serial port
  logic sdio_out, sdio_drive, sdio_in;

  adc_spi u_spi (
    .clk_ctrl, .rst_ctrl_n,
    .seq_start(seq_spi_start), .seq_frame(seq_spi_frame), .seq_done(spi_done),
    .reg_start(reg_spi_start), .reg_frame(reg_spi_frame), .reg_busy(spi_busy),
    .read_data(spi_read_data),
    .sclk(adc_sclk), .cs_n(adc_cs_n), .sdio_out, .sdio_drive, .sdio_in
  );

  BB u_sdio (.I(sdio_out), .T(!sdio_drive), .O(sdio_in), .B(adc_sdio));

  // record group, trigger side and its view in the memory domain
  logic rec_reset, rec_group_live_n, rec_group_reset;

  // A memory reset resets the record fifo as a whole, so it takes the group with it, and a
  // start entry lost in the fifo cannot leave the packer waiting for its close.
  logic rec_group_request;

  assign rec_group_request = request_q[TRIG] || request_q[MEM] || rec_reset;

  reset_sync u_rst_rec_trig (.clk(clk_trig), .arst_n(!rec_group_request), .rst_n(rst_rec_n));
  reset_sync u_rst_rec_mem  (.clk(clk_mem),  .arst_n(!rec_group_request), .rst_n(rec_group_live_n));

  assign rec_group_reset = !rec_group_live_n;

  // sdram controller
  logic        mem_cmd_valid, mem_cmd_ready, mem_cmd_write;
  logic [23:0] mem_cmd_addr;
  logic [8:0]  mem_cmd_len;
  logic        mem_wr_pop, mem_rd_valid, mem_ready;
  logic [31:0] mem_wr_data, mem_rd_data;
  logic        cal_done, cal_failed;
  logic [6:0]  cal_tap [32];
  logic [7:0]  cal_length [32];

  sdram_ctrl #(
    .T_RCD           (SDRAM_T_RCD),
    .POWER_UP_CYCLES (POWER_UP_CYCLES)
  ) u_sdram (
    .clk_mem, .rst_mem_n,
    .mem_cmd_valid, .mem_cmd_ready, .mem_cmd_write, .mem_cmd_addr, .mem_cmd_len,
    .mem_wr_pop, .mem_wr_data, .mem_rd_valid, .mem_rd_data, .mem_ready,
    .cal_done, .cal_failed, .cal_tap, .cal_length,
    .sdram_clk, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_addr, .sdram_dqm, .sdram_dq
  );

  // record dma and readout
  logic        rdo_start;
  logic [31:0] rdo_record, rdo_first, rdo_packets;
  logic [31:0] rdo_context [9];
  logic        rdo_valid, rdo_desc, rdo_live, rdo_pop;
  logic [31:0] rdo_data;
  logic [11:0] rdo_count;
  logic        mem_reg_req, mem_reg_we;
  logic [5:0]  mem_reg_addr;
  logic [31:0] mem_reg_wdata, mem_reg_rdata;
  logic [1:0]  mem_reg_status;
  logic        closed_valid;
  logic [31:0] closed_record;
  logic [BAND_BITS-1:0] closed_band;
  logic [1:0]  closed_flags;
  logic [TS_BITS-1:0] closed_ts;

  rec_dma #(
    .REGION_LOG2 (REGION_LOG2)
  ) u_dma (
    .clk_trig, .rst_rec_trig_n(rst_rec_n), .rec_valid, .rec_kind, .rec_data, .rec_ready,
    .clk_mem, .rst_mem_n, .rec_group_reset, .variant_narrow,
    .mem_cmd_valid, .mem_cmd_ready, .mem_cmd_write, .mem_cmd_addr, .mem_cmd_len,
    .mem_wr_pop, .mem_wr_data, .mem_rd_valid, .mem_rd_data, .mem_ready,
    .rec_frozen, .rec_close,
    .hist_rd_en, .hist_rd_band, .hist_rd_ptr, .hist_rd_data,
    .reg_req(mem_reg_req), .reg_we(mem_reg_we), .reg_addr(mem_reg_addr), .reg_wdata(mem_reg_wdata),
    .reg_rdata(mem_reg_rdata), .reg_status(mem_reg_status),
    .rdo_start, .rdo_record, .rdo_first, .rdo_packets, .rdo_context,
    .closed_valid, .closed_record, .closed_band, .closed_flags, .closed_ts,
    .clk_tx, .rst_tx_n, .rdo_valid, .rdo_desc, .rdo_data, .rdo_count, .rdo_live, .rdo_pop
  );

  // readout request, control to memory clock
  logic        rdo_req, rdo_busy, rdo_done, rdo_err;
  logic [31:0] req_record, req_first, req_packets;
  logic [31:0] req_context [9];
  logic [383:0] rdo_request, rdo_request_mem;
  logic        unused_rdo_answer;

  assign rdo_request = {req_record, req_first, req_packets, req_context[0], req_context[1],
                        req_context[2], req_context[3], req_context[4], req_context[5],
                        req_context[6], req_context[7], req_context[8]};

  cdc_handshake #(.WDATA(384), .RDATA(1)) u_rdo_request (
    .src_clk(clk_ctrl), .src_rst_n(rst_ctrl_n), .dst_in_reset(in_reset[MEM]),
    .src_req(rdo_req), .src_wdata(rdo_request), .src_busy(rdo_busy), .src_done(rdo_done),
    .src_err(rdo_err), .src_rdata(unused_rdo_answer),
    .dst_clk(clk_mem), .dst_rst_n(rst_mem_n), .dst_req(rdo_start),
    .dst_wdata(rdo_request_mem), .dst_rdata(1'b0)
  );

  assign {rdo_record, rdo_first, rdo_packets, rdo_context[0], rdo_context[1], rdo_context[2],
          rdo_context[3], rdo_context[4], rdo_context[5], rdo_context[6], rdo_context[7],
          rdo_context[8]} = rdo_request_mem;

  // events into the control clock, dropped while their bridge is busy
  logic        ev_trig_valid, ev_closed_valid, trig_busy, closed_busy, event_overflow;
  logic        trig_dropped, closed_dropped, trig_dropped_ctrl, closed_dropped_ctrl;
  logic [100:0] trig_event_ctrl;
  logic [101:0] closed_event_ctrl;
  logic        unused_ev_done [2];
  logic        unused_ev_err [2];
  logic        unused_ev_answer [2];

  // The event crossings are reset by the control reset alone. A trigger or memory reset
  // of the source side by itself would flip the request toggle, and the host port would
  // take that for an event with all fields 0.
  logic rst_event_trig_n, rst_event_mem_n;

  reset_sync u_rst_event_trig (.clk(clk_trig), .arst_n(rst_ctrl_n), .rst_n(rst_event_trig_n));
  reset_sync u_rst_event_mem  (.clk(clk_mem),  .arst_n(rst_ctrl_n), .rst_n(rst_event_mem_n));

  cdc_handshake #(.WDATA(101), .RDATA(1)) u_trig_event (
    .src_clk(clk_trig), .src_rst_n(rst_event_trig_n), .dst_in_reset(1'b0),
    .src_req(trig_event && !trig_busy), .src_wdata({trig_source, trig_band, trig_ts, trig_record}),
    .src_busy(trig_busy), .src_done(unused_ev_done[0]), .src_err(unused_ev_err[0]),
    .src_rdata(unused_ev_answer[0]),
    .dst_clk(clk_ctrl), .dst_rst_n(rst_ctrl_n), .dst_req(ev_trig_valid),
    .dst_wdata(trig_event_ctrl), .dst_rdata(1'b0)
  );

  cdc_handshake #(.WDATA(102), .RDATA(1)) u_closed_event (
    .src_clk(clk_mem), .src_rst_n(rst_event_mem_n), .dst_in_reset(1'b0),
    .src_req(closed_valid && !closed_busy),
    .src_wdata({closed_band, closed_flags, closed_ts, closed_record}),
    .src_busy(closed_busy), .src_done(unused_ev_done[1]), .src_err(unused_ev_err[1]),
    .src_rdata(unused_ev_answer[1]),
    .dst_clk(clk_ctrl), .dst_rst_n(rst_ctrl_n), .dst_req(ev_closed_valid),
    .dst_wdata(closed_event_ctrl), .dst_rdata(1'b0)
  );

  assign trig_dropped   = trig_event && trig_busy;
  assign closed_dropped = closed_valid && closed_busy;

  cdc_pulse u_trig_dropped (
    .src_clk(clk_trig), .src_rst_n(rst_event_trig_n), .src_pulse(trig_dropped),
    .dst_clk(clk_ctrl), .dst_rst_n(rst_ctrl_n), .dst_pulse(trig_dropped_ctrl)
  );

  cdc_pulse u_closed_dropped (
    .src_clk(clk_mem), .src_rst_n(rst_event_mem_n), .src_pulse(closed_dropped),
    .dst_clk(clk_ctrl), .dst_rst_n(rst_ctrl_n), .dst_pulse(closed_dropped_ctrl)
  );

  // ethernet mac
  logic       rxf_valid, rxf_last, rxf_ready, txf_valid, txf_last, txf_ready;
  logic [7:0] rxf_data, txf_data;
  logic       net_req, mac_req, unit_we, net_ack, mac_ack;
  logic [7:0] unit_addr;
  logic [31:0] unit_wdata, net_rdata, mac_rdata;
  logic [1:0] net_status, mac_status;

  rgmii_mac #(
    .PHY_RESET_CYCLES (PHY_RESET_CYCLES)
  ) u_mac (
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rx_ctl, .rgmii_rxd,
    .mdc, .mdio, .phy_rst_n,
    .clk_tx, .rst_tx_n, .clk_rx, .rst_rx_n, .clk_ctrl, .rst_ctrl_n,
    .tx_in_reset(in_reset[TX]), .rx_in_reset(in_reset[RX]),
    .rxf_valid, .rxf_data, .rxf_last, .rxf_ready,
    .txf_valid, .txf_data, .txf_last, .txf_ready,
    .reg_req(mac_req), .reg_we(unit_we), .reg_addr(unit_addr), .reg_wdata(unit_wdata),
    .reg_ack(mac_ack), .reg_rdata(mac_rdata), .reg_status(mac_status)
  );

  // register bus masters: jtag and host port
  localparam int JTAG = 0, HOST = 1;

  logic        master_req   [2];
  logic        master_we    [2];
  logic [23:0] master_addr  [2];
  logic [31:0] master_wdata [2];
  logic        master_ack   [2];
  logic [31:0] master_rdata;
  logic [1:0]  master_status;

  host_port #(
    .EVENT_REPEAT (EVENT_REPEAT)
  ) u_host (
    .clk_ctrl, .rst_ctrl_n, .clk_tx, .rst_tx_n, .tx_in_reset(in_reset[TX]),
    .rxf_valid, .rxf_data, .rxf_last, .rxf_ready,
    .txf_valid, .txf_data, .txf_last, .txf_ready,
    .rb_req(master_req[HOST]), .rb_we(master_we[HOST]), .rb_addr(master_addr[HOST]),
    .rb_wdata(master_wdata[HOST]), .rb_ack(master_ack[HOST]), .rb_rdata(master_rdata),
    .rb_status(master_status),
    .reg_req(net_req), .reg_we(unit_we), .reg_addr(unit_addr), .reg_wdata(unit_wdata),
    .reg_ack(net_ack), .reg_rdata(net_rdata), .reg_status(net_status),
    .rdo_req, .rdo_record(req_record), .rdo_first(req_first), .rdo_packets(req_packets),
    .rdo_context(req_context), .rdo_busy,
    .rdo_valid, .rdo_desc, .rdo_data, .rdo_count, .rdo_live, .rdo_pop,
    .ev_trig_valid, .ev_trig_source(trig_event_ctrl[100]), .ev_trig_band(trig_event_ctrl[99:96]),
    .ev_trig_ts(trig_event_ctrl[95:32]),
    .ev_trig_record(trig_event_ctrl[31:0]),
    .ev_closed_valid, .ev_closed_record(closed_event_ctrl[31:0]),
    .ev_closed_band(closed_event_ctrl[101:98]), .ev_closed_flags(closed_event_ctrl[97:96]),
    .ev_closed_ts(closed_event_ctrl[95:32]),
    .ev_lost_valid(event_pulse[0]), .ev_returned_valid(event_pulse[1]), .ev_channel(event_channel),
    .ev_dropped(trig_dropped_ctrl || closed_dropped_ctrl),
    .event_overflow
  );

  jtag_regbus u_jtag (
    .clk_ctrl, .rst_ctrl_n,
    .rb_req(master_req[JTAG]), .rb_we(master_we[JTAG]), .rb_addr(master_addr[JTAG]),
    .rb_wdata(master_wdata[JTAG]), .rb_ack(master_ack[JTAG]), .rb_rdata(master_rdata),
    .rb_status(master_status)
  );

  // registers
  logic rb_req, rb_we, rb_ack;
  logic [1:0] rb_status;
  logic [23:0] rb_addr;
  logic [31:0] rb_wdata, rb_rdata;
  logic trig_in_ctrl, trig_in_seen;
  logic [31:0] trig_in_count;
  logic [15:0] status;
  logic wclk [2];
  logic rst_wclk_n [2];

  rb_arbiter #(.MASTERS(2)) u_rb_arbiter (
    .clk(clk_ctrl), .rst_n(rst_ctrl_n),
    .master_req, .master_we, .master_addr, .master_wdata, .master_ack, .master_rdata, .master_status,
    .rb_req, .rb_we, .rb_addr, .rb_wdata, .rb_ack, .rb_rdata, .rb_status
  );

  // trigger input, counted on its rising edges
  sync_bit u_trig_in (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(trig_in), .q(trig_in_ctrl));

  // The core triggers from its own copy on clk_trig, which is locked to the ADC. The copy
  // comes up high from a trigger reset, so an edge counts only after a low level.
  sync_bit #(.RESET_VALUE(1'b1)) u_trig_in_trig (.clk(clk_trig), .rst_n(rst_trig_n), .d(trig_in), .q(trig_ext));

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      trig_in_seen  <= 1'b0;
      trig_in_count <= '0;
      fault_seen    <= 1'b0;
    end else begin
      trig_in_seen <= trig_in_ctrl;
      if (trig_in_ctrl && !trig_in_seen) trig_in_count <= trig_in_count + 1'b1;
      fault_seen <= fault_ctrl;
    end

  assign status = {5'd0, trig_in_ctrl, gate_closed, fault_ctrl, aligned_ctrl, started_ctrl,
                   lost, mem_locked, dp_locked, stable, present};
  assign wclk        = '{wclk_a, wclk_b};
  assign rst_wclk_n  = '{rst_cap_a_n, rst_cap_b_n};

  shell_regs u_regs (
    .clk_ctrl, .rst_ctrl_n,
    .rb_req, .rb_we, .rb_addr, .rb_wdata, .rb_ack, .rb_rdata, .rb_status,
    .core_rb_req, .core_rb_we, .core_rb_addr, .core_rb_wdata,
    .core_rb_ack, .core_rb_rdata, .core_rb_status,
    .net_req, .mac_req, .unit_we, .unit_addr, .unit_wdata,
    .net_ack, .net_rdata, .net_status, .mac_ack, .mac_rdata, .mac_status,
    .clk_mem, .rst_mem_n, .mem_req(mem_reg_req), .mem_we(mem_reg_we), .mem_addr(mem_reg_addr),
    .mem_wdata(mem_reg_wdata), .mem_rdata(mem_reg_rdata), .mem_status(mem_reg_status),
    .cal_done, .cal_failed, .cal_tap, .cal_length,
    .variant_narrow, .frame_log2, .status, .in_reset, .trig_in_count, .event_overflow,
    .state_code, .dco_count,
    .event_pulse({fault_ctrl && !fault_seen, event_pulse}),
    .soft_reset, .rec_reset, .align_enable, .stable_time, .pattern_on, .pattern_off,
    .spi_start(reg_spi_start), .spi_frame(reg_spi_frame), .spi_busy, .spi_read_data,
    .delay_loadn, .delay_move, .delay_direction,
    .clk_dp, .rst_dp_n, .adc_ts,
    .wclk, .rst_wclk_n, .eye_clear, .eye_lane, .eye_count
  );

  // status leds
  logic [25:0] heartbeat;

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      heartbeat <= '0;
      led       <= '0;
    end else begin
      heartbeat <= heartbeat + 1'b1;
      led       <= {!gate_closed, lost, started_ctrl, heartbeat[25]};
    end

  wire unused = &{unused_pll, rdo_done, rdo_err, unused_rdo_answer, unused_ev_done[0], unused_ev_done[1],
                  unused_ev_err[0], unused_ev_err[1], unused_ev_answer[0], unused_ev_answer[1]};

endmodule
