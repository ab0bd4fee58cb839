module mac_rx_buffer #(
  parameter int DEPTH = 2048,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic       wr_clk,
  input  logic       wr_rst_n,
  output logic       wr_side_n,
  output logic       wr_live,
  input  logic       wr_start,
  input  logic       wr_en,
  input  logic [7:0] wr_data,
  output logic       wr_room,
  input  logic       wr_commit,
  input  logic [7:0] wr_length,

  input  logic       rd_clk,
  input  logic       rd_rst_n,
  input  logic       wr_in_reset,
  output logic       rxf_valid,
  output logic [7:0] rxf_data,
  output logic       rxf_last,
  input  logic       rxf_ready
);

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] gray);
    logic [AW:0] value;
    for (int i = 0; i <= AW; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  logic [AW:0] rd_bin, rd_gray, rd_gray_at_wr;
  logic [AW:0] pub_bin, pub_gray, pub_gray_at_rd;
  logic        rd_live;

  // write side reset
  // A control reset empties the whole buffer. A receive reset alone is applied on the
  // read side only at a frame boundary, below, so that rxf never loses the tail of a frame.
  reset_sync u_wr_reset (.clk(wr_clk), .arst_n(wr_rst_n & rd_rst_n), .rst_n(wr_side_n));

  sync_bit u_live (.clk(wr_clk), .rst_n(wr_side_n), .d(rd_live), .q(wr_live));

  // storage
  logic [AW:0]   wr_ptr, commit_ptr, used;
  logic          ram_we;
  logic [AW-1:0] ram_wr_addr;
  logic [7:0]    ram_wr_data;
  logic          ram_rd_en;
  logic [7:0]    ram_rd_data;

  assign ram_we      = wr_commit || (wr_en && wr_room);
  assign ram_wr_addr = wr_commit ? commit_ptr[AW-1:0] : wr_ptr[AW-1:0];
  assign ram_wr_data = wr_commit ? wr_length : wr_data;

  ram_sdp #(.WIDTH(8), .DEPTH(DEPTH)) u_ram (
    .wr_clk(wr_clk), .wr_en(ram_we), .wr_addr(ram_wr_addr), .wr_data(ram_wr_data),
    .rd_clk(rd_clk), .rd_en(ram_rd_en), .rd_addr(rd_bin[AW-1:0]), .rd_data(ram_rd_data)
  );

  // write pointers
  // Each frame is written after a length byte reserved at the committed pointer. The
  // length goes in at a good end, which commits the frame, and any other end leaves the
  // committed pointer alone, so the next frame overwrites the rejected one.
  logic [AW:0] rd_at_wr;

  always_ff @(posedge wr_clk or negedge wr_side_n)
    if (!wr_side_n) rd_at_wr <= '0;
    else            rd_at_wr <= from_gray(rd_gray_at_wr);

  assign used    = wr_ptr - rd_at_wr;
  assign wr_room = wr_live && !used[AW];

  always_ff @(posedge wr_clk or negedge wr_side_n)
    if (!wr_side_n) begin
      wr_ptr     <= '0;
      commit_ptr <= '0;
    end else if (wr_start) begin
      wr_ptr <= commit_ptr + 1'b1;
    end else if (wr_commit) begin
      commit_ptr <= commit_ptr + 1'b1 + (AW + 1)'(wr_length);
    end else if (wr_en && wr_room) begin
      wr_ptr <= wr_ptr + 1'b1;
    end

  // The committed pointer jumps by a whole frame, so the read side is shown a copy that
  // follows it one step per cycle. Only then is its Gray code safe to synchronize.
  always_ff @(posedge wr_clk or negedge wr_side_n)
    if (!wr_side_n) begin
      pub_bin  <= '0;
      pub_gray <= '0;
    end else if (pub_bin != commit_ptr) begin
      pub_bin  <= pub_bin + 1'b1;
      pub_gray <= to_gray(pub_bin + 1'b1);
    end

  // pointer synchronizers
  for (genvar i = 0; i <= AW; i++) begin : g_sync
    sync_bit u_pub_to_rd (.clk(rd_clk), .rst_n(rd_rst_n),  .d(pub_gray[i]), .q(pub_gray_at_rd[i]));
    sync_bit u_rd_to_wr  (.clk(wr_clk), .rst_n(wr_side_n), .d(rd_gray[i]),  .q(rd_gray_at_wr[i]));
  end

  // read side
  typedef enum logic [1:0] {LENGTH, LENGTH_WAIT, BODY} read_state_t;

  read_state_t read_state;
  logic [7:0]  remaining;
  logic        available, room_out, fetching, fetch_last, flush_pending;
  logic [8:0]  slot [2];
  logic [1:0]  count;
  logic        push, pop;

  assign available = from_gray(pub_gray_at_rd) != rd_bin;
  assign pop       = rxf_valid && rxf_ready;
  assign room_out  = 3'(count) + 3'(fetching) - 3'(pop) <= 3'd1;

  // A frame whose length byte has been read lies whole in the RAM, so its body is read
  // without looking at the published pointer. That lets a frame be finished after a
  // receive reset has cleared the write side.
  always_comb begin
    ram_rd_en = 1'b0;
    unique case (read_state)
      LENGTH:      ram_rd_en = rd_live && !wr_in_reset && !flush_pending && available;
      LENGTH_WAIT: ram_rd_en = 1'b0;
      BODY:        ram_rd_en = room_out;
      default:     ram_rd_en = 1'b0;
    endcase
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      read_state    <= LENGTH;
      remaining     <= '0;
      rd_bin        <= '0;
      rd_gray       <= '0;
      rd_live       <= 1'b0;
      flush_pending <= 1'b0;
      fetching      <= 1'b0;
      fetch_last    <= 1'b0;
    end else begin
      fetching   <= read_state == BODY && ram_rd_en;
      fetch_last <= remaining == 8'd1;

      if (ram_rd_en) begin
        rd_bin  <= rd_bin + 1'b1;
        rd_gray <= to_gray(rd_bin + 1'b1);
      end

      unique case (read_state)
        LENGTH: if (ram_rd_en) read_state <= LENGTH_WAIT;
        LENGTH_WAIT: begin
          remaining  <= ram_rd_data;
          read_state <= BODY;
        end
        BODY:
          if (ram_rd_en) begin
            remaining <= remaining - 1'b1;
            if (remaining == 8'd1) read_state <= LENGTH;
          end
        default: read_state <= LENGTH;
      endcase

      // receive reset, taken between frames
      if (wr_in_reset) begin
        rd_live       <= 1'b0;
        flush_pending <= 1'b1;
      end else if (flush_pending && read_state == LENGTH) begin
        rd_bin        <= '0;
        rd_gray       <= '0;
        flush_pending <= 1'b0;
      end else if (!flush_pending && read_state == LENGTH) begin
        rd_live <= 1'b1;
      end
    end

  // output queue
  assign push      = fetching;
  assign rxf_valid = count != 2'd0;
  assign {rxf_last, rxf_data} = slot[0];

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      count <= '0;
      slot  <= '{default: '0};
    end else begin
      unique case ({push, pop})
        2'b10: begin
          slot[count[0]] <= {fetch_last, ram_rd_data};
          count          <= count + 1'b1;
        end
        2'b01: begin
          slot[0] <= slot[1];
          count   <= count - 1'b1;
        end
        2'b11:
          if (count == 2'd1) slot[0] <= {fetch_last, ram_rd_data};
          else begin
            slot[0] <= slot[1];
            slot[1] <= {fetch_last, ram_rd_data};
          end
        default: ;
      endcase
    end

endmodule
