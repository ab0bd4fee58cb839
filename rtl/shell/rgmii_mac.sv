module rgmii_mac #(
  parameter int PHY_RESET_CYCLES = 625_000
) (
  // pins
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_rst_n,

  // clocks and resets, clk_rx being the RXC pin
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic        clk_ctrl,
  input  logic        rst_ctrl_n,
  input  logic        tx_in_reset,
  input  logic        rx_in_reset,

  // received frames on clk_ctrl
  output logic        rxf_valid,
  output logic [7:0]  rxf_data,
  output logic        rxf_last,
  input  logic        rxf_ready,

  // frames to send on clk_tx
  input  logic        txf_valid,
  input  logic [7:0]  txf_data,
  input  logic        txf_last,
  output logic        txf_ready,

  // registers 0x00_1100 to 0x00_11FF
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [1:0]  reg_status
);

  // receive
  logic        wr_side_n, wr_live, wr_start, wr_en, wr_room, wr_commit;
  logic [7:0]  wr_data, wr_length;
  logic [31:0] rx_counters [5];

  mac_rx u_rx (
    .clk_rx, .rst_rx_n, .rgmii_rx_ctl, .rgmii_rxd,
    .wr_side_n, .wr_live, .wr_start, .wr_en, .wr_data, .wr_room, .wr_commit, .wr_length,
    .counters(rx_counters)
  );

  mac_rx_buffer u_rx_buffer (
    .wr_clk(clk_rx), .wr_rst_n(rst_rx_n), .wr_side_n, .wr_live, .wr_start, .wr_en, .wr_data,
    .wr_room, .wr_commit, .wr_length,
    .rd_clk(clk_ctrl), .rd_rst_n(rst_ctrl_n), .wr_in_reset(rx_in_reset),
    .rxf_valid, .rxf_data, .rxf_last, .rxf_ready
  );

  // transmit
  logic [31:0] tx_counters [2];

  mac_tx u_tx (
    .clk_tx, .rst_tx_n, .txf_valid, .txf_data, .txf_last, .txf_ready,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .counters(tx_counters)
  );

  // registers and management
  logic        mdio_start, mdio_write, mdio_busy;
  logic [4:0]  mdio_phy, mdio_register;
  logic [15:0] mdio_data, mdio_read_data;
  logic        mdio_out, mdio_drive, mdio_in;

  mac_regs #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) u_regs (
    .clk_ctrl, .rst_ctrl_n, .tx_in_reset, .rx_in_reset,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_status,
    .clk_rx, .rst_rx_n, .rx_counters, .clk_tx, .rst_tx_n, .tx_counters,
    .mdio_start, .mdio_write, .mdio_phy, .mdio_register, .mdio_data, .mdio_busy,
    .mdio_read_data, .phy_rst_n
  );

  mac_mdio u_mdio (
    .clk_ctrl, .rst_ctrl_n,
    .start(mdio_start), .write(mdio_write), .phy_address(mdio_phy), .register(mdio_register),
    .write_data(mdio_data), .busy(mdio_busy), .read_data(mdio_read_data),
    .mdc, .mdio_out, .mdio_drive, .mdio_in
  );

  BB u_mdio_pin (.I(mdio_out), .T(!mdio_drive), .O(mdio_in), .B(mdio));

endmodule
