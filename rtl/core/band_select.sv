module band_select
  import rtsa_pkg::*;
#(
  parameter int FRAME_LEN     = 8192,
  parameter bit NARROW        = 1'b0,
  parameter int INPUT_INDEX   = 0,
  parameter int SPLIT_LATENCY = 17,
  localparam int BIN_BITS     = $clog2(FRAME_LEN),
  localparam int WIN_BITS     = $clog2(FRAME_LEN / 4)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  band_cfg_t             cfg_even [MAX_BANDS],
  input  band_cfg_t             cfg_odd  [MAX_BANDS],

  input  logic                  spec_ready,
  input  frame_tag_t            spec_tag,
  output logic                  rd_en,
  output logic [BIN_BITS-1:0]   rd_bin,
  input  cplx_t                 rd_data,

  output logic                  valid,
  output logic                  valid_copy,
  output logic                  frame_start,
  output logic                  first,
  output logic [BAND_BITS-1:0]  band,
  output frame_tag_t            tag,
  output cplx_t                 y,
  output logic [EPOCH_BITS-1:0] sel_epoch,

  input  logic                  win_clk,
  input  logic                  win_en,
  input  logic                  win_we,
  input  logic                  win_bank,
  input  logic [WIN_BITS-1:0]   win_addr,
  input  cplx_t                 win_wdata,
  output cplx_t                 win_rdata
);

  // a copy of the datapath reset, released a cycle later, long before a spectrum
  logic local_rst_n;

  reset_stage u_reset (.clk, .rst_n, .local_rst_n);

  localparam int BANDS      = bands_per_input(NARROW);
  localparam int BAND_LEN   = FRAME_LEN / decimation(NARROW);
  localparam int LOCAL_BITS = $clog2(BANDS);
  localparam int M_BITS     = $clog2(BAND_LEN);
  localparam int BAND_BASE  = INPUT_INDEX * BANDS;

  // stage numbers of the read pipeline, counted from the address register
  localparam int WIN_STAGE  = 3;
  localparam int MUL_STAGE  = (SPLIT_LATENCY > WIN_STAGE) ? SPLIT_LATENCY : WIN_STAGE;
  localparam int OUT_STAGE  = MUL_STAGE + 6;

  // frame latch and epoch switch
  // spectrum presents spec_tag one cycle before spec_ready, so the epoch compare is registered
  // and only an AND with spec_ready is left in front of the enables. Every band and the epoch
  // registers take their own copy of the flag, and every band its own copy of the epoch's parity,
  // which picks the bank of start bins. The copies are kept apart in synthesis, so that no single
  // net drives the whole start_bin bank.
  frame_tag_t          frame_tag;
  logic                loaded;
  logic                bank;
  logic [BIN_BITS-1:0] start_bin [BANDS];
  logic                epoch_switch;
  logic                switch_next;
  logic [BANDS-1:0]    switch_band;

  assign epoch_switch = !loaded || spec_tag.epoch != sel_epoch;

  always_ff @(posedge clk)
    switch_next <= epoch_switch;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      loaded    <= 1'b0;
      bank      <= 1'b0;
      sel_epoch <= '0;
    end else if (spec_ready && switch_next) begin
      loaded    <= 1'b1;
      bank      <= spec_tag.epoch[0];
      sel_epoch <= spec_tag.epoch;
    end

  always_ff @(posedge clk)
    if (spec_ready)
      frame_tag <= spec_tag;

  logic [12:0] start_even [BANDS];
  logic [12:0] start_odd  [BANDS];

  // the entry copies keep a member select off the array ports, which Icarus cannot elaborate
  for (genvar b = 0; b < BANDS; b++) begin : g_cfg
    /* verilator lint_off UNUSEDSIGNAL */
    band_cfg_t entry_even;
    band_cfg_t entry_odd;
    /* verilator lint_on UNUSEDSIGNAL */

    assign entry_even    = cfg_even[BAND_BASE + b];
    assign entry_odd     = cfg_odd[BAND_BASE + b];
    assign start_even[b] = entry_even.start_bin;
    assign start_odd[b]  = entry_odd.start_bin;

    logic switch_copy;
    logic odd_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      switch_copy <= epoch_switch;
      odd_copy    <= spec_tag.epoch[0];
    end

    always_ff @(posedge clk)
      if (spec_ready && switch_copy)
        start_bin[b] <= BIN_BITS'(odd_copy ? start_odd[b] : start_even[b]);

    assign switch_band[b] = switch_copy;
  end

  // bin counters
  logic                  busy;
  logic [LOCAL_BITS-1:0] local_band;
  logic [M_BITS-1:0]     bin;
  logic                  last_bin;

  assign last_bin = (bin == M_BITS'(BAND_LEN - 1)) && (local_band == LOCAL_BITS'(BANDS - 1));

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      busy       <= 1'b0;
      local_band <= '0;
      bin        <= '0;
    end else if (spec_ready) begin
      busy       <= 1'b1;
      local_band <= '0;
      bin        <= '0;
    end else if (busy) begin
      bin <= bin + 1'b1;
      if (bin == M_BITS'(BAND_LEN - 1))
        local_band <= local_band + 1'b1;
      if (last_bin)
        busy <= 1'b0;
    end

  // address stage
  logic [WIN_BITS-1:0] win_rd_addr;
  logic [1:0]          turn;
  logic [OUT_STAGE:1]  stage_valid;
  logic [OUT_STAGE:1]  stage_first;
  logic [LOCAL_BITS-1:0] stage_band [OUT_STAGE:1];
  logic [1:0]          stage_turn [OUT_STAGE:1];

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      rd_en       <= 1'b0;
      stage_valid <= '0;
    end else begin
      rd_en       <= busy;
      stage_valid <= {stage_valid[OUT_STAGE-1:1], busy};
    end

  always_ff @(posedge clk) begin
    rd_bin      <= start_bin[local_band] + BIN_BITS'(bin);
    win_rd_addr <= WIN_BITS'({local_band, bin});
    turn        <= quarter_turns(start_bin[local_band][1:0], frame_tag.seq);

    stage_first <= {stage_first[OUT_STAGE-1:1], bin == '0};
    stage_band[1] <= local_band;
    stage_turn[2] <= turn;
    for (int s = 2; s <= OUT_STAGE; s++)
      stage_band[s] <= stage_band[s-1];
    for (int s = 3; s <= OUT_STAGE; s++)
      stage_turn[s] <= stage_turn[s-1];
  end

  // window banks
  // The window read is issued late by the same amount that the spectrum read takes longer,
  // so that only the address is delayed.
  localparam int ADDR_DELAY = MUL_STAGE - WIN_STAGE;

  logic [WIN_BITS-1:0] win_read_addr;
  cplx_t win_ctrl_data [2];
  cplx_t win_dp_data [2];
  cplx_t win_coef;
  logic  win_bank_q;

  if (ADDR_DELAY > 0) begin : g_addr_delay
    logic [WIN_BITS-1:0] line [ADDR_DELAY];

    always_ff @(posedge clk) begin
      line[0] <= win_rd_addr;
      for (int s = 1; s < ADDR_DELAY; s++)
        line[s] <= line[s-1];
    end

    assign win_read_addr = line[ADDR_DELAY-1];
  end else begin : g_addr_direct
    assign win_read_addr = win_rd_addr;
  end

  // only the bank in use reads, and only while a band is read, so a host write to the other
  // bank never meets a read of the same address
  localparam int WIN_READ_STAGE = (ADDR_DELAY > 0) ? ADDR_DELAY + 1 : 1;

  logic win_read_en;

  assign win_read_en = stage_valid[WIN_READ_STAGE];

  for (genvar k = 0; k < 2; k++) begin : g_bank
    // the block RAM's output register stands where a fabric register would, because the
    // read without it was the worst clk_dp path
    ram_tdp #(
      .WIDTH        (36),
      .DEPTH        (FRAME_LEN / 4),
      .OUTPUT_REG_B (1'b1)
    ) u_window (
      .a_clk   (win_clk),
      .a_en    (win_en && win_bank == k[0]),
      .a_we    (win_we),
      .a_addr  (win_addr),
      .a_wdata (win_wdata),
      .a_rdata (win_ctrl_data[k]),
      .b_clk   (clk),
      .b_en    (win_read_en && bank == k[0]),
      .b_we    (1'b0),
      .b_addr  (win_read_addr),
      .b_wdata ('0),
      .b_rdata (win_dp_data[k])
    );
  end

  // the control read mux sits after the EBR output, which is acceptable at 62.5 MHz
  always_ff @(posedge win_clk)
    if (win_en) win_bank_q <= win_bank;

  assign win_rdata = win_ctrl_data[win_bank_q];

  always_ff @(posedge clk)
    win_coef <= win_dp_data[bank];

  // spectrum data waits only when the split is faster than the window read
  localparam int SPEC_DELAY = MUL_STAGE - SPLIT_LATENCY;

  cplx_t mul_a;
  cplx_t mul_b;

  if (SPEC_DELAY > 0) begin : g_spec_delay
    cplx_t line [SPEC_DELAY];

    always_ff @(posedge clk) begin
      line[0] <= rd_data;
      for (int s = 1; s < SPEC_DELAY; s++)
        line[s] <= line[s-1];
    end

    assign mul_a = line[SPEC_DELAY-1];
  end else begin : g_spec_direct
    assign mul_a = rd_data;
  end

  assign mul_b = win_coef;

  // complex window multiply
  logic signed [35:0] prod_rr, prod_ii, prod_ri, prod_ir;

  mul18 u_mul_rr (.clk(clk), .en(1'b1), .a(mul_a.re), .b(mul_b.re), .p(prod_rr));
  mul18 u_mul_ii (.clk(clk), .en(1'b1), .a(mul_a.im), .b(mul_b.im), .p(prod_ii));
  mul18 u_mul_ri (.clk(clk), .en(1'b1), .a(mul_a.re), .b(mul_b.im), .p(prod_ri));
  mul18 u_mul_ir (.clk(clk), .en(1'b1), .a(mul_a.im), .b(mul_b.re), .p(prod_ir));

  logic signed [19:0] scaled_re, scaled_im;
  data_t              round_re, round_im;

  always_ff @(posedge clk) begin
    scaled_re <= 20'((37'(prod_rr) - 37'(prod_ii) + 37'sd65536) >>> 17);
    scaled_im <= 20'((37'(prod_ri) + 37'(prod_ir) + 37'sd65536) >>> 17);
    round_re  <= saturate(scaled_re);
    round_im  <= saturate(scaled_im);
  end

  // quarter-turn rotation
  always_ff @(posedge clk)
    case (stage_turn[OUT_STAGE-1])
      2'd0:    y <= { round_re,  round_im};
      2'd1:    y <= {-round_im,  round_re};
      2'd2:    y <= {-round_re, -round_im};
      default: y <= { round_im, -round_re};
    endcase

  assign valid = stage_valid[OUT_STAGE];

  // A second flip-flop of the last valid stage for the inverse transform's lane scheduling.
  // Yosys still merges it with the first, which carries no keep, so the netlist has one.
  (* keep *)
  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) valid_copy <= 1'b0;
    else        valid_copy <= stage_valid[OUT_STAGE-1];

  // The first sample of the input's first band, for the inverse transform's frame start, from
  // a flip-flop of its own, so that the long route to that unit carries no logic in front of
  // its wide enables.
  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) frame_start <= 1'b0;
    else              frame_start <= stage_valid[OUT_STAGE-1] && stage_first[OUT_STAGE-1]
                                     && stage_band[OUT_STAGE-1] == '0;

  assign first = stage_first[OUT_STAGE];
  assign band  = BAND_BITS'(BAND_BASE) + BAND_BITS'(stage_band[OUT_STAGE]);
  assign tag   = frame_tag;

  // (k0 * seq) mod 4 in gates, so that no multiplier is inferred
  function automatic logic [1:0] quarter_turns(input logic [1:0] k0, input logic [1:0] seq);
    return {(k0[1] & seq[0]) ^ (k0[0] & seq[1]), k0[0] & seq[0]};
  endfunction

  function automatic data_t saturate(input logic signed [19:0] v);
    if (v > 20'sd131071)       return 18'sd131071;
    else if (v < -20'sd131071) return -18'sd131071;
    else                       return v[17:0];
  endfunction

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (spec_ready && (busy || stage_valid != '0))
      $fatal(1, "band_select: spectrum ready before the previous one was read");

  // a tag that arrives with spec_ready instead of a cycle ahead leaves the flags stale
  always_ff @(posedge clk)
    if (spec_ready)
      assert (switch_next == epoch_switch && switch_band == {BANDS{epoch_switch}})
        else $fatal(1, "band_select: epoch switch flag stale at spec_ready, spec_tag changed with it");
`endif

endmodule
