module host_frame_buffer #(
  parameter int DEPTH     = 512,
  parameter int MAX_FRAME = 80,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic       wr_clk,
  input  logic       wr_rst_n,
  output logic       wr_room,
  input  logic       wr_valid,
  input  logic [7:0] wr_data,
  input  logic       wr_last,

  input  logic       rd_clk,
  input  logic       rd_rst_n,
  output logic       rd_valid,
  output logic [7:0] rd_data,
  output logic       rd_last,
  input  logic       rd_pop
);

  localparam int FW = 7;

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] gray);
    logic [AW:0] value;
    for (int i = 0; i <= AW; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  function automatic logic [FW-1:0] frames_to_gray(input logic [FW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // whole-buffer reset, as in cdc_fifo
  logic wr_side_n, rd_side_n;
  reset_sync u_wr_reset (.clk(wr_clk), .arst_n(wr_rst_n & rd_rst_n), .rst_n(wr_side_n));
  reset_sync u_rd_reset (.clk(rd_clk), .arst_n(wr_rst_n & rd_rst_n), .rst_n(rd_side_n));

  logic rd_live, live;

  always_ff @(posedge rd_clk or negedge rd_side_n)
    if (!rd_side_n) rd_live <= 1'b0;
    else            rd_live <= 1'b1;

  sync_bit u_live (.clk(wr_clk), .rst_n(wr_side_n), .d(rd_live), .q(live));

  // storage, one block RAM for the bytes and distributed RAM for the frame lengths
  // The reader counts each frame out by its length, so no control decision waits on the
  // slow output of the block RAM. A 512-byte buffer holds at most 11 frames, so 16
  // length entries never wrap.
  logic          store, fetch;
  logic [AW:0]   wr_ptr, rd_ptr;
  logic [6:0]    lengths [16];

  logic          read_ahead;
  logic [AW-1:0] read_address;

  ram_sdp #(.WIDTH(8), .DEPTH(DEPTH), .OUTPUT_REG(1'b1)) u_ram (
    .wr_clk    (wr_clk),
    .wr_en     (store),
    .wr_addr   (wr_ptr[AW-1:0]),
    .wr_data   (wr_data),
    .rd_clk    (rd_clk),
    .rd_en     (read_ahead),
    .rd_addr   (read_address),
    .rd_out_en (fetch),
    .rd_data   (rd_data)
  );

  // write side
  // Framing is kept on the writer's own reset, so a frame cut by a buffer reset is
  // discarded to its last byte rather than stored as the start of a new one.
  logic           in_frame, keep;
  logic [6:0]     frame_length;
  logic [AW:0]    rd_gray_at_wr, used;
  logic [FW-1:0]  frames_written, frames_gray;

  assign used    = wr_ptr - from_gray(rd_gray_at_wr);
  assign wr_room = !live || (AW+1)'(DEPTH) - used >= (AW+1)'(MAX_FRAME);
  assign store   = wr_valid && live && (in_frame ? keep : 1'b1);

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      in_frame <= 1'b0;
      keep     <= 1'b0;
    end else if (wr_valid) begin
      in_frame <= !wr_last;
      keep     <= store;
    end else if (!live) begin
      keep <= 1'b0;
    end

  always_ff @(posedge wr_clk or negedge wr_side_n)
    if (!wr_side_n) begin
      wr_ptr         <= '0;
      frame_length   <= '0;
      frames_written <= '0;
      frames_gray    <= '0;
    end else if (store) begin
      wr_ptr       <= wr_ptr + 1'b1;
      frame_length <= wr_last ? 7'd0 : frame_length + 1'b1;
      if (wr_last) begin
        frames_written <= frames_written + 1'b1;
        frames_gray    <= frames_to_gray(frames_written + 1'b1);
      end
    end

  always_ff @(posedge wr_clk)
    if (store && wr_last) lengths[frames_written[3:0]] <= frame_length + 1'b1;

  // read side, first byte shown ahead
  logic [FW-1:0]  frames_gray_at_rd, frames_started;
  logic [FW-1:0]  started_gray, following_gray;
  logic [AW:0]    rd_gray;
  logic [6:0]     fetch_left, next_length;
  logic           in_frame_rd, frame_waiting, starting, last_next, in_frame_next;
  logic           waiting_now, waiting_after;

  assign next_length   = lengths[frames_started[3:0]];
  assign fetch         = (in_frame_rd || frame_waiting) && (!rd_valid || rd_pop);
  assign starting      = fetch && !in_frame_rd;
  assign last_next     = in_frame_rd ? fetch_left == 7'd1 : next_length == 7'd1;

  assign in_frame_next = fetch ? !last_next : in_frame_rd;

  // read one byte ahead
  // The byte of the next fetch is read into the block RAM's read register a cycle early, and
  // the fetch moves it to the output register, whose clock-to-out is short. Only committed
  // frames are read, so a read never meets a write and comes at least two clk_tx periods
  // after it. The frame count is compared in Gray code, and frame_waiting is registered from
  // the same compares, to keep the fetch and the read enable short.
  assign waiting_now   = frames_gray_at_rd != started_gray;
  assign waiting_after = frames_gray_at_rd != following_gray;
  assign read_ahead    = fetch ? (in_frame_rd ? fetch_left != 7'd1 || waiting_now
                                              : next_length != 7'd1 || waiting_after)
                               : in_frame_rd || waiting_now;
  assign read_address  = fetch ? rd_ptr[AW-1:0] + 1'b1 : rd_ptr[AW-1:0];

  always_ff @(posedge rd_clk or negedge rd_side_n)
    if (!rd_side_n) begin
      frame_waiting    <= 1'b0;
      rd_ptr           <= '0;
      rd_gray          <= '0;
      frames_started   <= '0;
      started_gray     <= '0;
      following_gray   <= FW'(1);
      fetch_left       <= '0;
      in_frame_rd      <= 1'b0;
      rd_valid         <= 1'b0;
      rd_last          <= 1'b0;
    end else begin
      frame_waiting    <= starting ? waiting_after : waiting_now;
      in_frame_rd      <= in_frame_next;
      if (fetch) begin
        rd_ptr  <= rd_ptr + 1'b1;
        rd_gray <= to_gray(rd_ptr + 1'b1);
        rd_last <= last_next;
        if (starting) begin
          frames_started <= frames_started + 1'b1;
          started_gray   <= following_gray;
          following_gray <= frames_to_gray(frames_started + FW'(2));
          fetch_left     <= next_length - 1'b1;
        end else begin
          fetch_left <= fetch_left - 1'b1;
        end
      end
      if (fetch)       rd_valid <= 1'b1;
      else if (rd_pop) rd_valid <= 1'b0;
    end

  // pointer synchronizers
  for (genvar i = 0; i <= AW; i++) begin : g_rd_sync
    sync_bit u_rd_to_wr (.clk(wr_clk), .rst_n(wr_side_n), .d(rd_gray[i]), .q(rd_gray_at_wr[i]));
  end

  for (genvar i = 0; i < FW; i++) begin : g_frame_sync
    sync_bit u_wr_to_rd (.clk(rd_clk), .rst_n(rd_side_n), .d(frames_gray[i]), .q(frames_gray_at_rd[i]));
  end

endmodule
