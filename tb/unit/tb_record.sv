module tb_record #(
  parameter bit NARROW = 1'b0
);

  import rtsa_pkg::*;
  import tb_pkg::*;

  localparam int BANDS       = NARROW ? 8 : 2;
  localparam int GROUP       = NARROW ? 4 : 1;
  localparam int GROUPS      = 2 * BANDS / GROUP;
  localparam int DEPTH       = NARROW ? 1024 : 4096;
  localparam int DECIM       = NARROW ? 32 : 8;
  localparam int WRITE_DELAY = 4;
  localparam int FRAME_STEPS = NARROW ? 12 : 48;
  localparam int MAX_STEPS   = 1 << 16;
  localparam int MAX_CYCLES  = 200000;
  localparam logic [63:0] TS0  = 64'h0000_0012_3456_0000;
  localparam logic [31:0] HIGH = 32'd5000;

  logic clk_trig = 1'b0;
  logic clk_mem  = 1'b0;
  always #8 clk_trig = ~clk_trig;
  always #3.75 clk_mem = ~clk_mem;

  logic rst_trig_n = 1'b0;
  logic rst_rec_n  = 1'b0;

  // trigger side as in rtsa_core
  band_cfg_t            cfg [MAX_BANDS];
  logic                 smp_valid [2];
  logic [BAND_BITS-1:0] smp_band  [2];
  iq_t                  smp_iq    [2];
  logic [MAG_BITS-1:0]  smp_mag   [2];
  logic [TS_BITS-1:0]   smp_ts    [2];
  frame_tag_t           smp_tag   [2];

  logic                 ev_valid [2];
  logic [BAND_BITS-1:0] ev_band  [2];
  logic [TS_BITS-1:0]   ev_ts    [2];

  logic                 trig_event;
  logic [BAND_BITS-1:0] trig_band;
  logic [TS_BITS-1:0]   trig_ts;
  logic [31:0]          trig_record;
  logic                 rec_start;
  logic [BAND_BITS-1:0] rec_band;
  logic                 rec_busy;
  logic [MAX_BANDS-1:0] frozen;
  logic [23:0]          rec_length = 24'd8;

  logic                 hold;
  logic [BAND_BITS-1:0] hold_band;
  logic                 post_valid, post_first, post_last;
  iq_t                  post_iq;
  logic [12:0]          hist_fill;
  logic [11:0]          hist_ptr;
  logic [7:0]           hist_epoch;

  logic                 rec_valid;
  logic [1:0]           rec_kind;
  logic [31:0]          rec_data;
  logic                 rec_ready = 1'b1;

  logic [MAX_BANDS-1:0] rec_frozen = '0;
  logic                 rec_close  = 1'b0;
  logic                 hist_rd_en = 1'b0;
  logic [BAND_BITS-1:0] hist_rd_band = '0;
  logic [11:0]          hist_rd_ptr = '0;
  logic [31:0]          hist_rd_data;

  for (genvar side = 0; side < 2; side++) begin : g_engine
    trigger_engine #(.NARROW(NARROW), .INPUT_INDEX(side)) u_engine (
      .clk        (clk_trig),
      .rst_n      (rst_trig_n),
      .restart    (1'b0),
      .cfg_even   (cfg),
      .cfg_odd    (cfg),
      .smp_valid  (smp_valid[side]),
      .smp_band   (smp_band[side]),
      .smp_mag    (smp_mag[side]),
      .smp_ts     (smp_ts[side]),
      .smp_tag    (smp_tag[side]),
      .ev_valid   (ev_valid[side]),
      .ev_band    (ev_band[side]),
      .ev_ts      (ev_ts[side]),
      .trig_epoch (),
      .ready      ()
    );
  end

  trigger_arbiter #(.NARROW(NARROW)) u_arbiter (
    .clk         (clk_trig),
    .rst_n       (rst_trig_n),
    .trig_width  (16'd4),
    .band_enable (1'b1),
    .a_valid     (ev_valid[0]),
    .a_band      (ev_band[0]),
    .a_ts        (ev_ts[0]),
    .b_valid     (ev_valid[1]),
    .b_band      (ev_band[1]),
    .b_ts        (ev_ts[1]),
    .x_valid     (1'b0),
    .x_band      ('0),
    .x_ts        ('0),
    .trig_out    (),
    .trig_event  (trig_event),
    .trig_band   (trig_band),
    .trig_source (),
    .trig_ts     (trig_ts),
    .rec_band    (rec_band),
    .trig_record (trig_record),
    .rec_busy    (rec_busy),
    .rec_frozen  (frozen),
    .rec_start   (rec_start),
    .trig_count  (),
    .last_ts     (),
    .last_band   (),
    .last_source ()
  );

  pretrigger #(.NARROW(NARROW)) u_pretrigger (
    .clk_trig     (clk_trig),
    .rst_trig_n   (rst_trig_n),
    .smp_valid    (smp_valid),
    .smp_band     (smp_band),
    .smp_iq       (smp_iq),
    .smp_tag      (smp_tag),
    .frozen       (frozen),
    .hold         (hold),
    .hold_band    (hold_band),
    .post_valid   (post_valid),
    .post_first   (post_first),
    .post_last    (post_last),
    .post_iq      (post_iq),
    .hist_fill    (hist_fill),
    .hist_ptr     (hist_ptr),
    .hist_epoch   (hist_epoch),
    .clk_mem      (clk_mem),
    .hist_rd_en   (hist_rd_en),
    .hist_rd_band (hist_rd_band),
    .hist_rd_ptr  (hist_rd_ptr),
    .hist_rd_data (hist_rd_data)
  );

  record_packer #(.NARROW(NARROW)) u_packer (
    .clk_trig   (clk_trig),
    .rst_trig_n (rst_trig_n),
    .rst_rec_n  (rst_rec_n),
    .rec_start  (rec_start),
    .rec_band   (rec_band),
    .rec_number (trig_record),
    .rec_ts     (trig_ts),
    .rec_length (rec_length),
    .rec_busy   (rec_busy),
    .hold       (hold),
    .hold_band  (hold_band),
    .post_valid (post_valid),
    .post_first (post_first),
    .post_last  (post_last),
    .post_iq    (post_iq),
    .hist_fill  (hist_fill),
    .hist_ptr   (hist_ptr),
    .hist_epoch (hist_epoch),
    .rec_frozen (rec_frozen),
    .rec_close  (rec_close),
    .frozen     (frozen),
    .rec_valid  (rec_valid),
    .rec_kind   (rec_kind),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready)
  );

  bit corrupt_expect;

  // sample values name their band and time, so a stale or misplaced word cannot pass
  function automatic logic [63:0] ts_of(input int s);
    return TS0 + 64'(s) * 64'(DECIM);
  endfunction

  function automatic logic [31:0] sample_of(input int band, input int s);
    logic [63:0] ts;
    ts = ts_of(s);
    return {ts[18:3], 4'(band), ts[30:19]};
  endfunction

  function automatic logic [31:0] value_of(input int band, input int s);
    return sample_of(band, s) ^ {31'd0, corrupt_expect};
  endfunction

  // band-sample stream, both inputs in step, whole frames with short gaps between them
  bit         streaming = 1'b0;
  int         cycle = 0;
  int         step = 0;
  int         local_index = 0;
  int         frame_left = 0;
  int         gap_left = 0;
  bit         cur_usable = 1'b1;
  bit         next_usable = 1'b1;
  logic [7:0] cur_epoch = 8'd0;
  logic [7:0] next_epoch = 8'd0;
  int         step_cycle  [MAX_STEPS];
  bit         step_usable [MAX_STEPS];
  logic [7:0] step_epoch  [MAX_STEPS];
  int         mark_step   [MAX_BANDS];
  int         group_seen  [GROUPS];
  int         group_reset_at = -1;

  task automatic drive_stream();
    for (int i = 0; i < 2; i++) smp_valid[i] <= 1'b0;
    if (!streaming) return;
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    if (local_index == 0) begin
      if (frame_left == 0) begin
        cur_usable = next_usable;
        cur_epoch  = next_epoch;
        frame_left = FRAME_STEPS;
      end
      step_cycle[step]  = cycle;
      step_usable[step] = cur_usable;
      step_epoch[step]  = cur_epoch;
    end
    for (int i = 0; i < 2; i++) begin
      int band;
      band = i * BANDS + local_index;
      if (band % GROUP == 0) group_seen[band / GROUP] = cycle;
      smp_valid[i] <= 1'b1;
      smp_band[i]  <= BAND_BITS'(band);
      smp_iq[i]    <= sample_of(band, step);
      smp_mag[i]   <= mark_step[band] == step ? HIGH : 32'd0;
      if (mark_step[band] == step) mark_cycle = cycle;
      smp_ts[i]    <= ts_of(step);
      smp_tag[i]   <= '{usable: cur_usable, epoch: cur_epoch, seq: 2'd0, start_ts: 64'd0};
    end
    local_index++;
    if (local_index == BANDS) begin
      local_index = 0;
      step++;
      frame_left--;
      if (frame_left == 0) gap_left = $urandom_range(3, 0);
    end
  endtask

  // reference history
  // History of a group runs back from the trigger sample time over usable samples of one
  // epoch, written at or after the group's restart cycle. A restart seen through a
  // synchronizer is known only to a few cycles, so it is kept as a window.
  int restart_early [GROUPS];
  int restart_late  [GROUPS];

  function automatic void restart(input int g);
    restart_early[g] = cycle - 1;
    restart_late[g]  = cycle + 6;
  endfunction

  function automatic int history(input int t, input int g, input int from_cycle);
    int count;
    count = 0;
    for (int s = t; s >= 0 && count < DEPTH; s--) begin
      if (!step_usable[s] || step_epoch[s] != step_epoch[t]) break;
      if (step_cycle[s] + (g * GROUP) % BANDS + WRITE_DELAY < from_cycle) break;
      count++;
    end
    return count;
  endfunction

  // expected events and records
  typedef struct {
    int band;
    bit start;
    bit either;
    int step;
    bit early_ok;
  } event_t;

  typedef struct {
    int          number;
    int          first;
    logic [15:0] mask;
    int          step;
    logic [7:0]  epoch;
    int          fill_low;
    int          fill_high;
    int          length;
    bit          early_ok;
  } record_t;

  event_t  events [$];
  record_t records [$];
  int      next_number = 1;
  int      entry_index = 0;
  int      records_done = 0;
  int      records_early = 0;
  int      records_empty = 0;
  int      records_cut = 0;
  int      mark_cycle = -1;
  bit      ready_before = 1'b1;
  logic [33:0] dma_entries [$];

  function automatic void take_event();
    event_t e;
    record_t r;
    int g;
    if (events.size() == 0) begin
      check(1'b0, $sformatf("event in band %0d that no stimulus asked for", trig_band));
      return;
    end
    e = events.pop_front();
    check(int'(trig_band) == e.band, $sformatf("event band %0d, expected %0d", trig_band, e.band));
    check(trig_ts == ts_of(e.step), $sformatf("event timestamp %h, expected %h", trig_ts, ts_of(e.step)));
    if (e.either && trig_record == '1) return;
    if (!e.start && !e.either) begin
      check(trig_record == '1, $sformatf("band %0d started record %0d where none may start", e.band, trig_record));
      return;
    end
    check(trig_record == 32'(next_number), $sformatf("record number %0d, expected %0d", trig_record, next_number));
    if (trig_record == '1) return;
    next_number = int'(trig_record) + 1;
    g           = e.band / GROUP;
    r.number    = int'(trig_record);
    r.first     = g * GROUP;
    r.mask      = 16'((1 << GROUP) - 1) << r.first;
    r.step      = e.step;
    r.epoch     = step_epoch[e.step];
    r.fill_low  = history(e.step, g, restart_late[g]);
    r.fill_high = history(e.step, g, restart_early[g]);
    r.length    = rec_length == '0 ? 1 : int'(rec_length);
    r.early_ok  = e.early_ok;
    records.push_back(r);
  endfunction

  function automatic void take_entry(input record_t r);
    int k, fill;
    case (entry_index)
      0: check(rec_kind == 2'd1 && rec_data == 32'(r.number), $sformatf("S0 %h kind %0d", rec_data, rec_kind));
      1: check(rec_kind == 2'd1 && rec_data == {r.epoch, 4'd0, 4'(r.first), r.mask},
               $sformatf("S1 %h, expected epoch %0d band %0d mask %h", rec_data, r.epoch, r.first, r.mask));
      2: begin
        fill = int'(rec_data[12:0]);
        if (fill == 0) records_empty++;
        check(rec_kind == 2'd1 && rec_data[31:28] == '0 && rec_data[15:13] == '0, $sformatf("S2 %h", rec_data));
        check(fill >= r.fill_low && fill <= r.fill_high,
              $sformatf("record %0d pretrigger length %0d, expected %0d to %0d", r.number, fill, r.fill_low, r.fill_high));
      end
      3: check(rec_kind == 2'd1 && rec_data == ts_of(r.step)[63:32], $sformatf("S3 %h", rec_data));
      4: check(rec_kind == 2'd1 && rec_data == ts_of(r.step)[31:0], $sformatf("S4 %h", rec_data));
      default: begin
        k = entry_index - 5;
        if (rec_kind == 2'd0) begin
          check(k < r.length * GROUP, $sformatf("record %0d has more than %0d sample entries", r.number, r.length * GROUP));
          check(rec_data == value_of(r.first + k % GROUP, r.step + 1 + k / GROUP),
                $sformatf("record %0d entry %0d is %h, expected %h", r.number, k, rec_data,
                          value_of(r.first + k % GROUP, r.step + 1 + k / GROUP)));
        end else begin
          check(rec_kind == 2'd2 && rec_data[7:1] == '0, $sformatf("end entry %h kind %0d", rec_data, rec_kind));
          check(int'(rec_data[31:8]) == k, $sformatf("end entry counts %0d, %0d were sent", rec_data[31:8], k));
          if (rec_data[0]) begin
            check(r.early_ok && k % GROUP == 0 && k < r.length * GROUP,
                  $sformatf("record %0d ended early after %0d entries", r.number, k));
            records_early++;
          end else begin
            check(k == r.length * GROUP, $sformatf("record %0d ended after %0d entries", r.number, k));
          end
          void'(records.pop_front());
          records_done++;
          entry_index = -1;
        end
      end
    endcase
    entry_index++;
  endfunction

  function automatic void check_outputs();
    if (rec_valid)
      check(ready_before, "record entry written while rec_ready was low");
    ready_before = rec_ready;

    if (rst_trig_n && trig_event) take_event();

    if (!rst_rec_n) begin
      if (records.size() > 0) begin
        restart(records[0].first / GROUP);
        records_cut++;
      end
      records.delete();
      entry_index = 0;
    end else if (rec_valid) begin
      dma_entries.push_back({rec_kind, rec_data});
      if (records.size() == 0) check(1'b0, $sformatf("record entry %h without a started record", rec_data));
      else take_entry(records[0]);
    end
  endfunction

  always @(posedge clk_trig) begin
    cycle++;
    check_outputs();
    drive_stream();
    if (cycle == group_reset_at) rst_rec_n <= 1'b0;
    if (cycle == group_reset_at + 4) rst_rec_n <= 1'b1;
    if (cycle > MAX_CYCLES) begin
      fail_setup("time-out");
      finish_report();
    end
  end

  // DMA and host stand-in on clk_mem
  typedef struct {
    int          band;
    logic [11:0] ptr;
    logic [31:0] value;
  } read_t;

  read_t       reads [$];
  read_t       read_pipe [4];
  bit          read_busy [4];
  bit          drop_mode = 1'b0;
  bit          late_freeze = 1'b0;
  bit          auto_release = 1'b1;
  int          close_delay = 4;
  int          release_delay = 200;
  int          mem_cycle = 0;
  int          close_at = -1;
  int          release_at = -1;
  int          dma_index = 0;
  bit          dma_open = 1'b0;
  int          closes = 0;
  logic [15:0] open_mask = '0;
  int          open_first = 0;
  logic [11:0] open_ptr = '0;
  int          open_fill = 0;
  logic [63:0] open_ts = '0;

  function automatic void queue_readback();
    int s;
    s = int'((open_ts - TS0) / 64'(DECIM));
    for (int j = 0; j < GROUP; j++)
      for (int k = 0; k < open_fill; k++)
        reads.push_back('{band: open_first + j, ptr: 12'(int'(open_ptr) - k) & 12'(DEPTH - 1),
                          value: value_of(open_first + j, s - k)});
  endfunction

  function automatic void restart_mask(input logic [15:0] mask);
    for (int g = 0; g < GROUPS; g++)
      if (mask[g * GROUP]) restart(g);
  endfunction

  function automatic bit dma_busy();
    return dma_open || close_at >= 0 || release_at >= 0 || reads.size() > 0 || dma_entries.size() > 0
        || read_busy[0] || read_busy[1] || read_busy[2] || read_busy[3];
  endfunction

  always @(posedge clk_mem) begin
    logic [33:0] entry;
    mem_cycle++;

    // history reads, data exactly three cycles after the request
    if (read_busy[3])
      check(hist_rd_data == read_pipe[3].value,
            $sformatf("history of band %0d at %0d is %h, expected %h", read_pipe[3].band, read_pipe[3].ptr,
                      hist_rd_data, read_pipe[3].value));
    for (int k = 3; k > 0; k--) begin
      read_pipe[k] = read_pipe[k-1];
      read_busy[k] = read_busy[k-1];
    end
    read_busy[0] = 1'b0;
    hist_rd_en <= 1'b0;
    if (reads.size() > 0) begin
      read_pipe[0] = reads.pop_front();
      read_busy[0] = 1'b1;
      hist_rd_en   <= 1'b1;
      hist_rd_band <= BAND_BITS'(read_pipe[0].band);
      hist_rd_ptr  <= read_pipe[0].ptr;
    end

    // record entries
    if (!rst_rec_n) begin
      dma_entries.delete();
      dma_index = 0;
      if (dma_open) begin
        if (late_freeze) rec_frozen <= rec_frozen | open_mask;
        rec_close <= !rec_close;
        closes++;
        dma_open = 1'b0;
        if (auto_release && open_mask != '0) release_at = mem_cycle + release_delay;
      end
    end else if (dma_entries.size() > 0) begin
      entry = dma_entries.pop_front();
      if (entry[33:32] == 2'd2) begin
        close_at  = mem_cycle + close_delay;
        dma_index = 0;
      end else begin
        case (dma_index)
          0: begin
            dma_open  = 1'b1;
            open_mask = '0;
          end
          1: begin
            open_mask  = entry[15:0];
            open_first = int'(entry[19:16]);
            if (!drop_mode && !late_freeze) rec_frozen <= rec_frozen | entry[15:0];
          end
          2: begin
            open_ptr  = entry[27:16];
            open_fill = int'(entry[12:0]);
          end
          3: open_ts[63:32] = entry[31:0];
          4: open_ts[31:0]  = entry[31:0];
          default: ;
        endcase
        dma_index++;
      end
    end

    if (close_at >= 0 && mem_cycle >= close_at) begin
      rec_close <= !rec_close;
      closes++;
      dma_open = 1'b0;
      close_at = -1;
      restart_mask(open_mask);
      if (!drop_mode) begin
        queue_readback();
        if (auto_release) release_at = mem_cycle + release_delay;
      end
    end

    if (release_at >= 0 && mem_cycle >= release_at && reads.size() == 0 && !read_busy[0]) begin
      rec_frozen <= rec_frozen & ~open_mask;
      restart_mask(open_mask);
      release_at = -1;
    end
  end

  // scenario helpers
  task automatic wait_steps(input int n);
    int target;
    target = step + n;
    while (step < target) @(posedge clk_trig);
  endtask

  task automatic wait_idle();
    while (events.size() > 0 || records.size() > 0 || dma_busy()) @(posedge clk_trig);
    repeat (8) @(posedge clk_trig);
  endtask

  function automatic int fire(input int band, input bit start, input bit early_ok = 1'b0);
    int s;
    s = step + 3;
    mark_step[band] = s;
    events.push_back('{band: band, start: start, either: 1'b0, step: s, early_ok: early_ok});
    return s;
  endfunction

  task automatic reset_trigger();
    rst_trig_n <= 1'b0;
    rst_rec_n  <= 1'b0;
    repeat (6) @(posedge clk_trig);
    rst_trig_n <= 1'b1;
    rst_rec_n  <= 1'b1;
    @(posedge clk_trig);
    for (int g = 0; g < GROUPS; g++) restart(g);
  endtask

  // bands used below: a1 and a0 on input A, b0 and b1 on input B, each in its own group,
  // and a1_end, the last band of the group of a1
  localparam int A0 = 0;
  localparam int A1 = GROUP == 1 ? 1 : 5;
  localparam int B0 = BANDS + (GROUP == 1 ? 0 : 2);
  localparam int B1 = BANDS + (GROUP == 1 ? 1 : 7);
  localparam int A1_END = GROUP == 1 ? 1 : 7;

  initial begin
    int t, done, count;
    corrupt_expect = plusarg_int("corrupt_expect", 0) != 0;
    void'($urandom(plusarg_int("seed", 1)));
    for (int b = 0; b < MAX_BANDS; b++) begin
      cfg[b] = '{enable: 1'b1, start_bin: '0, thr_on: HIGH, thr_off: HIGH / 2, duration: 16'd1};
      mark_step[b] = -1;
    end
    for (int g = 0; g < GROUPS; g++) begin
      restart_early[g] = 0;
      restart_late[g]  = 0;
      group_seen[g]    = -1;
    end
    for (int i = 0; i < 2; i++) smp_valid[i] = 1'b0;

    repeat (10) @(posedge clk_trig);
    rst_trig_n <= 1'b1;
    rst_rec_n  <= 1'b1;
    repeat (10) @(posedge clk_trig);
    streaming = 1'b1;

    // first record after reset, a trigger during it and one while frozen
    wait_steps(100);
    t = fire(A1, 1'b1);
    wait_steps(5);
    void'(fire(B0, 1'b0));
    done = closes;
    while (closes == done) @(posedge clk_trig);
    repeat (4) @(posedge clk_trig);
    void'(fire(A1, 1'b0));
    wait_idle();

    // re-armed after the release
    wait_steps(60);
    void'(fire(A1, 1'b1));
    wait_idle();

    // full history
    wait_steps(DEPTH + 20);
    void'(fire(A0, 1'b1));
    wait_idle();

    // trigger reset while a record is held frozen, the buffer must keep its history
    auto_release = 1'b0;
    void'(fire(B0, 1'b1));
    while (events.size() > 0 || records.size() > 0 || close_at >= 0 || reads.size() > 0) @(posedge clk_trig);
    repeat (20) @(posedge clk_trig);
    reset_trigger();
    repeat (4) @(posedge clk_trig);
    queue_readback();
    while (reads.size() > 0) @(posedge clk_trig);
    repeat (8) @(posedge clk_trig);
    rec_frozen <= rec_frozen & ~open_mask;
    restart_mask(open_mask);
    auto_release = 1'b1;
    wait_steps(40);
    void'(fire(B1, 1'b1));
    wait_idle();

    // two events in one cycle, the lower band is considered
    wait_steps(20);
    t = step + 3;
    mark_step[A1] = t;
    mark_step[A1 + BANDS] = t;
    events.push_back('{band: A1, start: 1'b1, either: 1'b0, step: t, early_ok: 1'b0});
    wait_idle();

    // new epoch, history restarts with its first frame
    next_epoch = 8'd1;
    while (cur_epoch != 8'd1) @(posedge clk_trig);
    wait_steps(10);
    void'(fire(B0, 1'b1));
    wait_idle();

    // unusable frame, history restarts after it
    next_usable = 1'b0;
    while (cur_usable) @(posedge clk_trig);
    next_usable = 1'b1;
    while (!cur_usable) @(posedge clk_trig);
    wait_steps(6);
    void'(fire(B1, 1'b1));
    wait_idle();

    // rec_ready low in mid-record ends it early
    rec_length <= 24'd40;
    t = fire(A0, 1'b1, 1'b1);
    while (step < t + 4) @(posedge clk_trig);
    rec_ready <= 1'b0;
    repeat (40) @(posedge clk_trig);
    rec_ready <= 1'b1;
    wait_idle();
    check(records_early == 1, $sformatf("%0d records ended early, expected 1", records_early));

    // a length of 0 gives one sample time
    rec_length <= 24'd0;
    void'(fire(A1, 1'b1));
    wait_idle();

    // record group reset in mid-record, then a record that must wait for its own close
    rec_length <= 24'd64;
    void'(fire(B1, 1'b1));
    wait_steps(12);
    rst_rec_n <= 1'b0;
    repeat (5) @(posedge clk_trig);
    rst_rec_n <= 1'b1;
    wait_idle();
    rec_length <= 24'd8;
    close_delay = 600;
    count = records_done;
    void'(fire(A0, 1'b1));
    while (records_done == count) @(posedge clk_trig);
    void'(fire(B0, 1'b0));
    wait_idle();
    close_delay = 4;

    // dropped record, the band is never frozen and re-arms at the close
    drop_mode = 1'b1;
    void'(fire(B1, 1'b1));
    wait_idle();
    drop_mode = 1'b0;
    wait_steps(30);
    void'(fire(B1, 1'b1));
    wait_idle();

    // freeze that arrives with a group reset, the group stays stopped until the flag is seen
    wait_steps(DEPTH + 10);
    rec_length <= 24'd64;
    late_freeze = 1'b1;
    void'(fire(B1, 1'b1));
    while (!(records.size() > 0 && entry_index >= 8)) @(posedge clk_trig);
    done = group_seen[B1 / GROUP];
    while (group_seen[B1 / GROUP] == done) @(posedge clk_trig);
    group_reset_at = group_seen[B1 / GROUP] + 3;
    while (cycle < group_reset_at + 6) @(posedge clk_trig);
    late_freeze = 1'b0;
    rec_length <= 24'd8;
    check(open_fill == DEPTH, $sformatf("cut record holds %0d of %0d history entries", open_fill, DEPTH));
    queue_readback();
    wait_idle();

    // release on the edge of a trigger, a record that starts before any write takes count 0
    for (int offset = 0; offset < 12; offset++) begin
      auto_release = 1'b0;
      void'(fire(A1_END, 1'b1));
      while (events.size() > 0 || records.size() > 0 || close_at >= 0 || reads.size() > 0) @(posedge clk_trig);
      wait_steps(4);
      t = step + 3;
      mark_step[A1_END] = t;
      mark_cycle = -1;
      events.push_back('{band: A1_END, start: 1'b0, either: 1'b1, step: t, early_ok: 1'b0});
      while (mark_cycle < 0) @(posedge clk_trig);
      repeat (offset) @(posedge clk_mem);
      rec_frozen <= rec_frozen & ~open_mask;
      restart_mask(open_mask);
      auto_release = 1'b1;
      wait_idle();
    end
    if (NARROW) check(records_empty > 0, "no record started on the edge of its release");

    check(records_done + records_cut == next_number - 1,
          $sformatf("%0d records closed and %0d cut, %0d were started", records_done, records_cut, next_number - 1));
    check(rec_frozen == '0, "bands still frozen at the end");
    $display("records %0d, %0d with no history, last step %0d, cycles %0d", records_done, records_empty, step, cycle);
    finish_report();
  end

endmodule
