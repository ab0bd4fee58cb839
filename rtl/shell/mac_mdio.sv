module mac_mdio (
  input  logic        clk_ctrl,
  input  logic        rst_ctrl_n,

  input  logic        start,
  input  logic        write,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_drive,
  input  logic        mdio_in
);

  // Each bit takes 32 clk_ctrl cycles (MDC at 1.95 MHz). MDIO changes with the falling MDC
  // edge and the PHY samples it on the rising edge 256 ns later. Read data, which the PHY
  // drives up to 300 ns after a rising edge, is taken on the next rising edge.
  logic [63:0] shift;
  logic [5:0]  bit_index;
  logic [4:0]  phase;
  logic        reading;
  logic        mdio_sync;

  sync_bit u_mdio_in (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(mdio_in), .q(mdio_sync));

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      busy       <= 1'b0;
      shift      <= '0;
      bit_index  <= '0;
      phase      <= '0;
      reading    <= 1'b0;
      read_data  <= '0;
      mdc        <= 1'b0;
      mdio_out   <= 1'b0;
      mdio_drive <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        // preamble, start, opcode, addresses, turnaround, data
        shift     <= {32'hFFFF_FFFF, 2'b01, write ? 2'b01 : 2'b10, phy_address, register,
                      2'b10, write ? write_data : 16'h0000};
        reading   <= !write;
        busy      <= 1'b1;
        bit_index <= '0;
        phase     <= '0;
      end
    end else begin
      phase <= phase + 1'b1;
      unique case (phase)
        5'd0: begin
          mdc        <= 1'b0;
          mdio_out   <= shift[63];
          mdio_drive <= !(reading && bit_index >= 6'd46);
        end
        5'd16: begin
          mdc <= 1'b1;
          if (reading && bit_index >= 6'd48) read_data <= {read_data[14:0], mdio_sync};
        end
        5'd31: begin
          shift     <= {shift[62:0], 1'b0};
          bit_index <= bit_index + 1'b1;
          if (bit_index == 6'd63) begin
            busy       <= 1'b0;
            mdc        <= 1'b0;
            mdio_drive <= 1'b0;
          end
        end
        default: ;
      endcase
    end

endmodule
