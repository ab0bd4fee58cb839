module external_trigger
  import rtsa_pkg::*;
#(
  parameter bit NARROW = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 trig_ext,
  input  logic                 ext_enable,
  input  logic [BAND_BITS-1:0] ext_band,

  input  logic                 smp_take [2],
  input  logic [BAND_BITS-1:0] smp_band [2],
  input  logic [TS_BITS-1:0]   smp_ts   [2],

  output logic                 ev_valid,
  output logic [BAND_BITS-1:0] ev_band,
  output logic [TS_BITS-1:0]   ev_ts
);

  // cycles between two samples of one band on its input
  localparam int PERIOD = bands_per_input(NARROW);
  localparam int LEFT_BITS = $clog2(PERIOD);

  // rising edge
  // The level comes up as 1 from a reset, so an edge counts only after a low level has been
  // seen, and a level held high through a reset never triggers.
  logic level;
  logic rise;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) level <= 1'b1;
    else        level <= trig_ext;

  assign rise = trig_ext && !level && ext_enable;

  // wait for the next sample of the band, at most one band-sample period
  logic                 side;
  logic                 slot;
  logic                 waiting;
  logic                 take;
  logic [LEFT_BITS-1:0] left;

  assign side = NARROW ? ext_band[3] : ext_band[1];
  assign slot = smp_take[side] && smp_band[side] == ext_band;
  assign take = slot && (waiting || rise);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      waiting <= 1'b0;
      left    <= '0;
    end else if (take) begin
      waiting <= 1'b0;
    end else if (rise && !waiting) begin
      waiting <= PERIOD > 1;
      left    <= LEFT_BITS'(PERIOD - 2);
    end else if (waiting) begin
      if (left == '0) waiting <= 1'b0;
      else            left    <= left - 1'b1;
    end

  // three stages, the depth of the trigger engine, so the event meets the band events of its sample time
  logic [2:1]           stage_valid;
  logic [TS_BITS-1:0]   stage_ts   [2:1];
  logic [BAND_BITS-1:0] stage_band [2:1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage_valid <= '0;
      ev_valid    <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1], take};
      ev_valid    <= stage_valid[2];
    end

  always_ff @(posedge clk) begin
    stage_ts[1]   <= smp_ts[side];
    stage_ts[2]   <= stage_ts[1];
    ev_ts         <= stage_ts[2];
    stage_band[1] <= ext_band;
    stage_band[2] <= stage_band[1];
    ev_band       <= stage_band[2];
  end

endmodule
