module pretrigger
  import rtsa_pkg::*;
#(
  parameter bit NARROW = 1'b0
) (
  input  logic                  clk_trig,
  input  logic                  rst_trig_n,

  input  logic                  smp_valid [2],
  input  logic [BAND_BITS-1:0]  smp_band  [2],
  input  iq_t                   smp_iq    [2],
  // only usable and epoch are read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_tag_t            smp_tag   [2],
  /* verilator lint_on UNUSEDSIGNAL */

  // a variant reads only the bands and band bits that it has
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MAX_BANDS-1:0]  frozen,
  input  logic                  hold,
  input  logic [BAND_BITS-1:0]  hold_band,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  post_valid,
  output logic                  post_first,
  output logic                  post_last,
  output iq_t                   post_iq,
  output logic [12:0]           hist_fill,
  output logic [11:0]           hist_ptr,
  output logic [EPOCH_BITS-1:0] hist_epoch,

  input  logic                  clk_mem,
  input  logic                  hist_rd_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BAND_BITS-1:0]  hist_rd_band,
  input  logic [11:0]           hist_rd_ptr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]           hist_rd_data
);

  localparam int BANDS      = bands_per_input(NARROW);
  localparam int LOCAL_BITS = $clog2(BANDS);
  localparam int GROUP      = NARROW ? 4 : 1;
  localparam int DEPTH      = NARROW ? 1024 : 4096;
  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int FILL_BITS  = PTR_BITS + 1;
  localparam int ADDR_BITS  = LOCAL_BITS + PTR_BITS;

  // The write stream runs WRITE_DELAY cycles behind the band-sample stream. A record start
  // then reaches the writer after the trigger sample time has been latched and before the
  // next one of any recorded band.
  localparam int WRITE_DELAY = 4;

  // record group as seen by each input
  logic hold_input;
  logic hold_group;

  assign hold_input = NARROW ? hold_band[3] : hold_band[1];
  assign hold_group = NARROW ? hold_band[2] : hold_band[0];

  logic [FILL_BITS-1:0]  input_fill  [2];
  logic                  input_rearm [2];
  logic [PTR_BITS-1:0]   input_ptr   [2];
  logic [EPOCH_BITS-1:0] input_epoch [2];
  logic                  input_post  [2];
  logic                  input_first [2];
  logic                  input_last  [2];
  iq_t                   input_iq    [2];
  logic [31:0]           ram_q       [2];

  logic                  read_input;
  logic [ADDR_BITS-1:0]  read_addr;

  for (genvar i = 0; i < 2; i++) begin : g_input

    // write delay
    logic                  delay_valid  [WRITE_DELAY];
    logic [LOCAL_BITS-1:0] delay_local  [WRITE_DELAY];
    iq_t                   delay_iq     [WRITE_DELAY];
    logic                  delay_usable [WRITE_DELAY];
    logic [EPOCH_BITS-1:0] delay_epoch  [WRITE_DELAY];

    always_ff @(posedge clk_trig or negedge rst_trig_n)
      if (!rst_trig_n)
        for (int k = 0; k < WRITE_DELAY; k++) delay_valid[k] <= 1'b0;
      else begin
        delay_valid[0] <= smp_valid[i];
        for (int k = 1; k < WRITE_DELAY; k++) delay_valid[k] <= delay_valid[k-1];
      end

    always_ff @(posedge clk_trig) begin
      delay_local[0]  <= smp_band[i][LOCAL_BITS-1:0];
      delay_iq[0]     <= smp_iq[i];
      delay_usable[0] <= smp_tag[i].usable;
      delay_epoch[0]  <= smp_tag[i].epoch;
      for (int k = 1; k < WRITE_DELAY; k++) begin
        delay_local[k]  <= delay_local[k-1];
        delay_iq[k]     <= delay_iq[k-1];
        delay_usable[k] <= delay_usable[k-1];
        delay_epoch[k]  <= delay_epoch[k-1];
      end
    end

    logic                  w_valid;
    logic [LOCAL_BITS-1:0] w_local;
    iq_t                   w_iq;
    logic                  w_usable;
    logic [EPOCH_BITS-1:0] w_epoch;

    assign w_valid  = delay_valid[WRITE_DELAY-1];
    assign w_local  = delay_local[WRITE_DELAY-1];
    assign w_iq     = delay_iq[WRITE_DELAY-1];
    assign w_usable = delay_usable[WRITE_DELAY-1];
    assign w_epoch  = delay_epoch[WRITE_DELAY-1];

    // group of the sample, two per input in both variants
    logic w_group;
    logic w_first;
    logic w_last;

    if (NARROW) begin : g_narrow
      assign w_group = w_local[LOCAL_BITS-1];
      assign w_first = w_local[1:0] == 2'd0;
      assign w_last  = w_local[1:0] == 2'd3;
    end else begin : g_wide
      assign w_group = w_local[0];
      assign w_first = 1'b1;
      assign w_last  = 1'b1;
    end

    // stop state per group, decided once per sample time so the bands of a group stay in step
    logic [1:0] held;
    logic [1:0] stopped;

    for (genvar g = 0; g < 2; g++) begin : g_stop
      localparam int BASE = i * BANDS + g * GROUP;

      assign held[g]    = hold && hold_input == 1'(i) && hold_group == 1'(g);
      assign stopped[g] = held[g] || frozen[BASE +: GROUP] != '0;
    end

    logic step_run;
    logic step_post;
    logic run_now;
    logic post_now;
    logic write_en;

    assign run_now  = w_first ? !stopped[w_group] : step_run;
    assign post_now = w_first ? held[w_group] : step_post;
    assign write_en = w_valid && w_usable && run_now;

    always_ff @(posedge clk_trig or negedge rst_trig_n)
      if (!rst_trig_n) begin
        step_run  <= 1'b0;
        step_post <= 1'b0;
      end else if (w_valid && w_first) begin
        step_run  <= run_now;
        step_post <= post_now;
      end

    // epoch change, which clears the history of every running group of the input
    logic                  epoch_known;
    logic [EPOCH_BITS-1:0] epoch_seen;
    logic                  epoch_change;

    assign epoch_change = w_valid && (!epoch_known || w_epoch != epoch_seen);

    always_ff @(posedge clk_trig or negedge rst_trig_n)
      if (!rst_trig_n) begin
        epoch_known <= 1'b0;
        epoch_seen  <= '0;
      end else if (epoch_change) begin
        epoch_known <= 1'b1;
        epoch_seen  <= w_epoch;
      end

    // fill count, write position and epoch per group
    logic [FILL_BITS-1:0]  fill       [2];
    logic                  rearm      [2];
    logic [PTR_BITS-1:0]   ptr        [2];
    logic [EPOCH_BITS-1:0] step_epoch [2];

    for (genvar g = 0; g < 2; g++) begin : g_group
      logic at_first;
      logic clear;

      assign at_first = w_valid && w_first && w_group == 1'(g);
      assign clear    = epoch_change && !stopped[g];

      always_ff @(posedge clk_trig or negedge rst_trig_n)
        if (!rst_trig_n) begin
          fill[g]  <= '0;
          rearm[g] <= 1'b0;
        end else if (at_first) begin
          if (stopped[g]) begin
            rearm[g] <= 1'b1;
          end else if (!w_usable) begin
            fill[g] <= '0;
          end else begin
            rearm[g] <= 1'b0;
            if (rearm[g] || clear)
              fill[g] <= FILL_BITS'(1);
            else if (fill[g] != FILL_BITS'(DEPTH))
              fill[g] <= fill[g] + 1'b1;
          end
        end else if (clear) begin
          fill[g] <= '0;
        end

      always_ff @(posedge clk_trig or negedge rst_trig_n)
        if (!rst_trig_n)
          ptr[g] <= '0;
        else if (write_en && w_last && w_group == 1'(g))
          ptr[g] <= ptr[g] + 1'b1;

      always_ff @(posedge clk_trig)
        if (at_first && !held[g])
          step_epoch[g] <= w_epoch;
    end

    assign input_fill[i]  = fill[hold_group];
    assign input_rearm[i] = rearm[hold_group];
    assign input_ptr[i]   = ptr[hold_group] - 1'b1;
    assign input_epoch[i] = step_epoch[hold_group];
    assign input_post[i]  = w_valid && post_now;
    assign input_first[i] = w_first;
    assign input_last[i]  = w_last;
    assign input_iq[i]    = w_iq;

    // history store, one RAM for every band of the input
    ram_sdp #(
      .WIDTH      (32),
      .DEPTH      (BANDS * DEPTH),
      .OUTPUT_REG (1'b1)
    ) u_history (
      .wr_clk  (clk_trig),
      .wr_en   (write_en),
      .wr_addr ({w_local, ptr[w_group]}),
      .wr_data ({w_iq.i, w_iq.q}),
      .rd_clk  (clk_mem),
      .rd_en   (hist_rd_en && read_input == 1'(i)),
      .rd_addr (read_addr),
      .rd_data (ram_q[i])
    );

  end

  // record side, taken from the input that holds the record group
  assign post_valid = input_post[hold_input];
  assign post_first = input_first[hold_input];
  assign post_last  = input_last[hold_input];
  assign post_iq    = input_iq[hold_input];
  assign hist_fill  = input_rearm[hold_input] ? '0 : 13'(input_fill[hold_input]);
  assign hist_ptr   = 12'(input_ptr[hold_input]);
  assign hist_epoch = input_epoch[hold_input];

  // history read, RAM read and output registers, then the input select
  // The block RAM's own output register holds the word, because the 4.26 ns clock-to-output
  // of the read register alone left too little of a clk_mem cycle for routing in the device.
  logic read_input_q;
  logic read_input_qq;

  assign read_input = NARROW ? hist_rd_band[3] : hist_rd_band[1];
  assign read_addr  = {hist_rd_band[LOCAL_BITS-1:0], hist_rd_ptr[PTR_BITS-1:0]};

  always_ff @(posedge clk_mem) begin
    read_input_q  <= read_input;
    read_input_qq <= read_input_q;
    hist_rd_data  <= ram_q[read_input_qq];
  end

endmodule
