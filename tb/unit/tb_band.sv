module tb_band #(
  parameter int FRAME_LEN     = 512,
  parameter bit NARROW        = 1'b0,
  parameter int SPLIT_LATENCY = 17
);

  import rtsa_pkg::*;
  import tb_pkg::*;

  localparam int HALF_LEN   = FRAME_LEN / 2;
  localparam int BIN_BITS   = $clog2(FRAME_LEN);
  localparam int WIN_BITS   = $clog2(FRAME_LEN / 4);
  localparam int BANDS      = NARROW ? 8 : 2;
  localparam int BAND_LEN   = FRAME_LEN / (NARROW ? 32 : 8);
  localparam int KEPT       = 3 * BAND_LEN / 4;
  localparam int PERIOD     = 3 * FRAME_LEN / 8;
  localparam int MAX_FRAMES = 16;
  localparam int MAX_EPOCHS = 8;
  localparam int FLUSH      = 3;

  // clocks: clk_trig divides clk_dp with a random phase, clk_ctrl runs free
  logic clk_dp = 1'b0;
  logic clk_trig = 1'b0;
  logic clk_ctrl = 1'b0;
  logic rst_dp_n = 1'b0;
  logic rst_trig_n = 1'b0;
  logic trig_phase;
  bit   divider_phase;
  real  ctrl_half_period = 8.02;

  always #4 clk_dp = ~clk_dp;
  always @(posedge clk_dp) begin
    divider_phase <= ~divider_phase;
    clk_trig <= divider_phase;
  end
  always @(negedge clk_dp) trig_phase <= !divider_phase;
  always #(ctrl_half_period) clk_ctrl = ~clk_ctrl;

  band_cfg_t  cfg [MAX_BANDS];
  logic       spec_ready;
  frame_tag_t spec_tag;

  logic                rd_en [2];
  logic [BIN_BITS-1:0] rd_bin [2];
  cplx_t               rd_data [2];

  logic                 band_valid [2];
  logic                 band_valid_copy [2];
  logic                 band_frame_start [2];
  logic                 band_first [2];
  logic [BAND_BITS-1:0] band_num [2];
  frame_tag_t           band_tag [2];
  cplx_t                band_y [2];
  logic [EPOCH_BITS-1:0] sel_epoch [2];

  logic                win_en [2];
  logic                win_we [2];
  logic                win_bank [2];
  logic [WIN_BITS-1:0] win_addr [2];
  cplx_t               win_wdata [2];
  cplx_t               win_rdata [2];

  logic                 smp_valid [2];
  logic [BAND_BITS-1:0] smp_band [2];
  iq_t                  smp_iq [2];
  logic [MAG_BITS-1:0]  smp_mag [2];
  logic [TS_BITS-1:0]   smp_ts [2];
  frame_tag_t           smp_tag [2];

  for (genvar side = 0; side < 2; side++) begin : g_input
    band_select #(
      .FRAME_LEN     (FRAME_LEN),
      .NARROW        (NARROW),
      .INPUT_INDEX   (side),
      .SPLIT_LATENCY (SPLIT_LATENCY)
    ) u_band_select (
      .clk        (clk_dp),
      .rst_n      (rst_dp_n),
      .cfg_even   (cfg),
      .cfg_odd    (cfg),
      .spec_ready (spec_ready),
      .spec_tag   (spec_tag),
      .rd_en      (rd_en[side]),
      .rd_bin     (rd_bin[side]),
      .rd_data    (rd_data[side]),
      .valid      (band_valid[side]),
      .valid_copy (band_valid_copy[side]),
      .frame_start (band_frame_start[side]),
      .first      (band_first[side]),
      .band       (band_num[side]),
      .tag        (band_tag[side]),
      .y          (band_y[side]),
      .sel_epoch  (sel_epoch[side]),
      .win_clk    (clk_ctrl),
      .win_en     (win_en[side]),
      .win_we     (win_we[side]),
      .win_bank   (win_bank[side]),
      .win_addr   (win_addr[side]),
      .win_wdata  (win_wdata[side]),
      .win_rdata  (win_rdata[side])
    );

    band_ifft #(
      .FRAME_LEN (FRAME_LEN),
      .NARROW    (NARROW)
    ) u_band_ifft (
      .clk        (clk_dp),
      .rst_n      (rst_dp_n),
      .trig_phase (trig_phase),
      .in_valid   (band_valid[side]),
      .in_valid_copy (band_valid_copy[side]),
      .in_frame_start (band_frame_start[side]),
      .in_first   (band_first[side]),
      .in_band    (band_num[side]),
      .in_tag     (band_tag[side]),
      .in_y       (band_y[side]),
      .clk_trig   (clk_trig),
      .rst_trig_n (rst_trig_n),
      .smp_valid  (smp_valid[side]),
      .smp_band   (smp_band[side]),
      .smp_iq     (smp_iq[side]),
      .smp_mag    (smp_mag[side]),
      .smp_ts     (smp_ts[side]),
      .smp_tag    (smp_tag[side])
    );
  end

  // model data
  int          frame_total;
  frame_tag_t  frame_tag [MAX_FRAMES];
  cplx_t       model_x [2][MAX_FRAMES][HALF_LEN + 1];
  int          ifft_count [2];
  int          ifft_frame [2][MAX_FRAMES * FRAME_LEN / 4];
  int          ifft_band [2][MAX_FRAMES * FRAME_LEN / 4];
  int          ifft_m [2][MAX_FRAMES * FRAME_LEN / 4];
  cplx_t       ifft_y [2][MAX_FRAMES * FRAME_LEN / 4];
  int          sample_count [2];
  int          sample_frame [2][MAX_FRAMES * 3 * FRAME_LEN / 16];
  int          sample_band [2][MAX_FRAMES * 3 * FRAME_LEN / 16];
  iq_t         sample_iq [2][MAX_FRAMES * 3 * FRAME_LEN / 16];
  logic [31:0] sample_mag [2][MAX_FRAMES * 3 * FRAME_LEN / 16];
  logic [63:0] sample_ts [2][MAX_FRAMES * 3 * FRAME_LEN / 16];

  int          epoch_count;
  int          epoch_frame [MAX_EPOCHS];
  int          epoch_number [MAX_EPOCHS];
  band_cfg_t   epoch_cfg [MAX_EPOCHS][MAX_BANDS];
  cplx_t       epoch_window [MAX_EPOCHS][2][FRAME_LEN / 4];

  function automatic void load(input string dir);
    int fd, frame, k, band, m, n, usable, epoch, seq, enable, start, index;
    logic [17:0] re, im;
    logic [15:0] i, q, duration;
    logic [31:0] mag, thr_on, thr_off;
    logic [63:0] ts;
    string name;

    fd = open_read({dir, "/tags.txt"});
    if (fd == 0) return;
    frame_total = 0;
    while ($fscanf(fd, " %d %d %d %d %h", frame, usable, epoch, seq, ts) == 5)
      if (frame < MAX_FRAMES) begin
        frame_tag[frame] = '{usable: usable[0], epoch: epoch[7:0], seq: seq[1:0], start_ts: ts};
        frame_total = frame + 1;
      end
    $fclose(fd);

    fd = open_read({dir, "/cfg.txt"});
    if (fd == 0) return;
    epoch_count = 0;
    while ($fscanf(fd, " %d %d %d %d %d %h %h %h", frame, epoch, band, enable, start, thr_on, thr_off, duration) == 8) begin
      if (epoch_count == 0 || epoch_frame[epoch_count - 1] != frame) begin
        epoch_frame[epoch_count] = frame;
        epoch_number[epoch_count] = epoch;
        epoch_count++;
      end
      epoch_cfg[epoch_count - 1][band] = '{enable: enable[0], start_bin: 13'(start), thr_on: thr_on,
                                           thr_off: thr_off, duration: duration};
    end
    $fclose(fd);

    for (int side = 0; side < 2; side++) begin
      name = side == 0 ? "a" : "b";
      fd = open_read({dir, "/win_", name, ".txt"});
      if (fd == 0) return;
      while ($fscanf(fd, " %d %d %d %h %h", frame, epoch, index, re, im) == 5)
        for (int e = 0; e < epoch_count; e++)
          if (epoch_frame[e] == frame) epoch_window[e][side][index] = '{re: re, im: im};
      $fclose(fd);

      fd = open_read({dir, "/spectrum_", name, ".txt"});
      if (fd == 0) return;
      while ($fscanf(fd, " %d %d %h %h", frame, k, re, im) == 4)
        if (frame < MAX_FRAMES) model_x[side][frame][k] = '{re: re, im: im};
      $fclose(fd);

      fd = open_read({dir, "/ifft_in_", name, ".txt"});
      if (fd == 0) return;
      ifft_count[side] = 0;
      while ($fscanf(fd, " %d %d %d %h %h", frame, band, m, re, im) == 5 && frame < MAX_FRAMES) begin
        ifft_frame[side][ifft_count[side]] = frame;
        ifft_band[side][ifft_count[side]] = band;
        ifft_m[side][ifft_count[side]] = m;
        ifft_y[side][ifft_count[side]] = '{re: re, im: im};
        ifft_count[side]++;
      end
      $fclose(fd);

      fd = open_read({dir, "/band_", name, ".txt"});
      if (fd == 0) return;
      sample_count[side] = 0;
      while ($fscanf(fd, " %d %d %d %h %h %h %h", frame, band, n, i, q, mag, ts) == 7 && frame < MAX_FRAMES) begin
        sample_frame[side][sample_count[side]] = frame;
        sample_band[side][sample_count[side]] = band;
        sample_iq[side][sample_count[side]] = '{i: i, q: q};
        sample_mag[side][sample_count[side]] = mag;
        sample_ts[side][sample_count[side]] = ts;
        sample_count[side]++;
      end
      $fclose(fd);
    end
  endfunction

  // behavioural spectrum: bins of the newest ready frame, SPLIT_LATENCY cycles after the request
  int    current_frame;
  cplx_t read_pipe [2][SPLIT_LATENCY];

  function automatic cplx_t spectrum_bin(input int side, input int frame, input int k);
    cplx_t value;
    if (frame >= frame_total) return '0;
    if (k <= HALF_LEN) return model_x[side][frame][k];
    value = model_x[side][frame][FRAME_LEN - k];
    value.im = -value.im;
    return value;
  endfunction

  always @(posedge clk_dp)
    for (int side = 0; side < 2; side++) begin
      read_pipe[side][0] <= rd_en[side] ? spectrum_bin(side, current_frame, int'(rd_bin[side])) : 'x;
      for (int s = 1; s < SPLIT_LATENCY; s++) read_pipe[side][s] <= read_pipe[side][s - 1];
    end

  for (genvar side = 0; side < 2; side++) begin : g_read
    assign rd_data[side] = read_pipe[side][SPLIT_LATENCY - 1];
  end

  // band stream against ifft_in
  int    dp_cycle;
  int    ready_cycle [MAX_FRAMES + FLUSH];
  int    band_index [2];
  int    band_errors [2];
  string band_first_error [2];

  always @(posedge clk_dp) begin
    dp_cycle++;
    for (int side = 0; side < 2; side++)
      if (rst_dp_n && band_valid[side] && band_index[side] < ifft_count[side]) begin
        int r, f;
        logic ok;
        r = band_index[side];
        f = ifft_frame[side][r];
        ok = band_y[side] == ifft_y[side][r] && int'(band_num[side]) == ifft_band[side][r]
             && band_first[side] == (ifft_m[side][r] == 0) && band_tag[side] == frame_tag[f];
        if (!ok) begin
          if (band_errors[side] == 0)
            band_first_error[side] = $sformatf(
              "frame %0d band %0d m %0d at %0t: y %h %h band %0d first %0d epoch %0d seq %0d, model y %h %h band %0d epoch %0d seq %0d",
              f, ifft_band[side][r], ifft_m[side][r], $time, band_y[side].re, band_y[side].im, band_num[side],
              band_first[side], band_tag[side].epoch, band_tag[side].seq, ifft_y[side][r].re, ifft_y[side][r].im,
              ifft_band[side][r], frame_tag[f].epoch, frame_tag[f].seq);
          band_errors[side]++;
        end
        band_index[side]++;
      end
  end

  // band samples against band, one per clk_trig cycle once running
  int    sample_index [2];
  int    sample_errors [2];
  string sample_first_error [2];
  int    gaps [2];
  int    first_sample_time [2][MAX_FRAMES];
  bit    corrupt;

  always @(posedge clk_trig) begin
    for (int side = 0; side < 2; side++)
      if (rst_trig_n && sample_index[side] > 0 && sample_index[side] < sample_count[side] && !smp_valid[side])
        gaps[side]++;
    for (int side = 0; side < 2; side++)
      if (rst_trig_n && smp_valid[side] && sample_index[side] < sample_count[side]) begin
        int r, f;
        logic ok;
        iq_t expected_iq;
        r = sample_index[side];
        f = sample_frame[side][r];
        expected_iq = sample_iq[side][r];
        if (corrupt && side == 0 && r == 5) expected_iq.i = ~expected_iq.i;
        ok = smp_iq[side] == expected_iq && smp_mag[side] == sample_mag[side][r]
             && smp_ts[side] == sample_ts[side][r] && int'(smp_band[side]) == sample_band[side][r]
             && smp_tag[side] == frame_tag[f];
        if (!ok) begin
          if (sample_errors[side] == 0)
            sample_first_error[side] = $sformatf(
              "sample %0d (frame %0d band %0d) at %0t: iq %h %h mag %h ts %h band %0d epoch %0d, model iq %h %h mag %h ts %h band %0d epoch %0d",
              r, f, sample_band[side][r], $time, smp_iq[side].i, smp_iq[side].q, smp_mag[side], smp_ts[side],
              smp_band[side], smp_tag[side].epoch, expected_iq.i, expected_iq.q, sample_mag[side][r],
              sample_ts[side][r], sample_band[side][r], frame_tag[f].epoch);
          sample_errors[side]++;
        end
        if (r == 0 || sample_frame[side][r - 1] != f) first_sample_time[side][f] = int'($time);
        sample_index[side]++;
      end
  end

  // window banks through the control-clock port
  task automatic write_windows(input int e);
    logic bank;
    bank = epoch_number[e][0];
    for (int index = 0; index < FRAME_LEN / 4; index++) begin
      @(negedge clk_ctrl);
      for (int side = 0; side < 2; side++) begin
        win_en[side] <= 1'b1;
        win_we[side] <= 1'b1;
        win_bank[side] <= bank;
        win_addr[side] <= WIN_BITS'(index);
        win_wdata[side] <= epoch_window[e][side][index];
      end
    end
    @(negedge clk_ctrl);
    for (int side = 0; side < 2; side++) begin
      win_en[side] <= 1'b0;
      win_we[side] <= 1'b0;
    end
  endtask

  task automatic read_back_windows(input int e);
    logic bank;
    bank = epoch_number[e][0];
    for (int index = 0; index < FRAME_LEN / 4; index += 7) begin
      @(negedge clk_ctrl);
      for (int side = 0; side < 2; side++) begin
        win_en[side] <= 1'b1;
        win_we[side] <= 1'b0;
        win_bank[side] <= bank;
        win_addr[side] <= WIN_BITS'(index);
      end
      @(negedge clk_ctrl);
      for (int side = 0; side < 2; side++) win_en[side] <= 1'b0;
      @(negedge clk_ctrl);
      for (int side = 0; side < 2; side++)
        check(win_rdata[side] == epoch_window[e][side][index],
              $sformatf("input %0d window bank %0d entry %0d reads %h, written %h", side, bank, index,
                        win_rdata[side], epoch_window[e][side][index]));
    end
  endtask

  function automatic int epoch_of(input int frame);
    int e;
    e = 0;
    for (int i = 0; i < epoch_count; i++) if (epoch_frame[i] <= frame) e = i;
    return e;
  endfunction

  initial begin
    string dir;
    int seed, latency;

    dir = plusarg_string("vec", "");
    seed = plusarg_int("seed", 1);
    corrupt = plusarg_int("corrupt_expect", 0) != 0;
    void'($urandom(seed));
    divider_phase = 1'($urandom_range(0, 1));
    ctrl_half_period = 7.9 + 0.01 * real'($urandom_range(0, 30));
    for (int b = 0; b < MAX_BANDS; b++) cfg[b] = '0;
    spec_ready = 1'b0;
    spec_tag = '0;
    current_frame = 0;
    dp_cycle = 0;
    frame_total = 0;
    for (int side = 0; side < 2; side++) begin
      win_en[side] = 1'b0;
      win_we[side] = 1'b0;
      win_bank[side] = 1'b0;
      win_addr[side] = '0;
      win_wdata[side] = '0;
      band_index[side] = 0;
      band_errors[side] = 0;
      sample_index[side] = 0;
      sample_errors[side] = 0;
      gaps[side] = 0;
      ifft_count[side] = 0;
      sample_count[side] = 0;
    end

    if (dir == "") fail_setup("no +vec directory");
    else load(dir);
    if (frame_total < 4 || epoch_count == 0) fail_setup("vectors incomplete");
    if (failed != 0) finish_report();

    // first epoch in place before any spectrum
    write_windows(0);
    read_back_windows(0);
    for (int b = 0; b < MAX_BANDS; b++) cfg[b] = epoch_cfg[0][b];

    repeat (3) @(negedge clk_dp);
    rst_dp_n <= 1'b1;
    rst_trig_n <= 1'b1;
    repeat ($urandom_range(10, 40)) @(negedge clk_dp);

    fork
      // one spectrum per frame period, then flush spectra
      for (int f = 0; f < frame_total + FLUSH; f++) begin
        @(negedge clk_dp);
        spec_tag <= f < frame_total ? frame_tag[f] : '{usable: 1'b1, epoch: frame_tag[frame_total - 1].epoch,
                                                       seq: 2'(f), start_ts: 64'(f * 3 * FRAME_LEN / 4)};
        @(negedge clk_dp);
        spec_ready <= 1'b1;
        current_frame <= f;
        ready_cycle[f] = dp_cycle;
        @(negedge clk_dp);
        spec_ready <= 1'b0;
        repeat (PERIOD - 3) @(negedge clk_dp);
      end

      // next epoch: settings move one frame early and must not reach the old frames
      for (int e = 1; e < epoch_count; e++) begin
        wait (current_frame >= epoch_frame[e - 1] && ready_cycle[epoch_frame[e - 1]] > 0);
        write_windows(e);
        read_back_windows(e);
        wait (current_frame >= epoch_frame[e] - 1);
        repeat (8) @(negedge clk_dp);
        for (int b = 0; b < MAX_BANDS; b++) cfg[b] = epoch_cfg[e][b];
      end
    join
    repeat (4 * PERIOD) @(negedge clk_dp);

    for (int side = 0; side < 2; side++) begin
      check(band_index[side] == ifft_count[side],
            $sformatf("input %0d: %0d band stream values, model has %0d", side, band_index[side], ifft_count[side]));
      check(band_errors[side] == 0,
            $sformatf("input %0d: %0d band stream values differ, first %s", side, band_errors[side],
                      band_first_error[side]));
      check(sample_index[side] == sample_count[side],
            $sformatf("input %0d: %0d band samples, model has %0d", side, sample_index[side], sample_count[side]));
      check(sample_errors[side] == 0,
            $sformatf("input %0d: %0d band samples differ, first %s", side, sample_errors[side],
                      sample_first_error[side]));
      check(gaps[side] == 0, $sformatf("input %0d: %0d clk_trig cycles without a band sample", side, gaps[side]));
      latency = -1;
      for (int f = 0; f < frame_total && sample_index[side] > 0; f++) begin
        int this_latency;
        this_latency = first_sample_time[side][f] - ready_cycle[f] * 8;
        if (latency < 0) latency = this_latency;
        check(this_latency == latency,
              $sformatf("input %0d frame %0d: first band sample %0d ns after spec_ready, frame 0 had %0d ns",
                        side, f, this_latency, latency));
      end
      $display("input %0d: %0d band values, %0d band samples, spec_ready to first sample %0d ns",
               side, band_index[side], sample_index[side], latency);
    end
    finish_report();
  end

endmodule
