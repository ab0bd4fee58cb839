module rec_dma #(
  parameter int REGION_LOG2 = 22
) (
  // record fifo write side
  input  logic        clk_trig,
  input  logic        rst_rec_trig_n,
  input  logic        rec_valid,
  input  logic [1:0]  rec_kind,
  input  logic [31:0] rec_data,
  output logic        rec_ready,

  input  logic        clk_mem,
  input  logic        rst_mem_n,
  input  logic        rec_group_reset,
  input  logic        variant_narrow,

  // memory port
  output logic        mem_cmd_valid,
  input  logic        mem_cmd_ready,
  output logic        mem_cmd_write,
  output logic [23:0] mem_cmd_addr,
  output logic [8:0]  mem_cmd_len,
  input  logic        mem_wr_pop,
  output logic [31:0] mem_wr_data,
  input  logic        mem_rd_valid,
  input  logic [31:0] mem_rd_data,
  input  logic        mem_ready,

  // core side
  output logic [15:0] rec_frozen,
  output logic        rec_close,
  output logic        hist_rd_en,
  output logic [3:0]  hist_rd_band,
  output logic [11:0] hist_rd_ptr,
  input  logic [31:0] hist_rd_data,

  // record registers
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic [1:0]  reg_status,

  // readout request
  input  logic        rdo_start,
  input  logic [31:0] rdo_record,
  input  logic [31:0] rdo_first,
  input  logic [31:0] rdo_packets,
  input  logic [31:0] rdo_context [9],

  // record closed event
  output logic        closed_valid,
  output logic [31:0] closed_record,
  output logic [3:0]  closed_band,
  output logic [1:0]  closed_flags,
  output logic [63:0] closed_ts,

  // readout fifo read side
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  output logic        rdo_valid,
  output logic        rdo_desc,
  output logic [31:0] rdo_data,
  output logic [11:0] rdo_count,
  output logic        rdo_live,
  input  logic        rdo_pop
);

  localparam int REGIONS  = 4;
  localparam int LEN_BITS = REGION_LOG2 + 1;
  localparam logic [LEN_BITS-1:0] CAPACITY = LEN_BITS'((1 << REGION_LOG2) - 8);
  localparam int FLUSH_CYCLES = 63;

  // four regions fill the 24-bit word address, and every region starts a row
  initial begin
    if (REGION_LOG2 < 9 || REGION_LOG2 > 22)
      $fatal(1, "REGION_LOG2 must be 9 to 22");
  end

  localparam logic [1:0] KIND_SAMPLE = 2'd0;
  localparam logic [1:0] KIND_START  = 2'd1;
  localparam logic [1:0] KIND_END    = 2'd2;

  typedef enum logic [1:0] {REGION_FREE, REGION_WRITING, REGION_CLOSED} region_state_t;

  // region table
  // No reset: the table, the frozen flags and the close toggle change only by a record,
  // a release or configuration, so a memory reset cannot lose a held record.
  /* verilator lint_off PROCASSINIT */
  region_state_t       region_state     [REGIONS] = '{default: REGION_FREE};
  logic [31:0]         region_record    [REGIONS] = '{default: '0};
  logic [63:0]         region_ts        [REGIONS] = '{default: '0};
  logic [15:0]         region_mask      [REGIONS] = '{default: '0};
  logic [3:0]          region_band      [REGIONS] = '{default: '0};
  logic [7:0]          region_epoch     [REGIONS] = '{default: '0};
  logic [12:0]         region_pretrig   [REGIONS] = '{default: '0};
  logic [11:0]         region_last      [REGIONS] = '{default: '0};
  logic [LEN_BITS-1:0] region_length    [REGIONS] = '{default: '0};
  logic                region_truncated [REGIONS] = '{default: 1'b0};
  logic                region_error     [REGIONS] = '{default: 1'b0};

  logic [15:0] frozen = '0;
  logic        close_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign rec_frozen = frozen;
  assign rec_close  = close_toggle;

  // record fifo
  logic        capture_hold;
  logic [33:0] rec_head, rec_next;
  logic        rec_head_valid, rec_advance, rec_live, rec_pop;
  logic [11:0] rec_free, rec_count;
  logic        unused_live;

  cdc_fifo_ebr #(.WIDTH(34), .DEPTH(2048)) u_rec_fifo (
    .wr_clk(clk_trig), .wr_rst_n(rst_rec_trig_n), .wr_en(rec_valid), .wr_data({rec_kind, rec_data}),
    .wr_live(unused_live), .wr_free(rec_free),
    .rd_clk(clk_mem), .rd_rst_n(rst_mem_n && !capture_hold), .rd_en(rec_pop),
    .rd_data(rec_head), .rd_valid(rec_head_valid), .rd_advance(rec_advance), .rd_next(rec_next),
    .rd_count(rec_count), .rd_live(rec_live)
  );

  // Ready is registered for the core boundary, so it is a cycle older than the free count. At
  // most one entry is written per cycle, so 17 here leaves the room that 16 left unregistered.
  always_ff @(posedge clk_trig or negedge rst_rec_trig_n)
    if (!rst_rec_trig_n) rec_ready <= 1'b0;
    else                 rec_ready <= rec_free >= 12'd17;

  logic [1:0]  head_kind;
  logic [31:0] head_word;
  assign head_kind = rec_head[33:32];
  assign head_word = rec_head[31:0];

  // capture channel
  typedef enum logic [3:0] {
    CAP_RECOVER, CAP_IDLE, CAP_START, CAP_TAKE, CAP_OPEN, CAP_CUT, CAP_DISCARD, CAP_DROP,
    CAP_HEADER, CAP_HEADER_DATA
  } capture_state_t;

  capture_state_t      cap_state;
  logic [2:0]          start_index;
  logic [31:0]         start_record;
  logic [7:0]          start_epoch;
  logic [3:0]          start_band;
  logic [15:0]         start_mask;
  logic [11:0]         start_last;
  logic [12:0]         start_pretrig;
  logic [31:0]         start_ts_hi;
  logic [31:0]         start_ts_low;
  logic [1:0]          region;
  logic [LEN_BITS-1:0] committed;
  logic [11:0]         words_issued, words_popped, pending_words;
  logic                words_owed;
  logic                cap_took;
  logic [8:0]          cap_took_len;
  logic [3:0]          header_left;
  logic                header_idle, header_last, header_take, header_taken;
  logic [2:0]          header_fetch;
  logic                end_seen, end_early, discarded;
  logic [5:0]          flush_timer;
  logic [11:0]         uncommitted_last;
  logic                cap_cmd_req, cap_cmd_take;
  logic [23:0]         cap_cmd_addr;
  logic [8:0]          cap_cmd_len;
  logic                cap_cmd_header;
  logic                cap_req_q, cap_header_q, cap_taken_q;
  logic [23:0]         cap_addr_q;
  logic [8:0]          cap_len_q;
  logic                cap_pop;
  logic                closing_cut;
  logic                taking;
  logic                hold_next;

  logic        open_region, count_sample, mark_flags, close_region, drop_close, release_write;

  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) words_owed <= 1'b0;
    else            words_owed <= words_issued != words_popped;

  // free and open regions, a cycle behind the table and without a reset like the table
  // The free pick is registered to keep the table out of the open decision and out of its
  // own enables. An open moves the capture channel out of CAP_TAKE at once, and the next open
  // needs a close and five more start entries, so the region opened is never picked twice.
  // A region freed by a release is picked a cycle later, as if the write had come a cycle later.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] free_region = '0;
  logic       free_found = 1'b1;
  logic [1:0] writing_region = '0;
  logic       writing_found = 1'b0;
  logic [3:0] writing_pick = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_mem) begin
    free_found     <= 1'b0;
    free_region    <= '0;
    writing_found  <= 1'b0;
    writing_region <= '0;
    writing_pick   <= '0;
    for (int r = REGIONS - 1; r >= 0; r--) begin
      if (region_state[r] == REGION_FREE) begin
        free_found  <= 1'b1;
        free_region <= 2'(r);
      end
      if (region_state[r] == REGION_WRITING) begin
        writing_found  <= 1'b1;
        writing_region <= 2'(r);
        writing_pick   <= 4'(1 << r);
      end
    end
  end

  // burst sizing
  // Registered in four steps after the counts, which follow a command by two cycles and
  // are compared a cycle later, so a command and every decision on the owed words wait
  // seven cycles after a command or a record start.
  logic [23:0]         write_addr;
  logic [LEN_BITS-1:0] region_left;
  logic [9:0]          row_left;
  logic [8:0]          burst_max;
  logic [11:0]         uncommitted;
  logic [2:0]          cap_settle;
  logic                burst_full, burst_flush;

  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      write_addr  <= '0;
      region_left <= '0;
      row_left    <= '0;
      uncommitted <= '0;
      burst_max   <= '0;
      burst_full  <= 1'b0;
      cap_settle  <= '0;
    end else begin
      write_addr  <= ((24'(region) << REGION_LOG2) | 24'd8) + 24'(committed);
      region_left <= CAPACITY - committed;
      // During a burst the fifo count falls a cycle before the owed count does, so the
      // difference is held at 0, where it would otherwise wrap to a full fifo.
      uncommitted <= rec_count > pending_words ? rec_count - pending_words : '0;
      row_left    <= 10'd512 - 10'(write_addr[8:0]);
      burst_max   <= 9'd256;
      if (row_left < 10'd256 && LEN_BITS'(row_left) <= region_left) burst_max <= 9'(row_left);
      else if (region_left < LEN_BITS'(256) && region_left < LEN_BITS'(row_left)) burst_max <= 9'(region_left);
      burst_full  <= burst_max != 0 && uncommitted >= 12'(burst_max);
      if (cap_taken_q || open_region) cap_settle <= 3'd6;
      else if (cap_settle != 0)        cap_settle <= cap_settle - 1'b1;
    end

  logic cap_quiet;
  assign cap_quiet = cap_settle == 0 && !cap_taken_q;

  assign burst_flush = burst_max != 0 && !words_owed && uncommitted != 0 && flush_timer == 6'(FLUSH_CYCLES);

  // fifo pops, by the capture channel itself or by the controller during a burst
  // The capture channel's own pop is registered and takes the head a cycle after the
  // decision, so the head is not used again in that cycle.
  logic burst_pop, sample_pop, cap_pop_q, head_fresh;
  assign burst_pop  = mem_wr_pop && header_idle;
  assign sample_pop = burst_pop && rec_head_valid && head_kind == KIND_SAMPLE;
  assign rec_pop    = cap_pop_q || burst_pop;
  assign head_fresh = rec_head_valid && !cap_pop_q;

  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) cap_pop_q <= 1'b0;
    else            cap_pop_q <= cap_pop;

  always_comb begin
    cap_pop = 1'b0;
    if (head_fresh)
      case (cap_state)
        CAP_IDLE, CAP_START, CAP_DISCARD, CAP_DROP: cap_pop = 1'b1;
        CAP_OPEN: cap_pop = !words_owed && cap_quiet && head_kind == KIND_END;
        default: ;
      endcase
  end

  always_comb begin
    cap_cmd_req    = 1'b0;
    cap_cmd_header = 1'b0;
    cap_cmd_addr   = write_addr;
    cap_cmd_len    = burst_max;
    if (cap_state == CAP_OPEN && !end_seen && cap_quiet && (burst_full || burst_flush) &&
        (words_owed || (head_fresh && head_kind == KIND_SAMPLE))) begin
      cap_cmd_req = 1'b1;
      if (!burst_full && uncommitted < 12'(burst_max)) cap_cmd_len = 9'(uncommitted);
    end
    if (cap_state == CAP_HEADER && !words_owed && !header_taken) begin
      cap_cmd_req    = 1'b1;
      cap_cmd_header = 1'b1;
      cap_cmd_addr   = 24'(region) << REGION_LOG2;
      cap_cmd_len    = 9'd8;
    end
  end

  // entry of the open region
  // Copied a cycle behind region and the table, so the header and the close select no table
  // entry. Region changes at an open or in recovery, at least two cycles ahead of the header
  // command, and the fields a header reads are written at least three cycles ahead of it.
  /* verilator lint_off PROCASSINIT */
  logic [31:0]         entry_record = '0;
  logic [63:0]         entry_ts = '0;
  logic [15:0]         entry_mask = '0;
  logic [3:0]          entry_band = '0;
  logic [7:0]          entry_epoch = '0;
  logic [12:0]         entry_pretrig = '0;
  logic [LEN_BITS-1:0] entry_length = '0;
  logic                entry_truncated = 1'b0;
  logic                entry_error = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_mem) begin
    entry_record    <= region_record[region];
    entry_ts        <= region_ts[region];
    entry_mask      <= region_mask[region];
    entry_band      <= region_band[region];
    entry_epoch     <= region_epoch[region];
    entry_pretrig   <= region_pretrig[region];
    entry_length    <= region_length[region];
    entry_truncated <= region_truncated[region];
    entry_error     <= region_error[region];
  end

  // header words
  logic [31:0] header_word, header_next, write_word;

  always_comb
    case (header_fetch)
      3'd1: header_word = entry_record;
      3'd2: header_word = entry_ts[63:32];
      3'd3: header_word = entry_ts[31:0];
      3'd4: header_word = {entry_mask, 16'd0};
      3'd5: header_word = 32'(entry_pretrig);
      3'd6: header_word = 32'(entry_length);
      default: header_word = {8'd0, entry_epoch, 16'd0};
    endcase

  // records dropped and the last close
  logic [7:0]  dropped;
  logic [31:0] last_closed;
  logic        release_refused;

  // capture state
  // The start fields hold through a reset, because the table takes them a cycle after the
  // open, which a reset may follow.
  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      cap_state         <= CAP_RECOVER;
      capture_hold      <= 1'b1;
      start_index       <= '0;
      region            <= '0;
      committed         <= '0;
      cap_took          <= 1'b0;
      cap_took_len      <= '0;
      words_issued      <= '0;
      words_popped      <= '0;
      pending_words     <= '0;
      header_left       <= 4'd8;
      header_idle       <= 1'b1;
      header_last       <= 1'b0;
      header_taken      <= 1'b0;
      end_seen          <= 1'b0;
      end_early         <= 1'b0;
      discarded         <= 1'b0;
      closing_cut       <= 1'b0;
      taking            <= 1'b0;
      flush_timer       <= '0;
      uncommitted_last  <= '0;
      dropped           <= '0;
      last_closed       <= '0;
      closed_valid      <= 1'b0;
      closed_record     <= '0;
      closed_band       <= '0;
      closed_flags      <= '0;
      closed_ts         <= '0;
    end else begin
      closed_valid <= 1'b0;
      taking       <= 1'b0;

      // fifo read side leaves reset only after a truncated close
      capture_hold <= hold_next;

      // tail flush timer
      uncommitted_last <= uncommitted;
      if (uncommitted == 0 || uncommitted != uncommitted_last || cap_cmd_take) flush_timer <= '0;
      else if (flush_timer != 6'(FLUSH_CYCLES)) flush_timer <= flush_timer + 1'b1;

      // words still owed to the controller, counted a cycle after the command
      cap_took     <= cap_cmd_take && !cap_header_q;
      cap_took_len <= cap_len_q;
      if (cap_took)  words_issued <= words_issued + 12'(cap_took_len);
      if (burst_pop) words_popped <= words_popped + 1'b1;
      pending_words <= words_issued - words_popped;

      if (cap_took) committed <= committed + LEN_BITS'(cap_took_len);

      if (burst_pop && rec_head_valid && head_kind == KIND_END && !capture_hold) begin
        end_seen  <= 1'b1;
        end_early <= head_word[0];
      end

      // header pops
      // The arbiter's take reaches only header_idle. The capture state follows a cycle later
      // on header_taken, and header_left is reloaded while idle, so neither waits on the take.
      header_taken <= header_take;
      if (header_idle) begin
        header_left <= 4'd8;
      end else if (mem_wr_pop) begin
        header_left <= header_left - 1'b1;
        header_last <= header_left == 4'd2;
      end
      if (header_take) header_idle <= 1'b0;
      else if (close_region) header_idle <= 1'b1;

      case (cap_state)
        CAP_RECOVER:
          if (writing_found) begin
            region      <= writing_region;
            closing_cut <= 1'b1;
            cap_state   <= CAP_HEADER;
          end else begin
            cap_state <= CAP_IDLE;
          end

        CAP_IDLE:
          if (head_fresh && head_kind == KIND_START) begin
            start_record <= head_word;
            start_index  <= 3'd1;
            cap_state    <= CAP_START;
          end

        CAP_START:
          if (rec_group_reset) begin
            cap_state <= CAP_IDLE;
          end else if (head_fresh) begin
            start_index <= start_index + 1'b1;
            case (start_index)
              3'd1: begin
                start_epoch <= head_word[31:24];
                start_band  <= head_word[19:16];
                start_mask  <= head_word[15:0];
              end
              3'd2: begin
                start_last    <= head_word[27:16];
                start_pretrig <= head_word[12:0];
              end
              3'd3: start_ts_hi <= head_word;
              default: begin
                start_ts_low <= head_word;
                taking       <= 1'b1;
                cap_state    <= CAP_TAKE;
              end
            endcase
          end

        // the region is taken a cycle after the last start entry, to keep the free pick
        // out of the entry decode
        CAP_TAKE:
          if (rec_group_reset) begin
            cap_state <= CAP_IDLE;
          end else if (free_found) begin
            region      <= free_region;
            committed   <= '0;
            end_seen    <= 1'b0;
            end_early   <= 1'b0;
            discarded   <= 1'b0;
            closing_cut <= 1'b0;
            cap_state   <= CAP_OPEN;
          end else begin
            if (dropped != 8'hFF) dropped <= dropped + 1'b1;
            cap_state <= CAP_DROP;
          end

        CAP_OPEN:
          if (rec_group_reset) begin
            closing_cut <= 1'b1;
            cap_state   <= CAP_CUT;
          end else if (end_seen && !words_owed) begin
            cap_state <= CAP_HEADER;
          end else if (cap_pop) begin
            end_early <= head_word[0];
            cap_state <= CAP_HEADER;
          end else if (region_left == 0 && !words_owed && cap_quiet) begin
            cap_state <= CAP_DISCARD;
          end

        // The controller still pops the words of bursts already issued. A burst requested in
        // the cycle of the cut can still be taken in the first cycle here, so the header waits
        // while it is offered.
        CAP_CUT:
          if (!words_owed && cap_quiet && !(cap_req_q && !cap_taken_q)) cap_state <= CAP_HEADER;

        CAP_DISCARD:
          if (rec_group_reset) begin
            closing_cut <= 1'b1;
            cap_state   <= CAP_CUT;
          end else if (head_fresh) begin
            if (head_kind == KIND_END) begin
              end_early <= head_word[0];
              cap_state <= CAP_HEADER;
            end else begin
              discarded <= 1'b1;
            end
          end

        // a dropped record still ends with a close toggle, which the packer waits for
        CAP_DROP:
          if (rec_group_reset || (head_fresh && head_kind == KIND_END)) cap_state <= CAP_IDLE;

        CAP_HEADER:
          if (header_taken) cap_state <= CAP_HEADER_DATA;

        CAP_HEADER_DATA:
          if (close_region) begin
            last_closed   <= entry_record;
            closed_valid  <= 1'b1;
            closed_record <= entry_record;
            closed_band   <= entry_band;
            closed_flags  <= {entry_error, entry_truncated};
            closed_ts     <= entry_ts;
            closing_cut   <= 1'b0;
            cap_state     <= CAP_IDLE;
          end

        default: cap_state <= CAP_IDLE;
      endcase
    end

  assign hold_next = rec_group_reset || cap_state inside {CAP_RECOVER, CAP_CUT} ||
                     (closing_cut && cap_state inside {CAP_HEADER, CAP_HEADER_DATA});

  // table updates
  assign open_region   = taking && !rec_group_reset && free_found;
  assign count_sample  = rst_mem_n && sample_pop && !capture_hold && cap_state inside {CAP_OPEN, CAP_CUT};
  assign header_take   = cap_cmd_take && cap_header_q;
  assign mark_flags    = header_take;
  assign close_region  = header_last && mem_wr_pop;
  assign drop_close    = cap_state == CAP_DROP && !rec_group_reset && head_fresh && head_kind == KIND_END;
  assign release_write = reg_req && reg_we && reg_addr == 6'd0;

  // release, matched in the cycle of the write and applied in the next
  // The frozen flags, the region states and REC_STATUS bit 18 all change two cycles after the
  // strobe. A region that is closed in the write cycle can only be freed, and its mask does not
  // change while it is closed, so the match still holds when it is applied. No reset, like the
  // table, so a release that was strobed is never lost.
  /* verilator lint_off PROCASSINIT */
  logic [REGIONS-1:0] release_hit = '0;
  logic [REGIONS-1:0] refuse_hit = '0;
  logic               release_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [15:0]        release_clear;

  always_ff @(posedge clk_mem) begin
    release_seen <= release_write;
    for (int r = 0; r < REGIONS; r++) begin
      release_hit[r] <= release_write && region_state[r] == REGION_CLOSED &&
                        (region_mask[r] & reg_wdata[15:0]) != 0;
      refuse_hit[r]  <= release_write && writing_pick[r] && (region_mask[r] & reg_wdata[15:0]) != 0;
    end
  end

  always_comb begin
    release_clear = '0;
    for (int r = 0; r < REGIONS; r++)
      if (release_hit[r]) release_clear |= region_mask[r];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk_mem) begin
    if (open_region && region_state[free_region] != REGION_FREE)
      $fatal(1, "rec_dma: region %0d opened while not free", free_region);
    if (taking != (cap_state == CAP_TAKE))
      $fatal(1, "rec_dma: taking flag %0d in capture state %0d", taking, cap_state);
    if (header_take && cap_state != CAP_HEADER)
      $fatal(1, "rec_dma: header command taken in capture state %0d", cap_state);
    if (close_region && cap_state != CAP_HEADER_DATA)
      $fatal(1, "rec_dma: last header word popped in capture state %0d", cap_state);
    if ((mark_flags || (mem_wr_pop && !header_idle)) &&
        {entry_record, entry_ts, entry_mask, entry_epoch, entry_pretrig, entry_length} !=
        {region_record[region], region_ts[region], region_mask[region], region_epoch[region],
         region_pretrig[region], region_length[region]})
      $fatal(1, "rec_dma: header of region %0d read ahead of its entry copy", region);
    if (close_region &&
        {entry_record, entry_ts, entry_band, entry_truncated, entry_error} !=
        {region_record[region], region_ts[region], region_band[region], region_truncated[region],
         region_error[region]})
      $fatal(1, "rec_dma: close of region %0d read ahead of its entry copy", region);
  end
`endif

  // entry writes from registers
  // The open decision and the command take would reach field enables of the table, so the
  // fields of a new entry are written a cycle after its state, the length a cycle after each
  // sample from a counter of its own, and the flags a cycle after the header command, whose
  // first word the controller pops three cycles after the take at the earliest. In that cycle
  // only the record registers can read the entry, and they show its state ahead of its fields.
  /* verilator lint_off PROCASSINIT */
  logic                open_write = 1'b0;
  logic                length_write = 1'b0;
  logic                flags_write = 1'b0;
  logic [1:0]          open_slot = '0;
  logic [1:0]          length_slot = '0;
  logic [1:0]          flags_slot = '0;
  logic                flag_truncated = 1'b0;
  logic                flag_error = 1'b0;
  logic [LEN_BITS-1:0] record_length = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_mem) begin
    open_write     <= open_region;
    length_write   <= count_sample;
    length_slot    <= region;
    flags_write    <= mark_flags;
    flags_slot     <= region;
    flag_truncated <= closing_cut || end_early || discarded;
    flag_error     <= closing_cut;
    if (open_region) begin
      open_slot     <= free_region;
      record_length <= '0;
    end else if (count_sample) begin
      record_length <= record_length + 1'b1;
    end
  end

  // write data
  // The data output registers of the i/o cells sit far from the DMA, so they load write_word
  // with no logic between. Between headers it follows every load and clear of the record
  // fifo's head, which does not move during a header, because the record's end entry is the
  // last in the fifo until the close. Header words are fetched from the table a pop ahead
  // into header_next, and word 0 takes the flags from the registers that write them.
  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      header_next  <= '0;
      header_fetch <= 3'd1;
      write_word   <= '0;
    end else begin
      if (header_idle || mem_wr_pop) header_next <= header_word;

      if (header_idle)     header_fetch <= mark_flags ? 3'd2 : 3'd1;
      else if (mem_wr_pop) header_fetch <= header_fetch + 1'b1;

      // the fifo head is cleared as its read side enters reset
      if (!header_idle && mem_wr_pop)  write_word <= header_next;
      else if (!header_idle)           write_word <= {8'd1, 22'd0, flag_error, flag_truncated};
      else if (hold_next || !rec_live) write_word <= '0;
      else if (rec_advance)            write_word <= rec_next[31:0];
    end

  assign mem_wr_data = write_word;

  // A start takes only bands that are not frozen and a release clears only bands of
  // closed records, so the two never touch the same flag.
  always_ff @(posedge clk_mem) begin
    if (open_region) region_state[free_region] <= REGION_WRITING;

    if (open_write) begin
      region_record[open_slot]    <= start_record;
      region_ts[open_slot]        <= {start_ts_hi, start_ts_low};
      region_mask[open_slot]      <= start_mask;
      region_band[open_slot]      <= start_band;
      region_epoch[open_slot]     <= start_epoch;
      region_pretrig[open_slot]   <= start_pretrig;
      region_last[open_slot]      <= start_last;
      region_length[open_slot]    <= '0;
      region_truncated[open_slot] <= 1'b0;
      region_error[open_slot]     <= 1'b0;
    end

    if (length_write) region_length[length_slot] <= record_length;

    if (flags_write) begin
      region_truncated[flags_slot] <= flag_truncated;
      region_error[flags_slot]     <= flag_error;
    end

    if (close_region) region_state[region] <= REGION_CLOSED;
    if (close_region || drop_close) close_toggle <= !close_toggle;

    for (int r = 0; r < REGIONS; r++)
      if (release_hit[r]) region_state[r] <= REGION_FREE;

    frozen <= (frozen | (open_region ? start_mask : 16'd0)) & ~release_clear;
  end

  // readout engine
  logic        rdo_cmd_req, rdo_cmd_take;
  logic [23:0] rdo_cmd_addr;
  logic [8:0]  rdo_cmd_len;
  logic        out_wr_en;
  logic [32:0] out_wr_data;
  logic        out_live;
  logic [11:0] out_free;

  rec_readout #(.REGION_LOG2(REGION_LOG2)) u_readout (
    .clk_mem, .rst_mem_n, .variant_narrow,
    .rdo_start, .rdo_record, .rdo_first, .rdo_packets, .rdo_context,
    .region_closed({region_state[3] == REGION_CLOSED, region_state[2] == REGION_CLOSED,
                    region_state[1] == REGION_CLOSED, region_state[0] == REGION_CLOSED}),
    .region_record, .region_ts, .region_mask, .region_band, .region_epoch, .region_pretrig,
    .region_last, .region_length, .region_truncated, .region_error,
    .cmd_req(rdo_cmd_req), .cmd_take(rdo_cmd_take), .cmd_addr(rdo_cmd_addr), .cmd_len(rdo_cmd_len),
    .mem_rd_valid, .mem_rd_data,
    .hist_rd_en, .hist_rd_band, .hist_rd_ptr, .hist_rd_data,
    .out_live, .out_free, .out_wr_en, .out_wr_data
  );

  // readout fifo
  logic [32:0] out_head, unused_out_next;
  logic        unused_out_advance;

  cdc_fifo_ebr #(.WIDTH(33), .DEPTH(2048)) u_out_fifo (
    .wr_clk(clk_mem), .wr_rst_n(rst_mem_n), .wr_en(out_wr_en), .wr_data(out_wr_data),
    .wr_live(out_live), .wr_free(out_free),
    .rd_clk(clk_tx), .rd_rst_n(rst_tx_n), .rd_en(rdo_pop),
    .rd_data(out_head), .rd_valid(rdo_valid), .rd_advance(unused_out_advance), .rd_next(unused_out_next),
    .rd_count(rdo_count), .rd_live(rdo_live)
  );

  assign rdo_desc = out_head[32];
  assign rdo_data = out_head[31:0];

  // command requests
  // Both requests are registered before the arbiter. A request taken in the last cycle is
  // not offered again, because its source has not yet seen the take.
  logic        rdo_req_q, rdo_taken_q, fifo_urgent;
  logic [23:0] rdo_addr_q;
  logic [8:0]  rdo_len_q;
  logic        cmd_free, last_was_read, cap_offer, rdo_offer, capture_first;

  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      cap_req_q    <= 1'b0;
      cap_header_q <= 1'b0;
      cap_addr_q   <= '0;
      cap_len_q    <= '0;
      rdo_req_q    <= 1'b0;
      rdo_addr_q   <= '0;
      rdo_len_q    <= '0;
      cap_taken_q  <= 1'b0;
      rdo_taken_q  <= 1'b0;
      fifo_urgent  <= 1'b0;
    end else begin
      cap_req_q    <= cap_cmd_req;
      cap_header_q <= cap_cmd_header;
      cap_addr_q   <= cap_cmd_addr;
      cap_len_q    <= cap_cmd_len;
      rdo_req_q    <= rdo_cmd_req;
      rdo_addr_q   <= rdo_cmd_addr;
      rdo_len_q    <= rdo_cmd_len;
      cap_taken_q  <= cap_cmd_take;
      rdo_taken_q  <= rdo_cmd_take;
      fifo_urgent  <= rec_count >= 12'd1024;
    end

  // command register
  // Capture goes first while the record fifo is past half full, otherwise the two
  // alternate. A command is loaded only into an empty register, a cycle after the last
  // one was taken, so the controller's ready reaches no arbitration logic.
  assign cmd_free      = !mem_cmd_valid;
  assign cap_offer     = cap_req_q && !cap_taken_q;
  assign rdo_offer     = rdo_req_q && !rdo_taken_q;
  assign capture_first = cap_offer && (!rdo_offer || !last_was_read || fifo_urgent);
  assign cap_cmd_take  = mem_ready && cmd_free && capture_first;
  assign rdo_cmd_take  = mem_ready && cmd_free && rdo_offer && !capture_first;

  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      mem_cmd_valid <= 1'b0;
      mem_cmd_write <= 1'b0;
      mem_cmd_addr  <= '0;
      mem_cmd_len   <= '0;
      last_was_read <= 1'b0;
    end else begin
      if (mem_cmd_ready) mem_cmd_valid <= 1'b0;
      if (cap_cmd_take) begin
        mem_cmd_valid <= 1'b1;
        mem_cmd_write <= 1'b1;
        mem_cmd_addr  <= cap_addr_q;
        mem_cmd_len   <= cap_len_q;
        last_was_read <= 1'b0;
      end else if (rdo_cmd_take) begin
        mem_cmd_valid <= 1'b1;
        mem_cmd_write <= 1'b0;
        mem_cmd_addr  <= rdo_addr_q;
        mem_cmd_len   <= rdo_len_q;
        last_was_read <= 1'b1;
      end
    end

  // registers
  logic [3:0] reg_index;
  logic       record_open;
  logic [31:0] open_record;

  assign reg_index   = reg_addr[5:2];
  assign record_open = writing_found;
  assign open_record = region_record[writing_region];

  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n)        release_refused <= 1'b0;
    else if (release_seen) release_refused <= refuse_hit != 0;

  always_comb begin
    reg_rdata  = '0;
    reg_status = 2'd0;
    case (reg_index)
      4'd0: ;
      4'd1: reg_rdata = {dropped, 5'd0, release_refused, 1'b0, record_open, frozen};
      4'd2: reg_rdata = last_closed;
      4'd3: reg_rdata = record_open ? open_record : '0;
      4'd4, 4'd5, 4'd6, 4'd7: reg_rdata = region_record[reg_index[1:0]];
      4'd8, 4'd9, 4'd10, 4'd11:
        reg_rdata = {region_mask[reg_index[1:0]], 8'd0, region_band[reg_index[1:0]],
                     region_error[reg_index[1:0]], region_truncated[reg_index[1:0]],
                     2'(region_state[reg_index[1:0]])};
      default: reg_rdata = 32'(region_length[reg_index[1:0]]);
    endcase
    if (reg_addr[1:0] != 2'd0 || (reg_we != (reg_index == 4'd0))) begin
      reg_rdata  = '0;
      reg_status = 2'd2;
    end
  end

  wire unused = &{unused_live, reg_wdata[31:16], rec_next[33:32], unused_out_advance, unused_out_next};

endmodule
