module cdc_fifo_ebr #(
  parameter int WIDTH = 34,
  parameter int DEPTH = 2048,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_live,
  output logic [AW:0]      wr_free,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,
  output logic [AW:0]      rd_count
);

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] gray);
    logic [AW:0] value;
    value[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // whole-fifo reset
  logic wr_side_n, rd_side_n;
  reset_sync u_wr_reset (.clk(wr_clk), .arst_n(wr_rst_n & rd_rst_n), .rst_n(wr_side_n));
  reset_sync u_rd_reset (.clk(rd_clk), .arst_n(wr_rst_n & rd_rst_n), .rst_n(rd_side_n));

  logic rd_live, rd_live_at_wr;

  always_ff @(posedge rd_clk or negedge rd_side_n)
    if (!rd_side_n) rd_live <= 1'b0;
    else            rd_live <= 1'b1;

  sync_bit u_live (.clk(wr_clk), .rst_n(wr_side_n), .d(rd_live), .q(rd_live_at_wr));

  assign wr_live = rd_live_at_wr;

  // write side
  logic [AW:0] wr_bin, wr_gray, rd_gray_at_wr, rd_bin_at_wr, wr_used;
  logic        wr_take;

  assign wr_used = wr_bin - rd_bin_at_wr;
  assign wr_take = wr_en && rd_live_at_wr && wr_used != (AW+1)'(DEPTH);

  always_ff @(posedge wr_clk or negedge wr_side_n)
    if (!wr_side_n) begin
      wr_bin       <= '0;
      wr_gray      <= '0;
      rd_bin_at_wr <= '0;
      wr_free      <= '0;
    end else begin
      if (wr_take) begin
        wr_bin  <= wr_bin + 1'b1;
        wr_gray <= to_gray(wr_bin + 1'b1);
      end
      rd_bin_at_wr <= from_gray(rd_gray_at_wr);
      // one write may already be under way when this count is seen
      wr_free <= rd_live_at_wr ? (AW+1)'(DEPTH) - wr_used - (wr_take ? 1'b1 : 1'b0) : '0;
    end

  // storage
  logic [AW:0] rd_bin, rd_bin_next, rd_gray, wr_gray_at_rd, wr_bin_at_rd;
  logic        fetch;

  ram_sdp #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_ram (
    .wr_clk, .wr_en(wr_take), .wr_addr(wr_bin[AW-1:0]), .wr_data,
    .rd_clk, .rd_en(fetch), .rd_addr(rd_bin_next[AW-1:0]), .rd_data
  );

  // read side
  // The head entry is read ahead into the block RAM output register. Only entries that
  // the synchronized write pointer shows are fetched, so a read never meets the write
  // of the same address.
  assign rd_bin_next = rd_bin + ((rd_en && rd_valid) ? 1'b1 : 1'b0);
  assign fetch       = rd_side_n && rd_bin_next != wr_bin_at_rd;

  always_ff @(posedge rd_clk or negedge rd_side_n)
    if (!rd_side_n) begin
      rd_bin       <= '0;
      rd_gray      <= '0;
      wr_bin_at_rd <= '0;
      rd_valid     <= 1'b0;
      rd_count     <= '0;
    end else begin
      rd_bin       <= rd_bin_next;
      rd_gray      <= to_gray(rd_bin_next);
      wr_bin_at_rd <= from_gray(wr_gray_at_rd);
      rd_valid     <= fetch;
      rd_count     <= wr_bin_at_rd - rd_bin_next;
    end

  // pointer synchronizers
  for (genvar i = 0; i <= AW; i++) begin : g_sync
    sync_bit u_wr_to_rd (.clk(rd_clk), .rst_n(rd_side_n), .d(wr_gray[i]), .q(wr_gray_at_rd[i]));
    sync_bit u_rd_to_wr (.clk(wr_clk), .rst_n(wr_side_n), .d(rd_gray[i]), .q(rd_gray_at_wr[i]));
  end

endmodule
