module mac_regs
  import rtsa_pkg::*;
#(
  parameter int PHY_RESET_CYCLES = 625_000
) (
  input  logic        clk_ctrl,
  input  logic        rst_ctrl_n,
  input  logic        tx_in_reset,
  input  logic        rx_in_reset,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [1:0]  reg_status,

  // counters in their own domains
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic [31:0] rx_counters [5],
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic [31:0] tx_counters [2],

  // management
  output logic        mdio_start,
  output logic        mdio_write,
  output logic [4:0]  mdio_phy,
  output logic [4:0]  mdio_register,
  output logic [15:0] mdio_data,
  input  logic        mdio_busy,
  input  logic [15:0] mdio_read_data,
  output logic        phy_rst_n
);

  localparam logic [7:0] MDIO = 8'h20, PHY_CONTROL = 8'h24;

  typedef enum logic [1:0] {IDLE, RX_WAIT, TX_WAIT} bus_state_t;

  bus_state_t bus_state;

  // counter bridges
  logic        rx_req, rx_done, rx_err, rx_dst_req, unused_rx_busy;
  logic [2:0]  rx_select;
  logic [31:0] rx_value, rx_read;

  cdc_handshake #(.WDATA(3), .RDATA(32)) u_rx_bridge (
    .src_clk(clk_ctrl), .src_rst_n(rst_ctrl_n), .dst_in_reset(rx_in_reset),
    .src_req(rx_req), .src_wdata(reg_addr[4:2]), .src_busy(unused_rx_busy), .src_done(rx_done),
    .src_err(rx_err), .src_rdata(rx_value),
    .dst_clk(clk_rx), .dst_rst_n(rst_rx_n), .dst_req(rx_dst_req), .dst_wdata(rx_select),
    .dst_rdata(rx_read)
  );

  assign rx_read = rx_counters[rx_select > 3'd4 ? 3'd4 : rx_select];

  logic        tx_req, tx_done, tx_err, tx_dst_req, unused_tx_busy;
  logic [2:0]  tx_select;
  logic [31:0] tx_value, tx_read;

  cdc_handshake #(.WDATA(3), .RDATA(32)) u_tx_bridge (
    .src_clk(clk_ctrl), .src_rst_n(rst_ctrl_n), .dst_in_reset(tx_in_reset),
    .src_req(tx_req), .src_wdata(reg_addr[4:2]), .src_busy(unused_tx_busy), .src_done(tx_done),
    .src_err(tx_err), .src_rdata(tx_value),
    .dst_clk(clk_tx), .dst_rst_n(rst_tx_n), .dst_req(tx_dst_req), .dst_wdata(tx_select),
    .dst_rdata(tx_read)
  );

  assign tx_read = tx_counters[tx_select == 3'd6];

  // bus
  logic hold_reset;
  logic is_rx, is_tx;

  assign is_rx = reg_addr[1:0] == 2'd0 && reg_addr <= 8'h10;
  assign is_tx = reg_addr == 8'h14 || reg_addr == 8'h18;

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      bus_state     <= IDLE;
      reg_ack       <= 1'b0;
      reg_rdata     <= '0;
      reg_status    <= RB_OK;
      rx_req        <= 1'b0;
      tx_req        <= 1'b0;
      mdio_start    <= 1'b0;
      mdio_write    <= 1'b0;
      mdio_phy      <= '0;
      mdio_register <= '0;
      mdio_data     <= '0;
      hold_reset    <= 1'b0;
    end else begin
      reg_ack    <= 1'b0;
      reg_rdata  <= '0;
      reg_status <= RB_OK;
      rx_req     <= 1'b0;
      tx_req     <= 1'b0;
      mdio_start <= 1'b0;

      unique case (bus_state)
        IDLE:
          if (reg_req) begin
            if ((is_rx || is_tx) && !reg_we) begin
              rx_req    <= is_rx;
              tx_req    <= is_tx;
              bus_state <= is_rx ? RX_WAIT : TX_WAIT;
            end else if (reg_addr == MDIO) begin
              reg_ack   <= 1'b1;
              reg_rdata <= {mdio_busy, 15'd0, mdio_read_data};
              if (reg_we && mdio_busy) reg_status <= RB_BUSY;
              else if (reg_we) begin
                mdio_start    <= 1'b1;
                mdio_write    <= reg_wdata[26];
                mdio_phy      <= reg_wdata[25:21];
                mdio_register <= reg_wdata[20:16];
                mdio_data     <= reg_wdata[15:0];
              end
            end else if (reg_addr == PHY_CONTROL) begin
              reg_ack   <= 1'b1;
              reg_rdata <= {23'd0, !phy_rst_n, 7'd0, hold_reset};
              if (reg_we) hold_reset <= reg_wdata[0];
            end else begin
              reg_ack    <= 1'b1;
              reg_status <= RB_BAD_ADDRESS;
            end
          end

        RX_WAIT:
          if (rx_done) begin
            reg_ack    <= 1'b1;
            reg_rdata  <= rx_err ? 32'd0 : rx_value;
            reg_status <= rx_err ? RB_IN_RESET : RB_OK;
            bus_state  <= IDLE;
          end

        TX_WAIT:
          if (tx_done) begin
            reg_ack    <= 1'b1;
            reg_rdata  <= tx_err ? 32'd0 : tx_value;
            reg_status <= tx_err ? RB_IN_RESET : RB_OK;
            bus_state  <= IDLE;
          end

        default: bus_state <= IDLE;
      endcase
    end

  // phy reset
  // The count restarts while the hold bit is set, so every reset pulse is at least
  // PHY_RESET_CYCLES long however briefly the bit was set.
  logic [$clog2(PHY_RESET_CYCLES + 1)-1:0] reset_count;

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      reset_count <= '0;
      phy_rst_n   <= 1'b0;
    end else if (hold_reset) begin
      reset_count <= '0;
      phy_rst_n   <= 1'b0;
    end else if (reset_count != $bits(reset_count)'(PHY_RESET_CYCLES)) begin
      reset_count <= reset_count + 1'b1;
    end else begin
      phy_rst_n <= 1'b1;
    end

  wire unused = &{unused_rx_busy, unused_tx_busy, rx_dst_req, tx_dst_req, reg_wdata[31:27]};

endmodule
