module tb_external #(
  parameter bit NARROW = 1'b0
);

  import rtsa_pkg::*;
  import tb_pkg::*;

  localparam int BANDS = NARROW ? 8 : 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #8 clk = ~clk;

  logic                 trig_ext = 1'b1;
  logic                 ext_enable = 1'b1;
  logic [BAND_BITS-1:0] ext_band = '0;
  logic                 smp_take [2];
  logic [BAND_BITS-1:0] smp_band [2];
  logic [TS_BITS-1:0]   smp_ts [2];
  logic                 ev_valid;
  logic [BAND_BITS-1:0] ev_band;
  logic [TS_BITS-1:0]   ev_ts;

  external_trigger #(.NARROW(NARROW)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .trig_ext   (trig_ext),
    .ext_enable (ext_enable),
    .ext_band   (ext_band),
    .smp_take   (smp_take),
    .smp_band   (smp_band),
    .smp_ts     (smp_ts),
    .ev_valid   (ev_valid),
    .ev_band    (ev_band),
    .ev_ts      (ev_ts)
  );

  // every cycle as the flip-flops see it, for the model
  int dump;
  int cycle = 0;
  int events = 0;

  always @(posedge clk) begin
    cycle++;
    if (dump != 0)
      $fwrite(dump, "%0d %0d %0d %0d %0d %0d %0d %h %0d %0d %h %0d %0d %h\n", cycle, rst_n, trig_ext, ext_enable,
              ext_band, smp_take[0], smp_band[0], smp_ts[0], smp_take[1], smp_band[1], smp_ts[1], ev_valid,
              ev_band, ev_ts);
    if (rst_n && ev_valid) events++;
  end

  // band-sample stream of both inputs with gaps and unusable runs, trig_in levels of 1 to 24
  // cycles, and now and then a new band, a source change or a reset, all driven on the falling edge
  int          local_band [2] = '{0, 0};
  logic [63:0] round_ts = 64'h1000;
  int          level_left = 0;
  int          gap_left = 0;
  int          unusable_left = 0;

  task automatic drive(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      if (gap_left > 0) gap_left--;
      else if ($urandom_range(0, 199) == 0) gap_left = $urandom_range(1, 3 * BANDS);
      if (unusable_left > 0) unusable_left--;
      else if ($urandom_range(0, 299) == 0) unusable_left = $urandom_range(1, 4 * BANDS);
      for (int side = 0; side < 2; side++) begin
        smp_take[side] = gap_left == 0 && unusable_left == 0;
        smp_band[side] = BAND_BITS'(side * BANDS + local_band[side]);
        smp_ts[side] = round_ts;
        if (gap_left == 0) local_band[side] = (local_band[side] + 1) % BANDS;
      end
      if (gap_left == 0 && local_band[0] == 0) round_ts += 64'(decimation(NARROW));
      if (level_left > 0) level_left--;
      else begin
        trig_ext = !trig_ext;
        level_left = $urandom_range(0, 23);
      end
      if ($urandom_range(0, 499) == 0) ext_band = BAND_BITS'($urandom_range(0, 2 * BANDS - 1)) & (NARROW ? 4'hC : 4'h3);
      if ($urandom_range(0, 999) == 0) ext_enable = !ext_enable;
      if ($urandom_range(0, 1999) == 0) rst_n = 1'b0;
      else if (!rst_n && $urandom_range(0, 3) == 0) rst_n = 1'b1;
    end
  endtask

  initial begin
    string out, check_dir;
    int code;
    void'($urandom(plusarg_int("seed", 1)));
    out = plusarg_string("out", "");
    check_dir = plusarg_string("check_dir", "tb/check");
    dump = 0;
    if (out == "") fail_setup("no +out file");
    else dump = $fopen(out, "w");
    if (out != "" && dump == 0) fail_setup({"cannot write ", out});
    if (failed != 0) finish_report();
    $fwrite(dump, "%0d\n", NARROW);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    drive(plusarg_int("cycles", 40000));
    $fclose(dump);
    dump = 0;
    check(events > 50, $sformatf("only %0d external events", events));
    code = $system($sformatf("python3 %s/compare_external.py %s%s", check_dir, out,
                             plusarg_int("corrupt_expect", 0) != 0 ? " --corrupt" : ""));
    check(code == 0, "external events differ from the model");
    $display("%0d external events in %0d cycles", events, cycle);
    finish_report();
  end

endmodule
