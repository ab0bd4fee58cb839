module fft_delay_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 1024,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             wr_en,
  input  logic [AW-1:0]    wr_addr,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_en,
  input  logic [AW-1:0]    rd_addr,
  output logic [WIDTH-1:0] rd_data
);

  // A slot is rewritten a few cycles after it is read and read again a whole delay later, so a
  // read never meets a write to its address, and neither array has a collision bypass.
  // Read data is registered twice. In block RAM the second register is the output register,
  // because the clock-to-out without it left little of the clk_dp period for the route.
  // short lines go to LUT RAM, so they cost neither block RAM nor a flip-flop per bit
  if (DEPTH < 64) begin : g_lut
    (* no_rw_check, ram_style = "distributed" *) logic [WIDTH-1:0] mem [DEPTH];
    logic [WIDTH-1:0] read_word;

    always_ff @(posedge clk)
      if (wr_en) mem[wr_addr] <= wr_data;

    always_ff @(posedge clk) begin
      if (rd_en) read_word <= mem[rd_addr];
      rd_data <= read_word;
    end
  end else begin : g_block
    ram_sdp #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUTPUT_REG(1'b1)) u_ram (
      .wr_clk   (clk),
      .wr_en,
      .wr_addr,
      .wr_data,
      .rd_clk   (clk),
      .rd_en,
      .rd_addr,
      .rd_out_en(1'b1),
      .rd_data
    );
  end

endmodule
