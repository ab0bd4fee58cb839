module rtsa_top
  import rtsa_pkg::*;
#(
  parameter string VARIANT          = "wide",
  parameter int    FRAME_LEN        = 8192,
  parameter int    POWER_UP_CYCLES  = 26_667,
  parameter int    PHY_RESET_CYCLES = 625_000,
  parameter int    EVENT_REPEAT     = 3_125_000,
  parameter int    REGION_LOG2      = 22,
  parameter int    SDRAM_T_RCD      = 3
) (
  input  logic        adc_a_dco_p,
  input  logic [6:0]  adc_a_data_p,
  input  logic        adc_b_dco_p,
  input  logic [6:0]  adc_b_data_p,
  output logic        adc_sclk,
  inout  wire         adc_sdio,
  output logic        adc_cs_n,

  input  logic        osc_25m,

  output logic        sdram_clk,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [12:0] sdram_addr,
  output logic [1:0]  sdram_ba,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_rst_n,

  input  logic        trig_in,
  output logic        trig_out,
  input  logic        rst_in_n,
  output logic [3:0]  led
);

  localparam int FRAME_LOG2 = $clog2(FRAME_LEN);

  logic clk_dp, rst_dp_n;
  logic trig_phase [2];
  logic adc_valid [2];
  logic adc_resync [2];
  logic signed [ADC_BITS-1:0] adc_a [2];
  logic signed [ADC_BITS-1:0] adc_b [2];
  logic [TS_BITS-1:0] adc_ts;
  logic clk_trig, rst_trig_n;
  logic clk_ctrl, rst_ctrl_n, dp_in_reset, trig_in_reset;

  logic        rb_req, rb_we, rb_ack;
  logic [1:0]  rb_status;
  logic [23:0] rb_addr;
  logic [31:0] rb_wdata, rb_rdata;

  logic core_trig_out, trig_ready, trig_event, trig_ext, trig_source;
  logic [BAND_BITS-1:0] trig_band;
  logic [TS_BITS-1:0] trig_ts;
  logic [31:0] trig_record;
  logic rst_rec_n, rec_valid, rec_ready, rec_close, clk_mem, hist_rd_en;
  logic [1:0] rec_kind;
  logic [31:0] rec_data, hist_rd_data;
  logic [MAX_BANDS-1:0] rec_frozen;
  logic [BAND_BITS-1:0] hist_rd_band;
  logic [11:0] hist_rd_ptr;

  rtsa_shell #(
    .POWER_UP_CYCLES  (POWER_UP_CYCLES),
    .PHY_RESET_CYCLES (PHY_RESET_CYCLES),
    .EVENT_REPEAT     (EVENT_REPEAT),
    .REGION_LOG2      (REGION_LOG2),
    .SDRAM_T_RCD      (SDRAM_T_RCD)
  ) u_shell (
    .adc_a_dco_p, .adc_a_data_p, .adc_b_dco_p, .adc_b_data_p,
    .adc_sclk, .adc_sdio, .adc_cs_n,
    .osc_25m,
    .sdram_clk, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_addr, .sdram_ba, .sdram_dqm, .sdram_dq,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .mdc, .mdio, .phy_rst_n,
    .trig_in, .trig_out, .rst_in_n, .led,

    .variant_narrow (VARIANT == "narrow"),
    .frame_log2     (5'(FRAME_LOG2)),

    .clk_dp, .rst_dp_n, .trig_phase,
    .adc_valid, .adc_resync, .adc_a, .adc_b, .adc_ts,
    .clk_trig, .rst_trig_n, .trig_ext,
    .clk_ctrl, .rst_ctrl_n, .dp_in_reset, .trig_in_reset,
    .core_rb_req   (rb_req),
    .core_rb_we    (rb_we),
    .core_rb_addr  (rb_addr),
    .core_rb_wdata (rb_wdata),
    .core_rb_ack   (rb_ack),
    .core_rb_rdata (rb_rdata),
    .core_rb_status(rb_status),
    .core_trig_out, .trig_ready,
    .trig_event, .trig_band, .trig_source, .trig_ts, .trig_record,
    .rst_rec_n, .rec_valid, .rec_kind, .rec_data, .rec_ready,
    .clk_mem, .rec_frozen, .rec_close,
    .hist_rd_en, .hist_rd_band, .hist_rd_ptr, .hist_rd_data
  );

  rtsa_core #(
    .VARIANT   (VARIANT),
    .FRAME_LEN (FRAME_LEN)
  ) u_core (
    .clk_dp, .rst_dp_n, .trig_phase,
    .adc_valid, .adc_resync, .adc_a, .adc_b, .adc_ts,
    .clk_trig, .rst_trig_n, .trig_ext,
    .clk_ctrl, .rst_ctrl_n, .dp_in_reset, .trig_in_reset,
    .rb_req, .rb_we, .rb_addr, .rb_wdata, .rb_ack, .rb_rdata, .rb_status,
    .trig_out (core_trig_out),
    .trig_ready,
    .trig_event, .trig_band, .trig_source, .trig_ts, .trig_record,
    .rst_rec_n, .rec_valid, .rec_kind, .rec_data, .rec_ready,
    .clk_mem, .rec_frozen, .rec_close,
    .hist_rd_en, .hist_rd_band, .hist_rd_ptr, .hist_rd_data
  );

endmodule
