module trigger_arbiter
  import rtsa_pkg::*;
#(
  parameter bit NARROW = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [15:0]          trig_width,
  input  logic                 band_enable,

  input  logic                 a_valid,
  input  logic [BAND_BITS-1:0] a_band,
  input  logic [TS_BITS-1:0]   a_ts,
  input  logic                 b_valid,
  input  logic [BAND_BITS-1:0] b_band,
  input  logic [TS_BITS-1:0]   b_ts,
  input  logic                 x_valid,
  input  logic [BAND_BITS-1:0] x_band,
  input  logic [TS_BITS-1:0]   x_ts,

  output logic                 trig_out,
  output logic                 trig_event,
  output logic [BAND_BITS-1:0] trig_band,
  output logic                 trig_source,
  output logic [TS_BITS-1:0]   trig_ts,
  output logic [BAND_BITS-1:0] rec_band,
  output logic [31:0]          trig_record,

  input  logic                 rec_busy,
  input  logic [MAX_BANDS-1:0] rec_frozen,
  output logic                 rec_start,

  output logic [31:0]          trig_count,
  output logic [TS_BITS-1:0]   last_ts,
  output logic [BAND_BITS-1:0] last_band,
  output logic                 last_source
);

  // every event of one cycle is counted, and an external event is reported before the lower band
  logic                 a_take;
  logic                 b_take;
  logic                 win_valid;
  logic [BAND_BITS-1:0] win_band;
  logic [TS_BITS-1:0]   win_ts;

  assign a_take = a_valid && band_enable;
  assign b_take = b_valid && band_enable;

  always_comb begin
    win_valid = a_take || b_take || x_valid;
    if (x_valid) begin
      win_band = x_band;
      win_ts   = x_ts;
    end else if (a_take && (!b_take || a_band <= b_band)) begin
      win_band = a_band;
      win_ts   = a_ts;
    end else begin
      win_band = b_band;
      win_ts   = b_ts;
    end
  end

  // output pulse, restarted by every event
  logic [15:0] pulse_left;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      trig_out   <= 1'b0;
      pulse_left <= '0;
    end else if (win_valid) begin
      trig_out   <= 1'b1;
      pulse_left <= trig_width == '0 ? '0 : trig_width - 1'b1;
    end else if (pulse_left != '0) begin
      pulse_left <= pulse_left - 1'b1;
    end else begin
      trig_out <= 1'b0;
    end

  // record start
  logic [MAX_BANDS-1:0] win_mask;
  logic                 can_start;

  assign win_mask  = NARROW ? MAX_BANDS'(4'hF) << {win_band[BAND_BITS-1:2], 2'b00}
                            : MAX_BANDS'(1) << win_band;
  assign can_start = win_valid && !rec_busy && !rec_start && (rec_frozen & win_mask) == '0;

  // Record numbers are kept through every reset, so a number already stored in SDRAM is
  // never handed out again. The power-up value is the only initialisation.
  /* verilator lint_off PROCASSINIT */
  logic [31:0] record_number = 32'd1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (can_start)
      record_number <= record_number + 1'b1;

  // event and status
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      trig_event  <= 1'b0;
      trig_count  <= '0;
      last_ts     <= '0;
      last_band   <= '0;
      last_source <= 1'b0;
      trig_record <= '1;
      rec_start   <= 1'b0;
    end else begin
      trig_event <= win_valid;
      rec_start  <= can_start;
      if (win_valid) begin
        trig_count  <= trig_count + 32'(a_take) + 32'(b_take) + 32'(x_valid);
        last_ts     <= win_ts;
        last_band   <= win_band;
        last_source <= x_valid;
        trig_record <= can_start ? record_number : '1;
      end
    end

  assign trig_band   = last_band;
  assign trig_source = last_source;
  assign trig_ts   = last_ts;
  assign rec_band  = NARROW ? {last_band[BAND_BITS-1:2], 2'b00} : last_band;

endmodule
