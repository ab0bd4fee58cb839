// two read/write ports on their own clocks, read data registered once in the block RAM, or
// twice on a port with OUTPUT_REG_A or OUTPUT_REG_B, where the block RAM's output register
// loads every cycle
module ram_tdp #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 1024,
  parameter bit OUTPUT_REG_A = 1'b0,
  parameter bit OUTPUT_REG_B = 1'b0,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             a_clk,
  input  logic             a_en,
  input  logic             a_we,
  input  logic [AW-1:0]    a_addr,
  input  logic [WIDTH-1:0] a_wdata,
  output logic [WIDTH-1:0] a_rdata,
  input  logic             b_clk,
  input  logic             b_en,
  input  logic             b_we,
  input  logic [AW-1:0]    b_addr,
  input  logic [WIDTH-1:0] b_wdata,
  output logic [WIDTH-1:0] b_rdata
);

  if (!OUTPUT_REG_A && !OUTPUT_REG_B) begin : g_inferred
    // callers never write an address on one port while the other port reads it, so
    // collision logic is not wanted; with it Yosys maps the array to flip-flops
    (* no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge a_clk)
      if (a_en) begin
        if (a_we) mem[a_addr] <= a_wdata;
        a_rdata <= mem[a_addr];
      end

    always_ff @(posedge b_clk)
      if (b_en) begin
        if (b_we) mem[b_addr] <= b_wdata;
        b_rdata <= mem[b_addr];
      end
  end else begin : g_output_reg
`ifdef SYNTHESIS
    // one block deep and as many wide as needed, at most 18 bits in true dual port
    localparam int BLOCK_WIDTH = AW <= 10 ? 18 : AW == 11 ? 9 : AW == 12 ? 4 : AW == 13 ? 2 : 1;
    localparam int SHIFT       = AW <= 10 ? 4 : 14 - AW;
    localparam int BLOCKS      = (WIDTH + BLOCK_WIDTH - 1) / BLOCK_WIDTH;

    initial begin
      if (AW > 14) $fatal(1, "ram_tdp: an output register takes at most 16384 entries");
    end

    logic [13:0] address_a, address_b;
    logic [BLOCKS*BLOCK_WIDTH-1:0] write_a, write_b, read_a, read_b;

    // byte enables of the 18-bit mode sit in the low address bits
    assign address_a = (14'(a_addr) << SHIFT) | (BLOCK_WIDTH == 18 ? 14'd3 : 14'd0);
    assign address_b = (14'(b_addr) << SHIFT) | (BLOCK_WIDTH == 18 ? 14'd3 : 14'd0);
    assign write_a   = (BLOCKS*BLOCK_WIDTH)'(a_wdata);
    assign write_b   = (BLOCKS*BLOCK_WIDTH)'(b_wdata);
    assign a_rdata   = read_a[WIDTH-1:0];
    assign b_rdata   = read_b[WIDTH-1:0];

    for (genvar b = 0; b < BLOCKS; b++) begin : g_block
      logic [17:0] out_a, out_b;

      assign read_a[b*BLOCK_WIDTH +: BLOCK_WIDTH] = out_a[BLOCK_WIDTH-1:0];
      assign read_b[b*BLOCK_WIDTH +: BLOCK_WIDTH] = out_b[BLOCK_WIDTH-1:0];

      ebr_block #(
        .WIDTH       (BLOCK_WIDTH),
        .REGMODE_A   (OUTPUT_REG_A ? "OUTREG" : "NOREG"),
        .REGMODE_B   (OUTPUT_REG_B ? "OUTREG" : "NOREG"),
        .WRITEMODE_A ("READBEFOREWRITE"),
        .WRITEMODE_B ("READBEFOREWRITE")
      ) u_block (
        .a_clk   (a_clk),
        .a_en    (a_en),
        .a_we    (a_we),
        .a_addr  (address_a),
        .a_wdata (18'(write_a[b*BLOCK_WIDTH +: BLOCK_WIDTH])),
        .a_rdata (out_a),
        .b_clk   (b_clk),
        .b_en    (b_en),
        .b_out_en(1'b1),
        .b_we    (b_we),
        .b_addr  (address_b),
        .b_wdata (18'(write_b[b*BLOCK_WIDTH +: BLOCK_WIDTH])),
        .b_rdata (out_b)
      );
    end
`else
    logic [WIDTH-1:0] mem [DEPTH];
    logic [WIDTH-1:0] latch_a, latch_b;

    always_ff @(posedge a_clk)
      if (a_en) begin
        if (a_we) mem[a_addr] <= a_wdata;
        latch_a <= mem[a_addr];
      end

    always_ff @(posedge b_clk)
      if (b_en) begin
        if (b_we) mem[b_addr] <= b_wdata;
        latch_b <= mem[b_addr];
      end

    if (OUTPUT_REG_A) begin : g_out_a
      always_ff @(posedge a_clk) a_rdata <= latch_a;
    end else begin : g_latch_a
      assign a_rdata = latch_a;
    end

    if (OUTPUT_REG_B) begin : g_out_b
      always_ff @(posedge b_clk) b_rdata <= latch_b;
    end else begin : g_latch_b
      assign b_rdata = latch_b;
    end
`endif
  end

`ifndef SYNTHESIS
  always_ff @(posedge a_clk)
    if (a_en && b_en && (a_we || b_we) && a_addr == b_addr)
      $fatal(1, "ram_tdp: both ports on address %0d with a write", a_addr);
`endif

endmodule
