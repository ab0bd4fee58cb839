module framer
  import rtsa_pkg::*;
#(
  parameter int FRAME_LEN = 8192
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       adc_valid,
  input  logic                       adc_resync,
  input  logic signed [ADC_BITS-1:0] adc_x [2],
  input  logic [TS_BITS-1:0]         adc_ts,
  input  logic                       trig_phase,
  input  logic [EPOCH_BITS-1:0]      epoch_next,

  output logic                       valid,
  output logic                       first,
  output logic                       spoil,
  output frame_tag_t                 tag,
  output logic signed [ADC_BITS-1:0] x [4],
  output logic                       overflow,
  output logic [15:0]                peak_fill
);

  localparam int OVERLAP_WORDS = FRAME_LEN / 16;
  localparam int NEW_WORDS     = 3 * FRAME_LEN / 16;
  localparam int INPUT_WORDS   = 3 * FRAME_LEN / 8;
  localparam int QUEUE_WORDS   = FRAME_LEN / 16;
  localparam int STORE_FROM    = NEW_WORDS - OVERLAP_WORDS;
  localparam int WORD_BITS     = 4 * ADC_BITS;
  localparam int QA            = $clog2(QUEUE_WORDS);
  localparam int SA            = $clog2(OVERLAP_WORDS);
  localparam int IN_BITS       = $clog2(INPUT_WORDS);
  localparam int OUT_BITS      = $clog2(NEW_WORDS);

  initial begin
    if (FRAME_LEN < 512 || (FRAME_LEN & (FRAME_LEN - 1)) != 0)
      $fatal(1, "FRAME_LEN must be a power of two of 512 or more");
  end

  // reader state, one-hot
  logic        read_idle;
  logic        read_replay;
  logic        read_new;
  logic        flush;
  logic        pad_turn;
  logic        read_start;
  logic        read_done;
  logic        issue;
  logic        issue_store;
  logic        issue_queue;
  logic        take;
  logic        queue_ready;
  logic [OUT_BITS-1:0] read_count;

  // input side
  logic                 running;
  logic                 half_valid;
  logic [2*ADC_BITS-1:0] half_data;
  logic [IN_BITS-1:0]   in_count;
  logic [1:0]           seq;
  logic                 usable_next;
  logic                 pending;
  frame_tag_t           pending_tag;
  logic                 resync;
  logic                 accept;
  logic                 frame_start;
  logic                 in_at_start;

  assign resync = adc_valid && adc_resync;

  always_comb begin
    if (running && !resync)
      accept = adc_valid;
    else
      accept = adc_valid && trig_phase && read_idle && !flush && !pending;
    frame_start = accept && (!running || resync || in_at_start);
  end

  // in_count == 0, kept as a register beside the count so that no compare sits in front of
  // frame_start, which fans out to the whole input side
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)           in_at_start <= 1'b1;
    else if (frame_start) in_at_start <= 1'b0;
    else if (accept)      in_at_start <= in_count == IN_BITS'(INPUT_WORDS - 1);
    else if (resync)      in_at_start <= 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      half_valid  <= 1'b0;
      in_count    <= '0;
      seq         <= '0;
      usable_next <= 1'b0;
      pending     <= 1'b0;
    end else begin
      if (resync) begin
        running     <= 1'b0;
        half_valid  <= 1'b0;
        in_count    <= '0;
        seq         <= '0;
        usable_next <= 1'b0;
        pending     <= 1'b0;
      end else if (read_start) begin
        pending <= 1'b0;
      end

      if (accept) begin
        running    <= 1'b1;
        half_valid <= !half_valid || frame_start;
        in_count   <= (in_count == IN_BITS'(INPUT_WORDS - 1) && !frame_start) ? '0 : in_count + 1'b1;
      end

      if (frame_start) begin
        in_count    <= IN_BITS'(1);
        half_valid  <= 1'b1;
        seq         <= (resync ? 2'd0 : seq) + 2'd1;
        usable_next <= 1'b1;
        pending     <= 1'b1;
      end
    end
  end

  // The frame tag is assembled every cycle and loaded a cycle after the frame start, so the
  // wide load enable comes from registers. frame_tag follows it a cycle later to match.
  frame_tag_t next_tag;
  logic       tag_take;

  always_ff @(posedge clk) begin
    if (accept)
      half_data <= {adc_x[1], adc_x[0]};

    next_tag.usable   <= resync ? 1'b0 : usable_next;
    next_tag.epoch    <= epoch_next;
    next_tag.seq      <= resync ? 2'd0 : seq;
    next_tag.start_ts <= adc_ts - TS_BITS'(FRAME_LEN / 4);
    tag_take          <= frame_start;

    if (tag_take)
      pending_tag <= next_tag;
  end

  // sample queue
  logic                 queue_we;
  logic [QA-1:0]        queue_wr_addr;
  logic [QA-1:0]        queue_rd_addr;
  logic [QA:0]          queue_left;
  logic                 queue_we_seen;
  logic [WORD_BITS-1:0] queue_rd_data;
  logic                 queue_full;

  assign queue_we = accept && half_valid && !frame_start && !queue_full;

  // The queue count is the reader's count plus the write it has not yet seen. It is formed
  // from registers only, so neither the full flag nor the fill sits behind queue_we.
  logic [QA:0] queue_count;

  assign queue_count = queue_left + (QA+1)'(queue_we_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wr_addr <= '0;
      queue_rd_addr <= '0;
      queue_left    <= '0;
      queue_we_seen <= 1'b0;
      queue_ready   <= 1'b0;
      queue_full    <= 1'b0;
      overflow      <= 1'b0;
    end else if (resync) begin
      queue_wr_addr <= '0;
      queue_rd_addr <= '0;
      queue_left    <= '0;
      queue_we_seen <= 1'b0;
      queue_ready   <= 1'b0;
      queue_full    <= 1'b0;
    end else begin
      if (queue_we)
        queue_wr_addr <= queue_wr_addr + 1'b1;
      if (issue_queue)
        queue_rd_addr <= queue_rd_addr + 1'b1;

      // Full is registered from the count a cycle old, so it is raised one word early and no
      // compare sits between the count and the write decode.
      queue_full  <= queue_we_seen ? queue_left >= (QA+1)'(QUEUE_WORDS - 2)
                                   : queue_left >= (QA+1)'(QUEUE_WORDS - 1);

      // reader view of the count, which sees a write one cycle late
      queue_we_seen <= queue_we;
      queue_left    <= queue_left + (QA+1)'(queue_we_seen) - (QA+1)'(issue_queue);
      queue_ready   <= issue_queue ? (queue_we_seen ? queue_left != '0 : queue_left != (QA+1)'(1))
                                   : queue_we_seen || queue_left != '0;
      if (accept && half_valid && !frame_start && queue_full)
        overflow <= 1'b1;
`ifndef SYNTHESIS
      if (accept && half_valid && !frame_start && queue_full)
        $fatal(1, "framer: sample queue overflow");
      if (frame_start && pending && !read_start)
        $fatal(1, "framer: frame started before the previous one was read");
`endif
    end
  end

  ram_sdp #(
    .WIDTH (WORD_BITS),
    .DEPTH (QUEUE_WORDS)
  ) u_queue (
    .wr_clk  (clk),
    .wr_en   (queue_we),
    .wr_addr (queue_wr_addr),
    .wr_data ({adc_x[1], adc_x[0], half_data}),
    .rd_clk  (clk),
    .rd_en   (issue_queue),
    .rd_addr (queue_rd_addr),
    .rd_data (queue_rd_data)
  );

  // peak fill in samples, the half word included, a cycle late
  logic [15:0] fill;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fill      <= '0;
      peak_fill <= '0;
    end else begin
      fill <= 16'(queue_count) * 16'd4 + (half_valid ? 16'd2 : 16'd0);
      if (fill > peak_fill)
        peak_fill <= fill;
    end

  // reader
  logic count_before_end;
  logic count_at_end;
  logic count_stepped;
  logic new_end;
  logic replay_end;

  // The last new word is found from compares registered a cycle earlier and whether the
  // count has moved since, so no counter compare sits in front of read_done.
  assign new_end = count_stepped ? count_before_end : count_at_end;

  assign read_start  = read_idle && pending;
  assign issue_store = read_start || read_replay;
  assign take        = flush ? pad_turn : queue_ready || queue_we_seen;
  assign issue_queue = read_new && !flush && (queue_ready || queue_we_seen);
  assign issue       = issue_store || (read_new && take);
  assign read_done   = read_new && take && new_end;

  // Padding goes out at the ADC pace of one word every second cycle, never faster than the
  // samples it stands for, so the cut frame completes no earlier than a whole one would and
  // the band-sample read schedule downstream keeps its margins.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)     pad_turn <= 1'b0;
    else if (flush) pad_turn <= !pad_turn;
    else            pad_turn <= 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_idle        <= 1'b1;
      read_replay      <= 1'b0;
      read_new         <= 1'b0;
      read_count       <= '0;
      flush            <= 1'b0;
      replay_end       <= 1'b0;
      count_before_end <= 1'b0;
      count_at_end     <= 1'b0;
      count_stepped    <= 1'b0;
    end else begin
      read_idle   <= (read_idle && !pending) || read_done;
      read_replay <= read_start || (read_replay && !replay_end);
      read_new    <= (read_replay && replay_end) || (read_new && !read_done);

      // the count is zero in idle, so a start loads one by the same increment
      if (issue)
        read_count <= ((read_replay && replay_end) || (read_new && new_end)) ? '0 : read_count + 1'b1;

      replay_end       <= read_replay && read_count == OUT_BITS'(OVERLAP_WORDS - 2);
      count_before_end <= read_count == OUT_BITS'(NEW_WORDS - 2);
      count_at_end     <= read_count == OUT_BITS'(NEW_WORDS - 1);
      count_stepped    <= read_new && take;

      // a capture restart pads the frame in progress with zeros so that every frame stays whole
      if (read_done)
        flush <= 1'b0;
      if (resync && ((!read_idle && !read_done) || read_start))
        flush <= 1'b1;
    end
  end

  // overlap store
  logic [SA-1:0]        store_rd_addr;
  logic [WORD_BITS-1:0] store_rd_data;
  logic                 store_we;
  logic [SA-1:0]        store_wr_addr;

  assign store_rd_addr = SA'(read_count);

  ram_sdp #(
    .WIDTH (WORD_BITS),
    .DEPTH (OVERLAP_WORDS)
  ) u_store (
    .wr_clk  (clk),
    .wr_en   (store_we),
    .wr_addr (store_wr_addr),
    .wr_data ({x[3], x[2], x[1], x[0]}),
    .rd_clk  (clk),
    .rd_en   (issue_store),
    .rd_addr (store_rd_addr),
    .rd_data (store_rd_data)
  );

  // output pipeline: issue, ram register, data register, output register
  logic [1:0]           pipe_valid;
  logic [1:0]           pipe_first;
  logic [1:0]           pipe_replay;
  logic [1:0]           pipe_zero;
  logic [1:0]           pipe_store;
  logic [SA-1:0]        pipe_addr [2];
  frame_tag_t           frame_tag;
  logic                 frame_take;
  logic                 out_take;
  logic [WORD_BITS-1:0] store_q;
  logic [WORD_BITS-1:0] queue_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_first <= '0;
      frame_take <= 1'b0;
      out_take   <= 1'b0;
      valid      <= 1'b0;
      first      <= 1'b0;
      spoil      <= 1'b0;
      store_we   <= 1'b0;
    end else begin
      pipe_valid <= {pipe_valid[0], issue};
      pipe_first <= {pipe_first[0], read_start};
      frame_take <= read_start;
      out_take   <= pipe_first[0];
      valid      <= pipe_valid[1];
      first      <= pipe_first[1];
      spoil      <= pipe_valid[1] && pipe_zero[1];
      store_we   <= pipe_valid[1] && pipe_store[1];
    end
  end

  always_ff @(posedge clk) begin
    pipe_replay <= {pipe_replay[0], issue_store};
    pipe_zero   <= {pipe_zero[0], flush && !issue_store};
    pipe_store  <= {pipe_store[0], read_new && read_count >= OUT_BITS'(STORE_FROM)};
    pipe_addr   <= '{SA'(read_count - OUT_BITS'(STORE_FROM)), pipe_addr[0]};

    if (frame_take)
      frame_tag <= pending_tag;

    store_q <= store_rd_data;
    queue_q <= queue_rd_data;

    for (int i = 0; i < 4; i++) begin
      if (pipe_zero[1])
        x[i] <= '0;
      else if (pipe_replay[1])
        x[i] <= store_q[i*ADC_BITS +: ADC_BITS];
      else
        x[i] <= queue_q[i*ADC_BITS +: ADC_BITS];
    end

    store_wr_addr <= pipe_addr[1];

    if (out_take)
      tag <= frame_tag;
  end

endmodule
