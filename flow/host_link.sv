// Host port, MAC and readout fifo wired as in rtsa_shell, so that out-of-context timing sees
// the clk_tx paths that cross from the frame sources into the MAC.
module host_link (
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_rst_n,

  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic        clk_ctrl,
  input  logic        rst_ctrl_n,
  input  logic        clk_mem,
  input  logic        rst_mem_n,
  input  logic        tx_in_reset,
  input  logic        rx_in_reset,

  // register bus master
  output logic        rb_req,
  output logic        rb_we,
  output logic [23:0] rb_addr,
  output logic [31:0] rb_wdata,
  input  logic        rb_ack,
  input  logic [31:0] rb_rdata,
  input  logic [1:0]  rb_status,

  // unit registers
  input  logic        net_req,
  input  logic        mac_req,
  input  logic        unit_we,
  input  logic [7:0]  unit_addr,
  input  logic [31:0] unit_wdata,
  output logic        net_ack,
  output logic [31:0] net_rdata,
  output logic [1:0]  net_status,
  output logic        mac_ack,
  output logic [31:0] mac_rdata,
  output logic [1:0]  mac_status,

  // readout request
  output logic        rdo_req,
  output logic [31:0] rdo_record,
  output logic [31:0] rdo_first,
  output logic [31:0] rdo_packets,
  output logic [31:0] rdo_context [9],
  input  logic        rdo_busy,

  // readout fifo write side
  input  logic        out_wr_en,
  input  logic [32:0] out_wr_data,
  output logic        out_live,
  output logic [11:0] out_free,

  // events
  input  logic        ev_trig_valid,
  input  logic        ev_trig_source,
  input  logic [3:0]  ev_trig_band,
  input  logic [63:0] ev_trig_ts,
  input  logic [31:0] ev_trig_record,
  input  logic        ev_closed_valid,
  input  logic [31:0] ev_closed_record,
  input  logic [3:0]  ev_closed_band,
  input  logic [1:0]  ev_closed_flags,
  input  logic [63:0] ev_closed_ts,
  input  logic        ev_lost_valid,
  input  logic        ev_returned_valid,
  input  logic        ev_channel,
  input  logic        ev_dropped,
  output logic        event_overflow
);

  logic        rxf_valid, rxf_last, rxf_ready, txf_valid, txf_last, txf_ready;
  logic [7:0]  rxf_data, txf_data;
  logic        rdo_valid, rdo_live, rdo_pop;
  logic [32:0] out_head;
  logic [11:0] rdo_count;

  rgmii_mac u_mac (
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rx_ctl, .rgmii_rxd,
    .mdc, .mdio, .phy_rst_n,
    .clk_tx, .rst_tx_n, .clk_rx, .rst_rx_n, .clk_ctrl, .rst_ctrl_n, .tx_in_reset, .rx_in_reset,
    .rxf_valid, .rxf_data, .rxf_last, .rxf_ready,
    .txf_valid, .txf_data, .txf_last, .txf_ready,
    .reg_req(mac_req), .reg_we(unit_we), .reg_addr(unit_addr), .reg_wdata(unit_wdata),
    .reg_ack(mac_ack), .reg_rdata(mac_rdata), .reg_status(mac_status)
  );

  cdc_fifo_ebr #(.WIDTH(33), .DEPTH(2048)) u_out_fifo (
    .wr_clk(clk_mem), .wr_rst_n(rst_mem_n), .wr_en(out_wr_en), .wr_data(out_wr_data),
    .wr_live(out_live), .wr_free(out_free),
    .rd_clk(clk_tx), .rd_rst_n(rst_tx_n), .rd_en(rdo_pop),
    .rd_data(out_head), .rd_valid(rdo_valid), .rd_count(rdo_count), .rd_live(rdo_live)
  );

  host_port u_host (
    .clk_ctrl, .rst_ctrl_n, .clk_tx, .rst_tx_n, .tx_in_reset,
    .rxf_valid, .rxf_data, .rxf_last, .rxf_ready,
    .txf_valid, .txf_data, .txf_last, .txf_ready,
    .rb_req, .rb_we, .rb_addr, .rb_wdata, .rb_ack, .rb_rdata, .rb_status,
    .reg_req(net_req), .reg_we(unit_we), .reg_addr(unit_addr), .reg_wdata(unit_wdata),
    .reg_ack(net_ack), .reg_rdata(net_rdata), .reg_status(net_status),
    .rdo_req, .rdo_record, .rdo_first, .rdo_packets, .rdo_context, .rdo_busy,
    .rdo_valid, .rdo_desc(out_head[32]), .rdo_data(out_head[31:0]), .rdo_count, .rdo_live,
    .rdo_pop,
    .ev_trig_valid, .ev_trig_source, .ev_trig_band, .ev_trig_ts, .ev_trig_record,
    .ev_closed_valid, .ev_closed_record, .ev_closed_band, .ev_closed_flags, .ev_closed_ts,
    .ev_lost_valid, .ev_returned_valid, .ev_channel, .ev_dropped, .event_overflow
  );

endmodule
