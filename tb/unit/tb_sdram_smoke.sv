module tb_sdram_smoke #(
  parameter int CONTROLLER_T_RCD = 3
);
  import tb_pkg::*;

  localparam int POWER_UP = 200;
  localparam int T_RCD = 3, T_RP = 3, T_RAS = 6, T_RC = 8, T_RRD = 2, T_WR = 2, T_RFC = 9, T_MRD = 2;
  localparam int CAS_LATENCY = 3;
  localparam logic [12:0] MODE_WORD = 13'h037;

  // the part may postpone refreshes, and one burst is allowed on top of the interval
  localparam int REFRESH_GAP_LIMIT = 961 + 300;

  logic clk_mem = 1'b0;
  logic rst_mem_n = 1'b0;

  always #3.75ns clk_mem = !clk_mem;

  logic        mem_cmd_valid = 1'b0, mem_cmd_ready, mem_cmd_write = 1'b0;
  realtime     taken_at = 0;
  logic [23:0] mem_cmd_addr = '0;
  logic [8:0]  mem_cmd_len = '0;
  logic        mem_wr_pop, mem_rd_valid, mem_ready;
  logic [31:0] mem_wr_data, mem_rd_data;
  logic        cal_done, cal_failed;
  logic [6:0]  cal_tap [32];
  logic [7:0]  cal_length [32];

  logic        sdram_clk, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_addr;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  sdram_ctrl #(.T_RCD(CONTROLLER_T_RCD), .POWER_UP_CYCLES(POWER_UP)) dut (.*);

  // dma side
  logic [31:0] write_queue [$];
  logic [31:0] read_expect [$];
  logic        read_known [$];
  logic [31:0] shadow [int];
  // a self-test inverts one expected word
  bit corrupt_expect = plusarg_int("corrupt_expect", 0) != 0;

  int data_words = 0, cycle = 0, last_data_cycle = 0;

  assign mem_wr_data = (write_queue.size() != 0) ? write_queue[0] : 32'hdead_0000;

  always @(posedge clk_mem) begin
    cycle++;
    if (mem_wr_pop || mem_rd_valid) last_data_cycle = cycle;
    if (mem_wr_pop) begin
      check(write_queue.size() != 0, "write word popped from an empty queue");
      if (write_queue.size() != 0) void'(write_queue.pop_front());
      data_words++;
    end
    if (mem_rd_valid) begin
      data_words++;
      check(read_expect.size() != 0, "read word without a read command");
      if (read_expect.size() != 0) begin
        logic [31:0] expected;
        logic known;
        expected = read_expect.pop_front();
        known = read_known.pop_front();
        if (corrupt_expect && read_expect.size() == 100) expected = ~expected;
        if (known) check(mem_rd_data == expected,
                         $sformatf("read word %08h, expected %08h", mem_rd_data, expected));
      end
    end
  end

  task automatic command(input bit write, input int address, input int length);
    if (write)
      for (int i = 0; i < length; i++) begin
        logic [31:0] word;
        word = $urandom;
        write_queue.push_back(word);
        shadow[address + i] = word;
      end
    else
      for (int i = 0; i < length; i++) begin
        read_known.push_back(shadow.exists(address + i));
        read_expect.push_back(shadow.exists(address + i) ? shadow[address + i] : '0);
      end

    // driven and sampled at the falling edge, and taken at the rising edge between
    if (clk_mem) @(negedge clk_mem);
    mem_cmd_valid = 1'b1;
    mem_cmd_write = write;
    mem_cmd_addr = 24'(address);
    mem_cmd_len = 9'(length);
    while (!mem_cmd_ready) @(negedge clk_mem);
    @(posedge clk_mem);
    taken_at = $realtime;
    @(negedge clk_mem);
    mem_cmd_valid = 1'b0;
  endtask

  // cycles after the one in which the last command was taken, counted at a falling edge
  function automatic int cycles_since_taken();
    return int'($floor(($realtime - taken_at) / 7.5ns)) + 1;
  endfunction

  task automatic drain();
    int guard = 0;
    while ((write_queue.size() != 0 || read_expect.size() != 0) && guard < 20000) begin
      @(posedge clk_mem);
      guard++;
    end
    check(write_queue.size() == 0 && read_expect.size() == 0, "traffic did not drain");
    repeat (10) @(posedge clk_mem);
  endtask

  // sdram model, sampling at the pin clock
  typedef enum logic [3:0] {
    NOP = 4'b0111, ACT = 4'b0011, RD = 4'b0101, WR = 4'b0100, BST = 4'b0110, PRE = 4'b0010,
    REF = 4'b0001, MRS = 4'b0000
  } sdram_command_t;

  logic [31:0] memory [int];
  int edge_count = 0;
  bit mode_set = 1'b0, init_precharged = 1'b0, in_run = 1'b0, powered_up = 1'b0;
  int init_refreshes = 0, last_refresh = 0, last_mode = -100, last_any_act = -100, last_refresh_cmd = -100;
  int refresh_count = 0, run_start = 0, overlapped_acts = 0, deselect_since_reset = 0;
  bit bank_open [4];
  int bank_row [4], last_act [4], last_pre [4], last_write [4];
  logic [3:0] mask_history [int];

  // current bursts
  bit write_on = 1'b0;
  int write_edge, write_bank, write_column;
  int read_start [$], read_end [$], read_bank [$], read_column [$];

  logic [31:0] model_dq = '0;
  logic [3:0]  model_oe = '0;

  for (genvar i = 0; i < 4; i++) begin : g_bus
    assign sdram_dq[8*i +: 8] = model_oe[i] ? model_dq[8*i +: 8] : 'z;
  end

  function automatic int word_address(input int bank, input int row, input int column);
    return (row << 11) | (bank << 9) | column;
  endfunction

  function automatic bit bursting();
    return write_on || (read_end.size() != 0 && read_end[read_end.size() - 1] >= edge_count + CAS_LATENCY - 1);
  endfunction

  task automatic end_bursts(input int at);
    if (write_on) write_on = 1'b0;
    for (int i = 0; i < read_end.size(); i++)
      if (read_end[i] > at + CAS_LATENCY - 1) read_end[i] = at + CAS_LATENCY - 1;
  endtask

  always @(posedge sdram_clk) begin
    sdram_command_t kind;
    int bank, now;
    edge_count++;
    now = edge_count;
    kind = sdram_command_t'({sdram_ras_n, sdram_cas_n, sdram_we_n});
    bank = sdram_ba;
    mask_history[now] = sdram_dqm;

    if (sdram_cs_n || kind == NOP) begin
      if (!in_run) deselect_since_reset++;
    end else begin
      if (now - last_refresh_cmd < T_RFC) check(0, $sformatf("command %s within tRFC", kind.name()));
      if (now - last_mode < T_MRD) check(0, $sformatf("command %s within tMRD", kind.name()));
      if (!mode_set && kind inside {ACT, RD, WR})
        check(0, $sformatf("%s before the mode register was loaded", kind.name()));

      case (kind)
        ACT: begin
          check(!bank_open[bank], $sformatf("ACTIVE to open bank %0d", bank));
          check(now - last_pre[bank] >= T_RP, $sformatf("tRP on bank %0d", bank));
          check(now - last_act[bank] >= T_RC, $sformatf("tRC on bank %0d", bank));
          check(now - last_any_act >= T_RRD, "tRRD");
          if (bursting()) overlapped_acts++;
          bank_open[bank] = 1'b1;
          bank_row[bank] = sdram_addr;
          last_act[bank] = now;
          last_any_act = now;
        end
        RD, WR: begin
          check(bank_open[bank], $sformatf("%s to closed bank %0d", kind.name(), bank));
          check(now - last_act[bank] >= T_RCD, $sformatf("tRCD on bank %0d", bank));
          check(!sdram_addr[10], "auto precharge requested");
          end_bursts(now);
          if (kind == RD) begin
            // a read after a write drives the bus only after the write burst has ended
            read_start.push_back(now + CAS_LATENCY);
            read_end.push_back(32'h7fff_ffff);
            read_bank.push_back(bank);
            read_column.push_back(sdram_addr[8:0]);
          end else begin
            if (read_end.size() != 0) begin
              check(read_end[$] <= now - 3, "WRITE less than two clocks after the last read word");
              if (read_end[$] >= now - 8)
                check(mask_history[now - 1] == 4'hf && mask_history[now - 2] == 4'hf,
                      "DQM not high for two clocks before a write that follows a read");
            end
            write_on = 1'b1;
            write_edge = now;
            write_bank = bank;
            write_column = sdram_addr[8:0];
          end
        end
        BST: end_bursts(now);
        PRE: begin
          for (int b = 0; b < 4; b++)
            if (sdram_addr[10] || b == bank) begin
              if (bank_open[b]) begin
                check(now - last_act[b] >= T_RAS, $sformatf("tRAS on bank %0d", b));
                check(now - last_write[b] >= T_WR, $sformatf("tWR on bank %0d", b));
              end
              if (write_on && write_bank == b) write_on = 1'b0;
              for (int r = 0; r < read_end.size(); r++)
                if (read_bank[r] == b && read_end[r] > now + CAS_LATENCY - 1) read_end[r] = now + CAS_LATENCY - 1;
              bank_open[b] = 1'b0;
              last_pre[b] = now;
            end
          // the power-up wait runs once, and a later reset goes straight to the initialisation
          if (!in_run && sdram_addr[10]) begin
            if (powered_up)
              check(deselect_since_reset <= 16, $sformatf("power-up wait of %0d clocks after a memory reset",
                                                          deselect_since_reset));
            else
              check(deselect_since_reset >= POWER_UP, "power-up wait shorter than POWER_UP_CYCLES");
            init_precharged = 1'b1;
            powered_up = 1'b1;
          end
        end
        REF: begin
          for (int b = 0; b < 4; b++) begin
            check(!bank_open[b], $sformatf("REFRESH with bank %0d open", b));
            check(now - last_pre[b] >= T_RP, "tRP before REFRESH");
          end
          if (in_run) begin
            check(now - last_refresh <= REFRESH_GAP_LIMIT,
                  $sformatf("refresh gap of %0d clocks", now - last_refresh));
            refresh_count++;
          end else begin
            check(init_precharged, "REFRESH before the initial precharge");
            init_refreshes++;
          end
          last_refresh = now;
          last_refresh_cmd = now;
        end
        MRS: begin
          check(init_refreshes >= 2, "mode register loaded after fewer than two refreshes");
          check(sdram_addr == MODE_WORD && sdram_ba == 0, $sformatf("mode word %h", sdram_addr));
          mode_set = 1'b1;
          in_run = 1'b1;
          last_mode = now;
          last_refresh = now;
          run_start = now;
          refresh_count = 0;
        end
        default: check(0, "unknown command");
      endcase
    end

    // write data at this edge
    if (write_on) begin
      int column;
      column = (write_column + now - write_edge) % 512;
      for (int i = 0; i < 4; i++)
        if (!sdram_dqm[i]) begin
          int address;
          address = word_address(write_bank, bank_row[write_bank], column);
          if (!memory.exists(address)) memory[address] = '0;
          memory[address][8*i +: 8] = sdram_dq[8*i +: 8];
        end
      last_write[write_bank] = now;
    end

    // read data for the next edge, driven from just after this one
    begin
      logic [31:0] word;
      logic [3:0] enable;
      word = '0;
      enable = '0;
      for (int r = 0; r < read_start.size(); r++)
        if (now + 1 >= read_start[r] && now + 1 <= read_end[r]) begin
          int address;
          address = word_address(read_bank[r], bank_row[read_bank[r]], (read_column[r] + now + 1 - read_start[r]) % 512);
          word = memory.exists(address) ? memory[address] : 32'hbad0_bad0;
          enable = mask_history.exists(now - 1) ? ~mask_history[now - 1] : 4'b0000;
        end
      model_dq <= #1ns word;
      model_oe <= #1ns enable;
    end
  end

  // bus ownership
  logic controller_drives;
  assign controller_drives = !dut.u_pads.g_dq[0].released || !dut.u_pads.g_dq[31].released;

  always @(controller_drives or model_oe)
    if (controller_drives && model_oe != 0) check(0, "both ends drive the data bus");

  // pins in reset
  always @(negedge clk_mem)
    if (!rst_mem_n) begin
      check(sdram_cs_n && sdram_ras_n && sdram_cas_n && sdram_we_n && sdram_dqm == 4'hf && !sdram_clk &&
            sdram_ba == 0 && sdram_addr == 0 && !controller_drives, "pins not inactive in reset");
      check(!mem_ready && !mem_cmd_ready && !mem_rd_valid && !mem_wr_pop, "memory port active in reset");
    end

  task automatic reset_model();
    mode_set = 1'b0;
    init_precharged = 1'b0;
    in_run = 1'b0;
    init_refreshes = 0;
    deselect_since_reset = 0;
  endtask

  task automatic wait_ready();
    int guard = 0;
    while (!mem_ready && guard < POWER_UP + 10000) begin
      @(posedge clk_mem);
      guard++;
    end
    check(mem_ready, "initialisation did not end");
  endtask

  initial begin
    int start_cycle, start_words, busy_cycles, address, record, readout;
    real efficiency;

    for (int b = 0; b < 4; b++) begin
      last_act[b] = -100;
      last_pre[b] = -100;
      last_write[b] = -100;
    end

    #20ns;
    rst_mem_n = 1'b1;
    start_cycle = cycle;
    wait_ready();
    check(mode_set, "mode register not loaded before mem_ready");
    check(cycle - start_cycle == POWER_UP + 77 + 4821,
          $sformatf("mem_ready %0d cycles after the reset", cycle - start_cycle));

    // first words of a command on an idle bank
    command(1, 24'h00_0000, 1);
    while (!mem_wr_pop) @(negedge clk_mem);
    check(cycles_since_taken() == 6, $sformatf("first write pop in cycle %0d after the command", cycles_since_taken()));
    drain();
    command(0, 24'h00_0000, 1);
    while (!mem_rd_valid) @(negedge clk_mem);
    check(cycles_since_taken() == 12, $sformatf("first read word in cycle %0d after the command", cycles_since_taken()));
    drain();

    // short bursts over every bank, then read back
    command(1, 24'h00_0000, 1);
    command(1, 24'h00_0201, 2);
    command(1, 24'h00_0405, 7);
    command(1, 24'h00_0600, 256);
    command(1, 24'h12_3700, 256);
    command(1, 24'h12_38f0, 16);
    command(0, 24'h00_0000, 1);
    command(0, 24'h12_3700, 256);
    command(0, 24'h00_0201, 2);
    command(0, 24'h00_0600, 256);
    command(0, 24'h00_0405, 7);
    command(0, 24'h12_38f0, 16);
    drain();

    // record and readout streams, 256-word bursts alternating write and read
    record = 24'h10_0000;
    readout = 24'h00_0000;
    for (int i = 0; i < 16; i++) command(1, readout + 256 * i, 256);
    drain();
    start_words = data_words;
    start_cycle = cycle;
    for (int i = 0; i < 24; i++) begin
      command(1, record + 256 * i, 256);
      command(0, readout + 256 * (i % 16), 256);
    end
    drain();
    busy_cycles = last_data_cycle - start_cycle;
    efficiency = real'(data_words - start_words) / real'(busy_cycles);
    $display("efficiency %.3f (%0d words in %0d cycles, %0d activates during bursts, %0d refreshes)",
             efficiency, data_words - start_words, busy_cycles, overlapped_acts, refresh_count);
    check(efficiency >= 0.70, $sformatf("efficiency %.3f below 0.70", efficiency));
    check(overlapped_acts > 0, "no ACTIVE overlapped a burst");
    check(refresh_count >= (edge_count - run_start) / 962 - 1,
          $sformatf("%0d refreshes in %0d clocks", refresh_count, edge_count - run_start));
    drain();

    // memory reset in mid-burst, contents kept
    fork
      begin
        command(1, 24'h20_0000, 256);
        command(0, 24'h10_0000, 256);
      end
      begin
        repeat (300) @(posedge clk_mem);
        #2.1ns rst_mem_n = 1'b0;
      end
    join_any
    wait (!rst_mem_n);
    disable fork;
    mem_cmd_valid = 1'b0;
    for (int i = 0; i < 256; i++) shadow.delete(24'h20_0000 + i);
    write_queue.delete();
    read_expect.delete();
    read_known.delete();
    repeat (20) @(posedge clk_mem);
    reset_model();
    #1.3ns rst_mem_n = 1'b1;

    // first cycle after the initialisation
    while (!mem_ready) @(posedge clk_mem);
    check(mode_set, "mode register not loaded again after the reset");
    command(0, 24'h10_0000, 256);
    command(0, 24'h12_3700, 256);
    command(1, 24'h20_0000, 64);
    command(0, 24'h20_0000, 64);
    drain();

    finish_report();
  end

  initial begin
    #3ms;
    fail_setup($sformatf("time-out, next %0d active %0d burst %0d due %0d open %b closing %b free %b %b %b queue %0d/%0d",
                         dut.next_valid, dut.next_active, dut.burst_active, dut.refresh_due, dut.bank_open,
                         dut.closing, dut.activate_free, dut.ras_free, dut.recovery_free, write_queue.size(),
                         read_expect.size()));
    finish_report();
  end

endmodule
