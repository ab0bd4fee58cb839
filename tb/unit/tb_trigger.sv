module tb_trigger #(
  parameter bit NARROW = 1'b0
);

  import rtsa_pkg::*;
  import tb_pkg::*;

  localparam int BANDS = NARROW ? 8 : 2;
  localparam int MAX_CYCLES = 1 << 16;
  localparam int MAX_EVENTS = 4096;

  logic clk_trig = 1'b0;
  logic rst_trig_n = 1'b0;
  always #8 clk_trig = ~clk_trig;

  band_cfg_t  cfg [MAX_BANDS];
  logic       smp_valid [2];
  logic [3:0] smp_band [2];
  logic [31:0] smp_mag [2];
  logic [63:0] smp_ts [2];
  frame_tag_t smp_tag [2];

  logic        ev_valid [2];
  logic [3:0]  ev_band [2];
  logic [63:0] ev_ts [2];
  logic [7:0]  trig_epoch [2];

  logic [15:0] trig_width;
  logic        trig_out;
  logic        trig_event;
  logic [3:0]  trig_band;
  logic [63:0] trig_ts;
  logic [31:0] event_count;
  logic [3:0]  rec_band;
  logic [63:0] last_ts;
  logic [3:0]  last_band;

  // engines and arbiter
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
      .trig_epoch (trig_epoch[side]),
      .ready      ()
    );
  end

  trigger_arbiter #(.NARROW(NARROW)) u_arbiter (
    .clk         (clk_trig),
    .rst_n       (rst_trig_n),
    .trig_width  (trig_width),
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
    .trig_out    (trig_out),
    .trig_event  (trig_event),
    .trig_band   (trig_band),
    .trig_source (),
    .trig_ts     (trig_ts),
    .rec_band    (rec_band),
    .trig_record (),
    .rec_busy    (1'b0),
    .rec_frozen  ('0),
    .rec_start   (),
    .trig_count  (event_count),
    .last_ts     (last_ts),
    .last_band   (last_band),
    .last_source ()
  );

  // stimulus tables
  int          cycle_count;
  logic        stim_valid [2][MAX_CYCLES];
  logic [3:0]  stim_band [2][MAX_CYCLES];
  logic [31:0] stim_mag [2][MAX_CYCLES];
  logic [63:0] stim_ts [2][MAX_CYCLES];
  frame_tag_t  stim_tag [2][MAX_CYCLES];

  int          change_count;
  int          change_cycle [MAX_BANDS * 64];
  int          change_band [MAX_BANDS * 64];
  band_cfg_t   change_value [MAX_BANDS * 64];

  int          expect_count [2];
  logic [63:0] expect_ts [2][MAX_EVENTS];
  logic [3:0]  expect_band [2][MAX_EVENTS];

  function automatic void load(input string dir);
    int fd, status, narrow, frame_len, width;
    int unsigned valid, band, usable, epoch, seq;
    logic [31:0] mag;
    logic [63:0] ts, start;
    int cycle, enable;
    logic [31:0] thr_on, thr_off;
    logic [15:0] duration;

    fd = open_read({dir, "/case.txt"});
    if (fd == 0) return;
    status = $fscanf(fd, "%d %d %d", narrow, frame_len, width);
    $fclose(fd);
    if (status != 3 || narrow != int'(NARROW)) fail_setup("case variant does not match the build");
    trig_width = 16'(width);

    fd = open_read({dir, "/stream.txt"});
    if (fd == 0) return;
    cycle_count = 0;
    while (!$feof(fd) && cycle_count < MAX_CYCLES) begin
      for (int side = 0; side < 2; side++) begin
        status = $fscanf(fd, " %d %d %h %h %d %d %d %h", valid, band, mag, ts, usable, epoch, seq, start);
        if (status != 8) break;
        stim_valid[side][cycle_count] = valid[0];
        stim_band[side][cycle_count]  = band[3:0];
        stim_mag[side][cycle_count]   = mag;
        stim_ts[side][cycle_count]    = ts;
        stim_tag[side][cycle_count]   = '{usable: usable[0], epoch: epoch[7:0], seq: seq[1:0], start_ts: start};
      end
      if (status == 8) cycle_count++;
    end
    $fclose(fd);

    fd = open_read({dir, "/config.txt"});
    if (fd == 0) return;
    change_count = 0;
    while ($fscanf(fd, " %d %d %d %h %h %h", cycle, band, enable, thr_on, thr_off, duration) == 6) begin
      change_cycle[change_count] = cycle;
      change_band[change_count]  = int'(band);
      change_value[change_count] = '{enable: enable[0], start_bin: '0, thr_on: thr_on,
                                     thr_off: thr_off, duration: duration};
      change_count++;
    end
    $fclose(fd);

    for (int side = 0; side < 2; side++) begin
      fd = open_read({dir, side == 0 ? "/events_a.txt" : "/events_b.txt"});
      if (fd == 0) return;
      expect_count[side] = 0;
      while ($fscanf(fd, " %h %d", ts, band) == 2) begin
        expect_ts[side][expect_count[side]]   = ts;
        expect_band[side][expect_count[side]] = band[3:0];
        expect_count[side]++;
      end
      $fclose(fd);
    end
  endfunction

  // observed events
  int          cycle;
  int          seen_count [2];
  logic [63:0] seen_ts [2][MAX_EVENTS];
  logic [3:0]  seen_band [2][MAX_EVENTS];
  int          seen_cycle [2][MAX_EVENTS];
  int          arb_count;
  logic [63:0] arb_ts [MAX_EVENTS];
  logic [3:0]  arb_band [MAX_EVENTS];
  int          arb_cycle [MAX_EVENTS];
  int          rise_count;
  int          rise_cycle [MAX_EVENTS];
  int          pulse_length [MAX_EVENTS];
  logic        high_at [MAX_EVENTS];
  logic        trig_out_last;

  // drive and observe on one counter, so cycles compare directly
  logic running = 1'b0;
  int   next_change = 0;

  always @(posedge clk_trig) begin
    for (int side = 0; side < 2; side++)
      if (rst_trig_n && ev_valid[side] && seen_count[side] < MAX_EVENTS) begin
        seen_ts[side][seen_count[side]]    = ev_ts[side];
        seen_band[side][seen_count[side]]  = ev_band[side];
        seen_cycle[side][seen_count[side]] = cycle;
        seen_count[side]++;
      end
    if (rst_trig_n && trig_event && arb_count < MAX_EVENTS) begin
      check(NARROW ? (rec_band == {trig_band[3:2], 2'b00}) : (rec_band == trig_band),
            $sformatf("record band %0d for a trigger in band %0d", rec_band, trig_band));
      arb_ts[arb_count]    = trig_ts;
      arb_band[arb_count]  = trig_band;
      arb_cycle[arb_count] = cycle;
      arb_count++;
    end
    if (rst_trig_n && trig_out && !trig_out_last && rise_count < MAX_EVENTS) begin
      rise_cycle[rise_count] = cycle;
      pulse_length[rise_count] = 0;
      rise_count++;
    end
    if (rst_trig_n && trig_out && rise_count > 0) pulse_length[rise_count - 1]++;
    if (rise_count > 0)
      for (int e = 0; e < arb_count; e++)
        if (cycle == arb_cycle[e] + (rise_cycle[0] - arb_cycle[0])) high_at[e] = trig_out;
    trig_out_last = trig_out;
  end

  // inputs change on the falling edge, so no process can see them move at the sampling edge
  always @(negedge clk_trig) begin
    if (running) begin
      while (next_change < change_count && change_cycle[next_change] <= cycle) begin
        cfg[change_band[next_change]] <= change_value[next_change];
        next_change++;
      end
      for (int side = 0; side < 2; side++) begin
        if (cycle < cycle_count) begin
          smp_valid[side] <= stim_valid[side][cycle];
          smp_band[side]  <= stim_band[side][cycle];
          smp_mag[side]   <= stim_mag[side][cycle];
          smp_ts[side]    <= stim_ts[side][cycle];
          smp_tag[side]   <= stim_tag[side][cycle];
          end else begin
          smp_valid[side] <= 1'b0;
        end
      end
      cycle++;
    end
  end

  // cycle in which a sample of this band and timestamp was driven
  function automatic int sample_cycle(input int side, input logic [3:0] band, input logic [63:0] ts);
    for (int c = 0; c < cycle_count; c++)
      if (stim_valid[side][c] && stim_band[side][c] == band && stim_ts[side][c] == ts) return c + 1;
    return -1;
  endfunction

  function automatic void compare();
    int latency = -1;
    int expected_width;

    // engine events against the model
    for (int side = 0; side < 2; side++) begin
      check(seen_count[side] == expect_count[side],
            $sformatf("input %0d: %0d events, model has %0d", side, seen_count[side], expect_count[side]));
      for (int e = 0; e < expect_count[side] && e < seen_count[side]; e++)
        check(seen_ts[side][e] == expect_ts[side][e] && seen_band[side][e] == expect_band[side][e],
              $sformatf("input %0d event %0d: band %0d ts %h, model band %0d ts %h",
                        side, e, seen_band[side][e], seen_ts[side][e], expect_band[side][e], expect_ts[side][e]));
      for (int e = 0; e < seen_count[side]; e++) begin
        int driven = sample_cycle(side, seen_band[side][e], seen_ts[side][e]);
        if (driven < 0) continue;
        if (latency < 0) latency = seen_cycle[side][e] - driven;
        check(seen_cycle[side][e] - driven == latency,
              $sformatf("input %0d event %0d: latency %0d cycles, first event had %0d",
                        side, e, seen_cycle[side][e] - driven, latency));
      end
    end
    if (latency >= 0) $display("engine latency %0d clk_trig cycles", latency);

    // arbiter: every engine event of a cycle is one candidate, the lowest band wins
    begin
      int a = 0, b = 0, winners = 0;
      while (a < seen_count[0] || b < seen_count[1]) begin
        int ca = (a < seen_count[0]) ? seen_cycle[0][a] : 32'h7fffffff;
        int cb = (b < seen_count[1]) ? seen_cycle[1][b] : 32'h7fffffff;
        logic [3:0] band;
        logic [63:0] ts;
        if (ca <= cb) begin band = seen_band[0][a]; ts = seen_ts[0][a]; end
        else          begin band = seen_band[1][b]; ts = seen_ts[1][b]; end
        if (ca == cb) begin a++; b++; end
        else if (ca < cb) a++;
        else b++;
        if (winners < arb_count)
          check(arb_band[winners] == band && arb_ts[winners] == ts,
                $sformatf("arbiter trigger %0d: band %0d ts %h, expected band %0d ts %h",
                          winners, arb_band[winners], arb_ts[winners], band, ts));
        winners++;
      end
      check(arb_count == winners, $sformatf("arbiter signalled %0d triggers for %0d event cycles", arb_count, winners));
      // both inputs firing in one cycle count twice
      check(event_count == 32'(seen_count[0] + seen_count[1]),
            $sformatf("event count %0d, the engines raised %0d events", event_count, seen_count[0] + seen_count[1]));
      if (arb_count > 0)
        check(last_ts == arb_ts[arb_count - 1] && last_band == arb_band[arb_count - 1],
              $sformatf("last trigger registers band %0d ts %h, last trigger band %0d ts %h", last_band, last_ts,
                        arb_band[arb_count - 1], arb_ts[arb_count - 1]));
    end

    // output pulses
    expected_width = (trig_width == 0) ? 1 : int'(trig_width);
    check(rise_count > 0 || arb_count == 0, "no trigger output edge");
    for (int r = 0; r < rise_count; r++)
      check(pulse_length[r] >= expected_width,
            $sformatf("trigger pulse %0d lasted %0d cycles, width is %0d", r, pulse_length[r], expected_width));
    // each rising edge follows its latest event by one fixed latency
    begin
      int edge_latency;
      edge_latency = -1;
      for (int r = 0; r < rise_count; r++) begin
        int source;
        source = -1;
        for (int e = 0; e < arb_count; e++) if (arb_cycle[e] <= rise_cycle[r]) source = e;
        check(source >= 0, $sformatf("trigger output edge %0d at cycle %0d without an event", r, rise_cycle[r]));
        if (source < 0) continue;
        if (edge_latency < 0) edge_latency = rise_cycle[r] - arb_cycle[source];
        check(rise_cycle[r] - arb_cycle[source] == edge_latency,
              $sformatf("trigger output edge %0d came %0d cycles after its event, the first one %0d",
                        r, rise_cycle[r] - arb_cycle[source], edge_latency));
      end
      if (edge_latency >= 0) $display("event to trigger output edge %0d clk_trig cycles", edge_latency);
      for (int e = 0; e < arb_count; e++)
        check(high_at[e], $sformatf("trigger output low %0d cycles after event %0d", edge_latency, e));
    end
  endfunction

  initial begin
    string dir;

    dir = plusarg_string("case", "");
    for (int band = 0; band < MAX_BANDS; band++) cfg[band] = '0;
    for (int side = 0; side < 2; side++) begin
      smp_valid[side] = 1'b0;
      smp_band[side] = '0;
      smp_mag[side] = '0;
      smp_ts[side] = '0;
      smp_tag[side] = '0;
      seen_count[side] = 0;
      expect_count[side] = 0;
    end
    arb_count = 0;
    rise_count = 0;
    trig_out_last = 1'b0;
    cycle = 0;
    cycle_count = 0;
    change_count = 0;
    trig_width = 16'd16;

    if (dir == "") fail_setup("no +case directory");
    else load(dir);

    // self-test of the comparison: a wrong expectation must fail
    if (plusarg_int("corrupt_expect", 0) != 0 && expect_count[0] > 0) expect_band[0][0] ^= 4'd1;
    if (failed != 0) finish_report();

    repeat (4) @(negedge clk_trig);
    rst_trig_n <= 1'b1;
    repeat (4) @(negedge clk_trig);
    running <= 1'b1;
    wait (cycle >= cycle_count + 64);
    @(posedge clk_trig);

    compare();
    finish_report();
  end

endmodule
