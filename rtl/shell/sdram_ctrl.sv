module sdram_ctrl #(
  parameter int T_RCD           = 3,
  parameter int T_RP            = 3,
  parameter int T_RAS           = 6,
  parameter int T_RC            = 8,
  parameter int T_RRD           = 2,
  parameter int T_WR            = 2,
  parameter int T_RFC           = 9,
  parameter int T_MRD           = 2,
  parameter int REFRESH_CYCLES  = 960,
  parameter int INIT_REFRESHES  = 8,
  parameter int POWER_UP_CYCLES = 26667
) (
  input  logic        clk_mem,
  input  logic        rst_mem_n,

  // memory port
  input  logic        mem_cmd_valid,
  output logic        mem_cmd_ready,
  input  logic        mem_cmd_write,
  input  logic [23:0] mem_cmd_addr,
  input  logic [8:0]  mem_cmd_len,
  output logic        mem_wr_pop,
  input  logic [31:0] mem_wr_data,
  output logic        mem_rd_valid,
  output logic [31:0] mem_rd_data,
  output logic        mem_ready,

  // read calibration results per pin, tap set and length of the run it was taken from
  output logic        cal_done,
  output logic        cal_failed,
  output logic [6:0]  cal_tap [32],
  output logic [7:0]  cal_length [32],

  output logic        sdram_clk,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_addr,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  localparam int CAS_LATENCY = 3;

  // Two register stages lie between a decision and the pins (command stage, i/o cell), the
  // input cell catches a word CAS_LATENCY + 1 edges after its column slot left the pins, and
  // mem_rd_data is registered once more.
  localparam int READ_DELAY = 2 + CAS_LATENCY + 1 + 1;

  // full page burst, sequential, cas latency 3, write bursts as programmed
  localparam logic [12:0] MODE_WORD = 13'b000_0_00_011_0_111;

  // The calibration pattern goes to the first words of region 0, the SDRAM copy of a record
  // header, which readout never reads back. Every pin toggles from word to word, so a word
  // caught a cycle early or late is a mismatch.
  localparam logic [23:0] CAL_ADDRESS = 24'h00_0000;
  localparam int          CAL_WORDS   = 8;
  localparam logic [31:0] CAL_PATTERN = 32'h3C5A_96E1;
  localparam int          TAPS        = 128;

  // A restart that skips the power-up wait still deselects the part for RESTART_CYCLES,
  // because the forwarded clock stops in reset and the part has counted no edge of a refresh
  // or ACTIVE that the reset followed at once.
  localparam int RESTART_CYCLES = T_RFC > T_RAS ? T_RFC : T_RAS;

  localparam int TIMER_BITS = 5;
  localparam int WAIT_BITS = $clog2(POWER_UP_CYCLES + 1);
  localparam int REFRESH_BITS = $clog2(REFRESH_CYCLES);

  typedef logic [TIMER_BITS-1:0] timer_t;

  // cs_n, ras_n, cas_n, we_n
  localparam logic [3:0] IDLE = 4'b1111;

  typedef enum logic [2:0] {POWER_UP, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, CALIBRATE, RUN} phase_t;

  // A precharge reloads the activate timer with tRP alone, which is enough only while the
  // row has already been open for tRAS and tRC is no longer than tRAS + tRP.
  initial begin
    if (T_WR < 2 || T_RC > T_RAS + T_RP || T_RFC >= 2 ** TIMER_BITS || T_RC >= 2 ** TIMER_BITS ||
        T_RCD < 1 || T_RP < 1 || T_RAS < 1 || T_RRD < 1 || T_MRD < 1 || RESTART_CYCLES < 2 ||
        POWER_UP_CYCLES <= RESTART_CYCLES)
      $fatal(1, "sdram_ctrl timing parameter out of range");
  end

  // state
  phase_t phase;
  logic [WAIT_BITS-1:0] wait_count;
  logic wait_done;
  logic [3:0] init_refreshes_left;

  logic        next_valid, next_write, next_active;
  logic [1:0]  next_bank;
  logic [3:0]  next_select;
  logic [12:0] next_row;
  logic [8:0]  next_column;
  logic [8:0]  next_len;

  logic       burst_active, burst_write, last_word;
  logic [1:0] burst_bank;
  logic [3:0] burst_select;
  logic [7:0] burst_left;

  logic [3:0] bank_open, closing;

  // Every timer carries a registered flag that is high while it is zero. Only the stale
  // decision check reads these flags, so synthesis removes them.
  timer_t activate_timer [4], ras_timer [4], recovery_timer [4];
  timer_t column_timer, row_timer, write_timer;
  logic [3:0] activate_free, ras_free, recovery_free;
  logic column_free, row_free, write_free;

  // read calibration
  typedef enum logic [3:0] {
    CAL_WRITE, CAL_READ, CAL_WAIT, CAL_STEP, CAL_LAST, CAL_COMMIT, CAL_LOAD, CAL_SET, CAL_END
  } cal_state_t;

  cal_state_t cal_state;
  logic cal_mode, cal_request, cal_write, cal_finish, cal_pop;
  logic [READ_DELAY-1:0] cal_slots;
  logic [31:0] cal_word, cal_expected, cal_clean, cal_hold, run_clean;
  logic update_start, commit_start, rotating, rotate_commit, head_first, ahead_longer;
  logic [4:0] rotate_left;
  logic [6:0] rotate_step;
  logic [6:0] cal_step;
  logic [2:0] cal_timer;
  logic [3:0] cal_count;
  logic [7:0] run_length [32], best_length [32];
  logic [6:0] best_end [32];
  logic delay_loadn;
  logic [31:0] delay_move;

  logic [REFRESH_BITS-1:0] refresh_count;
  logic [1:0] refresh_pending;
  logic refresh_due;

  // decision
  logic running, scheduling, terminal, mid_burst;
  logic column_free_next, row_free_next, write_free_next;
  logic [3:0] activate_free_next, ras_free_next, recovery_free_next, closing_free_next;
  logic start_ready, activate_ready, precharge_ready, precharge_all_ready, refresh_ready;
  logic [3:0] precharge_select;
  logic stale, start_stale, cut_ready;
  logic start, chain, activate, precharge_one, precharge_all, refresh, terminate, cut;
  logic init_precharge, init_refresh, init_mode;
  logic data_slot, write_slot, unmask;

  assign running    = phase == RUN;
  assign scheduling = phase == CALIBRATE || phase == RUN;
  assign terminal  = burst_active && last_word;
  assign mid_burst = burst_active && !last_word;

  // timer flags of the next cycle, unless a command reloads a timer now
  assign column_free_next = column_timer <= 1;
  assign row_free_next    = row_timer <= 1;
  assign write_free_next  = write_timer <= 1;

  always_comb
    for (int b = 0; b < 4; b++) begin
      activate_free_next[b] = activate_timer[b] <= 1;
      ras_free_next[b]      = ras_timer[b] <= 1;
      recovery_free_next[b] = recovery_timer[b] <= 1;
    end

  assign closing_free_next = closing & ras_free_next & recovery_free_next;

  // The command conditions are registered a cycle ahead, from the state that the next cycle
  // holds if no command is issued now. A command changes that state, so the flags are not used
  // in the cycle after one (stale). A single-bank PRECHARGE, an AUTO REFRESH or an ACTIVE cannot
  // make start_ready unsafe, so it waits only for start_stale, and with T_RCD of one cycle it
  // takes in the ACTIVE of its own cycle so that the READ or WRITE can follow at once.
  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      {start_ready, activate_ready, precharge_ready, precharge_all_ready, refresh_ready} <= '0;
      precharge_select <= '0;
      stale <= 1'b0;
      start_stale <= 1'b0;
      cut_ready <= 1'b0;
    end else begin
      start_ready <= next_valid && (next_active || (T_RCD == 1 && activate)) && column_free_next &&
                     (!next_write || (write_free_next && !(burst_active && !burst_write)));
      activate_ready <= next_valid && !next_active && |(next_select & ~bank_open & activate_free_next) &&
                        row_free_next && closing_free_next == 0;
      precharge_ready <= closing_free_next != 0;
      precharge_select <= closing_free_next & -closing_free_next;
      precharge_all_ready <= bank_open != 0 && (bank_open & ~(ras_free_next & recovery_free_next)) == 0;
      refresh_ready <= bank_open == 0 && &activate_free_next;
      cut_ready <= !burst_write && |(burst_select & ras_free_next);

      stale <= start || terminal || activate || precharge_one || precharge_all || refresh;
      start_stale <= start || terminal || precharge_all;
    end

  // One command per cycle, the end of a burst first, then refresh, start, precharge, activate.
  // No term needs the phase, because the slot, the banks and refresh_due stay empty until
  // initialisation has ended.
  assign chain         = terminal && start_ready && !start_stale && !refresh_due;
  assign terminate     = terminal && !chain;
  assign start         = !burst_active && !refresh_due && start_ready && !start_stale;
  assign precharge_one = !stale && precharge_ready && (mid_burst || (!burst_active && !refresh_due && !start_ready));
  assign activate      = !stale && !refresh_due && activate_ready && (mid_burst || (!burst_active && !start_ready));
  assign precharge_all = !stale && !burst_active && refresh_due && precharge_all_ready;
  assign refresh       = !stale && !burst_active && refresh_due && refresh_ready;

  always_comb begin
    {init_precharge, init_refresh, init_mode} = '0;

    case (phase)
      POWER_UP:
        init_precharge = wait_done;
      INIT_PRECHARGE, INIT_REFRESH:
        if (wait_done) begin
          init_refresh = init_refreshes_left != 0;
          init_mode = init_refreshes_left == 0;
        end
      default: ;
    endcase
  end

  // A read burst that ends without a follower is cut by precharging its own bank when the
  // row has been open for tRAS, so the bank is free one command earlier. Its flag is also
  // registered a cycle ahead, so a burst that began in the cycle before is not cut.
  assign cut = terminate && cut_ready && !start_stale;

  // data slots, counted at the decision
  assign data_slot  = start || chain || mid_burst;
  assign write_slot = (start || chain) ? next_write : (mid_burst && burst_write);
  assign unmask     = data_slot || (terminal && !burst_write);

  // power-up wait
  // Only configuration clears the flag that the wait has ended, because the part stays powered
  // through every later memory or board reset.
  /* verilator lint_off PROCASSINIT */
  logic power_up_done = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_mem)
    if (init_precharge) power_up_done <= 1'b1;

  // initialisation
  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      phase <= POWER_UP;
      wait_count <= WAIT_BITS'(POWER_UP_CYCLES - 1);
      wait_done <= POWER_UP_CYCLES == 1;
      init_refreshes_left <= 4'(INIT_REFRESHES);
    end else begin
      if (wait_count != 0) wait_count <= wait_count - 1'b1;
      wait_done <= wait_count <= 1;

      // restart after a later reset, as a wait of RESTART_CYCLES
      if (phase == POWER_UP && power_up_done && wait_count >= WAIT_BITS'(RESTART_CYCLES))
        wait_count <= WAIT_BITS'(RESTART_CYCLES - 2);

      if (init_precharge) begin
        phase <= INIT_PRECHARGE;
        wait_count <= WAIT_BITS'(T_RP - 1);
        wait_done <= T_RP == 1;
      end

      if (init_refresh) begin
        phase <= INIT_REFRESH;
        init_refreshes_left <= init_refreshes_left - 1'b1;
        wait_count <= WAIT_BITS'(T_RFC - 1);
        wait_done <= T_RFC == 1;
      end

      if (init_mode) begin
        phase <= INIT_MODE;
        wait_count <= WAIT_BITS'(T_MRD - 1);
        wait_done <= T_MRD == 1;
      end

      if (phase == INIT_MODE && wait_done) phase <= CALIBRATE;
      if (phase == CALIBRATE && cal_finish) phase <= RUN;
    end

  // command slot
  logic port_take;

  assign port_take = mem_cmd_valid && mem_cmd_ready;

  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      next_valid <= 1'b0;
      next_active <= 1'b0;
      next_write <= 1'b0;
      next_bank <= '0;
      next_select <= '0;
      next_row <= '0;
      next_column <= '0;
      next_len <= '0;
    end else begin
      if (port_take || cal_request) begin
        next_valid <= 1'b1;
        next_write <= port_take ? mem_cmd_write : cal_write;
        next_row <= port_take ? mem_cmd_addr[23:11] : CAL_ADDRESS[23:11];
        next_bank <= port_take ? mem_cmd_addr[10:9] : CAL_ADDRESS[10:9];
        next_select <= 4'b0001 << (port_take ? mem_cmd_addr[10:9] : CAL_ADDRESS[10:9]);
        next_column <= port_take ? mem_cmd_addr[8:0] : CAL_ADDRESS[8:0];
        next_len <= port_take ? mem_cmd_len : 9'(CAL_WORDS);
      end else if (start || chain) begin
        next_valid <= 1'b0;
      end

      if (activate)                              next_active <= 1'b1;
      else if (start || chain || precharge_all) next_active <= 1'b0;
    end

  assign mem_cmd_ready = running && !next_valid;
  assign mem_ready = running;

  // burst in progress
  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      burst_active <= 1'b0;
      burst_write <= 1'b0;
      burst_bank <= '0;
      burst_select <= '0;
      burst_left <= '0;
      last_word <= 1'b0;
    end else if (start || chain) begin
      burst_active <= 1'b1;
      burst_write <= next_write;
      burst_bank <= next_bank;
      burst_select <= next_select;
      burst_left <= 8'(next_len - 1'b1);
      last_word <= next_len == 1;
    end else if (terminate) begin
      burst_active <= 1'b0;
    end else if (mid_burst) begin
      burst_left <= burst_left - 1'b1;
      last_word <= burst_left == 1;
    end

  // bank state
  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      bank_open <= '0;
      closing <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (terminal && burst_select[b]) closing[b] <= 1'b1;
        if (activate && next_select[b]) bank_open[b] <= 1'b1;
        if (precharge_all || (precharge_one && precharge_select[b]) || (cut && burst_select[b])) begin
          bank_open[b] <= 1'b0;
          closing[b] <= 1'b0;
        end
      end
    end

  // timers
  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      column_timer <= '0;
      row_timer <= '0;
      write_timer <= '0;
      {column_free, row_free, write_free} <= '1;
      for (int b = 0; b < 4; b++) begin
        activate_timer[b] <= '0;
        ras_timer[b] <= '0;
        recovery_timer[b] <= '0;
      end
      activate_free <= '1;
      ras_free <= '1;
      recovery_free <= '1;
    end else begin
      if (column_timer != 0) column_timer <= column_timer - 1'b1;
      if (row_timer != 0) row_timer <= row_timer - 1'b1;
      if (write_timer != 0) write_timer <= write_timer - 1'b1;
      column_free <= (column_timer <= 1);
      row_free <= (row_timer <= 1);
      write_free <= (write_timer <= 1);

      if (activate) begin
        column_timer <= timer_t'(T_RCD - 1);
        column_free <= T_RCD == 1;
        row_timer <= timer_t'(T_RRD - 1);
        row_free <= T_RRD == 1;
      end

      // A write waits CAS_LATENCY + 2 cycles after a read burst ends, so the part's output
      // has turned off (tHZ after the edge that follows the last word) before the pads drive.
      if (terminal && !burst_write) begin
        write_timer <= timer_t'(CAS_LATENCY + 1);
        write_free <= 1'b0;
      end

      for (int b = 0; b < 4; b++) begin
        if (activate_timer[b] != 0) activate_timer[b] <= activate_timer[b] - 1'b1;
        if (ras_timer[b] != 0) ras_timer[b] <= ras_timer[b] - 1'b1;
        if (recovery_timer[b] != 0) recovery_timer[b] <= recovery_timer[b] - 1'b1;
        activate_free[b] <= (activate_timer[b] <= 1);
        ras_free[b] <= (ras_timer[b] <= 1);
        recovery_free[b] <= (recovery_timer[b] <= 1);

        if (activate && next_select[b]) begin
          activate_timer[b] <= timer_t'(T_RC - 1);
          activate_free[b] <= T_RC == 1;
          ras_timer[b] <= timer_t'(T_RAS - 1);
          ras_free[b] <= T_RAS == 1;
        end

        if (precharge_all || (precharge_one && precharge_select[b]) || (cut && burst_select[b])) begin
          activate_timer[b] <= timer_t'(T_RP - 1);
          activate_free[b] <= T_RP == 1;
        end

        if (refresh) begin
          activate_timer[b] <= timer_t'(T_RFC - 1);
          activate_free[b] <= T_RFC == 1;
        end

        // the last word went in the cycle before, and tWR counts from it
        if (terminal && burst_write && burst_select[b]) begin
          recovery_timer[b] <= timer_t'(T_WR - 2);
          recovery_free[b] <= T_WR == 2;
        end
      end
    end

`ifndef SYNTHESIS
  // stale decision check
  logic start_allowed, activate_allowed, precharge_allowed, precharge_all_allowed, refresh_allowed;

  assign start_allowed = next_valid && next_active && column_free &&
                         (!next_write || (write_free && !(burst_active && !burst_write)));
  assign activate_allowed = next_valid && !next_active && |(next_select & ~bank_open & activate_free) && row_free;
  assign precharge_allowed = $onehot(precharge_select) && (precharge_select & closing & ras_free & recovery_free) != 0;
  assign precharge_all_allowed = bank_open != 0 && (bank_open & ~(ras_free & recovery_free)) == 0;
  assign refresh_allowed = bank_open == 0 && &activate_free;

  always_ff @(posedge clk_mem)
    if (rst_mem_n) begin
      if (!$onehot0({start, chain, activate, precharge_one, precharge_all, refresh, terminate}))
        $fatal(1, "%m: two commands in one cycle");
      if (!scheduling && (start || terminal || activate || precharge_one || precharge_all || refresh))
        $fatal(1, "%m: command before initialisation ended");
      if ((start || chain) && !start_allowed) $fatal(1, "%m: READ or WRITE on a stale decision");
      if (activate && !activate_allowed) $fatal(1, "%m: ACTIVE on a stale decision");
      if (precharge_one && !precharge_allowed) $fatal(1, "%m: PRECHARGE on a stale decision");
      if (precharge_all && !precharge_all_allowed) $fatal(1, "%m: PRECHARGE ALL on a stale decision");
      if (refresh && !refresh_allowed) $fatal(1, "%m: AUTO REFRESH on a stale decision");
      if (cut && (burst_write || (burst_select & ras_free) == 0)) $fatal(1, "%m: burst cut on a stale decision");
    end
`endif

  // refresh requests, one every REFRESH_CYCLES from the start of calibration
  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      refresh_count <= REFRESH_BITS'(REFRESH_CYCLES - 1);
      refresh_pending <= '0;
      refresh_due <= 1'b0;
    end else if (scheduling) begin
      refresh_count <= (refresh_count == 0) ? REFRESH_BITS'(REFRESH_CYCLES - 1) : refresh_count - 1'b1;
      case ({refresh_count == 0, refresh})
        2'b10: if (refresh_pending != 2'b11) begin
          refresh_pending <= refresh_pending + 1'b1;
          refresh_due <= 1'b1;
        end
        2'b01: begin
          refresh_pending <= refresh_pending - 1'b1;
          refresh_due <= refresh_pending != 1;
        end
        default: ;
      endcase
    end

  // read calibration
  // Every tap from 0 to 127 reads the pattern back with all pins on the same tap. After each
  // tap the pins' run state is rotated once through a single update stage, which keeps the
  // end and length of each pin's widest clean run. The lower run wins a tie because a run
  // replaces the best only when it is longer. The rotation runs beside the next tap's step
  // and read, which take longer than its 32 cycles.
  assign cal_request  = phase == CALIBRATE && !next_valid && (cal_state == CAL_WRITE || cal_state == CAL_READ);
  assign cal_write    = cal_state == CAL_WRITE;
  assign cal_finish   = cal_state == CAL_END;
  assign update_start = phase == CALIBRATE && cal_state == CAL_WAIT && cal_count == 4'(CAL_WORDS) && !rotating;
  assign commit_start = phase == CALIBRATE && cal_state == CAL_LAST && !rotating;

  // pattern words out and back
  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      cal_mode <= 1'b1;
      cal_word <= CAL_PATTERN;
      cal_expected <= CAL_PATTERN;
      cal_clean <= '1;
      cal_count <= '0;
    end else begin
      if (cal_finish) cal_mode <= 1'b0;
      if (cal_pop) cal_word <= ~cal_word;

      if (cal_request) begin
        cal_clean <= '1;
        cal_count <= '0;
      end else if (cal_slots[READ_DELAY-1]) begin
        cal_expected <= ~cal_expected;
        cal_clean <= cal_clean & ~(mem_rd_data ^ cal_expected);
        cal_count <= cal_count + 1'b1;
      end
    end

  // sweep and setting
  // DELAYF has no clock, so a tap moves on the rising edge of MOVE. MOVE is held high for
  // two cycles and low for at least two before the next step or read.
  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      cal_state <= CAL_WRITE;
      cal_step <= '0;
      cal_timer <= '0;
      cal_hold <= '0;
      cal_done <= 1'b0;
      delay_loadn <= 1'b0;
      delay_move <= '0;
    end else if (phase == CALIBRATE) begin
      delay_loadn <= 1'b1;
      cal_timer <= cal_timer + 1'b1;

      unique case (cal_state)
        CAL_WRITE:
          if (cal_request) cal_state <= CAL_READ;

        CAL_READ:
          if (cal_request) cal_state <= CAL_WAIT;

        CAL_WAIT:
          if (update_start) begin
            cal_timer <= '0;
            cal_state <= cal_step == 7'(TAPS - 1) ? CAL_LAST : CAL_STEP;
          end

        CAL_STEP: begin
          delay_move <= {32{!cal_timer[1]}};
          if (cal_timer[1:0] == 2'd3) begin
            cal_step <= cal_step + 1'b1;
            cal_state <= CAL_READ;
          end
        end

        CAL_LAST:
          if (commit_start) cal_state <= CAL_COMMIT;

        CAL_COMMIT:
          if (!rotating) begin
            cal_timer <= '0;
            cal_state <= CAL_LOAD;
          end

        // Back to tap 0, then up to every pin's own tap. The setting always takes all 127 steps,
        // so the start-up time does not depend on the taps found, and read data that are unknown
        // in a four-state simulation cannot reach the state.
        CAL_LOAD: begin
          delay_loadn <= cal_timer[2];
          cal_step <= '0;
          cal_hold <= '1;
          if (cal_timer == '1) cal_state <= CAL_SET;
        end

        CAL_SET: begin
          if (cal_timer[1:0] == 2'd0)
            for (int i = 0; i < 32; i++) cal_hold[i] <= cal_hold[i] && best_end[i] != cal_step;
          delay_move <= cal_hold & {32{cal_timer[1] != cal_timer[0]}};
          if (cal_timer[1:0] == 2'd3) begin
            cal_step <= cal_step + 1'b1;
            if (cal_step == 7'(TAPS - 2)) cal_state <= CAL_END;
          end
        end

        CAL_END:
          cal_done <= 1'b1;

        default: ;
      endcase
    end

  // rotation of the run state
  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      rotating <= 1'b0;
      rotate_left <= '0;
      rotate_commit <= 1'b0;
      rotate_step <= '0;
      head_first <= 1'b0;
    end else if (update_start || commit_start) begin
      rotating <= 1'b1;
      rotate_left <= '1;
      rotate_commit <= commit_start;
      head_first <= update_start && cal_step == '0;
      if (update_start) rotate_step <= cal_step;
    end else if (rotating) begin
      rotate_left <= rotate_left - 1'b1;
      if (rotate_left == '0) rotating <= 1'b0;
    end

  // The first update ignores what the run state held before, so the state needs no reset. The
  // commit turns each run's end into its centre, rounded down. The state and cal_failed change
  // only from the first update to the commit, which all lie between the initialisation and
  // cal_done, so a memory reset leaves the last results standing for a reader in another clock
  // domain until its synchronized cal_done has fallen.
  logic [7:0] head_run, head_best;
  logic [6:0] head_end;

  assign head_run   = head_first ? '0 : run_length[0];
  assign head_best  = head_first ? '0 : best_length[0];
  assign head_end   = head_first ? '0 : best_end[0];

  // The length compare of the next head is made a cycle ahead, on the entry that is second now.
  always_ff @(posedge clk_mem)
    ahead_longer <= rotating ? run_length[1] >= best_length[1] : run_length[0] >= best_length[0];

  always_ff @(posedge clk_mem)
    if (update_start) begin
      run_clean <= cal_clean;
    end else if (commit_start) begin
      cal_failed <= 1'b0;
    end else if (rotating) begin
      for (int i = 0; i < 31; i++) begin
        run_length[i] <= run_length[i + 1];
        best_length[i] <= best_length[i + 1];
        best_end[i] <= best_end[i + 1];
      end
      run_clean <= run_clean >> 1;

      run_length[31] <= head_run;
      best_length[31] <= head_best;
      best_end[31] <= head_end;

      if (rotate_commit) begin
        best_end[31] <= best_end[0] - best_length[0][7:1];
        if (best_length[0] == '0) cal_failed <= 1'b1;
      end else if (run_clean[0]) begin
        run_length[31] <= head_run + 1'b1;
        if (head_first || ahead_longer) begin
          best_length[31] <= head_run + 1'b1;
          best_end[31] <= rotate_step;
        end
      end else begin
        run_length[31] <= '0;
      end
    end

  assign cal_tap    = best_end;
  assign cal_length = best_length;

  // pin values
  logic is_read, is_write, is_activate, is_precharge, is_refresh, is_terminate;
  logic [3:0]  command;
  logic [1:0]  command_bank;
  logic [12:0] command_address;

  assign is_write     = (start || chain) && next_write;
  assign is_read      = (start || chain) && !next_write;
  assign is_activate  = activate;
  assign is_precharge = precharge_one || precharge_all || init_precharge || cut;
  assign is_refresh   = refresh || init_refresh;
  assign is_terminate = terminate && !cut;

  assign command[3] = !(is_read || is_write || is_activate || is_precharge || is_refresh || is_terminate ||
                        init_mode);
  assign command[2] = !(is_activate || is_precharge || is_refresh || init_mode);
  assign command[1] = !(is_read || is_write || is_refresh || init_mode);
  assign command[0] = !(is_write || is_terminate || is_precharge || init_mode);

  always_comb begin
    command_bank = next_bank;
    if (precharge_one)   command_bank = {|precharge_select[3:2], precharge_select[3] || precharge_select[1]};
    else if (terminate)  command_bank = burst_bank;

    command_address = next_row;
    if (start || chain)                       command_address = {4'b0000, next_column};
    else if (precharge_all || init_precharge) command_address = 13'h0400;
    else if (init_mode)                       command_address = MODE_WORD;
    else if (!activate)                       command_address = '0;
  end

  // command stage
  logic [3:0]  pin_command;
  logic [1:0]  pin_bank;
  logic [12:0] pin_address;
  logic [3:0]  pin_mask;
  logic        pop, tristate;
  logic [READ_DELAY-1:0] read_slots;
  logic [31:0] read_word;

  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      pin_command <= IDLE;
      pin_bank <= '0;
      pin_address <= '0;
      pin_mask <= '1;
      pop <= 1'b0;
      cal_pop <= 1'b0;
      tristate <= 1'b1;
      read_slots <= '0;
      cal_slots <= '0;
    end else begin
      pin_command <= command;
      pin_bank <= command_bank;
      pin_address <= command_address;
      pin_mask <= {4{!unmask}};
      pop <= write_slot && running;
      cal_pop <= write_slot && !running;
      tristate <= !write_slot;
      read_slots <= {read_slots[READ_DELAY-2:1], read_slots[0] && running, data_slot && !write_slot};
      cal_slots <= {cal_slots[READ_DELAY-2:1], read_slots[0] && !running, 1'b0};
    end

  assign mem_wr_pop = pop;

  sdram_pads u_pads (
    .clk_mem, .rst_mem_n,
    .command(pin_command), .bank(pin_bank), .address(pin_address), .mask(pin_mask),
    .tristate, .write_data(cal_mode ? cal_word : mem_wr_data), .read_data(read_word),
    .delay_loadn, .delay_move,
    .sdram_clk, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_addr, .sdram_dqm, .sdram_dq
  );

  always_ff @(posedge clk_mem) mem_rd_data <= read_word;

  assign mem_rd_valid = read_slots[READ_DELAY-1];

endmodule
