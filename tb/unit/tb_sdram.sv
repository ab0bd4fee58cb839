/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
module tb_sdram #(
  parameter int  BREAK_TRCD   = 0,
  parameter real POWER_UP_NS  = 2_000.0
);
  import tb_pkg::*;

  localparam real CLOCK_NS = 7.5;
  localparam int  ROW_WORDS = 512;
  localparam int  RECORD_FIFO = 2_048;
  localparam int  READOUT_FIFO = 2_048;

  logic clk_mem = 0;
  logic rst_mem_n = 0;
  always #(CLOCK_NS / 2.0) clk_mem = !clk_mem;

  logic        mem_cmd_valid = 0;
  logic        mem_cmd_ready;
  logic        mem_cmd_write = 0;
  logic [23:0] mem_cmd_addr = '0;
  logic [8:0]  mem_cmd_len = '0;
  logic        mem_wr_pop;
  logic [31:0] mem_wr_data = '0;
  logic        mem_rd_valid;
  logic [31:0] mem_rd_data;
  logic        mem_ready;
  logic        cal_done, cal_failed;
  logic [6:0]  cal_tap [32];
  logic [7:0]  cal_length [32];

  logic        sdram_clk, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_addr;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  localparam int POWER_UP_CYCLES = int'(POWER_UP_NS / CLOCK_NS) + 20;

  // the broken build runs tRCD one clock below the model's minimum
  if (BREAK_TRCD != 0) begin : g_broken
    sdram_ctrl #(.T_RCD(sdram_model_rcd() - 1), .POWER_UP_CYCLES(POWER_UP_CYCLES)) dut (.*);
  end else begin : g_ctrl
    sdram_ctrl #(.POWER_UP_CYCLES(POWER_UP_CYCLES)) dut (.*);
  end

  sdram_model #(.CLOCK_NS(CLOCK_NS), .POWER_UP_NS(POWER_UP_NS)) memory (
    .clk(sdram_clk), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n), .we_n(sdram_we_n),
    .ba(sdram_ba), .addr(sdram_addr), .dqm(sdram_dqm), .dq(sdram_dq)
  );

  // taps of the data input delays, by the instance path of the memory chapter
  int delay_tap [32];

  for (genvar i = 0; i < 32; i++) begin : g_tap
    if (BREAK_TRCD != 0) begin : g_broken_tap
      assign delay_tap[i] = g_broken.dut.u_pads.g_dq[i].u_delay.tap;
    end else begin : g_ctrl_tap
      assign delay_tap[i] = g_ctrl.dut.u_pads.g_dq[i].u_delay.tap;
    end
  end

  function automatic int sdram_model_rcd();
    return int'($ceil(15.0 / CLOCK_NS));
  endfunction

  // dma side queues
  typedef struct {
    bit          write;
    logic [23:0] addr;
    int          len;
  } command_t;

  typedef struct {
    logic [23:0] addr;
    logic [31:0] data;
    bit          known;
  } expect_t;

  command_t    commands [$];
  logic [31:0] write_queue [$];
  expect_t     expected [$];
  logic [31:0] shadow [int unsigned];

  longint cycle = 0;
  longint words_written = 0;
  longint words_read = 0;
  longint words_compared = 0;
  longint commands_taken = 0;
  int     readout_fill = 0;
  bit     in_reset = 1;

  function automatic void update_write_head();
    mem_wr_data <= write_queue.size() != 0 ? write_queue[0] : 32'hDEAD_0000;
  endfunction

  function automatic void queue_command(input bit write, input logic [23:0] addr, input int len);
    command_t command;
    expect_t entry;
    logic [31:0] word;
    if (len < 1 || len > 256 || int'(addr[8:0]) + len > ROW_WORDS) begin
      fail_setup($sformatf("burst at 0x%h of %0d words crosses a row", addr, len));
      return;
    end
    command.write = write;
    command.addr = addr;
    command.len = len;
    for (int i = 0; i < len; i++) begin
      if (write) begin
        word = $urandom();
        write_queue.push_back(word);
        shadow[addr + 24'(i)] = word;
      end else begin
        entry.addr = addr + 24'(i);
        entry.known = shadow.exists(entry.addr);
        entry.data = entry.known ? shadow[entry.addr] : 'x;
        expected.push_back(entry);
      end
    end
    commands.push_back(command);
    update_write_head();
  endfunction

  // command port
  always @(posedge clk_mem) begin
    cycle <= cycle + 1;

    if (mem_cmd_valid && mem_cmd_ready) begin
      commands_taken++;
      if (in_reset) check(0, "command taken during reset");
      void'(commands.pop_front());
    end
    if (mem_cmd_ready && !mem_ready) check(0, "mem_cmd_ready before mem_ready");
    if (!rst_mem_n && (mem_rd_valid || mem_wr_pop)) check(0, "memory port active during reset");

    if (mem_wr_pop) begin
      if (write_queue.size() == 0) check(0, "mem_wr_pop with no word queued");
      else void'(write_queue.pop_front());
      words_written++;
      update_write_head();
    end

    if (mem_rd_valid) begin
      words_read++;
      readout_fill++;
      if (expected.size() == 0) begin
        check(0, "read word without a read command");
      end else begin
        expect_t entry;
        entry = expected.pop_front();
        if (entry.known) begin
          words_compared++;
          check(mem_rd_data === entry.data,
                $sformatf("read 0x%h at 0x%h, expected 0x%h", mem_rd_data, entry.addr, entry.data));
        end
      end
    end

    if (commands.size() != 0) begin
      mem_cmd_valid <= 1;
      mem_cmd_write <= commands[0].write;
      mem_cmd_addr <= commands[0].addr;
      mem_cmd_len <= 9'(commands[0].len);
    end else begin
      mem_cmd_valid <= 0;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_mem);
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    while ((commands.size() != 0 || expected.size() != 0 || write_queue.size() != 0) && waited < limit) begin
      @(posedge clk_mem);
      waited++;
    end
    check(waited < limit, $sformatf("%0d commands and %0d read words still outstanding", commands.size(),
                                    expected.size()));
  endtask

  task automatic start_up();
    int waited = 0;
    wait_cycles(5);
    rst_mem_n <= 1;
    while (!mem_ready && waited < 1_000_000) begin
      @(posedge clk_mem);
      waited++;
    end
    in_reset = 0;
    check(mem_ready, "mem_ready after reset");
    $display("mem_ready %0d cycles after reset", waited);
  endtask

  function automatic logic [23:0] random_burst(output int len);
    int column;
    case ($urandom_range(0, 7))
      0: len = 1;
      1: len = 256;
      default: len = $urandom_range(1, 256);
    endcase
    column = ($urandom_range(0, 3) == 0) ? ROW_WORDS - len : $urandom_range(0, ROW_WORDS - len);
    return {13'($urandom_range(0, 8191)), 2'($urandom_range(0, 3)), 9'(column)};
  endfunction

  // random bursts against the shadow
  typedef struct {
    logic [23:0] addr;
    int          len;
  } range_t;

  task automatic test_random(input int bursts);
    range_t written [$];
    range_t pick;
    logic [23:0] addr;
    int len, offset;
    for (int k = 0; k < bursts; k++) begin
      if (written.size() == 0 || $urandom_range(0, 1) == 0) begin
        addr = random_burst(len);
        queue_command(1, addr, len);
        written.push_back('{addr, len});
      end else begin
        pick = written[$urandom_range(0, written.size() - 1)];
        offset = $urandom_range(0, pick.len - 1);
        len = $urandom_range(1, pick.len - offset);
        queue_command(0, pick.addr + 24'(offset), len);
      end
      // queue depth of the dma, with an idle stretch now and then
      while (commands.size() > 2) @(posedge clk_mem);
      if ($urandom_range(0, 49) == 0) wait_cycles($urandom_range(500, 3000));
      else wait_cycles($urandom_range(0, 3));
    end
    drain(200_000);

    // read back every burst once more
    foreach (written[i]) begin
      queue_command(0, written[i].addr, written[i].len);
      while (commands.size() > 2) @(posedge clk_mem);
    end
    drain(200_000);
    $display("random: %0d bursts, %0d words written, %0d read, %0d compared", bursts, words_written,
             words_read, words_compared);
  endtask

  // record and readout streams at their specified rates
  task automatic test_streams(input int stream_us);
    localparam int BURST = 256;
    localparam logic [23:0] READ_BASE = 24'h00_0000;
    localparam logic [23:0] WRITE_BASE = 24'h40_0000;
    localparam int READ_WORDS = 16_384;
    real write_rate = 125.0e6 / 4.0 * CLOCK_NS * 1.0e-9;
    real read_rate = 118.0e6 / 4.0 * CLOCK_NS * 1.0e-9;
    real write_credit = 0.0, read_credit = 0.0;
    int record_fill = 0, record_peak = 0, readout_low = READOUT_FIFO, outstanding_reads = 0;
    int write_offset = 0, read_offset = 0;
    longint start_cycle, stop_cycle, run_cycles, written_start, read_start, consumed = 0;
    longint data_start, saturated_cycles;
    bit prefer_write = 1, reading = 0, behind_write = 0, behind_read = 0;
    real written_mb, read_mb, efficiency;

    // readout region filled first
    for (int i = 0; i < READ_WORDS; i += BURST) begin
      queue_command(1, READ_BASE + 24'(i), BURST);
      while (commands.size() > 2) @(posedge clk_mem);
    end
    drain(100_000);

    start_cycle = cycle;
    written_start = words_written;
    readout_fill = 0;
    run_cycles = longint'(real'(stream_us) * 1000.0 / CLOCK_NS);
    while (cycle - start_cycle < run_cycles) begin
      @(posedge clk_mem);

      // record side produces, the dma writes whole bursts
      write_credit += write_rate;
      while (write_credit >= 1.0) begin
        write_credit -= 1.0;
        record_fill++;
      end
      if (record_fill > record_peak) record_peak = record_fill;
      if (record_fill > RECORD_FIFO && !behind_write) begin
        behind_write = 1;
        check(0, $sformatf("write stream fell behind, %0d words waiting", record_fill));
      end

      // readout drains once a packet is buffered
      if (!reading && readout_fill >= 368) begin
        reading = 1;
        read_start = cycle;
      end
      if (reading) begin
        read_credit += read_rate;
        while (read_credit >= 1.0) begin
          read_credit -= 1.0;
          if (readout_fill == 0) begin
            if (!behind_read) check(0, "read stream fell behind, readout queue empty");
            behind_read = 1;
          end else begin
            readout_fill--;
            consumed++;
          end
        end
        if (readout_fill < readout_low) readout_low = readout_fill;
      end
      outstanding_reads = expected.size();

      if (commands.size() == 0) begin
        bit can_write = record_fill >= BURST;
        bit can_read = readout_fill + outstanding_reads + BURST <= READOUT_FIFO;
        if (can_write && (prefer_write || !can_read)) begin
          queue_command(1, WRITE_BASE + 24'(write_offset), BURST);
          record_fill -= BURST;
          write_offset = (write_offset + BURST) % 24'h40_0000;
          prefer_write = 0;
        end else if (can_read) begin
          queue_command(0, READ_BASE + 24'(read_offset), BURST);
          read_offset = (read_offset + BURST) % READ_WORDS;
          prefer_write = 1;
        end
      end
    end
    stop_cycle = cycle;
    // sdram-side rates lag the offered ones by up to one burst in the window
    written_mb = real'(words_written - written_start) * 4.0 / (real'(stop_cycle - start_cycle) * CLOCK_NS * 1.0e-3);
    read_mb = real'(consumed) * 4.0 / (real'(stop_cycle - read_start) * CLOCK_NS * 1.0e-3);
    drain(100_000);
    $display("streams: %0d us, sdram write %.1f MB/s (offered 125.0), readout %.1f MB/s (offered 118.0)",
             stream_us, written_mb, read_mb);
    $display("streams: record queue peak %0d of %0d words, %0d words still queued at the end of the window",
             record_peak, RECORD_FIFO, record_fill);
    $display("streams: readout queue never below %0d words after the first packet, %0d words consumed",
             readout_low, consumed);
    check(reading && !behind_write && !behind_read, "both streams kept their rates");

    // both directions saturated, 256-word bursts alternating
    data_start = words_written + words_read;
    start_cycle = cycle;
    saturated_cycles = longint'(50_000.0 / CLOCK_NS);
    prefer_write = 1;
    while (cycle - start_cycle < saturated_cycles) begin
      if (commands.size() < 2) begin
        if (prefer_write) begin
          queue_command(1, WRITE_BASE + 24'(write_offset), BURST);
          write_offset = (write_offset + BURST) % 24'h40_0000;
        end else begin
          queue_command(0, READ_BASE + 24'(read_offset), BURST);
          read_offset = (read_offset + BURST) % READ_WORDS;
        end
        prefer_write = !prefer_write;
      end
      @(posedge clk_mem);
    end
    efficiency = 100.0 * real'(words_written + words_read - data_start) / real'(cycle - start_cycle);
    drain(100_000);
    $display("streams: saturated efficiency %.1f%% of data cycles over %0d cycles, with refresh (budget 70%%)",
             efficiency, cycle - start_cycle);
    check(efficiency >= 70.0, $sformatf("efficiency %.1f%% below the 70%% of the memory budget", efficiency));
    $display("streams: %0d refreshes in %.1f us", memory.refreshes, real'(cycle) * CLOCK_NS / 1000.0);
  endtask

  // memory-domain reset in the middle of a burst
  task automatic reset_during(input bit write, input logic [23:0] survivor, input int survivor_len);
    int taken = -1, waited = 0;
    longint first_read;
    string kind = write ? "write" : "read";
    if (write) begin
      queue_command(1, 24'h20_0000, 256);
      while (write_queue.size() > 256 - 40) @(posedge clk_mem);
    end else begin
      first_read = words_read;
      queue_command(0, survivor, survivor_len);
      while (words_read < first_read + 20) @(posedge clk_mem);
    end

    // assert mid-burst and hold a command at the port throughout
    #1.3;
    rst_mem_n = 0;
    in_reset = 1;
    $display("memory reset asserted at %0.1f ns in mid-%s", $realtime, kind);
    commands.delete();
    write_queue.delete();
    expected.delete();
    for (int i = 0; i < 256; i++) shadow.delete(24'h20_0000 + 24'(i));
    queue_command(0, survivor, survivor_len);
    wait_cycles(20);
    @(posedge clk_mem);
    #1.3;
    rst_mem_n = 1;

    while (!mem_ready && waited < 1_000_000) begin
      @(posedge clk_mem);
      waited++;
    end
    in_reset = 0;
    check(mem_ready, "mem_ready after the memory reset");
    for (int i = 0; i < 64 && taken < 0; i++) begin
      if (mem_cmd_valid && mem_cmd_ready) taken = i;
      @(posedge clk_mem);
    end
    check(taken >= 0 && taken < 16, $sformatf("command taken %0d cycles after mem_ready", taken));
    $display("reset in mid-%s: mem_ready %0d cycles after release, command taken in cycle %0d of mem_ready",
             kind, waited, taken);
    drain(10_000);
  endtask

  task automatic test_reset();
    logic [23:0] survivor = 24'h12_3456 & ~24'h1FF;
    for (int i = 0; i < 4; i++) queue_command(1, survivor + 24'(64 * i), 64);
    queue_command(0, survivor, 256);
    drain(10_000);

    reset_during(1, survivor, 256);
    reset_during(0, survivor, 256);

    // fresh traffic after both resets
    test_random(20);
  endtask

  // Read calibration against random windows per pin. The input register model sees its pin
  // 4.5 ns late and catches a word one and a half clocks after the part's edge that launched it,
  // so a tap-0 capture samples the pin 6.65 ns after that edge and every tap 25 ps earlier.
  localparam real TAP_NS = 0.025;
  localparam real TAP0_NS = 1.5 * CLOCK_NS - 4.5 - 0.1;

  longint reads_at_release = 0;
  longint writes_at_release = 0;
  bit     ready_seen = 0;

  always @(posedge rst_mem_n) begin
    reads_at_release = memory.read_words;
    writes_at_release = memory.write_words;
  end

  always @(posedge clk_mem) begin
    if (!rst_mem_n && cal_done) check(0, "cal_done during the memory reset");
    if (mem_ready && !ready_seen)
      check(memory.read_words - reads_at_release >= 128 && memory.write_words > writes_at_release,
            $sformatf("mem_ready after %0d words written and %0d read since the memory reset",
                      memory.write_words - writes_at_release, memory.read_words - reads_at_release));
    ready_seen = mem_ready;
  end

  // single runs, two runs of one width, three runs, and with dead allowed a pin with none
  function automatic void random_windows(input bit dead);
    memory.clear_windows();
    for (int pin = 0; pin < 32; pin++) begin
      int kind, width, first, second;
      kind = $urandom_range(0, 7);
      if (kind == 0 && dead) begin
        memory.add_dead_pin(pin, TAP0_NS, TAP_NS);
      end else if (kind <= 2) begin
        width = $urandom_range(1, 40);
        first = $urandom_range(0, 126 - 2 * width);
        second = $urandom_range(first + width + 1, 128 - width);
        memory.add_clean_run(pin, first, first + width - 1, TAP0_NS, TAP_NS);
        memory.add_clean_run(pin, second, second + width - 1, TAP0_NS, TAP_NS);
      end else if (kind == 3) begin
        first = $urandom_range(0, 10);
        for (int run = 0; run < 3; run++) begin
          width = $urandom_range(1, 30);
          memory.add_clean_run(pin, first, first + width - 1, TAP0_NS, TAP_NS);
          first += width + 1 + $urandom_range(0, 10);
        end
      end else begin
        width = $urandom_range(0, 3) == 0 ? 128 : $urandom_range(1, 127);
        first = $urandom_range(0, 128 - width);
        memory.add_clean_run(pin, first, first + width - 1, TAP0_NS, TAP_NS);
      end
    end
  endfunction

  task automatic check_calibration(input string when);
    bit dead = 0;
    int wrong = 0;
    int missing = 0;
    check(mem_ready && cal_done, $sformatf("%s: mem_ready %0d, cal_done %0d", when, mem_ready, cal_done));
    for (int pin = 0; pin < 32; pin++) begin
      int tap, width;
      memory.widest_run(pin, tap, width);
      dead |= width == 0;
      missing += width == 0;
      if (int'(cal_tap[pin]) != tap || int'(cal_length[pin]) != width || delay_tap[pin] != tap) begin
        wrong++;
        check(0, $sformatf("%s: pin %0d tap %0d length %0d, delay at tap %0d, the windows give tap %0d width %0d",
                           when, pin, cal_tap[pin], cal_length[pin], delay_tap[pin], tap, width));
      end else begin
        check(1, "");
      end
    end
    check(cal_failed == dead, $sformatf("%s: cal_failed %0d with %0s pin lacking a clean tap", when, cal_failed,
                                        dead ? "a" : "no"));
    $display("calibration after %s: %0d of 32 pins as the windows give, %0d without a clean tap", when, 32 - wrong,
             missing);
  endtask

  task automatic memory_reset(input bit dead);
    #1.3;
    rst_mem_n = 0;
    in_reset = 1;
    random_windows(dead);
    wait_cycles(10);
    #1.3;
    rst_mem_n = 1;
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!mem_ready && waited < 1_000_000) begin
      @(posedge clk_mem);
      waited++;
    end
    in_reset = 0;
  endtask

  // calibrations after resets between and inside sweeps, with traffic against the shadow where
  // every pin has a clean tap
  task automatic test_calibration(input int rounds);
    check_calibration("power-up");
    test_random(30);
    for (int round = 0; round < rounds; round++) begin
      longint cut;
      int waited = 0;
      cut = plusarg_int("cut_reads", $urandom_range(1, 1000));
      drain(10_000);
      memory_reset(1);
      while (memory.read_words < reads_at_release + cut && waited < 100_000) begin
        @(posedge clk_mem);
        waited++;
      end
      check(!mem_ready, $sformatf("the reset %0d read words into the sweep came after the calibration", cut));
      memory_reset(1);
      wait_ready();
      check_calibration($sformatf("a reset %0d read words into the sweep", cut));
      memory_reset(0);
      wait_ready();
      check_calibration("a reset");
      test_random(10);
    end
  endtask

  // rule checks on a second model driven directly
  logic        probe_cs_n = 1, probe_ras_n = 1, probe_cas_n = 1, probe_we_n = 1;
  logic [1:0]  probe_ba = '0;
  logic [12:0] probe_addr = '0;
  logic [3:0]  probe_dqm = '1;
  logic [31:0] probe_dq_out = '0;
  logic        probe_dq_oe = 0;
  wire  [31:0] probe_dq;
  assign probe_dq = probe_dq_oe ? probe_dq_out : 'z;

  sdram_model #(.CLOCK_NS(CLOCK_NS), .POWER_UP_NS(1_000.0), .REFRESH_PERIOD_NS(1_000_000.0)) probe (
    .clk(clk_mem), .cs_n(probe_cs_n), .ras_n(probe_ras_n), .cas_n(probe_cas_n), .we_n(probe_we_n),
    .ba(probe_ba), .addr(probe_addr), .dqm(probe_dqm), .dq(probe_dq)
  );

  localparam logic [2:0] LMR = 3'b000, REF = 3'b001, PRE = 3'b010, ACT = 3'b011, WR = 3'b100, RD = 3'b101;

  // a command stays on the pins until the next command or nop
  task automatic command(input logic [2:0] code, input logic [1:0] bank = 0, input logic [12:0] address = 0,
                         input logic [3:0] mask = 4'h0, input bit drive = 0, input logic [31:0] data = '0);
    @(negedge clk_mem);
    {probe_cs_n, probe_ras_n, probe_cas_n, probe_we_n} = {1'b0, code};
    probe_ba = bank;
    probe_addr = address;
    probe_dqm = mask;
    probe_dq_oe = drive;
    probe_dq_out = data;
  endtask

  task automatic nop(input int count, input logic [3:0] mask = 4'h0, input bit drive = 0);
    repeat (count) begin
      @(negedge clk_mem);
      probe_cs_n = 1;
      probe_dqm = mask;
      probe_dq_oe = drive;
      probe_dq_out = '1;
    end
  endtask

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // the step must raise a violation whose message holds the keyword
  task automatic expect_rule(input string keyword, inout int seen, input bit advance = 1);
    bit found = 0;
    nop(2);
    for (int i = seen; i < probe.messages.size(); i++) found |= contains(probe.messages[i], keyword);
    check(found, {"model did not report ", keyword});
    if (advance) seen = probe.messages.size();
  endtask

  task automatic expect_clean(input string what, inout int seen);
    nop(2);
    check(probe.messages.size() == seen, {"model reported a violation in ", what});
    seen = probe.messages.size();
  endtask

  task automatic test_model_rules();
    int seen = 0;
    logic [31:0] word;
    realtime round_start;

    // initialisation
    command(ACT, 0, 1);
    nop(1);
    expect_rule("power-up wait", seen);
    #1000ns;
    command(REF);
    expect_rule("before PRECHARGE ALL", seen);
    command(PRE, 0, 13'h400);
    nop(2);
    command(ACT, 0, 1);
    expect_rule("before the initialisation sequence ended", seen);
    nop(6);
    command(PRE, 0, 13'h400);
    nop(2);
    command(REF);
    nop(8);
    command(REF);
    nop(8);
    command(LMR, 0, 13'h030);
    nop(1);
    expect_clean("the initialisation", seen);

    // timing
    command(ACT, 0, 1);
    command(RD, 0, 0);
    expect_rule("tRCD", seen);
    nop(6);
    command(PRE, 0, 0);
    nop(3);
    command(ACT, 0, 1);
    nop(2);
    command(PRE, 0, 0);
    expect_rule("tRAS of bank 0", seen);
    nop(3);
    command(ACT, 0, 1);
    nop(5);
    command(PRE, 0, 0);
    command(ACT, 0, 1);
    expect_rule("tRC before ACTIVE", seen, 0);
    expect_rule("tRP before ACTIVE", seen);
    nop(6);
    command(PRE, 0, 0);
    nop(3);
    command(ACT, 0, 1);
    command(ACT, 1, 1);
    expect_rule("tRRD", seen);
    nop(6);
    command(PRE, 0, 13'h400);
    nop(3);
    command(ACT, 0, 1);
    nop(6);
    command(WR, 0, 0, 4'h0, 1, 32'h5555_5555);
    command(PRE, 0, 0);
    expect_rule("tWR", seen);
    nop(3);
    command(REF);
    nop(2);
    command(ACT, 0, 1);
    expect_rule("tRFC before ACTIVE", seen);
    nop(6);
    command(PRE, 0, 0);
    nop(3);
    command(LMR, 0, 13'h030);
    command(ACT, 0, 1);
    expect_rule("tMRD", seen);
    nop(6);
    command(PRE, 0, 0);
    nop(3);

    // bank states
    command(RD, 2, 0);
    expect_rule("which is not active", seen);
    command(ACT, 0, 1);
    nop(8);
    command(ACT, 0, 2);
    expect_rule("which is active", seen);
    nop(6);
    command(PRE, 0, 0);
    nop(3);
    command(ACT, 1, 1);
    nop(6);
    command(REF);
    expect_rule("with a bank open", seen);
    command(PRE, 1, 0);
    nop(10);
    expect_clean("the recovery", seen);

    // byte masks on a write, and read data with its dqm latency
    command(ACT, 0, 5);
    nop(2);
    command(WR, 0, 7, 4'h0, 1, 32'h1122_3344);
    command(WR, 0, 7, 4'b0101, 1, 32'hAABB_CCDD);
    nop(2);
    command(RD, 0, 7);
    nop(3);
    @(posedge clk_mem);
    word = probe_dq;
    check(word == 32'hAA22_CC44, $sformatf("masked write read back as 0x%h", word));
    check(probe.drive_mask == '1, "read data driven three cycles after READ");
    command(RD, 0, 7);
    nop(1, 4'hF);
    nop(2);
    @(posedge clk_mem);
    check(probe.drive_mask == 0, "read data not masked by dqm two cycles before");
    expect_clean("the byte masks", seen);

    // bus turnaround
    command(RD, 0, 7);
    nop(2);
    nop(1, 4'h0, 1);
    expect_rule("dq driven by the controller", seen);
    command(RD, 0, 7);
    nop(2);
    command(WR, 0, 8);
    expect_rule("while the model drives read data", seen);
    nop(6);
    command(PRE, 0, 13'h400);
    nop(3);

    // refresh interval and maximum row time
    #140us;
    expect_rule("refreshes owed", seen);
    command(ACT, 3, 1);
    nop(1);
    #121us;
    expect_rule("tRAS maximum", seen);

    // Refresh period, shortened to 1 ms in this instance. One round of the row counter at tRFC
    // is clean, and the first row of that round is refreshed again after the period.
    command(PRE, 0, 13'h400);
    nop(3);
    round_start = $realtime;
    repeat (8192) begin
      command(REF);
      nop(9);
    end
    expect_clean("a round of 8,192 refreshes", seen);
    probe.check_refresh_period();
    expect_clean("the end of a round", seen);
    #(round_start + 1_010us - $realtime);
    probe.check_refresh_period();
    expect_rule("at the end of the run", seen);
    command(REF);
    expect_rule("after its last refresh", seen);
    $display("model rules: %0d violations raised on purpose", probe.violations);
  endtask

  // memory reset without the power-up wait, refresh at the default REFRESH_CYCLES
  localparam int REFRESH_CYCLES = 960;

  // A reset can cut the part's tRFC short, and its clock stands meanwhile, so the limit leaves
  // room for the controller to let tRFC pass after the release.
  localparam int FIRST_COMMAND_LIMIT = 16;
  localparam int REFRESH_DELAY_LIMIT = 300;
  localparam int PART_ROWS = 8192;

  typedef struct {
    logic [2:0]  code;
    logic [1:0]  bank;
    logic [12:0] addr;
    longint      at;
    int          release_index;
  } pin_command_t;

  // commands at the pins up to mem_ready, in clk_mem cycles since the release of rst_mem_n
  pin_command_t init_commands [$];
  int     releases = 0;
  longint since_release = 0;
  longint ready_at [int];
  longint first_command_at [int];
  int     init_count [int];

  always @(posedge rst_mem_n) begin
    releases++;
    since_release = 0;
    init_count[releases] = 0;
  end

  always @(posedge clk_mem)
    if (rst_mem_n) begin
      since_release++;
      if (mem_ready && !ready_at.exists(releases)) ready_at[releases] = since_release;
    end

  // refresh schedule after the mode register is loaded
  int     mode_release = 0;
  longint last_bus_at = -1_000_000;
  longint previous_refresh_at = 0;
  int     previous_refresh_release = -1;
  longint schedule_start = 0;
  int     schedule_count = 0;
  int     idle_gaps = 0, idle_wrong = 0, drift_wrong = 0, normal_refreshes = 0;
  string  first_idle_wrong = "", first_drift_wrong = "";

  function automatic void note_refresh();
    longint gap, due;
    normal_refreshes++;
    if (previous_refresh_release != releases) begin
      schedule_start = cycle;
      schedule_count = 0;
    end else begin
      gap = cycle - previous_refresh_at;
      schedule_count++;

      // no burst since shortly before the previous refresh, so neither of the two was delayed
      if (last_bus_at < previous_refresh_at - 64) begin
        idle_gaps++;
        if (gap != REFRESH_CYCLES) begin
          if (idle_wrong == 0)
            first_idle_wrong = $sformatf("%0d cycles before the refresh in cycle %0d", gap, cycle);
          idle_wrong++;
        end
      end

      // a request waits at most for one burst, and requests never accumulate
      due = schedule_start + longint'(schedule_count) * REFRESH_CYCLES;
      if (cycle > due + REFRESH_DELAY_LIMIT || cycle < due - REFRESH_DELAY_LIMIT) begin
        if (drift_wrong == 0)
          first_drift_wrong = $sformatf("refresh %0d after the mode register in cycle %0d, due in cycle %0d",
                                        schedule_count, cycle, due);
        drift_wrong++;
      end
    end
    previous_refresh_at = cycle;
    previous_refresh_release = releases;
  endfunction

  always @(posedge sdram_clk) begin
    logic [2:0] code;
    code = {sdram_ras_n, sdram_cas_n, sdram_we_n};
    if (!sdram_cs_n && code != 3'b111) begin
      if (!first_command_at.exists(releases)) first_command_at[releases] = since_release;
      if (!ready_at.exists(releases)) begin
        init_commands.push_back('{code, sdram_ba, sdram_addr, since_release, releases});
        init_count[releases]++;
      end
      if (code == ACT || code == RD || code == WR || code == 3'b110 || (code == PRE && !sdram_addr[10]))
        last_bus_at = cycle;
      if (code == REF && mode_release == releases) note_refresh();
      if (code == LMR) mode_release = releases;
    end
  end

  function automatic string command_text(input pin_command_t entry);
    return $sformatf("%0s bank %0d address 0x%h in cycle %0d", entry.code == PRE ? "PRECHARGE" : entry.code == REF ?
                     "AUTO REFRESH" : entry.code == LMR ? "LOAD MODE REGISTER" : entry.code == ACT ? "ACTIVE" :
                     entry.code == RD ? "READ" : entry.code == WR ? "WRITE" : "other", entry.bank, entry.addr, entry.at);
  endfunction

  // The initialisation after a release against that after power-up, shifted to its first command.
  // A release that a further reset cut short must match the start of it.
  function automatic void check_release(input int release_index, input int reference_index, input bit waited,
                                        input string when);
    pin_command_t own [$], reference [$];
    longint first, reference_first;
    int wrong = 0;
    if (!first_command_at.exists(release_index)) begin
      check(0, {when, ": no command after the release"});
      return;
    end
    first = first_command_at[release_index];
    if (waited)
      check(first >= POWER_UP_CYCLES,
            $sformatf("%s: first command in cycle %0d after the release, inside the power-up wait of %0d cycles", when,
                      first, POWER_UP_CYCLES));
    else
      check(first <= FIRST_COMMAND_LIMIT,
            $sformatf("%s: first command in cycle %0d after the release, %0d at most without the power-up wait", when,
                      first, FIRST_COMMAND_LIMIT));
    foreach (init_commands[i]) begin
      if (init_commands[i].release_index == release_index) own.push_back(init_commands[i]);
      if (init_commands[i].release_index == reference_index) reference.push_back(init_commands[i]);
    end

    // PRECHARGE ALL, eight AUTO REFRESH and the mode word
    foreach (own[i]) begin
      if (i == 0)
        check(own[i].code == PRE && own[i].addr[10], {when, ": first command ", command_text(own[i]),
                                                      ", PRECHARGE ALL expected"});
      else if (i <= 8)
        check(own[i].code == REF, $sformatf("%s: command %0d is %s, AUTO REFRESH expected", when, i,
                                            command_text(own[i])));
      else if (i == 9)
        check(own[i].code == LMR && own[i].bank == 0 && own[i].addr == 13'h037,
              {when, ": command 9 is ", command_text(own[i]), ", LOAD MODE REGISTER 0x037 expected"});
    end

    if (release_index == reference_index) begin
      check(ready_at.exists(release_index) && own.size() > 10,
            $sformatf("%s: %0d commands up to mem_ready", when, own.size()));
      $display("%s: first command in cycle %0d after the release, mem_ready in cycle %0d, %0d commands before it", when,
               first, ready_at.exists(release_index) ? ready_at[release_index] : -1, own.size());
      return;
    end

    // the rest of the initialisation as after power-up
    reference_first = first_command_at[reference_index];
    if (ready_at.exists(release_index)) begin
      check(own.size() == reference.size(), $sformatf("%s: %0d commands before mem_ready, %0d after power-up", when,
                                                      own.size(), reference.size()));
      check(ready_at[release_index] - first == ready_at[reference_index] - reference_first,
            $sformatf("%s: mem_ready %0d cycles after the first command, %0d after power-up", when,
                      ready_at[release_index] - first, ready_at[reference_index] - reference_first));
    end else begin
      check(own.size() < reference.size(),
            $sformatf("%s: %0d commands before the next reset, more than after power-up", when, own.size()));
    end
    foreach (own[i]) begin
      if (i >= reference.size()) break;
      if (own[i].code != reference[i].code || own[i].bank != reference[i].bank || own[i].addr != reference[i].addr ||
          own[i].at - first != reference[i].at - reference_first) begin
        wrong++;
        if (wrong == 1)
          check(0, $sformatf("%s: command %0d is %s, after power-up %s (cycles counted from the first command)", when, i,
                             command_text(pin_command_t'{own[i].code, own[i].bank, own[i].addr, own[i].at - first, 0}),
                             command_text(pin_command_t'{reference[i].code, reference[i].bank, reference[i].addr,
                                                         reference[i].at - reference_first, 0})));
      end
    end
    if (wrong == 0) check(1, "");
    $display("%s: first command in cycle %0d after the release, mem_ready in cycle %0d, %0d commands as after power-up",
             when, first, ready_at.exists(release_index) ? ready_at[release_index] : -1, own.size() - wrong);
  endfunction

  function automatic void check_refresh_schedule();
    check(idle_wrong == 0, $sformatf("%0d of %0d refresh gaps on an idle bus differ from %0d cycles, the first %s",
                                     idle_wrong, idle_gaps, REFRESH_CYCLES, first_idle_wrong));
    check(drift_wrong == 0, $sformatf("%0d refreshes more than %0d cycles off the %0d-cycle schedule, the first %s",
                                      drift_wrong, REFRESH_DELAY_LIMIT, REFRESH_CYCLES, first_drift_wrong));
    check(idle_gaps >= 4, $sformatf("%0d refresh gaps on an idle bus", idle_gaps));
    $display("refresh: %0d AUTO REFRESH after the mode register, %0d gaps on an idle bus, %0d of them not %0d cycles",
             normal_refreshes, idle_gaps, idle_wrong, REFRESH_CYCLES);
  endfunction

  // releases counts the new release from the next clock edge on
  task automatic release_memory();
    #1.3;
    rst_mem_n = 1;
    @(posedge clk_mem);
  endtask

  task automatic pulse_reset(input int hold);
    #1.3;
    rst_mem_n = 0;
    in_reset = 1;
    wait_cycles(hold);
    release_memory();
  endtask

  task automatic wait_init_commands(input int release_index, input int count);
    int waited = 0;
    while (init_count[release_index] < count && waited < 100_000) begin
      @(posedge clk_mem);
      waited++;
    end
    check(init_count[release_index] >= count, $sformatf("%0d initialisation commands after the release", count));
  endtask

  task automatic test_reset_refresh();
    logic [23:0] survivor = 24'h12_3456 & ~24'h1FF;
    int power_up, cut, cut_again, long_reset, seen;
    int reset_us = plusarg_int("reset_us", 5_000);
    longint refreshes_at_reset, revisit;
    bit prefer_write = 1;
    int write_offset = 0;

    // power-up wait, run in full after a reset inside it
    wait_cycles(5);
    release_memory();
    wait_cycles(POWER_UP_CYCLES / 2);
    check(!first_command_at.exists(releases), "command in the first half of the power-up wait");
    pulse_reset(10);
    power_up = releases;
    wait_ready();
    wait_cycles(1);
    check_release(power_up, power_up, 1, "power-up after a reset inside the power-up wait");

    // refresh on an idle bus and under random bursts
    wait_cycles(4 * REFRESH_CYCLES);
    test_random(60);
    for (int i = 0; i < 4; i++) queue_command(1, survivor + 24'(64 * i), 64);
    drain(10_000);

    // reset in mid-write with a read of the survivor held at the port
    queue_command(1, 24'h20_0000, 256);
    while (write_queue.size() > 256 - 40) @(posedge clk_mem);
    #1.3;
    rst_mem_n = 0;
    in_reset = 1;
    commands.delete();
    write_queue.delete();
    expected.delete();
    for (int i = 0; i < 256; i++) shadow.delete(24'h20_0000 + 24'(i));
    queue_command(0, survivor, 256);
    wait_cycles(20);
    release_memory();
    cut = releases;

    // second reset after the fourth initialisation refresh
    wait_init_commands(cut, 5);
    wait_cycles(2);
    pulse_reset(20);
    cut_again = releases;
    wait_ready();
    wait_cycles(1);
    check_release(cut, power_up, 0, "a reset in mid-write");
    check_release(cut_again, power_up, 0, "a reset during the initialisation");
    drain(10_000);

    // The longest memory reset, placed where it costs most: just before the next refresh, so
    // the last row refreshed before it has already waited one interval.
    wait_cycles(2 * REFRESH_CYCLES);
    seen = normal_refreshes;
    while (normal_refreshes == seen) @(posedge clk_mem);
    while (cycle < previous_refresh_at + REFRESH_CYCLES - 8) @(posedge clk_mem);
    refreshes_at_reset = memory.refreshes;
    #1.3;
    rst_mem_n = 0;
    in_reset = 1;
    $display("memory reset of %0d us at %.1f ns, %0d cycles after the last AUTO REFRESH", reset_us, $realtime,
             cycle - previous_refresh_at);
    #(1us * reset_us);
    @(posedge clk_mem);
    release_memory();
    long_reset = releases;
    wait_ready();
    wait_cycles(1);
    check_release(long_reset, power_up, 0, $sformatf("a reset of %0d us", reset_us));

    // bursts around the refresh that returns to the last row refreshed before the reset
    revisit = refreshes_at_reset + PART_ROWS;
    while (memory.refreshes < revisit - 3) wait_cycles(REFRESH_CYCLES);
    while (memory.refreshes < revisit + 1) begin
      if (commands.size() < 2) begin
        queue_command(prefer_write, 24'h30_0000 + 24'(write_offset), 256);
        if (!prefer_write) write_offset = (write_offset + 256) % 24'h1_0000;
        prefer_write = !prefer_write;
      end
      @(posedge clk_mem);
    end
    drain(100_000);
    check(memory.longest_row_gap > real'(reset_us) / 1000.0,
          $sformatf("longest row gap %.4f ms, shorter than the reset", memory.longest_row_gap));
    $display("refresh period: longest row gap %.4f ms (row %0d), %0d refreshes since the reset", memory.longest_row_gap,
             memory.longest_gap_row, memory.refreshes - refreshes_at_reset);
    check_refresh_schedule();
  endtask

  initial begin
    string test = plusarg_string("test", "random");
    int seed = plusarg_int("seed", 1);
    void'($urandom(seed));
    update_write_head();
    if (test == "calibration") random_windows(0);
    if (test != "model_rules" && test != "reset_refresh") start_up();
    case (test)
      "random":  test_random(plusarg_int("bursts", 400));
      "streams": test_streams(plusarg_int("stream_us", 200));
      "reset":   test_reset();
      "model_rules": test_model_rules();
      "calibration": test_calibration(plusarg_int("rounds", 3));
      "reset_refresh": test_reset_refresh();
      default:   fail_setup({"unknown test ", test});
    endcase
    wait_cycles(20);
    memory.check_refresh_period();
    $display("model: %0d commands, %0d refreshes, %0d words written, %0d read, %0d violations",
             memory.commands, memory.refreshes, memory.write_words, memory.read_words, memory.violations);
    check(memory.violations == 0, $sformatf("%0d timing or protocol violations in the SDRAM model",
                                           memory.violations));
    finish_report();
  end

  // the reset and refresh test runs over a whole refresh period
  initial begin
    #(plusarg_string("test", "random") == "reset_refresh" ? 100ms : 50ms);
    fail_setup("time-out");
    finish_report();
  end

endmodule
