module spectrum
  import rtsa_pkg::*;
#(
  parameter int FRAME_LEN = 8192,
  localparam int BIN_BITS = $clog2(FRAME_LEN),
  // verilator lint_off UNUSEDPARAM
  // rd_data follows rd_en by this many cycles, read by the reader
  localparam int SPLIT_LATENCY = 17
  // verilator lint_on UNUSEDPARAM
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       in_valid,
  input  logic                       in_first,
  input  logic                       in_spoil,
  input  frame_tag_t                 in_tag,
  input  logic signed [ADC_BITS-1:0] in_x [4],

  output logic                       spec_ready,
  output frame_tag_t                 spec_tag,

  input  logic                       rd_en,
  input  logic [BIN_BITS-1:0]        rd_bin,
  output cplx_t                      rd_data,

  output logic [15:0]                sat_count
);

  // a copy of the datapath reset, released a cycle later, long before a frame
  logic local_rst_n;

  reset_stage u_reset (.clk, .rst_n, .local_rst_n);

  localparam int HALF_LEN  = FRAME_LEN / 2;
  localparam int LANE_LEN  = FRAME_LEN / 4;
  localparam int HALF_BITS = BIN_BITS - 1;
  localparam int LANE_BITS = BIN_BITS - 2;
  localparam logic signed [18:0] LIMIT = 19'sd131071;

  // packing z = 8 x, even and odd samples to their own lane
  logic                       pack_valid, pack_first;
  logic [3:0][ADC_BITS-1:0]   pack_x;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      pack_valid <= 1'b0;
      pack_first <= 1'b0;
    end else begin
      pack_valid <= in_valid;
      pack_first <= in_valid && in_first;
    end

  always_ff @(posedge clk)
    for (int i = 0; i < 4; i++) pack_x[i] <= in_x[i];

  function automatic data_t times_eight(input logic [ADC_BITS-1:0] x);
    return {x[ADC_BITS-1], x, 3'b000};
  endfunction

  cplx_t even, odd;

  assign even = '{re: times_eight(pack_x[0]), im: times_eight(pack_x[1])};
  assign odd  = '{re: times_eight(pack_x[2]), im: times_eight(pack_x[3])};

  logic  lane_valid, lane_first;
  cplx_t lane_even, lane_odd;

  fft_sdf #(.LOG2_LEN(LANE_BITS), .SCALE_MASK('1)) u_lane_even (
    .clk,
    .rst_n (local_rst_n),
    .in_valid (pack_valid),
    .in_first (pack_first),
    .in_data  (even),
    .out_valid(lane_valid),
    .out_first(lane_first),
    .out_data (lane_even)
  );

  // verilator lint_off PINCONNECTEMPTY
  // both lanes see the same valid pattern, so one set of flags serves
  fft_sdf #(.LOG2_LEN(LANE_BITS), .SCALE_MASK('1)) u_lane_odd (
    .clk,
    .rst_n (local_rst_n),
    .in_valid (pack_valid),
    .in_first (pack_first),
    .in_data  (odd),
    .out_valid(),
    .out_first(),
    .out_data (lane_odd)
  );
  // verilator lint_on PINCONNECTEMPTY

  // frame tags in flight
  frame_tag_t tag_queue [4];
  logic [1:0] tag_head, tag_tail;
  frame_tag_t write_tag, finished_tag;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      tag_head <= '0;
      tag_tail <= '0;
    end else begin
      if (in_valid && in_first) tag_tail <= tag_tail + 1'b1;
      if (lane_valid && lane_first) tag_head <= tag_head + 1'b1;
    end

  // Zero padding after a capture restart makes the frame in progress unusable, and that
  // frame's tag is the newest in the queue. The queue is written a cycle after the framer's
  // flags from registers of its own, because the framer lies far from the LUT RAM and the
  // route leaves no time for the address and enable logic; the lane reads a tag thousands of
  // cycles after it is written.
  logic       tag_we;
  logic       tag_spoil;
  logic [1:0] tag_waddr;
  frame_tag_t tag_wdata;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      tag_we    <= 1'b0;
      tag_spoil <= 1'b0;
    end else begin
      tag_we    <= in_valid && in_first;
      tag_spoil <= in_valid && in_spoil && !in_first;
    end

  always_ff @(posedge clk) begin
    tag_waddr <= in_first ? tag_tail : tag_tail - 1'b1;
    tag_wdata <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (tag_we) tag_queue[tag_waddr] <= tag_wdata;
    if (tag_spoil) tag_queue[tag_waddr].usable <= 1'b0;
    if (lane_valid && lane_first) write_tag <= tag_queue[tag_head];
  end

  // output position and bin
  logic [LANE_BITS-1:0] count, position, bin_reversed;
  logic                 count_last, in_block, block_last;

  assign position = lane_first ? '0 : count;

  always_comb
    for (int i = 0; i < LANE_BITS; i++) bin_reversed[i] = position[LANE_BITS-1-i];

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      count      <= '0;
      count_last <= 1'b0;
      in_block   <= 1'b0;
    end else if (lane_valid) begin
      count      <= position + 1'b1;
      count_last <= position == LANE_BITS'(LANE_LEN - 2);
      in_block   <= lane_first || (in_block && !count_last);
    end

  // decoded a word early, it enables the 75-bit tag register
  assign block_last = lane_valid && in_block && !lane_first && count_last;

  // the next frame's first output can pass before this frame is written
  always_ff @(posedge clk)
    if (block_last) finished_tag <= write_tag;

  // combination, t = cmul(O[k], twiddle(k, N/2)) with twiddle(k, N/2) = twiddle(2k, N)
  localparam int COMBINE_DELAY = 12;

  logic [COMBINE_DELAY-1:0] combine_valid, combine_last;
  logic [COMBINE_DELAY-1:0][LANE_BITS-1:0] combine_bin;
  cplx_t [COMBINE_DELAY-1:0]               even_line;
  cplx_t [5:0]                             odd_line;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      combine_valid <= '0;
      combine_last  <= '0;
    end else begin
      combine_valid <= {combine_valid[COMBINE_DELAY-2:0], lane_valid};
      combine_last  <= {combine_last[COMBINE_DELAY-2:0], block_last};
    end

  always_ff @(posedge clk) begin
    combine_bin[0] <= bin_reversed;
    even_line[0]   <= lane_even;
    odd_line[0]    <= lane_odd;
    for (int i = 1; i < COMBINE_DELAY; i++) begin
      combine_bin[i] <= combine_bin[i-1];
      even_line[i]   <= even_line[i-1];
    end
    for (int i = 1; i < 6; i++) odd_line[i] <= odd_line[i-1];
  end

  logic [BIN_BITS-1:0] combine_exponent, read_exponent;
  cplx_t [1:0]         twiddle;

  fft_twiddle #(.LENGTH(FRAME_LEN), .PORTS(2)) u_twiddle (
    .clk,
    .exponent({read_exponent, combine_exponent}),
    .twiddle
  );

  cplx_t odd_turned;
  logic  combine_saturated;

  fft_cmul u_combine (
    .clk,
    .a        (odd_line[5]),
    .w        (twiddle[0]),
    .p        (odd_turned),
    .saturated(combine_saturated)
  );

  assign combine_exponent = BIN_BITS'({combine_bin[0], 1'b0});

  // Z[k] = half(E + t) and Z[k + N/4] = half(E - t), with 1 - t formed one cycle early
  logic               sum_valid, sum_last, write_valid, write_last;
  logic [LANE_BITS-1:0] sum_bin, write_bin;
  cplx_t              sum_even, sum_turned, write_low, write_high;
  logic signed [18:0] negated_re, negated_im;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      sum_valid   <= 1'b0;
      sum_last    <= 1'b0;
      write_valid <= 1'b0;
      write_last  <= 1'b0;
    end else begin
      sum_valid   <= combine_valid[COMBINE_DELAY-1];
      sum_last    <= combine_last[COMBINE_DELAY-1];
      write_valid <= sum_valid;
      write_last  <= sum_valid && sum_last;
    end

  // verilator lint_off UNUSEDSIGNAL
  // bit 0 is dropped by the halving
  logic signed [18:0] low_re, low_im, high_re, high_im;
  // verilator lint_on UNUSEDSIGNAL

  assign low_re  = 19'(sum_even.re) + 19'(sum_turned.re) + 19'sd1;
  assign low_im  = 19'(sum_even.im) + 19'(sum_turned.im) + 19'sd1;
  assign high_re = 19'(sum_even.re) + negated_re;
  assign high_im = 19'(sum_even.im) + negated_im;

  always_ff @(posedge clk) begin
    sum_bin    <= combine_bin[COMBINE_DELAY-1];
    sum_even   <= even_line[COMBINE_DELAY-1];
    sum_turned <= odd_turned;
    negated_re <= 19'sd1 - 19'(odd_turned.re);
    negated_im <= 19'sd1 - 19'(odd_turned.im);
    write_bin  <= sum_bin;
    write_low  <= '{re: low_re[18:1], im: low_im[18:1]};
    write_high <= '{re: high_re[18:1], im: high_im[18:1]};
  end

  // bank swap, the writer owns one bank and the reader the other
  logic write_bank;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      write_bank <= 1'b0;
      spec_ready <= 1'b0;
    end else begin
      spec_ready <= write_valid && write_last;
      if (write_valid && write_last) write_bank <= !write_bank;
    end

  // the tag leads spec_ready by a cycle, which band_select needs for its epoch compare
  always_ff @(posedge clk)
    if (sum_valid && sum_last) spec_tag <= finished_tag;

  // read request: bin, wrap and conjugation
  logic [2:0]           read_en;
  logic [BIN_BITS-1:0]  read_bin, read_fold;
  logic [1:0]           read_upper;
  logic [HALF_BITS-1:0] read_p, read_q;

  assign read_p = read_fold[HALF_BITS-1:0];
  assign read_q = -read_p;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) read_en <= '0;
    else        read_en <= {read_en[1:0], rd_en};

  always_ff @(posedge clk) begin
    read_bin      <= rd_bin;
    read_upper[0] <= read_bin > BIN_BITS'(HALF_LEN);
    read_fold     <= read_bin > BIN_BITS'(HALF_LEN) ? BIN_BITS'(FRAME_LEN) - read_bin : read_bin;
    read_upper[1] <= read_upper[0];
    read_exponent <= read_fold;
  end

  // Each bank is held as two halves, Z[k] and Z[k + N/4], so the writer needs only port A of
  // each half, and the reader has both ports of every half of the other bank.
  // The read addresses load from the fold with no register between, so that the block RAM
  // output register fits in at the same read latency.
  cplx_t [1:0][1:0] ram_rdata_a, ram_rdata_b;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar part = 0; part < 2; part++) begin : g_half
      logic                 en_a, we_a, en_b;
      logic [LANE_BITS-1:0] addr_a, addr_b;
      cplx_t                wdata_a;

      always_ff @(posedge clk) begin
        if (write_bank == 1'(bank)) begin
          en_a   <= write_valid;
          we_a   <= write_valid;
          en_b   <= 1'b0;
          addr_a <= write_bin;
        end else begin
          en_a   <= read_en[1];
          we_a   <= 1'b0;
          en_b   <= read_en[1];
          addr_a <= read_p[LANE_BITS-1:0];
        end
        addr_b  <= read_q[LANE_BITS-1:0];
        wdata_a <= part == 0 ? write_low : write_high;
      end

      ram_tdp #(
        .WIDTH        (36),
        .DEPTH        (LANE_LEN),
        .OUTPUT_REG_A (1'b1),
        .OUTPUT_REG_B (1'b1)
      ) u_ram (
        .a_clk  (clk),
        .a_en   (en_a),
        .a_we   (we_a),
        .a_addr (addr_a),
        .a_wdata(wdata_a),
        .a_rdata(ram_rdata_a[bank][part]),
        .b_clk  (clk),
        .b_en   (en_b),
        .b_we   (1'b0),
        .b_addr (addr_b),
        .b_wdata('0),
        .b_rdata(ram_rdata_b[bank][part])
      );
    end
  end

  // read pipeline flags, aligned with the RAM data
  logic [12:0] read_valid;
  logic [10:0] read_conj;
  logic [3:0]  read_bank, p_half, q_half;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) read_valid <= '0;
    else        read_valid <= {read_valid[11:0], read_en[2]};

  always_ff @(posedge clk) begin
    read_conj <= {read_conj[9:0], read_upper[1]};
    read_bank <= {read_bank[2:0], !write_bank};
    p_half    <= {p_half[2:0], read_p[HALF_BITS-1]};
    q_half    <= {q_half[2:0], read_q[HALF_BITS-1]};
  end

  // block RAM data, from its output register, is registered again before the bank select
  cplx_t [1:0][1:0]   held_a, held_b;
  cplx_t              p, q, q_next;
  logic signed [18:0] q_neg_re, q_neg_im;

  assign q_next = held_b[read_bank[3]][q_half[3]];

  always_ff @(posedge clk) begin
    held_a   <= ram_rdata_a;
    held_b   <= ram_rdata_b;
    p        <= held_a[read_bank[3]][p_half[3]];
    q        <= q_next;
    q_neg_re <= 19'sd1 - 19'(q_next.re);
    q_neg_im <= 19'sd1 - 19'(q_next.im);
  end

  // a = (half(P.re + Q.re), half(P.im - Q.im)), b = (half(P.re - Q.re), half(P.im + Q.im))
  // verilator lint_off UNUSEDSIGNAL
  // bit 0 is dropped by the halving
  logic signed [18:0] a_re, a_im, b_re, b_im;
  // verilator lint_on UNUSEDSIGNAL
  cplx_t [6:0]        a_line;
  cplx_t              b;

  assign a_re = 19'(p.re) + 19'(q.re) + 19'sd1;
  assign a_im = 19'(p.im) + q_neg_im;
  assign b_re = 19'(p.re) + q_neg_re;
  assign b_im = 19'(p.im) + 19'(q.im) + 19'sd1;

  always_ff @(posedge clk) begin
    a_line[0] <= '{re: a_re[18:1], im: a_im[18:1]};
    b         <= '{re: b_re[18:1], im: b_im[18:1]};
    for (int i = 1; i < 7; i++) a_line[i] <= a_line[i-1];
  end

  cplx_t t;
  logic  split_product_saturated;

  fft_cmul u_split (
    .clk,
    .a        (b),
    .w        (twiddle[1]),
    .p        (t),
    .saturated(split_product_saturated)
  );

  // X = (sat(a.re + t.im), sat(a.im - t.re)), conjugated for the upper bins as sat(t.re - a.im)
  logic signed [18:0] x_re, x_im;
  logic               x_re_above, x_re_below, x_im_above, x_im_below, x_clipped;
  // verilator lint_off UNUSEDSIGNAL
  // bit 18 is covered by the limit flags
  logic signed [18:0] x_re_q, x_im_q;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    x_re <= 19'(a_line[6].re) + 19'(t.im);
    x_im <= read_conj[10] ? 19'(t.re) - 19'(a_line[6].im)
                                    : 19'(a_line[6].im) - 19'(t.re);
    x_re_q     <= x_re;
    x_im_q     <= x_im;
    x_re_above <= x_re >= LIMIT;
    x_re_below <= x_re <= -LIMIT;
    x_im_above <= x_im >= LIMIT;
    x_im_below <= x_im <= -LIMIT;
    x_clipped  <= x_re > LIMIT || x_re < -LIMIT || x_im > LIMIT || x_im < -LIMIT;
    rd_data.re <= x_re_above ? 18'(LIMIT) : x_re_below ? -18'(LIMIT) : x_re_q[17:0];
    rd_data.im <= x_im_above ? 18'(LIMIT) : x_im_below ? -18'(LIMIT) : x_im_q[17:0];
  end

  // saturation events
  logic [1:0] events;

  assign events = 2'(combine_saturated && combine_valid[COMBINE_DELAY-1]) +
                  2'(split_product_saturated && read_valid[10]) +
                  2'(x_clipped && read_valid[12]);

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n)
      sat_count <= '0;
    else if (events != '0)
      sat_count <= sat_count > 16'hffff - 16'(events) ? 16'hffff : sat_count + 16'(events);

`ifndef SYNTHESIS
  // A lane block is longer than the lane latency, so at most two tags wait in the queue.
  int tags_waiting;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) tags_waiting <= 0;
    else        tags_waiting <= tags_waiting + int'(in_valid && in_first) - int'(lane_valid && lane_first);

  always_ff @(posedge clk)
    assert (tags_waiting <= 3) else $fatal(1, "spectrum: frame tag queue overflow");

  // the delayed write must land before the lane reads that entry
  always_ff @(posedge clk)
    if (lane_valid && lane_first && (tag_we || tag_spoil) && tag_waddr == tag_head)
      $fatal(1, "spectrum: frame tag read in the cycle of its delayed write");

  // A frame cut short leaves the lanes out of step with the tag queue, so every frame must be
  // complete.
  int frame_words;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n)                    frame_words <= -1;
    else if (in_valid && in_first) frame_words <= 1;
    else if (in_valid)             frame_words <= frame_words + (frame_words >= 0 ? 1 : 0);

  always_ff @(posedge clk)
    if (in_valid)
      assert (in_first ? frame_words == -1 || frame_words == LANE_LEN : frame_words != LANE_LEN)
        else $fatal(1, "spectrum: frame of %0d words, %0d expected", frame_words, LANE_LEN);

  // the reader owns a spectrum from spec_ready until the next swap
  logic spectrum_seen;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n)          spectrum_seen <= 1'b0;
    else if (spec_ready) spectrum_seen <= 1'b1;

  always_ff @(posedge clk) begin
    assert (!rd_en || spectrum_seen)
      else $fatal(1, "spectrum: read before the first spectrum was ready");
    assert (!rd_en || !spec_ready)
      else $fatal(1, "spectrum: read in the cycle of spec_ready, the previous spectrum is gone");
    assert (!(write_valid && write_last) || !(rd_en || read_en[0] || read_en[1] || read_en[2]))
      else $fatal(1, "spectrum: read still in flight when the next spectrum was swapped in");
  end

  frame_tag_t tag_before;

  always_ff @(posedge clk) begin
    tag_before <= spec_tag;
    assert (!spec_ready || spec_tag == tag_before)
      else $fatal(1, "spectrum: spec_tag changed in the cycle before spec_ready");
  end

  // 14-bit samples scaled by 8 leave the combination a factor of about 1.4 of headroom
  always_ff @(posedge clk)
    assert (!(combine_saturated && combine_valid[COMBINE_DELAY-1]))
      else $fatal(1, "spectrum: combination product saturated, lane output out of range");
`endif

endmodule
