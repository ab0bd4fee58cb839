// Placeholder core for placing the shell alone. Every core input is registered in its own
// domain and kept, so the shell sees a load on each port in about the place the real core
// puts it.
module rtsa_core
  import rtsa_pkg::*;
#(
  // one shape serves both variants
  /* verilator lint_off UNUSEDPARAM */
  parameter string VARIANT   = "wide",
  parameter int    FRAME_LEN = 8192
  /* verilator lint_on UNUSEDPARAM */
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

  // datapath inputs
  (* keep *) logic                       dp_reset_n;
  (* keep *) logic                       dp_phase [2];
  (* keep *) logic                       dp_valid [2];
  (* keep *) logic                       dp_resync [2];
  (* keep *) logic signed [ADC_BITS-1:0] dp_a [2];
  (* keep *) logic signed [ADC_BITS-1:0] dp_b [2];
  (* keep *) logic [TS_BITS-1:0]         dp_ts;

  always_ff @(posedge clk_dp) begin
    dp_reset_n <= rst_dp_n;
    dp_phase   <= trig_phase;
    dp_valid   <= adc_valid;
    dp_resync  <= adc_resync;
    dp_a       <= adc_a;
    dp_b       <= adc_b;
    dp_ts      <= adc_ts;
  end

  // trigger outputs
  // These copy datapath registers into clk_trig, so the stand-in has crossings of its own
  // that are not in the crossing table. It is never checked for crossings.
  (* keep *) logic trig_reset_n, rec_reset_n, rec_room, trig_level;

  always_ff @(posedge clk_trig) begin
    trig_reset_n <= rst_trig_n;
    rec_reset_n  <= rst_rec_n;
    rec_room     <= rec_ready;
    trig_level   <= trig_ext;
    trig_out     <= dp_valid[0] ^ dp_phase[0] ^ dp_valid[1] ^ dp_phase[1];
    trig_ready   <= dp_valid[0] & dp_valid[1];
    trig_event   <= dp_resync[0] & dp_resync[1] & dp_reset_n;
    trig_band    <= dp_a[0][BAND_BITS-1:0] ^ dp_b[1][BAND_BITS-1:0];
    trig_source  <= trig_level ^ dp_a[1][0];
    trig_ts      <= dp_ts;
    trig_record  <= dp_ts[63:32] ^ {dp_a[1], dp_a[0], 4'd0};
    rec_valid    <= dp_valid[0] & trig_reset_n & rec_reset_n & rec_room;
    rec_kind     <= {dp_b[0][ADC_BITS-1], dp_b[1][ADC_BITS-1]};
    rec_data     <= {dp_b[1][7:0], dp_b[0][7:0], dp_a[1][7:0], dp_a[0][7:0]};
  end

  // memory-side inputs
  (* keep *) logic [MAX_BANDS-1:0] mem_frozen;
  (* keep *) logic                 mem_close, mem_rd_en;
  (* keep *) logic [BAND_BITS-1:0] mem_rd_band;
  (* keep *) logic [11:0]          mem_rd_ptr;

  always_ff @(posedge clk_mem) begin
    mem_frozen   <= rec_frozen;
    mem_close    <= rec_close;
    mem_rd_en    <= hist_rd_en;
    mem_rd_band  <= hist_rd_band;
    mem_rd_ptr   <= hist_rd_ptr;
    hist_rd_data <= {mem_frozen, mem_rd_ptr, mem_rd_band} ^ {31'd0, mem_close & mem_rd_en};
  end

  // register bus
  (* keep *) logic        ctrl_reset_n, ctrl_req, ctrl_we, ctrl_dp_reset, ctrl_trig_reset;
  (* keep *) logic [23:0] ctrl_addr;
  (* keep *) logic [31:0] ctrl_wdata;

  always_ff @(posedge clk_ctrl) begin
    ctrl_reset_n    <= rst_ctrl_n;
    ctrl_req        <= rb_req;
    ctrl_we         <= rb_we;
    ctrl_addr       <= rb_addr;
    ctrl_wdata      <= rb_wdata;
    ctrl_dp_reset   <= dp_in_reset;
    ctrl_trig_reset <= trig_in_reset;
    rb_ack          <= ctrl_req & ctrl_reset_n;
    rb_rdata        <= ctrl_wdata ^ {8'b0, ctrl_addr};
    rb_status       <= {2{ctrl_we & (ctrl_dp_reset | ctrl_trig_reset)}};
  end

endmodule
