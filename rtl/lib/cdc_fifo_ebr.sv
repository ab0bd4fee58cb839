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
  output logic             rd_advance,
  output logic [WIDTH-1:0] rd_next,
  output logic [AW:0]      rd_count,
  output logic             rd_live
);

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is its own xor tree. The running xor maps to a chain of LUTs as long as the
  // pointer, which limited the read side.
  function automatic logic [AW:0] from_gray(input logic [AW:0] gray);
    logic [AW:0] value;
    for (int i = 0; i <= AW; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // whole-fifo reset
  logic wr_side_n, rd_side_n;
  reset_sync u_wr_reset (.clk(wr_clk), .arst_n(wr_rst_n & rd_rst_n), .rst_n(wr_side_n));
  reset_sync u_rd_reset (.clk(rd_clk), .arst_n(wr_rst_n & rd_rst_n), .rst_n(rd_side_n));

  logic rd_live_at_wr;

  always_ff @(posedge rd_clk or negedge rd_side_n)
    if (!rd_side_n) rd_live <= 1'b0;
    else            rd_live <= 1'b1;

  sync_bit u_live (.clk(wr_clk), .rst_n(wr_side_n), .d(rd_live), .q(rd_live_at_wr));

  assign wr_live = rd_live_at_wr;

  // write side
  // The free count is registered after each write, so it is exact for every write
  // before this cycle and the take needs no subtraction.
  logic [AW:0] wr_bin, wr_bin_plus1, wr_gray, rd_gray_at_wr, rd_bin_at_wr;
  logic        wr_take;

  assign wr_take = wr_en && rd_live_at_wr && wr_free != 0;

  always_ff @(posedge wr_clk or negedge wr_side_n)
    if (!wr_side_n) begin
      wr_bin       <= '0;
      wr_bin_plus1 <= (AW+1)'(1);
      wr_gray      <= '0;
      rd_bin_at_wr <= '0;
      wr_free      <= '0;
    end else begin
      if (wr_take) begin
        wr_bin       <= wr_bin_plus1;
        wr_bin_plus1 <= wr_bin_plus1 + 1'b1;
        wr_gray      <= to_gray(wr_bin_plus1);
      end
      rd_bin_at_wr <= from_gray(rd_gray_at_wr);
      if (!rd_live_at_wr) wr_free <= '0;
      else if (wr_take)   wr_free <= (AW+1)'(DEPTH) - wr_bin_plus1 + rd_bin_at_wr;
      else                wr_free <= (AW+1)'(DEPTH) - wr_bin + rd_bin_at_wr;
    end

  // storage
  logic [AW:0]      fetch_bin, fetch_bin_plus1, rd_bin, rd_bin_plus1, rd_gray, wr_gray_at_rd, wr_bin_at_rd;
  logic [WIDTH-1:0] ram_data, spare_data;
  logic             latch_valid, ram_valid, spare_valid, fetch, fetch_more, advance, move, pop, head_free;

  ram_sdp #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUTPUT_REG(1'b1)) u_ram (
    .wr_clk, .wr_en(wr_take), .wr_addr(wr_bin[AW-1:0]), .wr_data,
    .rd_clk, .rd_en(fetch), .rd_addr(fetch_bin[AW-1:0]), .rd_out_en(advance), .rd_data(ram_data)
  );

  // read side
  // Entries are read ahead into the block RAM's read and output registers and two fabric
  // registers, the head and a spare. Without its output register the block RAM's clock-to-out
  // leaves no room for the head select. With the spare a fetch never waits for the pop of the
  // same cycle, so the pop drives only the head and spare enables.
  // Only entries that the synchronized write pointer shows are fetched, so a read never
  // meets the write of the same address. The pointer compare is registered as fetch_more
  // against the previous cycle's pointer, which only grows, so the block RAM read enable is
  // one LUT from registers. This delays the fetch of a newly written entry by a cycle.
  assign pop       = rd_en && rd_valid;
  assign head_free = !rd_valid || pop;
  assign move      = ram_valid && !spare_valid;
  assign advance   = !ram_valid || !spare_valid;
  assign fetch     = fetch_more && (!latch_valid || advance);

  // the head loads rd_next at the next edge while rd_advance is high
  assign rd_advance = head_free && (spare_valid || move);
  assign rd_next    = spare_valid ? spare_data : ram_data;

  always_ff @(posedge rd_clk or negedge rd_side_n)
    if (!rd_side_n) begin
      fetch_bin       <= '0;
      fetch_bin_plus1 <= (AW+1)'(1);
      fetch_more      <= 1'b0;
      rd_bin          <= '0;
      rd_bin_plus1    <= (AW+1)'(1);
      rd_gray         <= '0;
      wr_bin_at_rd    <= '0;
      latch_valid     <= 1'b0;
      ram_valid       <= 1'b0;
      spare_valid     <= 1'b0;
      spare_data      <= '0;
      rd_valid        <= 1'b0;
      rd_data         <= '0;
      rd_count        <= '0;
    end else begin
      wr_bin_at_rd <= from_gray(wr_gray_at_rd);

      if (fetch) begin
        fetch_bin       <= fetch_bin_plus1;
        fetch_bin_plus1 <= fetch_bin_plus1 + 1'b1;
      end
      fetch_more <= fetch ? fetch_bin_plus1 != wr_bin_at_rd : fetch_bin != wr_bin_at_rd;

      if (fetch)        latch_valid <= 1'b1;
      else if (advance) latch_valid <= 1'b0;
      if (advance) ram_valid <= latch_valid;

      // head and spare
      if (head_free)  rd_valid <= spare_valid || move;
      if (rd_advance) rd_data  <= rd_next;
      if (head_free)                  spare_valid <= 1'b0;
      else if (move && !spare_valid) begin
        spare_data  <= ram_data;
        spare_valid <= 1'b1;
      end

      if (pop) begin
        rd_bin       <= rd_bin_plus1;
        rd_bin_plus1 <= rd_bin_plus1 + 1'b1;
        rd_gray      <= to_gray(rd_bin_plus1);
        rd_count     <= wr_bin_at_rd - rd_bin_plus1;
      end else begin
        rd_count     <= wr_bin_at_rd - rd_bin;
      end
    end

  // pointer synchronizers
  for (genvar i = 0; i <= AW; i++) begin : g_sync
    sync_bit u_wr_to_rd (.clk(rd_clk), .rst_n(rd_side_n), .d(wr_gray[i]), .q(wr_gray_at_rd[i]));
    sync_bit u_rd_to_wr (.clk(wr_clk), .rst_n(wr_side_n), .d(rd_gray[i]), .q(rd_gray_at_wr[i]));
  end

endmodule
