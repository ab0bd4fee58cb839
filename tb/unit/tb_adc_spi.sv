module tb_adc_spi;

  import tb_pkg::*;

  localparam int BIT_CYCLES = 8;
  localparam int FRAME_CYCLES = 24 * BIT_CYCLES;
  localparam int FIRST_RISE = 5;
  localparam int HIGH_CYCLES = 3;
  localparam int SETUP_CYCLES = 4;
  localparam int START_LIMIT = 2;
  localparam int DONE_LIMIT = 2;
  localparam int ADC_DELAY = 4;
  localparam int QUIET_CYCLES = 250;
  localparam int DRAIN_LIMIT = 1600;
  localparam int TRAFFIC_CYCLES = 4000;
  localparam int CORRUPT_FRAME = 5;

  logic clk_ctrl = 1'b0;
  logic rst_ctrl_n = 1'b0;
  always #8 clk_ctrl = ~clk_ctrl;

  logic        seq_start = 1'b0;
  logic [23:0] seq_frame = '0;
  logic        seq_done;
  logic        reg_start = 1'b0;
  logic [23:0] reg_frame = '0;
  logic        reg_busy;
  logic [7:0]  read_data;
  logic        sclk, cs_n, sdio_out, sdio_drive;
  logic        sdio_in = 1'b0;

  adc_spi dut (
    .clk_ctrl, .rst_ctrl_n,
    .seq_start, .seq_frame, .seq_done,
    .reg_start, .reg_frame, .reg_busy, .read_data,
    .sclk, .cs_n, .sdio_out, .sdio_drive, .sdio_in
  );

  typedef struct {
    bit          host;
    logic [23:0] frame;
    int          started;
  } request_t;

  typedef struct {
    logic [23:0] bits;
    string       side;
    int          first;
    int          last;
  } decoded_t;

  request_t expected [$];
  decoded_t decoded [$];
  bit       corrupt;

  // every sample is taken on the falling clk_ctrl edge, after the port's flip-flops have settled
  int cycle = 0;
  logic cs_n_before = 1'b1, sclk_before = 1'b0, sdio_out_before = 1'b0, sdio_drive_before = 1'b0;
  bit in_reset = 1'b1;

  // frame on the pins
  bit          in_frame = 1'b0;
  bit          frame_expected;
  logic [23:0] frame_bits;
  bit          frame_read;
  int          rises, falls;
  int          frame_start, last_rise, last_fall, last_sdio_change = 0;
  string       timing_error;

  // adc end
  bit         adc_driving = 1'b0;
  logic [7:0] adc_answer = '0;
  int         adc_bit, adc_valid_at;

  // both callers
  int         due_since = 0;
  bit         seq_outstanding = 1'b0, seq_done_due = 1'b0;
  int         seq_end = -1, seq_free_from = 0;
  bit         host_outstanding = 1'b0, host_read_outstanding = 1'b0;
  int         host_end = -1, host_read_end = -1;
  logic [7:0] last_read = '0;
  int         seq_plan = -1, host_plan = -1;
  int         reset_at = -1, release_at = 4, quiet_until = 0;
  bit         release_starts = 1'b1;

  // cases reached
  int seq_frames = 0, host_frames = 0, reads = 0, seq_dones = 0;
  int seq_waited = 0, host_waited = 0, same_cycle = 0;
  int resets_in_frame = 0, resets_waiting = 0;
  bit seq_start_bits [int];

  // per-cycle rules, reported once per run with their count and first failure
  string run_name = "power-up";
  int    rule_count [string];
  string rule_first [string];

  function automatic void rule(input bit ok, input string name, input string detail);
    if (ok) return;
    if (!rule_count.exists(name)) begin
      rule_count[name] = 0;
      rule_first[name] = detail;
    end
    rule_count[name]++;
  endfunction

  function automatic void report_rules(input int run);
    check(rule_count.size() == 0, $sformatf("run %0d (%s) broke %0d cycle rules", run, run_name, rule_count.size()));
    foreach (rule_count[name])
      $display("FAIL run %0d (%s): %s, %0d cycles, first at %s", run, run_name, name, rule_count[name],
               rule_first[name]);
    rule_count.delete();
    rule_first.delete();
  endfunction

  function automatic void note_timing(input bit ok, input string what);
    if (!ok && timing_error == "") timing_error = $sformatf("%s, %0d cycles into the frame", what, cycle - frame_start);
  endfunction

  function automatic string side_name(input bit host);
    return host ? "host" : "sequencer";
  endfunction

  // callers
  function automatic void take_starts();
    request_t request;
    bit seq_started, host_started;
    seq_started = seq_start;
    host_started = reg_start;
    if (seq_started && host_started) same_cycle++;
    if (seq_started) begin
      if (in_frame && expected.size() > 0 && expected[0].host) seq_start_bits[rises] = 1'b1;
      if (expected.size() > 0) seq_waited++;
      if (expected.size() == 0) due_since = cycle;
      request = '{host: 1'b0, frame: seq_frame, started: cycle};
      expected.push_back(request);
      seq_outstanding = 1'b1;
    end
    if (host_started) begin
      if (expected.size() > 0) host_waited++;
      if (expected.size() == 0) due_since = cycle;
      request = '{host: 1'b1, frame: reg_frame, started: cycle};
      expected.push_back(request);
      host_outstanding = 1'b1;
      host_read_outstanding = reg_frame[23];
    end
  endfunction

  // frame ends
  function automatic void end_frame();
    request_t    head;
    logic [23:0] want;
    int          index, match;
    index = decoded.size();
    in_frame = 1'b0;
    adc_driving = 1'b0;
    if (corrupt && index == CORRUPT_FRAME) frame_bits[0] = !frame_bits[0];
    check(rises == 24 && falls == 24 && cycle == last_fall,
          $sformatf("frame %0d has %0d rising and %0d falling SCLK edges, CS_N high %0d cycles after the last",
                    index, rises, falls, cycle - last_fall));
    check(timing_error == "", $sformatf("frame %0d: %s", index, timing_error));
    if (!frame_expected || expected.size() == 0) begin
      decoded.push_back('{bits: frame_bits, side: "nobody", first: frame_start, last: cycle});
      return;
    end

    // a frame that matches a later request is reported once for every request it passed over
    match = 0;
    foreach (expected[i])
      if (match == 0 && i > 0 && expected[i].frame[23:8] == frame_bits[23:8]
          && (expected[i].frame[23] || expected[i].frame[7:0] == frame_bits[7:0])) match = i;
    if (expected[0].frame[23:8] == frame_bits[23:8]) match = 0;
    for (int i = 0; i < match; i++) begin
      head = expected.pop_front();
      check(1'b0, $sformatf("%s frame %06h started at cycle %0d was passed over by frame %0d", side_name(head.host),
                            head.frame, head.started, index));
      if (head.host) begin
        host_outstanding = 1'b0;
        host_read_outstanding = 1'b0;
      end else begin
        seq_outstanding = 1'b0;
      end
    end
    if (match == 0)
      check(frame_start - due_since <= START_LIMIT,
            $sformatf("%s frame %06h on the pins %0d cycles after it was due, %0d allowed", side_name(expected[0].host),
                      expected[0].frame, frame_start - due_since, START_LIMIT));

    head = expected.pop_front();
    want = head.frame;
    if (want[23]) want[7:0] = adc_answer;
    check(frame_bits == want, $sformatf("frame %0d on the pins is %06h, expected %06h from the %s",
                                        index, frame_bits, want, side_name(head.host)));
    decoded.push_back('{bits: frame_bits, side: side_name(head.host), first: frame_start, last: cycle});
    if (head.frame[23]) reads++;
    if (head.host) begin
      host_frames++;
      host_outstanding = 1'b0;
      host_end = cycle;
      if (head.frame[23]) begin
        host_read_outstanding = 1'b0;
        host_read_end = cycle;
        last_read = adc_answer;
      end
    end else begin
      seq_frames++;
      seq_done_due = 1'b1;
      seq_end = cycle;
    end
    if (expected.size() > 0) due_since = cycle;
  endfunction

  // pins
  function automatic void decode();
    bit changed, value;
    if (cs_n_before && !cs_n) begin
      in_frame = 1'b1;
      frame_expected = expected.size() > 0;
      frame_bits = '0;
      frame_read = 1'b0;
      rises = 0;
      falls = 0;
      frame_start = cycle;
      timing_error = "";
      check(frame_expected, $sformatf("CS_N low at cycle %0d with no frame started", cycle));
      note_timing(!sclk, "SCLK high as CS_N falls");
    end
    if (!in_frame)
      rule(!sclk && !sdio_drive, "SCLK high or SDIO driven while CS_N is high", $sformatf("cycle %0d", cycle));

    if (in_frame && !sclk && sclk_before) begin
      note_timing(cycle - last_rise == HIGH_CYCLES, $sformatf("SCLK high for %0d cycles", cycle - last_rise));
      falls++;
      last_fall = cycle;
      if (frame_read && falls == 16) begin
        note_timing(!sdio_drive, "SDIO still driven after the instruction of a read");
        adc_driving = 1'b1;
        adc_answer = 8'($urandom());
      end
      if (adc_driving && falls < 24) begin
        adc_bit = 23 - falls;
        adc_valid_at = cycle + $urandom_range(0, ADC_DELAY);
      end
      if (falls >= 24) adc_driving = 1'b0;
    end
    if (in_frame && cs_n) end_frame();

    if (in_frame) begin
      changed = sdio_drive != sdio_drive_before || (sdio_drive && sdio_out != sdio_out_before);
      if (changed && rises > 0 && !(frame_read && falls == 16 && cycle == last_fall))
        note_timing(cycle - last_rise >= SETUP_CYCLES,
                    $sformatf("SDIO changed %0d cycles after the rising SCLK", cycle - last_rise));
      if (changed) last_sdio_change = cycle;
      if (adc_driving) note_timing(!sdio_drive, "SDIO driven against the ADC");

      if (sclk && !sclk_before) begin
        if (rises == 0)
          note_timing(cycle - frame_start == FIRST_RISE,
                      $sformatf("first rising SCLK %0d cycles after CS_N fell", cycle - frame_start));
        else
          note_timing(cycle - last_rise == BIT_CYCLES, $sformatf("SCLK period of %0d cycles", cycle - last_rise));
        note_timing(cycle - last_sdio_change >= SETUP_CYCLES,
                    $sformatf("SDIO changed %0d cycles before the rising SCLK", cycle - last_sdio_change));
        if (rises == 0) frame_read = sdio_out;
        if (frame_read && rises >= 16) begin
          note_timing(!sdio_drive, $sformatf("SDIO driven at data bit %0d of a read", 23 - rises));
          value = sdio_in;
        end else begin
          note_timing(sdio_drive, $sformatf("SDIO not driven at bit %0d", 23 - rises));
          value = sdio_out;
        end
        if (rises < 24) frame_bits[23 - rises] = value;
        rises++;
        last_rise = cycle;
      end
    end
  endfunction

  // status outputs
  function automatic void check_status();
    if (seq_done) begin
      seq_dones++;
      if (seq_done_due)
        check(cycle - seq_end <= DONE_LIMIT, $sformatf("seq_done %0d cycles after the sequencer frame ended",
                                                       cycle - seq_end));
      else if (host_end >= 0 && cycle - host_end <= DONE_LIMIT)
        check(1'b0, $sformatf("seq_done at cycle %0d after a host frame", cycle));
      else
        check(1'b0, $sformatf("seq_done at cycle %0d with no sequencer frame ended", cycle));
      if (seq_done_due) begin
        seq_done_due = 1'b0;
        seq_outstanding = 1'b0;
        seq_free_from = cycle + 1;
      end
    end else if (seq_done_due && cycle - seq_end > DONE_LIMIT) begin
      check(1'b0, $sformatf("no seq_done within %0d cycles of the sequencer frame that ended at cycle %0d",
                            DONE_LIMIT, seq_end));
      seq_done_due = 1'b0;
    end

    if (host_outstanding)
      rule(reg_busy, "reg_busy low while a host frame waits or is sent", $sformatf("cycle %0d", cycle));
    else if (cycle != host_end)
      rule(!reg_busy, "reg_busy set with no host frame outstanding", $sformatf("cycle %0d", cycle));

    if (!host_read_outstanding && cycle != host_read_end)
      rule(read_data == last_read, "read_data differs from the host's last read byte",
           $sformatf("cycle %0d, %02h where %02h was read", cycle, read_data, last_read));
  endfunction

  function automatic void monitor();
    if (!rst_ctrl_n) begin
      if (!in_reset) begin
        if (in_frame) resets_in_frame++;
        if (expected.size() > (in_frame ? 1 : 0)) resets_waiting++;
      end
      in_reset = 1'b1;
      rule(cs_n && !sclk && !sdio_drive && !seq_done && !reg_busy && read_data == 0,
           "outputs away from their reset values during a control reset", $sformatf("cycle %0d", cycle));
      expected.delete();
      in_frame = 1'b0;
      adc_driving = 1'b0;
      seq_outstanding = 1'b0;
      seq_done_due = 1'b0;
      seq_free_from = 0;
      host_outstanding = 1'b0;
      host_read_outstanding = 1'b0;
      host_end = -1;
      host_read_end = -1;
      last_read = '0;
    end else begin
      in_reset = 1'b0;
      take_starts();
      decode();
      check_status();
    end
    cs_n_before = cs_n;
    sclk_before = sclk;
    sdio_out_before = sdio_out;
    sdio_drive_before = sdio_drive;
  endfunction

  // stimulus
  function automatic logic [23:0] new_frame(input int read_weight);
    logic [23:0] frame;
    frame = 24'($urandom());
    frame[23] = $urandom_range(0, 99) < read_weight;
    return frame;
  endfunction

  function automatic void drive();
    logic [1:0] choice;
    seq_start = 1'b0;
    reg_start = 1'b0;
    seq_frame = 24'($urandom());
    reg_frame = 24'($urandom());

    if (rst_ctrl_n && reset_at >= 0 && cycle >= reset_at) begin
      rst_ctrl_n = 1'b0;
      reset_at = -1;
      release_at = cycle + $urandom_range(1, 6);
      seq_plan = -1;
      host_plan = -1;
    end else if (!rst_ctrl_n && cycle >= release_at) begin
      // three releases in four are followed by a start in the first cycle out of reset
      rst_ctrl_n = 1'b1;
      quiet_until = cycle + QUIET_CYCLES;
      choice = release_starts ? 2'($urandom_range(0, 3)) : 2'd0;
      release_starts = 1'b1;
      if (choice[0]) seq_plan = cycle;
      if (choice[1]) host_plan = cycle;
    end

    if (rst_ctrl_n && seq_plan >= 0 && cycle >= seq_plan && !seq_outstanding && cycle >= seq_free_from) begin
      seq_start = 1'b1;
      seq_frame = new_frame(30);
      seq_plan = -1;
    end
    if (rst_ctrl_n && host_plan >= 0 && cycle >= host_plan && !host_outstanding && !reg_busy) begin
      reg_start = 1'b1;
      reg_frame = new_frame(50);
      host_plan = -1;
    end

    sdio_in = adc_driving && cycle >= adc_valid_at ? adc_answer[adc_bit] : 1'($urandom());
  endfunction

  task automatic step();
    @(negedge clk_ctrl);
    cycle++;
    monitor();
    drive();
  endtask

  function automatic bit settled();
    return rst_ctrl_n && reset_at < 0 && cycle >= quiet_until && seq_plan < 0 && host_plan < 0
           && expected.size() == 0 && !in_frame && !seq_outstanding && !host_outstanding;
  endfunction

  // a run that does not settle is reported and ended by a reset
  task automatic drain(input int run);
    int limit;
    for (int attempt = 0; attempt < 4; attempt++) begin
      limit = cycle + DRAIN_LIMIT;
      while (!settled() && cycle < limit) step();
      if (settled()) return;
      foreach (expected[i])
        check(1'b0, $sformatf("run %0d (%s): %s frame %06h started at cycle %0d never sent", run, run_name,
                              side_name(expected[i].host), expected[i].frame, expected[i].started));
      if (expected.size() == 0 && seq_outstanding)
        check(1'b0, $sformatf("run %0d (%s): the sequencer still waits for seq_done", run, run_name));
      if (host_plan >= 0) check(1'b0, $sformatf("run %0d (%s): host start held off by reg_busy", run, run_name));
      if (in_frame) check(1'b0, $sformatf("run %0d (%s): frame still on the pins", run, run_name));
      reset_at = cycle;
      release_starts = 1'b0;
    end
    fail_setup($sformatf("run %0d (%s) did not settle after four resets", run, run_name));
    finish_report();
  endtask

  // the second start lands in the same cycle, around the end of the first frame, or in each of its
  // bits in turn, so that a short run reaches every bit
  int spread = 0;

  function automatic int second_offset();
    case ($urandom_range(0, 7))
      0: return 0;
      1: return FRAME_CYCLES + $urandom_range(0, 6) - 3;
      default: begin
        spread++;
        return 1 + BIT_CYCLES * (spread % 24) + $urandom_range(0, BIT_CYCLES - 1);
      end
    endcase
  endfunction

  task automatic run_collision(input int kind);
    int start;
    start = cycle + $urandom_range(1, 16);
    unique case (kind)
      0: begin
        run_name = "sequencer start in a host frame";
        host_plan = start;
        seq_plan = start + second_offset();
      end
      1: begin
        run_name = "host start in a sequencer frame";
        seq_plan = start;
        host_plan = start + second_offset();
      end
      default: begin
        run_name = "both starts in one cycle";
        seq_plan = start;
        host_plan = start;
      end
    endcase
    if ($urandom_range(0, 3) == 0) reset_at = start + $urandom_range(0, 2 * FRAME_CYCLES + 24);
  endtask

  task automatic run_traffic();
    int stop;
    run_name = "random traffic";
    stop = cycle + TRAFFIC_CYCLES;
    if ($urandom_range(0, 1) == 0) reset_at = cycle + $urandom_range(1, TRAFFIC_CYCLES);
    while (cycle < stop) begin
      if (seq_plan < 0 && !seq_outstanding && $urandom_range(0, 199) == 0) seq_plan = cycle + $urandom_range(0, 3);
      if (host_plan < 0 && !host_outstanding && $urandom_range(0, 99) == 0) host_plan = cycle + $urandom_range(0, 3);
      step();
    end
  endtask

  initial begin
    int runs, kind, missing;
    void'($urandom(plusarg_int("seed", 1)));
    corrupt = plusarg_int("corrupt_expect", 0) != 0;
    runs = plusarg_int("runs", 400);

    // run 0 is the release of the power-up reset
    drain(0);
    report_rules(0);
    for (int run = 1; run <= runs; run++) begin
      kind = $urandom_range(0, 9);
      if (kind < 4) run_collision(0);
      else if (kind < 6) run_collision(1);
      else if (kind < 8) run_collision(2);
      else run_traffic();
      drain(run);
      report_rules(run);
    end

    // cases the runs must have reached
    missing = 0;
    for (int position = 0; position <= 24; position++) if (!seq_start_bits.exists(position)) missing++;
    check(missing == 0, $sformatf("sequencer starts met %0d of the 25 SCLK positions of a host frame",
                                  25 - missing));
    check(same_cycle > 0 && seq_waited > 0 && host_waited > 0, "a collision case was not reached");
    check(resets_in_frame > 0 && resets_waiting > 0, "no reset in mid-frame or with a frame waiting");

    $display("%0d frames decoded in %0d cycles: %0d sequencer with %0d seq_done pulses, %0d host, %0d reads",
             decoded.size(), cycle, seq_frames, seq_dones, host_frames, reads);
    $display("%0d sequencer and %0d host frames waited, %0d same-cycle starts, %0d resets in mid-frame, %0d with a frame waiting",
             seq_waited, host_waited, same_cycle, resets_in_frame, resets_waiting);
    finish_report();
  end

endmodule
