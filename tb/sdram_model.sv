/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
module sdram_model #(
  parameter real CLOCK_NS       = 7.5,
  parameter real POWER_UP_NS    = 200_000.0,
  // assumed part figures, output delay included
  parameter real T_RCD_NS       = 15.0,
  parameter real T_RP_NS        = 15.0,
  parameter real T_RAS_NS       = 42.0,
  parameter real T_RAS_MAX_NS   = 120_000.0,
  parameter real T_RC_NS        = 60.0,
  parameter real T_RRD_NS       = 15.0,
  parameter real T_RFC_NS       = 66.0,
  parameter int  T_WR           = 2,
  parameter int  T_MRD          = 2,
  parameter real T_REFI_NS      = 7_812.5,
  parameter int  REFRESH_OWED   = 9,
  parameter real REFRESH_PERIOD_NS = 64_000_000.0,
  parameter real OUT_DELAY_NS   = 5.4
) (
  input  logic        clk,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  function automatic int clocks(input real ns);
    return int'($ceil(ns / CLOCK_NS - 0.001));
  endfunction

  localparam int RCD     = clocks(T_RCD_NS);
  localparam int RP      = clocks(T_RP_NS);
  localparam int RAS     = clocks(T_RAS_NS);
  localparam int RAS_MAX = int'(T_RAS_MAX_NS / CLOCK_NS);
  localparam int RC      = clocks(T_RC_NS);
  localparam int RRD     = clocks(T_RRD_NS);
  localparam int RFC     = clocks(T_RFC_NS);
  localparam longint NEVER = -64'sd1_000_000_000;
  localparam int ROWS = 8192;

  typedef enum logic [2:0] {
    LOAD_MODE = 3'b000, REFRESH = 3'b001, PRECHARGE = 3'b010, ACTIVE = 3'b011,
    WRITE = 3'b100, READ = 3'b101, TERMINATE = 3'b110, NOP = 3'b111
  } command_t;

  int violations = 0;
  string messages [$];
  int commands = 0;
  int refreshes = 0;
  int read_words = 0;
  int write_words = 0;

  logic [31:0] store [int unsigned];

  // mode register
  int  cas_latency = 3;
  int  burst_length = 1;
  bit  full_page = 0;
  bit  single_write = 0;
  bit  mode_loaded = 0;

  // bank state
  bit          open_row [4];
  bit          closing [4];
  logic [12:0] row [4];
  longint      act_at [4];
  longint      pre_at [4];
  longint      write_at [4];
  bit          ras_max_flagged [4];
  longint      act_any_at = NEVER;
  longint      refresh_at = NEVER;
  longint      mode_at = NEVER;

  // refresh period of each row of the part's refresh counter
  realtime row_refreshed [ROWS];
  int      refresh_row = 0;
  realtime first_refresh_at = -1.0;
  realtime longest_row_gap = 0.0;
  int      longest_gap_row = 0;

  // initialisation
  realtime first_edge = -1.0;
  realtime last_edge = -1.0;
  realtime refresh_origin = 0.0;
  bit      wait_done = 0;
  bit      precharged_all = 0;
  int      init_refreshes = 0;
  bit      init_done = 0;

  // burst in progress
  bit       burst_read = 0;
  bit       burst_write = 0;
  bit       burst_auto = 0;
  logic [1:0] burst_bank;
  logic [8:0] burst_column;
  int       burst_index = 0;
  int       burst_count = 0;

  // read pipeline, indexed by the access cycle modulo 8
  bit          pipe_valid [8];
  logic [31:0] pipe_data [8];
  logic [31:0] out_mask = '0;
  logic [31:0] out_data = '0;
  logic [3:0]  dqm_last = '1;
  logic [31:0] drive_mask = '0;
  logic [31:0] drive_data = '0;
  logic [31:0] scheduled_mask = '0;
  logic [31:0] scheduled_data = '0;
  bit          output_scheduled = 0;

  for (genvar i = 0; i < 32; i++) begin : g_dq
    assign dq[i] = drive_mask[i] ? drive_data[i] : 1'bz;
  end

  // Read windows per pin, in ns after the edge that launches a word. Once a testbench sets
  // them, each word owns its pin for one clock centred on the pin's windows, and outside its
  // windows the pin carries the complement of that word. A two-state simulator has no unknown
  // level, and the complement makes a capture outside a window wrong for any pattern.
  bit     windowed = 0;
  real    window_start [32][$];
  real    window_end [32][$];
  real    slot_start [32];
  bit     pin_driven [32];
  longint slots_driven = 0;

  // pending changes of each pin: time, drive and level
  realtime pin_time [32][$];
  bit      pin_on [32][$];
  bit      pin_level [32][$];
  event    pin_queued;

  function automatic void clear_windows();
    windowed = 0;
    for (int i = 0; i < 32; i++) begin
      window_start[i].delete();
      window_end[i].delete();
      clean_first[i].delete();
      clean_last[i].delete();
      slot_start[i] = OUT_DELAY_NS;
    end
  endfunction

  // A window of no width only places the slot of a pin that never reads correctly.
  function automatic void add_window(input int pin, input real start, input real width);
    real first, last;
    windowed = 1;
    if (width > 0.0) begin
      window_start[pin].push_back(start);
      window_end[pin].push_back(start + width);
    end
    first = start;
    last = start + width;
    foreach (window_start[pin][j]) begin
      if (window_start[pin][j] < first) first = window_start[pin][j];
      if (window_end[pin][j] > last) last = window_end[pin][j];
    end
    slot_start[pin] = (first + last - CLOCK_NS) / 2.0;
    if (slot_start[pin] < 0.0) slot_start[pin] = 0.0;
  endfunction

  // Windows can be placed by the taps at which a capture reads correctly, given when a tap-0
  // capture samples the pin after the launching edge and how much earlier each tap samples.
  // Bounds on half taps keep every capture clear of a window edge.
  int clean_first [32][$];
  int clean_last [32][$];

  function automatic void add_clean_run(input int pin, input int first, input int last, input real tap0_ns,
                                        input real tap_ns);
    clean_first[pin].push_back(first);
    clean_last[pin].push_back(last);
    add_window(pin, tap0_ns - (real'(last) + 0.5) * tap_ns, real'(last - first + 1) * tap_ns);
  endfunction

  function automatic void add_dead_pin(input int pin, input real tap0_ns, input real tap_ns);
    add_window(pin, tap0_ns - 63.5 * tap_ns, 0.0);
  endfunction

  // the widest run of clean taps, the lower one on a tie, and its centre rounded down
  function automatic void widest_run(input int pin, output int tap, output int width);
    int first;
    tap = 0;
    width = 0;
    first = 128;
    foreach (clean_first[pin][j])
      if (clean_last[pin][j] - clean_first[pin][j] + 1 > width ||
          (clean_last[pin][j] - clean_first[pin][j] + 1 == width && clean_first[pin][j] < first)) begin
        first = clean_first[pin][j];
        width = clean_last[pin][j] - first + 1;
        tap = (first + clean_last[pin][j]) / 2;
      end
  endfunction

  function automatic bit in_window(input int pin, input real offset);
    foreach (window_start[pin][j])
      if (offset >= window_start[pin][j] && offset < window_end[pin][j]) return 1;
    return 0;
  endfunction

  // one word's slot on every pin, queued from the edge that launches it
  function automatic void queue_slot(input logic [31:0] mask, input logic [31:0] data);
    realtime edge_time;
    real offsets [$];
    edge_time = $realtime;
    if (mask != 0) slots_driven++;
    for (int i = 0; i < 32; i++) begin
      if (!mask[i] && !pin_driven[i]) continue;
      pin_driven[i] = mask[i];
      pin_time[i].push_back(edge_time + slot_start[i] * 1.0ns);
      pin_on[i].push_back(mask[i]);
      pin_level[i].push_back(data[i] ^ !in_window(i, slot_start[i]));
      if (!mask[i]) continue;
      offsets.delete();
      foreach (window_start[i][j]) begin
        offsets.push_back(window_start[i][j]);
        offsets.push_back(window_end[i][j]);
      end
      offsets.sort();
      foreach (offsets[j])
        if (offsets[j] > slot_start[i] && offsets[j] < slot_start[i] + CLOCK_NS) begin
          pin_time[i].push_back(edge_time + offsets[j] * 1.0ns);
          pin_on[i].push_back(1'b1);
          pin_level[i].push_back(data[i] ^ !in_window(i, offsets[j]));
        end
    end
  endfunction

  for (genvar i = 0; i < 32; i++) begin : g_pin
    initial forever begin
      // An event wakes the pin, because a wait on the queue size is evaluated on every step.
      while (pin_time[i].size() == 0) @(pin_queued);
      if (pin_time[i][0] > $realtime) #(pin_time[i][0] - $realtime);
      drive_mask[i] = pin_on[i].pop_front();
      drive_data[i] = pin_level[i].pop_front();
      void'(pin_time[i].pop_front());
    end
  end

  longint cycle = 16;

  function automatic void violation(input string what);
    violations++;
    messages.push_back(what);
    $error("sdram_model %0t: %s", $realtime, what);
  endfunction

  function automatic void check_gap(input longint since, input int needed, input string what);
    if (cycle - since < needed)
      violation($sformatf("%s %0d clocks, %0d needed", what, cycle - since, needed));
  endfunction

  function automatic int unsigned location(input logic [1:0] bank, input logic [12:0] row_addr,
                                           input logic [8:0] column);
    return {7'd0, row_addr, bank, column};
  endfunction

  function automatic logic [8:0] burst_col(input logic [8:0] start, input int index);
    logic [8:0] span;
    if (full_page) return start + 9'(index);
    span = 9'(burst_length - 1);
    return (start & ~span) | ((start + 9'(index)) & span);
  endfunction

  function automatic bit all_idle();
    for (int b = 0; b < 4; b++) if (open_row[b] || closing[b]) return 0;
    return 1;
  endfunction

  // auto precharge ends a burst: the bank closes once tRAS and, for writes, tWR are met
  function automatic void end_burst(input longint last);
    longint start;
    if (burst_auto && (burst_read || burst_write)) begin
      start = burst_write ? last + T_WR : last + 1;
      if (start < act_at[burst_bank] + RAS) start = act_at[burst_bank] + RAS;
      pre_at[burst_bank] = start;
      closing[burst_bank] = 1;
    end
    burst_read = 0;
    burst_write = 0;
    burst_auto = 0;
  endfunction

  function automatic void start_burst(input bit is_write, input logic [1:0] bank, input logic [8:0] column,
                                      input bit auto);
    end_burst(cycle - 1);
    burst_read = !is_write;
    burst_write = is_write;
    burst_auto = auto;
    burst_bank = bank;
    burst_column = column;
    burst_index = 0;
    burst_count = full_page ? 0 : (is_write && single_write) ? 1 : burst_length;
    if (auto && full_page) violation("auto precharge with a full-page burst");
  endfunction

  function automatic void timing_for_access(input logic [1:0] bank, input string name);
    if (!init_done) violation({name, " before the initialisation sequence ended"});
    if (!open_row[bank] || closing[bank]) violation($sformatf("%s to bank %0d, which is not active", name, bank));
    check_gap(act_at[bank], RCD, {"tRCD before ", name});
    check_gap(mode_at, T_MRD, {"tMRD before ", name});
  endfunction

  function automatic void decode(input command_t command);
    int bank = int'(ba);
    case (command)
      ACTIVE: begin
        if (!init_done) violation("ACTIVE before the initialisation sequence ended");
        if (open_row[bank] || (closing[bank] && cycle < pre_at[bank]))
          violation($sformatf("ACTIVE to bank %0d, which is active", bank));
        check_gap(pre_at[bank], RP, "tRP before ACTIVE");
        check_gap(act_at[bank], RC, "tRC before ACTIVE");
        check_gap(act_any_at, RRD, "tRRD before ACTIVE");
        check_gap(refresh_at, RFC, "tRFC before ACTIVE");
        check_gap(mode_at, T_MRD, "tMRD before ACTIVE");
        open_row[bank] = 1;
        closing[bank] = 0;
        row[bank] = addr;
        act_at[bank] = cycle;
        act_any_at = cycle;
        ras_max_flagged[bank] = 0;
      end
      READ, WRITE: begin
        timing_for_access(ba, command == WRITE ? "WRITE" : "READ");
        start_burst(command == WRITE, ba, addr[8:0], addr[10]);
        if (command == WRITE) flush_output();
      end
      TERMINATE: begin
        if (burst_auto) violation("BURST TERMINATE of a burst with auto precharge");
        end_burst(cycle - 1);
      end
      PRECHARGE: begin
        if (addr[10]) precharged_all = 1;
        for (int b = 0; b < 4; b++) begin
          if (!(addr[10] || b == bank)) continue;
          if ((burst_read || burst_write) && burst_bank == 2'(b)) end_burst(cycle - 1);
          if (open_row[b]) begin
            check_gap(act_at[b], RAS, $sformatf("tRAS of bank %0d before PRECHARGE", b));
            check_gap(write_at[b], T_WR, $sformatf("tWR of bank %0d before PRECHARGE", b));
            open_row[b] = 0;
            pre_at[b] = cycle;
          end else if (closing[b] && cycle < pre_at[b]) begin
            violation($sformatf("PRECHARGE of bank %0d during its auto precharge", b));
          end
        end
      end
      REFRESH: begin
        if (!precharged_all) violation("AUTO REFRESH before PRECHARGE ALL of the initialisation");
        if (!all_idle()) violation("AUTO REFRESH with a bank open");
        for (int b = 0; b < 4; b++) check_gap(pre_at[b], RP, $sformatf("tRP of bank %0d before AUTO REFRESH", b));
        check_gap(refresh_at, RFC, "tRFC before AUTO REFRESH");
        check_gap(mode_at, T_MRD, "tMRD before AUTO REFRESH");
        refresh_at = cycle;
        refreshes++;
        refresh_next_row();
        if (!init_done) init_refreshes++;
      end
      LOAD_MODE: begin
        if (!precharged_all) violation("LOAD MODE REGISTER before PRECHARGE ALL of the initialisation");
        if (!all_idle()) violation("LOAD MODE REGISTER with a bank open");
        if (burst_read || burst_write) violation("LOAD MODE REGISTER during a burst");
        for (int b = 0; b < 4; b++) check_gap(pre_at[b], RP, $sformatf("tRP of bank %0d before LOAD MODE REGISTER", b));
        check_gap(refresh_at, RFC, "tRFC before LOAD MODE REGISTER");
        check_gap(mode_at, T_MRD, "tMRD before LOAD MODE REGISTER");
        load_mode(addr);
        mode_at = cycle;
      end
      default: ;
    endcase
    if (!init_done && precharged_all && init_refreshes >= 2 && mode_loaded) init_done = 1;
  endfunction

  // A row that has not been refreshed yet counts from the first AUTO REFRESH, because nothing
  // can have been written to the part before it.
  function automatic real row_age_ms(input int row_index);
    realtime last;
    last = row_refreshed[row_index] < 0 ? first_refresh_at : row_refreshed[row_index];
    return ($realtime - last) / 1.0ms;
  endfunction

  function automatic void refresh_next_row();
    real gap;
    if (first_refresh_at < 0) first_refresh_at = $realtime;
    gap = row_age_ms(refresh_row);
    if (gap > longest_row_gap) begin
      longest_row_gap = gap;
      longest_gap_row = refresh_row;
    end
    if (gap * 1.0ms > REFRESH_PERIOD_NS * 1.0ns)
      violation($sformatf("row %0d refreshed %.4f ms after its last refresh, beyond the refresh period of %.4f ms",
                          refresh_row, gap, REFRESH_PERIOD_NS * 1.0ns / 1.0ms));
    row_refreshed[refresh_row] = $realtime;
    refresh_row = (refresh_row + 1) % ROWS;
  endfunction

  // at the end of a run, the row that the counter reaches next has waited longest
  function automatic void check_refresh_period();
    real age;
    if (first_refresh_at < 0) return;
    age = row_age_ms(refresh_row);
    if (age * 1.0ms > REFRESH_PERIOD_NS * 1.0ns)
      violation($sformatf("row %0d not refreshed for %.4f ms at the end of the run, beyond the refresh period of %.4f ms",
                          refresh_row, age, REFRESH_PERIOD_NS * 1.0ns / 1.0ms));
  endfunction

  function automatic void load_mode(input logic [12:0] value);
    case (value[2:0])
      3'd0: begin burst_length = 1; full_page = 0; end
      3'd1: begin burst_length = 2; full_page = 0; end
      3'd2: begin burst_length = 4; full_page = 0; end
      3'd3: begin burst_length = 8; full_page = 0; end
      3'd7: begin burst_length = 512; full_page = 1; end
      default: violation($sformatf("reserved burst length code %0d", value[2:0]));
    endcase
    if (value[3]) violation("interleaved burst type is not modelled");
    case (value[6:4])
      3'd2: cas_latency = 2;
      3'd3: cas_latency = 3;
      default: violation($sformatf("CAS latency code %0d is not supported", value[6:4]));
    endcase
    if (value[8:7] != 0 || value[12:10] != 0) violation($sformatf("reserved mode bits set, 0x%h", value));
    single_write = value[9];
    mode_loaded = 1;
  endfunction

  function automatic void flush_output();
    for (int i = 0; i < 8; i++) pipe_valid[i] = 0;
  endfunction

  // burst access of this cycle
  function automatic void access();
    int unsigned where;
    logic [31:0] word;
    logic [8:0] column;
    pipe_valid[cycle % 8] = 0;
    if (!(burst_read || burst_write)) return;
    column = burst_col(burst_column, burst_index);
    where = location(burst_bank, row[burst_bank], column);
    if (burst_write) begin
      if (drive_mask != 0) violation("write data sampled while the model drives read data");
      word = store.exists(where) ? store[where] : 'x;
      for (int i = 0; i < 4; i++) if (!dqm[i]) begin
        if ($isunknown(dq[8*i +: 8])) violation($sformatf("unknown write data on byte %0d", i));
        word[8*i +: 8] = dq[8*i +: 8];
      end
      store[where] = word;

      // tWR runs from the last unmasked word, so a masked tail may meet a PRECHARGE
      if (dqm != 4'hF) begin
        write_at[burst_bank] = cycle;
        write_words++;
      end
    end else begin
      pipe_valid[cycle % 8] = 1;
      pipe_data[cycle % 8] = store.exists(where) ? store[where] : 'x;
      read_words++;
    end
    burst_index++;
    if (burst_count != 0 && burst_index == burst_count) end_burst(cycle);
  endfunction

  // command sampling
  always @(posedge clk) begin
    command_t command;
    if (first_edge < 0) first_edge = $realtime;

    // The controller stops the clock only in its reset, which the refresh period covers, so
    // refreshes are not owed for the time it stood.
    if (last_edge >= 0 && $realtime - last_edge > 2.0 * CLOCK_NS * 1.0ns)
      refresh_origin += $realtime - last_edge - CLOCK_NS * 1.0ns;
    last_edge = $realtime;

    if (!wait_done && $realtime - first_edge >= POWER_UP_NS * 1.0ns) begin
      wait_done = 1;
      refresh_origin = $realtime;
    end

    // bus contention at the sampling edge
    if ((dq & drive_mask) !== (drive_data & drive_mask))
      violation("dq driven by the controller while the model drives read data");

    if ($isunknown(cs_n)) violation("unknown chip select");
    command = cs_n ? NOP : command_t'({ras_n, cas_n, we_n});
    if (!cs_n && $isunknown({ras_n, cas_n, we_n})) violation("unknown command");
    if (command != NOP) begin
      commands++;
      if (!wait_done) violation($sformatf("command %s during the power-up wait", command.name()));
      if ($isunknown({ba, addr})) violation("unknown address with a command");
    end

    // banks whose auto precharge has completed
    for (int b = 0; b < 4; b++) if (closing[b] && cycle >= pre_at[b]) begin
      closing[b] = 0;
      open_row[b] = 0;
    end

    decode(command);
    access();

    // timing that runs without commands
    for (int b = 0; b < 4; b++) begin
      if (open_row[b] && !closing[b] && !ras_max_flagged[b] && cycle - act_at[b] > RAS_MAX) begin
        violation($sformatf("tRAS maximum exceeded by bank %0d", b));
        ras_max_flagged[b] = 1;
      end
    end
    if (wait_done && precharged_all) begin
      int owed;
      owed = int'($floor(($realtime - refresh_origin) / (T_REFI_NS * 1.0ns))) - refreshes;
      if (owed > REFRESH_OWED) begin
        violation($sformatf("%0d refreshes owed", owed));
        refresh_origin += T_REFI_NS * 1.0ns * real'(owed);
      end
    end

    // read data leaves cas_latency - 1 cycles after its access, masked by dqm of two edges back
    out_mask = '0;
    if (pipe_valid[(cycle - cas_latency + 1) % 8])
      for (int i = 0; i < 4; i++) if (!dqm_last[i]) out_mask[8*i +: 8] = 8'hFF;
    out_data = pipe_data[(cycle - cas_latency + 1) % 8];
    dqm_last = dqm;
    cycle++;
    // an unchanged output is not scheduled again, which shortens the runs over a refresh period
    if (windowed) begin
      queue_slot(out_mask, out_data);
      -> pin_queued;
      output_scheduled = 0;
    end else if (!output_scheduled || out_mask != scheduled_mask || out_data != scheduled_data) begin
      drive_mask <= #(OUT_DELAY_NS * 1.0ns) out_mask;
      drive_data <= #(OUT_DELAY_NS * 1.0ns) out_data;
      scheduled_mask = out_mask;
      scheduled_data = out_data;
      output_scheduled = 1;
    end
  end

  initial begin
    clear_windows();
    for (int i = 0; i < 32; i++) pin_driven[i] = 0;
    for (int i = 0; i < ROWS; i++) row_refreshed[i] = -1.0;
    for (int b = 0; b < 4; b++) begin
      open_row[b] = 0;
      closing[b] = 0;
      act_at[b] = NEVER;
      pre_at[b] = NEVER;
      write_at[b] = NEVER;
      ras_max_flagged[b] = 0;
    end
  end

endmodule
