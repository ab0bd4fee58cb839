module adc_source #(
  parameter int MAX_SAMPLES = 1 << 20
) (
  output logic       dco_a,
  output logic [6:0] data_a,
  output logic       dco_b,
  output logic [6:0] data_b,
  input  logic       sclk,
  input  logic       cs_n,
  input  wire        sdio
);

  import tb_pkg::*;

  // register 0x0D of the assumed ADC selects the test mode, 0x0F being the ramp
  localparam logic [23:0] PATTERN_ON  = 24'h000D0F;
  localparam logic [23:0] PATTERN_OFF = 24'h000D00;

  int          sample_count = 0;
  logic [13:0] sample_a [MAX_SAMPLES];
  logic [13:0] sample_b [MAX_SAMPLES];

  // timing, in ns
  real period = 4.0;
  real lane_skew_a [7];
  real lane_skew_b [7];
  real skew_b = 0.0;
  localparam real SKEW_CENTRE = 0.15;
  real dco_delay = SKEW_CENTRE;
  // half width of the unsettled zone around every bit change, in which a lane carries noise
  real lane_blur_a [7];
  real lane_blur_b [7];
  bit  running = 1'b0;
  // one channel's clock and data held while the other runs
  bit  stop_a = 1'b0;
  bit  stop_b = 1'b0;
  bit  ramp = 1'b0;
  bit  mute = 1'b0;
  int  broken_lane = -1;

  // sample index and the time its rising DCO A edge reached the pins
  longint index = 0;
  longint edge_index [1 << 16];
  realtime edge_time [1 << 16];
  logic [13:0] sent_a [1 << 16];
  logic [13:0] sent_b [1 << 16];

  function automatic void load(input string path);
    int fd, a, b;
    fd = open_read(path);
    if (fd == 0) return;
    while (sample_count < MAX_SAMPLES && $fscanf(fd, " %h %h", a, b) == 2) begin
      sample_a[sample_count] = 14'(a);
      sample_b[sample_count] = 14'(b);
      sample_count++;
    end
    $fclose(fd);
    if (sample_count == 0) fail_setup({"no samples in ", path});
  endfunction

  // value driven for a sample, 'x once it has left the history
  function automatic logic [13:0] sent(input int channel, input longint sample);
    if (sample < 0 || edge_index[sample % (1 << 16)] != sample) return 'x;
    return channel == 0 ? sent_a[sample % (1 << 16)] : sent_b[sample % (1 << 16)];
  endfunction

  function automatic realtime pin_time(input longint sample);
    if (edge_index[sample % (1 << 16)] != sample) return -1.0;
    return edge_time[sample % (1 << 16)];
  endfunction

  function automatic logic [13:0] value(input int channel, input longint sample);
    if (ramp) return 14'(sample);
    if (mute || sample_count == 0) return '0;
    return channel == 0 ? sample_a[sample % sample_count] : sample_b[sample % sample_count];
  endfunction

  initial begin
    dco_a = 1'b0;
    dco_b = 1'b0;
    lane_a = '{default: 1'b0};
    lane_b = '{default: 1'b0};
  end

  // Each lane changes a quarter period before the DCO edge that samples it, so the DCO is
  // centred in the eye, and lane k carries bit 2k+1 before bit 2k. Lane skews run from 0 to
  // 2 x SKEW_CENTRE and the DCO is delayed by SKEW_CENTRE, because delays cannot be negative.
  logic [13:0] current_a, current_b;
  event        upper_half, lower_half;

  // Every edge is launched as its own process, because a skew can exceed half a bit period
  // and an intra-assignment delay would hold the launching process.
  task automatic launch_dco(input int channel, input logic level, input realtime delay);
    if (channel == 0 ? stop_a : stop_b) return;
    fork
      begin
        #(delay);
        if (channel == 0) dco_a = level;
        else              dco_b = level;
      end
    join_none
  endtask

  always begin
    realtime quarter;
    if (!running) @(posedge running);
    quarter = period / 4.0;
    current_a = value(0, index);
    current_b = value(1, index);
    -> upper_half;
    #(quarter * 1ns);
    launch_dco(0, 1'b1, dco_delay * 1ns);
    launch_dco(1, 1'b1, (skew_b + dco_delay) * 1ns);
    edge_index[index % (1 << 16)] = index;
    edge_time[index % (1 << 16)] = $realtime + dco_delay * 1ns;
    sent_a[index % (1 << 16)] = current_a;
    sent_b[index % (1 << 16)] = current_b;
    #(quarter * 1ns);
    -> lower_half;
    #(quarter * 1ns);
    launch_dco(0, 1'b0, dco_delay * 1ns);
    launch_dco(1, 1'b0, (skew_b + dco_delay) * 1ns);
    #(quarter * 1ns);
    index++;
  end

  logic lane_a [7];
  logic lane_b [7];

  for (genvar k = 0; k < 7; k++) begin : g_lane
    function automatic void drive(input int channel, input logic level);
      if (channel == 0) lane_a[k] = level;
      else              lane_b[k] = level ^ (k == broken_lane);
    endfunction

    // With a blur of a whole bit or more the lane never settles and has no good tap.
    task automatic launch(input int channel, input logic level, input real skew, input real blur);
      if (channel == 0 ? stop_a : stop_b) return;
      fork
        begin
          if (blur > 0.0) begin
            #((skew - blur) * 1ns);
            drive(channel, 1'($urandom_range(0, 1)));
            #(2.0 * blur * 1ns);
          end else begin
            #(skew * 1ns);
          end
          if (blur < period / 4.0) drive(channel, level);
        end
      join_none
    endtask

    always @(upper_half) begin
      launch(0, current_a[2 * k + 1], lane_skew_a[k], lane_blur_a[k]);
      launch(1, current_b[2 * k + 1], skew_b + lane_skew_b[k], lane_blur_b[k]);
    end

    always @(lower_half) begin
      launch(0, current_a[2 * k], lane_skew_a[k], lane_blur_a[k]);
      launch(1, current_b[2 * k], skew_b + lane_skew_b[k], lane_blur_b[k]);
    end

    assign data_a[k] = lane_a[k];
    assign data_b[k] = lane_b[k];
  end

  // serial port: 24-bit frames, most significant bit first on rising SCLK
  logic [23:0] frame;
  int          bits;

  always @(negedge cs_n) begin
    frame = '0;
    bits = 0;
  end

  always @(posedge sclk)
    if (!cs_n) begin
      frame = {frame[22:0], sdio};
      bits++;
    end

  always @(posedge cs_n)
    if (bits == 24) begin
      if (frame == PATTERN_ON) ramp = 1'b1;
      else if (frame == PATTERN_OFF) ramp = 1'b0;
    end

endmodule
