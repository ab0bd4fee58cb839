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
    // one block deep and as many wide as needed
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
      logic [17:0] data_b;

      assign read_word[b*BLOCK_WIDTH +: BLOCK_WIDTH] = data_b[BLOCK_WIDTH-1:0];

      ebr_block #(.WIDTH(BLOCK_WIDTH)) u_block (
        .a_clk   (wr_clk),
        .a_en    (wr_en),
        .a_we    (wr_en),
        .a_addr  (address_a),
        .a_wdata (18'(write_word[b*BLOCK_WIDTH +: BLOCK_WIDTH])),
        .a_rdata (),
        .b_clk   (rd_clk),
        .b_en    (rd_en),
        .b_out_en(rd_out_en),
        .b_we    (1'b0),
        .b_addr  (address_b),
        .b_wdata (18'd0),
        .b_rdata (data_b)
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
      $fatal(1, "ram_sdp: read and write of address %0d in one cycle", wr_addr);
`endif

endmodule
