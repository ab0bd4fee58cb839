// one write port, one read port, read data registered once in the block RAM, or twice with
// OUTPUT_REG, where rd_en loads the block RAM's own read register and rd_out_en its output
// register
module ram_sdp #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 1024,
  parameter bit OUTPUT_REG = 1'b0,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             wr_clk,
  input  logic             wr_en,
  input  logic [AW-1:0]    wr_addr,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_en,
  input  logic [AW-1:0]    rd_addr,
  input  logic             rd_out_en = 1'b1,
  output logic [WIDTH-1:0] rd_data
);

  if (!OUTPUT_REG) begin : g_inferred
    // callers never read an address in the cycle it is written, so the array is kept free of
    // the bypass logic that Yosys adds otherwise, which sat on the critical path
    (* no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge wr_clk)
      if (wr_en) mem[wr_addr] <= wr_data;

    always_ff @(posedge rd_clk)
      if (rd_en) rd_data <= mem[rd_addr];

    wire unused = rd_out_en;
  end else begin : g_output_reg
`ifdef SYNTHESIS
    // Yosys maps no block RAM output register, so the blocks are placed here, one block
    // deep and as many wide as needed
    localparam int BLOCK_WIDTH = AW <= 10 ? 18 : AW == 11 ? 9 : AW == 12 ? 4 : AW == 13 ? 2 : 1;
    localparam int SHIFT       = AW <= 10 ? 4 : 14 - AW;
    localparam int BLOCKS      = (WIDTH + BLOCK_WIDTH - 1) / BLOCK_WIDTH;

    initial begin
      if (AW > 14) $fatal(1, "ram_sdp: OUTPUT_REG takes at most 16384 entries");
    end

    logic [13:0] address_a, address_b;
    logic [BLOCKS*BLOCK_WIDTH-1:0] write_word, read_word;

    // byte enables of the 18-bit mode sit in the low address bits
    assign address_a  = (14'(wr_addr) << SHIFT) | (BLOCK_WIDTH == 18 ? 14'd3 : 14'd0);
    assign address_b  = 14'(rd_addr) << SHIFT;
    assign write_word = (BLOCKS*BLOCK_WIDTH)'(wr_data);
    assign rd_data    = read_word[WIDTH-1:0];

    for (genvar b = 0; b < BLOCKS; b++) begin : g_block
      logic [17:0] data_a, data_b;

      assign data_a = 18'(write_word[b*BLOCK_WIDTH +: BLOCK_WIDTH]);
      assign read_word[b*BLOCK_WIDTH +: BLOCK_WIDTH] = data_b[BLOCK_WIDTH-1:0];

      DP16KD #(
        .DATA_WIDTH_A(BLOCK_WIDTH), .DATA_WIDTH_B(BLOCK_WIDTH),
        .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
        .GSR("DISABLED")
      ) u_block (
        .CLKA(wr_clk), .CEA(wr_en), .OCEA(1'b1), .WEA(wr_en), .RSTA(1'b0),
        .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
        .ADA0(address_a[0]), .ADA1(address_a[1]), .ADA2(address_a[2]), .ADA3(address_a[3]),
        .ADA4(address_a[4]), .ADA5(address_a[5]), .ADA6(address_a[6]), .ADA7(address_a[7]),
        .ADA8(address_a[8]), .ADA9(address_a[9]), .ADA10(address_a[10]), .ADA11(address_a[11]),
        .ADA12(address_a[12]), .ADA13(address_a[13]),
        .DIA0(data_a[0]), .DIA1(data_a[1]), .DIA2(data_a[2]), .DIA3(data_a[3]), .DIA4(data_a[4]),
        .DIA5(data_a[5]), .DIA6(data_a[6]), .DIA7(data_a[7]), .DIA8(data_a[8]), .DIA9(data_a[9]),
        .DIA10(data_a[10]), .DIA11(data_a[11]), .DIA12(data_a[12]), .DIA13(data_a[13]),
        .DIA14(data_a[14]), .DIA15(data_a[15]), .DIA16(data_a[16]), .DIA17(data_a[17]),
        .CLKB(rd_clk), .CEB(rd_en), .OCEB(rd_out_en), .WEB(1'b0), .RSTB(1'b0),
        .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .ADB0(address_b[0]), .ADB1(address_b[1]), .ADB2(address_b[2]), .ADB3(address_b[3]),
        .ADB4(address_b[4]), .ADB5(address_b[5]), .ADB6(address_b[6]), .ADB7(address_b[7]),
        .ADB8(address_b[8]), .ADB9(address_b[9]), .ADB10(address_b[10]), .ADB11(address_b[11]),
        .ADB12(address_b[12]), .ADB13(address_b[13]),
        .DOB0(data_b[0]), .DOB1(data_b[1]), .DOB2(data_b[2]), .DOB3(data_b[3]), .DOB4(data_b[4]),
        .DOB5(data_b[5]), .DOB6(data_b[6]), .DOB7(data_b[7]), .DOB8(data_b[8]), .DOB9(data_b[9]),
        .DOB10(data_b[10]), .DOB11(data_b[11]), .DOB12(data_b[12]), .DOB13(data_b[13]),
        .DOB14(data_b[14]), .DOB15(data_b[15]), .DOB16(data_b[16]), .DOB17(data_b[17])
      );
    end
`else
    logic [WIDTH-1:0] mem [DEPTH];
    logic [WIDTH-1:0] read_latch;

    always_ff @(posedge wr_clk)
      if (wr_en) mem[wr_addr] <= wr_data;

    always_ff @(posedge rd_clk) begin
      if (rd_en)     read_latch <= mem[rd_addr];
      if (rd_out_en) rd_data    <= read_latch;
    end
`endif
  end

`ifndef SYNTHESIS
  always_ff @(posedge wr_clk)
    if (wr_en && rd_en && wr_addr == rd_addr)
      $error("ram_sdp: read and write of address %0d in one cycle", wr_addr);
`endif

endmodule

`ifdef SYNTHESIS
// cells_bb_ecp5.v has no DP16KD, because synth_ecp5 reads it from its simulation library, so
// the front end gets the ports used above, and synth_ecp5 replaces this with the library cell
(* blackbox *)
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter GSR = "ENABLED"
) (
  input  CLKA, CEA, OCEA, WEA, RSTA, CSA0, CSA1, CSA2,
  input  ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input  DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8, DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input  CLKB, CEB, OCEB, WEB, RSTB, CSB0, CSB1, CSB2,
  input  ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  output DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8, DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);
endmodule
`endif
