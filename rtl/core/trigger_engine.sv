module trigger_engine
  import rtsa_pkg::*;
#(
  parameter bit NARROW      = 1'b0,
  parameter int INPUT_INDEX = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  restart,

  input  band_cfg_t             cfg_even [MAX_BANDS],
  input  band_cfg_t             cfg_odd  [MAX_BANDS],

  input  logic                  smp_valid,
  input  logic [BAND_BITS-1:0]  smp_band,
  input  logic [MAG_BITS-1:0]   smp_mag,
  input  logic [TS_BITS-1:0]    smp_ts,
  // only usable and epoch are read here, the rest of the tag serves other stages
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_tag_t            smp_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  ev_valid,
  output logic [BAND_BITS-1:0]  ev_band,
  output logic [TS_BITS-1:0]    ev_ts,
  output logic [EPOCH_BITS-1:0] trig_epoch,
  output logic                  ready
);

  localparam int BANDS      = bands_per_input(NARROW);
  localparam int LOCAL_BITS = $clog2(BANDS);
  localparam int BASE       = INPUT_INDEX * BANDS;

  typedef enum logic [1:0] {IDLE, PENDING, FIRED} trig_state_t;

  typedef struct packed {
    logic        enable;
    logic [31:0] thr_on;
    logic [31:0] thr_off;
    logic [15:0] last_count;
  } band_setting_t;

  typedef struct packed {
    trig_state_t state;
    logic [15:0] count;
  } context_t;

  // Band settings, latched at the first sample of every epoch from the bank of its parity. An
  // apply rewrites a bank only once no engine can take its previous epoch, so the bank is static
  // whenever it is latched.
  band_setting_t [BANDS-1:0] setting;
  band_setting_t [BANDS-1:0] bank_even;
  band_setting_t [BANDS-1:0] bank_odd;
  logic                      latched;
  logic                      new_epoch;

  always_comb
    for (int b = 0; b < BANDS; b++) begin
      bank_even[b] = '{enable: cfg_even[BASE + b].enable, thr_on: cfg_even[BASE + b].thr_on,
                       thr_off: cfg_even[BASE + b].thr_off,
                       last_count: cfg_even[BASE + b].duration == '0 ? '0 : cfg_even[BASE + b].duration - 1'b1};
      bank_odd[b]  = '{enable: cfg_odd[BASE + b].enable, thr_on: cfg_odd[BASE + b].thr_on,
                       thr_off: cfg_odd[BASE + b].thr_off,
                       last_count: cfg_odd[BASE + b].duration == '0 ? '0 : cfg_odd[BASE + b].duration - 1'b1};
    end

  assign new_epoch = smp_valid && (!latched || smp_tag.epoch != trig_epoch);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      latched    <= 1'b0;
      trig_epoch <= '0;
    end else if (new_epoch) begin
      latched    <= 1'b1;
      trig_epoch <= smp_tag.epoch;
    end

  always_ff @(posedge clk)
    if (new_epoch)
      setting <= smp_tag.epoch[0] ? bank_odd : bank_even;

  // input register
  logic                  in_valid;
  logic                  in_clear;
  logic                  in_usable;
  logic [LOCAL_BITS-1:0] in_band;
  logic [MAG_BITS-1:0]   in_mag;
  logic [TS_BITS-1:0]    in_ts;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_clear <= 1'b0;
    end else begin
      in_valid <= smp_valid;
      in_clear <= new_epoch;
`ifndef SYNTHESIS
      if (smp_valid && (int'(smp_band) < BASE || int'(smp_band) >= BASE + BANDS))
        $fatal(1, "trigger_engine %0d: band %0d belongs to the other input", INPUT_INDEX, smp_band);
`endif
    end

  always_ff @(posedge clk) begin
    in_usable <= smp_tag.usable;
    in_band   <= smp_band[LOCAL_BITS-1:0];
    in_mag    <= smp_mag;
    in_ts     <= smp_ts;
  end

  // threshold compare and context read
  band_setting_t         in_setting;
  context_t              stored;
  context_t              current;
  logic                  stored_valid;
  logic [BANDS-1:0]      context_valid;

  logic                  mid_valid;
  logic                  mid_usable;
  logic                  mid_enable;
  logic                  mid_above_on;
  logic                  mid_above_off;
  logic [15:0]           mid_last_count;
  logic [LOCAL_BITS-1:0] mid_band;
  logic [TS_BITS-1:0]    mid_ts;
  context_t              mid_context;

  logic                  write_en;
  context_t              write_context;

  assign in_setting   = setting[in_band];
  assign stored_valid = context_valid[in_band];

  // the previous sample's update is written at the same edge, so a band read twice in a row takes the written value
  always_comb begin
    if (in_clear || !stored_valid)
      current = '{state: IDLE, count: '0};
    else
      current = stored;
    if (write_en && mid_band == in_band && !in_clear)
      current = write_context;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      mid_valid <= 1'b0;
    else
      mid_valid <= in_valid;

  always_ff @(posedge clk) begin
    mid_usable     <= in_usable;
    mid_enable     <= in_setting.enable;
    mid_above_on   <= in_mag >= in_setting.thr_on;
    mid_above_off  <= in_mag >= in_setting.thr_off;
    mid_last_count <= in_setting.last_count;
    mid_band       <= in_band;
    mid_ts         <= in_ts;
    mid_context    <= current;
  end

  // context update
  logic fire;

  always_comb begin
    fire          = 1'b0;
    write_en      = mid_valid;
    write_context = '{state: IDLE, count: '0};
    if (mid_usable && mid_enable) begin
      case (mid_context.state)
        IDLE:
          if (mid_above_on) begin
            write_context.count = 16'd1;
            if (mid_last_count == '0) begin
              fire                = 1'b1;
              write_context.state = FIRED;
            end else begin
              write_context.state = PENDING;
            end
          end
        PENDING:
          if (mid_above_off) begin
            write_context.count = mid_context.count + 1'b1;
            if (mid_context.count >= mid_last_count) begin
              fire                = 1'b1;
              write_context.state = FIRED;
            end else begin
              write_context.state = PENDING;
            end
          end
        FIRED:
          if (mid_above_off)
            write_context = mid_context;
        default: ;
      endcase
    end
  end

  // context store
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      context_valid <= '0;
    else if (in_clear)
      context_valid <= '0;
    else if (write_en)
      context_valid[mid_band] <= 1'b1;

  if (NARROW) begin : g_lutram
    context_t context_mem [BANDS];

    always_ff @(posedge clk)
      if (write_en)
        context_mem[mid_band] <= write_context;

    assign stored = context_mem[in_band];
  end else begin : g_registers
    context_t [BANDS-1:0] context_reg;

    always_ff @(posedge clk)
      if (write_en)
        context_reg[mid_band] <= write_context;

    assign stored = context_reg[in_band];
  end

  // The unusable first frame of a restarted stream drops ready for 16 samples and raises it
  // again, so the shell sees a low it can synchronize and opens the output gate well before
  // the first usable sample. Opening at the first usable sample came a few cycles too late.
  logic [4:0] unusable_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ready         <= 1'b0;
      unusable_seen <= '0;
    end else if (restart) begin
      ready         <= 1'b0;
      unusable_seen <= '0;
    end else if (mid_valid) begin
      ready         <= mid_usable || unusable_seen[4];
      unusable_seen <= mid_usable ? '0 : unusable_seen + {4'd0, !unusable_seen[4]};
    end

  // event
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ev_valid <= 1'b0;
    else
      ev_valid <= mid_valid && fire && mid_usable;

  always_ff @(posedge clk) begin
    ev_band <= BAND_BITS'(BASE) + BAND_BITS'(mid_band);
    ev_ts   <= mid_ts;
  end

endmodule
