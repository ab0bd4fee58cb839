module record_packer
  import rtsa_pkg::*;
#(
  parameter bit NARROW = 1'b0
) (
  input  logic                  clk_trig,
  input  logic                  rst_trig_n,
  input  logic                  rst_rec_n,

  input  logic                  rec_start,
  input  logic [BAND_BITS-1:0]  rec_band,
  input  logic [31:0]           rec_number,
  input  logic [TS_BITS-1:0]    rec_ts,
  input  logic [23:0]           rec_length,
  output logic                  rec_busy,
  output logic                  hold,
  output logic [BAND_BITS-1:0]  hold_band,

  input  logic                  post_valid,
  input  logic                  post_first,
  input  logic                  post_last,
  input  iq_t                   post_iq,
  input  logic [12:0]           hist_fill,
  input  logic [11:0]           hist_ptr,
  input  logic [EPOCH_BITS-1:0] hist_epoch,

  input  logic [MAX_BANDS-1:0]  rec_frozen,
  input  logic                  rec_close,
  output logic [MAX_BANDS-1:0]  frozen,

  output logic                  rec_valid,
  output logic [1:0]            rec_kind,
  output logic [31:0]           rec_data,
  input  logic                  rec_ready
);

  localparam logic [1:0] KIND_SAMPLE = 2'd0;
  localparam logic [1:0] KIND_START  = 2'd1;
  localparam logic [1:0] KIND_END    = 2'd2;

  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);

  // crossings from clk_mem
  // The frozen flags come up as 1 from a trigger reset, so no writer runs until it has seen
  // the DMA's real flag.
  logic close_sync;

  for (genvar b = 0; b < MAX_BANDS; b++) begin : g_frozen
    sync_bit #(.RESET_VALUE(1'b1)) u_sync (.clk(clk_trig), .rst_n(rst_trig_n), .d(rec_frozen[b]), .q(frozen[b]));
  end

  sync_bit u_close (.clk(clk_trig), .rst_n(1'b1), .d(rec_close), .q(close_sync));

  // record state
  typedef enum logic [2:0] {OUT_IDLE, OUT_HEAD, OUT_DATA, OUT_END, OUT_CLOSE} out_state_t;

  out_state_t           out_state;
  logic [31:0]          number;
  logic [TS_BITS-1:0]   ts;
  logic [23:0]          length;
  logic [MAX_BANDS-1:0] mask;

  // A record-group reset keeps the group it served stopped for three cycles after the
  // reset, which stands for a frozen synchronizer set to 1 for that group alone. A DMA
  // freeze sent just before the reset then reaches the writer before it runs, and the
  // other groups keep their history.
  logic       busy;
  logic [2:0] settle;
  logic       served;

  always_ff @(posedge clk_trig or negedge rst_rec_n)
    if (!rst_rec_n) settle <= '1;
    else            settle <= settle >> 1;

  always_ff @(posedge clk_trig or negedge rst_trig_n)
    if (!rst_trig_n)
      served <= 1'b0;
    else if (settle == '0)
      served <= busy;

  always_ff @(posedge clk_trig or negedge rst_trig_n)
    if (!rst_trig_n)
      hold_band <= '0;
    else if (rec_start && !rec_busy)
      hold_band <= rec_band;

  assign hold     = busy || (settle != '0 && served);
  assign rec_busy = busy || settle != '0;

  always_ff @(posedge clk_trig) begin
    if (rec_start && !rec_busy) begin
      number <= rec_number;
      ts     <= rec_ts;
      length <= rec_length == '0 ? 24'd1 : rec_length;
      mask   <= NARROW ? MAX_BANDS'(4'hF) << {rec_band[BAND_BITS-1:2], 2'b00} : MAX_BANDS'(1) << rec_band;
    end
  end

  // post-trigger samples
  // A sample time is taken or refused at its first word, so a narrow record always holds
  // all four bands of every sample time it contains. rec_ready leaves room for the rest.
  logic                   collecting;
  logic                   step_open;
  logic                   early;
  logic                   snapped;
  logic [23:0]            steps;
  logic [12:0]            snap_fill;
  logic [11:0]            snap_ptr;
  logic [EPOCH_BITS-1:0]  snap_epoch;
  logic                   push;
  logic                   pop;
  logic [QUEUE_BITS:0]    queue_wr;
  logic [QUEUE_BITS:0]    queue_rd;
  logic [31:0]            queue [QUEUE_DEPTH];
  logic                   queue_empty;

  assign queue_empty = queue_wr == queue_rd;

  always_comb begin
    push = 1'b0;
    if (busy && collecting && post_valid)
      push = post_first ? rec_ready : step_open;
  end

  always_ff @(posedge clk_trig or negedge rst_rec_n)
    if (!rst_rec_n) begin
      collecting <= 1'b0;
      step_open  <= 1'b0;
      early      <= 1'b0;
      snapped    <= 1'b0;
      steps      <= '0;
      queue_wr   <= '0;
    end else if (rec_start && !rec_busy) begin
      collecting <= 1'b1;
      step_open  <= 1'b0;
      early      <= 1'b0;
      snapped    <= 1'b0;
      steps      <= '0;
    end else if (busy && collecting && post_valid) begin
      if (post_first) begin
        snapped   <= 1'b1;
        step_open <= rec_ready;
        if (rec_ready)
          steps <= steps + 1'b1;
        else begin
          collecting <= 1'b0;
          early      <= 1'b1;
        end
      end
      if (push) begin
        queue_wr <= queue_wr + 1'b1;
        if (post_last && (post_first ? steps + 1'b1 : steps) == length)
          collecting <= 1'b0;
      end
    end

  always_ff @(posedge clk_trig) begin
    if (busy && collecting && post_valid && post_first && !snapped) begin
      snap_fill  <= hist_fill;
      snap_ptr   <= hist_ptr;
      snap_epoch <= hist_epoch;
    end
    if (push)
      queue[queue_wr[QUEUE_BITS-1:0]] <= {post_iq.i, post_iq.q};
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk_trig)
    if (push && queue_wr - queue_rd == (QUEUE_BITS+1)'(QUEUE_DEPTH))
      $fatal(1, "record_packer: sample queue overflow");
`endif

  // start words
  logic [2:0]  head_index;
  logic [31:0] head_word;

  always_comb
    case (head_index)
      3'd0:    head_word = number;
      3'd1:    head_word = {snap_epoch, 4'd0, hold_band, mask};
      3'd2:    head_word = {4'd0, snap_ptr, 3'd0, snap_fill};
      3'd3:    head_word = ts[63:32];
      default: head_word = ts[31:0];
    endcase

  // stream output
  logic        close_seen;
  logic        head_sent;
  logic [23:0] sent;

  assign pop = out_state == OUT_DATA && rec_ready && !queue_empty;

  always_ff @(posedge clk_trig or negedge rst_rec_n)
    if (!rst_rec_n) begin
      out_state  <= OUT_IDLE;
      busy       <= 1'b0;
      head_index <= '0;
      head_sent  <= 1'b0;
      sent       <= '0;
      queue_rd   <= '0;
      rec_valid  <= 1'b0;
      rec_kind   <= KIND_SAMPLE;
      rec_data   <= '0;
    end else begin
      rec_valid <= 1'b0;
      if (rec_start && !rec_busy)
        busy <= 1'b1;
      case (out_state)
        OUT_IDLE:
          if (busy && snapped) begin
            head_index <= '0;
            sent       <= '0;
            out_state  <= OUT_HEAD;
          end
        OUT_HEAD:
          if (rec_ready) begin
            rec_valid  <= 1'b1;
            rec_kind   <= KIND_START;
            rec_data   <= head_word;
            head_sent  <= 1'b1;
            head_index <= head_index + 1'b1;
            if (head_index == 3'd4)
              out_state <= OUT_DATA;
          end
        OUT_DATA:
          if (pop) begin
            rec_valid <= 1'b1;
            rec_kind  <= KIND_SAMPLE;
            rec_data  <= queue[queue_rd[QUEUE_BITS-1:0]];
            queue_rd  <= queue_rd + 1'b1;
            sent      <= sent + 1'b1;
          end else if (!collecting && queue_empty) begin
            out_state <= OUT_END;
          end
        OUT_END:
          if (rec_ready) begin
            rec_valid <= 1'b1;
            rec_kind  <= KIND_END;
            rec_data  <= {sent, 7'd0, early};
            out_state <= OUT_CLOSE;
          end
        OUT_CLOSE:
          if (close_seen) begin
            busy      <= 1'b0;
            head_sent <= 1'b0;
            out_state <= OUT_IDLE;
          end
        default:
          out_state <= OUT_IDLE;
      endcase
    end

  // The close toggle is followed until the first start word is written. A truncated close
  // from the group reset can still be in its synchronizer when the packer leaves reset, and
  // it must not be taken for the close of the next record.
  logic close_mark;

  assign close_seen = close_sync != close_mark;

  always_ff @(posedge clk_trig)
    if (!head_sent || (out_state == OUT_CLOSE && close_seen))
      close_mark <= close_sync;

endmodule
