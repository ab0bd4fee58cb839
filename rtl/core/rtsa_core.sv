module rtsa_core
  import rtsa_pkg::*;
#(
  parameter string VARIANT   = "wide",
  parameter int    FRAME_LEN = 8192
) (
  input  logic                       clk_dp,
  input  logic                       rst_dp_n,
  input  logic                       trig_phase [2],
  input  logic                       adc_valid [2],
  input  logic                       adc_resync [2],
  input  logic signed [ADC_BITS-1:0] adc_a [2],
  input  logic signed [ADC_BITS-1:0] adc_b [2],
  input  logic [TS_BITS-1:0]         adc_ts,

  input  logic                       clk_trig,
  input  logic                       rst_trig_n,
  input  logic                       trig_ext,

  input  logic                       clk_ctrl,
  input  logic                       rst_ctrl_n,
  input  logic                       dp_in_reset,
  input  logic                       trig_in_reset,

  input  logic                       rb_req,
  input  logic                       rb_we,
  input  logic [23:0]                rb_addr,
  input  logic [31:0]                rb_wdata,
  output logic                       rb_ack,
  output logic [31:0]                rb_rdata,
  output logic [1:0]                 rb_status,

  output logic                       trig_out,
  output logic                       trig_ready,
  output logic                       trig_event,
  output logic [BAND_BITS-1:0]       trig_band,
  output logic                       trig_source,
  output logic [TS_BITS-1:0]         trig_ts,
  output logic [31:0]                trig_record,

  input  logic                       rst_rec_n,
  output logic                       rec_valid,
  output logic [1:0]                 rec_kind,
  output logic [31:0]                rec_data,
  input  logic                       rec_ready,

  input  logic                       clk_mem,
  input  logic [MAX_BANDS-1:0]       rec_frozen,
  input  logic                       rec_close,
  input  logic                       hist_rd_en,
  input  logic [BAND_BITS-1:0]       hist_rd_band,
  input  logic [11:0]                hist_rd_ptr,
  output logic [31:0]                hist_rd_data
);

  localparam bit NARROW   = (VARIANT == "narrow");
  localparam int WIN_ADDR = $clog2(FRAME_LEN / 4);

  // read latency of the spectrum port, repeated here because the selector needs it as a parameter
  localparam int SPLIT_LATENCY = 17;

  initial begin
    if (VARIANT != "wide" && VARIANT != "narrow")
      $fatal(1, "VARIANT must be wide or narrow, not %s", VARIANT);
  end

  // configuration and status
  band_cfg_t cfg_even [MAX_BANDS];
  band_cfg_t cfg_odd  [MAX_BANDS];
  logic [EPOCH_BITS-1:0] epoch_next;
  logic [EPOCH_BITS-1:0] sel_epoch [2];
  logic [EPOCH_BITS-1:0] trig_epoch [2];
  logic [15:0] trig_width;
  logic [23:0] rec_length;
  logic [31:0] trig_count;
  logic [TS_BITS-1:0] last_ts;
  logic [BAND_BITS-1:0] last_band;
  logic last_source;
  logic band_enable;
  logic ext_enable;
  logic [BAND_BITS-1:0] ext_band;

  logic                win_en    [2];
  logic                win_we    [2];
  logic                win_bank  [2];
  logic [WIN_ADDR-1:0] win_addr  [2];
  cplx_t               win_wdata [2];
  cplx_t               win_rdata [2];

  // per-input streams
  logic                       frame_valid [2];
  logic                       frame_first [2];
  logic                       frame_spoil [2];
  frame_tag_t                 frame_tag   [2];
  logic signed [ADC_BITS-1:0] frame_x     [2][4];
  logic                       overflow    [2];
  logic [15:0]                peak_fill   [2];

  logic       spec_ready [2];
  frame_tag_t spec_tag   [2];
  logic       rd_en      [2];
  logic [$clog2(FRAME_LEN)-1:0] rd_bin [2];
  cplx_t      rd_data    [2];
  logic [15:0] sat_count [2];

  logic                 band_valid [2];
  logic                 band_valid_copy [2];
  logic                 band_frame_start [2];
  logic                 band_first [2];
  logic [BAND_BITS-1:0] band_num   [2];
  frame_tag_t           band_tag   [2];
  cplx_t                band_y     [2];

  logic                 smp_valid [2];
  logic [BAND_BITS-1:0] smp_band  [2];
  iq_t                  smp_iq    [2];
  logic [MAG_BITS-1:0]  smp_mag   [2];
  logic [TS_BITS-1:0]   smp_ts    [2];
  frame_tag_t           smp_tag   [2];

  logic                 engine_take [2];
  logic                 ev_valid [2];
  logic                 engine_ready [2];
  logic [BAND_BITS-1:0] ev_band  [2];
  logic [TS_BITS-1:0]   ev_ts    [2];

  logic signed [ADC_BITS-1:0] adc_in [2][2];

  assign adc_in[0] = adc_a;
  assign adc_in[1] = adc_b;

  // datapath reset seen in the trigger domain, asserted at once
  logic dp_live_trig;

  reset_sync u_dp_live (.clk(clk_trig), .arst_n(rst_dp_n), .rst_n(dp_live_trig));

  for (genvar i = 0; i < 2; i++) begin : g_input

    framer #(
      .FRAME_LEN (FRAME_LEN)
    ) u_framer (
      .clk        (clk_dp),
      .rst_n      (rst_dp_n),
      .adc_valid  (adc_valid[i]),
      .adc_resync (adc_resync[i]),
      .adc_x      (adc_in[i]),
      .adc_ts     (adc_ts),
      .trig_phase (trig_phase[i]),
      .epoch_next (epoch_next),
      .valid      (frame_valid[i]),
      .first      (frame_first[i]),
      .spoil      (frame_spoil[i]),
      .tag        (frame_tag[i]),
      .x          (frame_x[i]),
      .overflow   (overflow[i]),
      .peak_fill  (peak_fill[i])
    );

    spectrum #(
      .FRAME_LEN (FRAME_LEN)
    ) u_spectrum (
      .clk        (clk_dp),
      .rst_n      (rst_dp_n),
      .in_valid   (frame_valid[i]),
      .in_first   (frame_first[i]),
      .in_spoil   (frame_spoil[i]),
      .in_tag     (frame_tag[i]),
      .in_x       (frame_x[i]),
      .spec_ready (spec_ready[i]),
      .spec_tag   (spec_tag[i]),
      .rd_en      (rd_en[i]),
      .rd_bin     (rd_bin[i]),
      .rd_data    (rd_data[i]),
      .sat_count  (sat_count[i])
    );

`ifndef SYNTHESIS
    initial
      if (u_spectrum.SPLIT_LATENCY != SPLIT_LATENCY)
        $fatal(1, "spectrum read latency %0d, core assumes %0d", u_spectrum.SPLIT_LATENCY, SPLIT_LATENCY);
`endif

    band_select #(
      .FRAME_LEN     (FRAME_LEN),
      .NARROW        (NARROW),
      .INPUT_INDEX   (i),
      .SPLIT_LATENCY (SPLIT_LATENCY)
    ) u_band_select (
      .clk        (clk_dp),
      .rst_n      (rst_dp_n),
      .cfg_even   (cfg_even),
      .cfg_odd    (cfg_odd),
      .spec_ready (spec_ready[i]),
      .spec_tag   (spec_tag[i]),
      .rd_en      (rd_en[i]),
      .rd_bin     (rd_bin[i]),
      .rd_data    (rd_data[i]),
      .valid      (band_valid[i]),
      .valid_copy (band_valid_copy[i]),
      .frame_start (band_frame_start[i]),
      .first      (band_first[i]),
      .band       (band_num[i]),
      .tag        (band_tag[i]),
      .y          (band_y[i]),
      .sel_epoch  (sel_epoch[i]),
      .win_clk    (clk_ctrl),
      .win_en     (win_en[i]),
      .win_we     (win_we[i]),
      .win_bank   (win_bank[i]),
      .win_addr   (win_addr[i]),
      .win_wdata  (win_wdata[i]),
      .win_rdata  (win_rdata[i])
    );

    band_ifft #(
      .FRAME_LEN (FRAME_LEN),
      .NARROW    (NARROW)
    ) u_band_ifft (
      .clk        (clk_dp),
      .rst_n      (rst_dp_n),
      .trig_phase (trig_phase[i]),
      .in_valid   (band_valid[i]),
      .in_valid_copy (band_valid_copy[i]),
      .in_frame_start (band_frame_start[i]),
      .in_first   (band_first[i]),
      .in_band    (band_num[i]),
      .in_tag     (band_tag[i]),
      .in_y       (band_y[i]),
      .clk_trig   (clk_trig),
      .rst_trig_n (rst_trig_n),
      .smp_valid  (smp_valid[i]),
      .smp_band   (smp_band[i]),
      .smp_iq     (smp_iq[i]),
      .smp_mag    (smp_mag[i]),
      .smp_ts     (smp_ts[i]),
      .smp_tag    (smp_tag[i])
    );

    // A band-sample read launched before a datapath reset finishes on clk_trig, and its
    // samples belong to the stream before the reset. The engines drop them until the first
    // sample of the restarted stream, which is always unusable, so they can neither fire
    // nor raise trig_ready and reopen the output gate early.
    logic stale;

    always_ff @(posedge clk_trig or negedge rst_trig_n)
      if (!rst_trig_n)                            stale <= 1'b0;
      else if (!dp_live_trig)                     stale <= 1'b1;
      else if (smp_valid[i] && !smp_tag[i].usable) stale <= 1'b0;

    assign engine_take[i] = smp_valid[i] && !(stale && smp_tag[i].usable);

    trigger_engine #(
      .NARROW      (NARROW),
      .INPUT_INDEX (i)
    ) u_trigger_engine (
      .clk        (clk_trig),
      .rst_n      (rst_trig_n),
      .restart    (!dp_live_trig),
      .cfg_even   (cfg_even),
      .cfg_odd    (cfg_odd),
      .smp_valid  (engine_take[i]),
      .smp_band   (smp_band[i]),
      .smp_mag    (smp_mag[i]),
      .smp_ts     (smp_ts[i]),
      .smp_tag    (smp_tag[i]),
      .ev_valid   (ev_valid[i]),
      .ev_band    (ev_band[i]),
      .ev_ts      (ev_ts[i]),
      .trig_epoch (trig_epoch[i]),
      .ready      (engine_ready[i])
    );

  end

  // external trigger on the sample time of its band
  logic                 smp_take [2];
  logic                 x_valid;
  logic [BAND_BITS-1:0] x_band;
  logic [TS_BITS-1:0]   x_ts;

  assign smp_take[0] = engine_take[0] && smp_tag[0].usable;
  assign smp_take[1] = engine_take[1] && smp_tag[1].usable;

  external_trigger #(
    .NARROW (NARROW)
  ) u_external_trigger (
    .clk        (clk_trig),
    .rst_n      (rst_trig_n),
    .trig_ext   (trig_ext),
    .ext_enable (ext_enable),
    .ext_band   (ext_band),
    .smp_take   (smp_take),
    .smp_band   (smp_band),
    .smp_ts     (smp_ts),
    .ev_valid   (x_valid),
    .ev_band    (x_band),
    .ev_ts      (x_ts)
  );

  always_ff @(posedge clk_trig or negedge rst_trig_n)
    if (!rst_trig_n) trig_ready <= 1'b0;
    else             trig_ready <= engine_ready[0] && engine_ready[1];

  // the saturation count has no register yet
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] unused_sat [2];
  assign unused_sat = sat_count;
  /* verilator lint_on UNUSEDSIGNAL */

  // record path
  logic                  rec_start;
  logic [BAND_BITS-1:0]  rec_band;
  logic                  rec_busy;
  logic                  hold;
  logic [BAND_BITS-1:0]  hold_band;
  logic [MAX_BANDS-1:0]  frozen;
  logic                  post_valid;
  logic                  post_first;
  logic                  post_last;
  iq_t                   post_iq;
  logic [12:0]           hist_fill;
  logic [11:0]           hist_ptr;
  logic [EPOCH_BITS-1:0] hist_epoch;

  trigger_arbiter #(
    .NARROW (NARROW)
  ) u_trigger_arbiter (
    .clk         (clk_trig),
    .rst_n       (rst_trig_n),
    .trig_width  (trig_width),
    .band_enable (band_enable),
    .a_valid     (ev_valid[0]),
    .a_band      (ev_band[0]),
    .a_ts        (ev_ts[0]),
    .b_valid     (ev_valid[1]),
    .b_band      (ev_band[1]),
    .b_ts        (ev_ts[1]),
    .x_valid     (x_valid),
    .x_band      (x_band),
    .x_ts        (x_ts),
    .trig_out    (trig_out),
    .trig_event  (trig_event),
    .trig_band   (trig_band),
    .trig_source (trig_source),
    .trig_ts     (trig_ts),
    .rec_band    (rec_band),
    .trig_record (trig_record),
    .rec_busy    (rec_busy),
    .rec_frozen  (frozen),
    .rec_start   (rec_start),
    .trig_count  (trig_count),
    .last_ts     (last_ts),
    .last_band   (last_band),
    .last_source (last_source)
  );

  pretrigger #(
    .NARROW (NARROW)
  ) u_pretrigger (
    .clk_trig     (clk_trig),
    .rst_trig_n   (rst_trig_n),
    .smp_valid    (smp_valid),
    .smp_band     (smp_band),
    .smp_iq       (smp_iq),
    .smp_tag      (smp_tag),
    .frozen       (frozen),
    .hold         (hold),
    .hold_band    (hold_band),
    .post_valid   (post_valid),
    .post_first   (post_first),
    .post_last    (post_last),
    .post_iq      (post_iq),
    .hist_fill    (hist_fill),
    .hist_ptr     (hist_ptr),
    .hist_epoch   (hist_epoch),
    .clk_mem      (clk_mem),
    .hist_rd_en   (hist_rd_en),
    .hist_rd_band (hist_rd_band),
    .hist_rd_ptr  (hist_rd_ptr),
    .hist_rd_data (hist_rd_data)
  );

  record_packer #(
    .NARROW (NARROW)
  ) u_packer (
    .clk_trig   (clk_trig),
    .rst_trig_n (rst_trig_n),
    .rst_rec_n  (rst_rec_n),
    .rec_start  (rec_start),
    .rec_band   (rec_band),
    .rec_number (trig_record),
    .rec_ts     (trig_ts),
    .rec_length (rec_length),
    .rec_busy   (rec_busy),
    .hold       (hold),
    .hold_band  (hold_band),
    .post_valid (post_valid),
    .post_first (post_first),
    .post_last  (post_last),
    .post_iq    (post_iq),
    .hist_fill  (hist_fill),
    .hist_ptr   (hist_ptr),
    .hist_epoch (hist_epoch),
    .rec_frozen (rec_frozen),
    .rec_close  (rec_close),
    .frozen     (frozen),
    .rec_valid  (rec_valid),
    .rec_kind   (rec_kind),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready)
  );

  core_config #(
    .FRAME_LEN (FRAME_LEN),
    .NARROW    (NARROW)
  ) u_core_config (
    .clk_ctrl      (clk_ctrl),
    .rst_ctrl_n    (rst_ctrl_n),
    .dp_in_reset   (dp_in_reset),
    .trig_in_reset (trig_in_reset),
    .rb_req        (rb_req),
    .rb_we         (rb_we),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_ack        (rb_ack),
    .rb_rdata      (rb_rdata),
    .rb_status     (rb_status),
    .cfg_even      (cfg_even),
    .cfg_odd       (cfg_odd),
    .win_en        (win_en),
    .win_we        (win_we),
    .win_bank      (win_bank),
    .win_addr      (win_addr),
    .win_wdata     (win_wdata),
    .win_rdata     (win_rdata),
    .clk_dp        (clk_dp),
    .rst_dp_n      (rst_dp_n),
    .epoch_next    (epoch_next),
    .sel_epoch     (sel_epoch),
    .frame_first   (frame_first[0]),
    .frame_epoch   (frame_tag[0].epoch),
    .frame_start   (frame_tag[0].start_ts[31:0]),
    .overflow      (overflow),
    .peak_fill     (peak_fill),
    .clk_trig      (clk_trig),
    .rst_trig_n    (rst_trig_n),
    .trig_epoch    (trig_epoch),
    .trig_width    (trig_width),
    .rec_length    (rec_length),
    .band_enable   (band_enable),
    .ext_enable    (ext_enable),
    .ext_band      (ext_band),
    .trig_count    (trig_count),
    .last_ts       (last_ts),
    .last_band     (last_band),
    .last_source   (last_source)
  );

endmodule
