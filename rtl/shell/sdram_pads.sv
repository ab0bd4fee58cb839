module sdram_pads (
  input  logic        clk_mem,
  input  logic        clk_forward,
  input  logic        rst_mem_n,

  // next pin values, loaded into the i/o registers
  input  logic [3:0]  command,
  input  logic [1:0]  bank,
  input  logic [12:0] address,
  input  logic [3:0]  mask,
  input  logic        tristate,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // read delay taps, stepped up from tap 0
  input  logic        delay_loadn,
  input  logic [31:0] delay_move,

  output logic        sdram_clk,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_addr,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  logic reset, forward_live_n;

  assign reset = !rst_mem_n;

  // The forwarded clock rises with clk_forward, 2.44 ns after clk_mem, so the SDRAM samples
  // a command or write word 2.44 ns after its launch and returns read data that much earlier
  // than a clock forwarded on the falling clk_mem edge. Its reset is released on clk_forward.
  reset_sync u_forward_reset (.clk(clk_forward), .arst_n(rst_mem_n), .rst_n(forward_live_n));

  ODDRX1F u_clk (.SCLK(clk_forward), .RST(!forward_live_n), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

  // command and mask, high in reset
  OFS1P3BX u_cs_n  (.D(command[3]), .SP(1'b1), .SCLK(clk_mem), .PD(reset), .Q(sdram_cs_n));
  OFS1P3BX u_ras_n (.D(command[2]), .SP(1'b1), .SCLK(clk_mem), .PD(reset), .Q(sdram_ras_n));
  OFS1P3BX u_cas_n (.D(command[1]), .SP(1'b1), .SCLK(clk_mem), .PD(reset), .Q(sdram_cas_n));
  OFS1P3BX u_we_n  (.D(command[0]), .SP(1'b1), .SCLK(clk_mem), .PD(reset), .Q(sdram_we_n));

  for (genvar i = 0; i < 4; i++) begin : g_dqm
    OFS1P3BX u_dqm (.D(mask[i]), .SP(1'b1), .SCLK(clk_mem), .PD(reset), .Q(sdram_dqm[i]));
  end

  // bank and address, low in reset
  for (genvar i = 0; i < 2; i++) begin : g_ba
    OFS1P3DX u_ba (.D(bank[i]), .SP(1'b1), .SCLK(clk_mem), .CD(reset), .Q(sdram_ba[i]));
  end

  for (genvar i = 0; i < 13; i++) begin : g_addr
    OFS1P3DX u_addr (.D(address[i]), .SP(1'b1), .SCLK(clk_mem), .CD(reset), .Q(sdram_addr[i]));
  end

  // The three registers of a data pin share the i/o cell's one set/reset line, so all of
  // them take the same reset, and the output enable sets to released.
  for (genvar i = 0; i < 32; i++) begin : g_dq
    logic out, released, in, delayed, unused_limit;

    OFS1P3DX u_out (.D(write_data[i]), .SP(1'b1), .SCLK(clk_mem), .CD(reset), .Q(out));
    OFS1P3BX u_oe  (.D(tristate), .SP(1'b1), .SCLK(clk_mem), .PD(reset), .Q(released));
    BB       u_pad (.I(out), .T(released), .O(in), .B(sdram_dq[i]));

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A(in), .LOADN(delay_loadn), .MOVE(delay_move[i]), .DIRECTION(1'b0), .Z(delayed),
      .CFLAG(unused_limit)
    );

    IFS1P3DX u_in (.D(delayed), .SP(1'b1), .SCLK(clk_mem), .CD(reset), .Q(read_data[i]));
  end

endmodule
