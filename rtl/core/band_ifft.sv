module band_ifft
  import rtsa_pkg::*;
#(
  parameter int FRAME_LEN = 8192,
  parameter bit NARROW    = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 trig_phase,
  input  logic                 in_valid,
  input  logic                 in_valid_copy,
  input  logic                 in_frame_start,
  input  logic                 in_first,
  input  logic [BAND_BITS-1:0] in_band,
  input  frame_tag_t           in_tag,
  input  cplx_t                in_y,

  input  logic                 clk_trig,
  input  logic                 rst_trig_n,
  output logic                 smp_valid,
  output logic [BAND_BITS-1:0] smp_band,
  output iq_t                  smp_iq,
  output logic [MAG_BITS-1:0]  smp_mag,
  output logic [TS_BITS-1:0]   smp_ts,
  output frame_tag_t           smp_tag
);

  localparam int BANDS      = bands_per_input(NARROW);
  localparam int DECIM      = decimation(NARROW);
  localparam int BAND_LEN   = FRAME_LEN / DECIM;
  localparam int LOCAL_BITS = $clog2(BANDS);
  localparam int M_BITS     = $clog2(BAND_LEN);
  localparam int SLOT_LEN   = BANDS * 3 * BAND_LEN / 4;
  localparam int BUF_BITS   = $clog2(2 * SLOT_LEN);

  // clk cycles from a block's first lane input to its first lane output, the lane's own
  // LATENCY plus its delay lines; the lane timing check below fails if the two disagree
  localparam int TWIDDLE_STAGES = M_BITS / 2 - (M_BITS % 2 == 0 ? 1 : 0);
  localparam int BLOCK_DELAY    = BAND_LEN - 1 + 3 * M_BITS + 13 * TWIDDLE_STAGES;
  localparam int LANE_LATENCY   = BLOCK_DELAY + 1;

  // Read launch, in clk cycles after the frame's first band sample. The first read follows
  // the launch by 8 or 9 cycles, so a frame's read starts about N/16 cycles after its last
  // write and ends about N/16 cycles before the frame two later writes the same slot.
  localparam int READ_START = LANE_LATENCY + FRAME_LEN / 4 + FRAME_LEN / 16 - 6;
  localparam int WAIT_BITS  = $clog2(READ_START + 1);

  typedef struct packed {
    logic                  real_block;
    logic                  slot;
    logic [LOCAL_BITS-1:0] local_band;
  } block_t;

  // lane feed
  logic                  running;
  logic [M_BITS-1:0]     lane_pos;
  logic                  frame_start;
  logic                  fill_slot;
  logic                  lane_in_valid;
  logic                  lane_in_first;
  cplx_t                 lane_in_data;
  block_t                lane_in_block;

  // the datapath side takes a copy of its reset, released a cycle later, long before a band sample
  logic local_rst_n;

  reset_stage u_reset (.clk, .rst_n, .local_rst_n);

  // the selector registers the frame start, the first sample of band 0 of this input
  assign frame_start = in_frame_start;

  // Once started, the lane is fed every cycle, with zeros between frames, so that the
  // last block of a frame leaves the lane without waiting for the next frame.
  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      running       <= 1'b0;
      lane_pos      <= '0;
      fill_slot     <= 1'b0;
      lane_in_valid <= 1'b0;
    end else begin
      lane_in_valid <= in_valid || running;
      if (in_valid_copy)
        running <= 1'b1;
      if (in_valid_copy && in_first)
        lane_pos <= M_BITS'(1);
      else if (in_valid_copy || running)
        lane_pos <= lane_pos + 1'b1;
      if (frame_start)
        fill_slot <= !fill_slot;
    end

  always_ff @(posedge clk) begin
    lane_in_first <= in_valid ? in_first : lane_pos == '0;
    lane_in_data  <= in_valid ? {in_y.im, in_y.re} : '0;
    lane_in_block <= {in_valid, frame_start ? !fill_slot : fill_slot, in_band[LOCAL_BITS-1:0]};
  end

  // inverse lane
  logic  lane_out_valid;
  logic  lane_out_first;
  cplx_t lane_out_data;

  fft_sdf #(
    .LOG2_LEN   (M_BITS),
    .SCALE_MASK ('b11)
  ) u_lane (
    .clk       (clk),
    .rst_n     (local_rst_n),
    .in_valid  (lane_in_valid),
    .in_first  (lane_in_first),
    .in_data   (lane_in_data),
    .out_valid (lane_out_valid),
    .out_first (lane_out_first),
    .out_data  (lane_out_data)
  );

  // blocks in flight
  // Lane out_first is not used to find blocks. The lane runs every cycle, so a block leaves
  // it a fixed number of cycles after it entered, and a dummy block cut short by a frame
  // start cannot shift the block count.
  localparam int TIME_BITS = $clog2(BLOCK_DELAY + 1) + 1;

  logic [TIME_BITS-1:0] cycle_count;
  block_t               block_queue [4];
  logic [TIME_BITS-1:0] due_queue [4];
  logic [1:0]           queue_head;
  logic [1:0]           queue_tail;
  logic                 block_due;
  logic                 out_active;
  block_t               out_block;
  block_t               block_now;
  logic [M_BITS-1:0]    out_pos;
  logic [M_BITS-1:0]    pos_now;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      cycle_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      block_due  <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
      block_due  <= queue_head != queue_tail && due_queue[queue_head] == cycle_count + 1'b1;
      if (lane_in_valid && lane_in_first && lane_in_block.real_block)
        queue_tail <= queue_tail + 1'b1;
      if (block_due)
        queue_head <= queue_head + 1'b1;
    end

  always_ff @(posedge clk)
    if (lane_in_valid && lane_in_first && lane_in_block.real_block) begin
      block_queue[queue_tail] <= lane_in_block;
      due_queue[queue_tail]   <= cycle_count + TIME_BITS'(BLOCK_DELAY);
    end

  assign block_now = block_due ? block_queue[queue_head] : out_block;
  assign pos_now   = block_due ? '0 : out_pos;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      out_active <= 1'b0;
      out_block  <= '0;
      out_pos    <= '0;
    end else begin
      if (block_due)
        out_active <= 1'b1;
      else if (out_pos == '1)
        out_active <= 1'b0;
      out_block <= block_now;
      out_pos   <= pos_now + 1'b1;
    end

  // trim and saturate
  logic                  keep_valid;
  logic                  keep_slot;
  logic [LOCAL_BITS-1:0] keep_band;
  logic [M_BITS-1:0]     keep_n;
  iq_t                   keep_iq;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) keep_valid <= 1'b0;
    else        keep_valid <= (block_due || out_active) && pos_now[1:0] != '0;

  always_ff @(posedge clk) begin
    keep_slot <= block_now.slot;
    keep_band <= block_now.local_band;
    keep_n    <= reverse(pos_now);
    keep_iq   <= {sat16(lane_out_data.im), sat16(lane_out_data.re)};
  end

  // band-sample buffer write
  logic                wr_en;
  logic [BUF_BITS-1:0] wr_addr;
  iq_t                 wr_data;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) wr_en <= 1'b0;
    else        wr_en <= keep_valid;

  always_ff @(posedge clk) begin
    wr_addr <= (keep_slot ? BUF_BITS'(SLOT_LEN) : '0)
             + BUF_BITS'({keep_n - M_BITS'(BAND_LEN / 4), keep_band});
    wr_data <= keep_iq;
  end

  logic                rd_en;
  logic [BUF_BITS-1:0] rd_addr;
  iq_t                 rd_data;

  ram_sdp #(
    .WIDTH (32),
    .DEPTH (2 * SLOT_LEN)
  ) u_buffer (
    .wr_clk  (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_clk  (clk_trig),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  // read launch, one timer per slot because a launch can fall after the next frame's start
  logic                  waiting [2];
  logic [WAIT_BITS-1:0]  wait_count [2];
  logic [1:0]            due;
  logic                  launch;
  logic                  start_pulse;
  frame_tag_t            pending_tag [2];
  logic [BAND_BITS-1:0]  pending_band [2];
  logic                  pending_load [2];
  frame_tag_t            start_tag;
  logic [BAND_BITS-1:0]  start_band;
  frame_tag_t            launch_tag;
  logic                  launch_slot;
  logic [BAND_BITS-1:0]  launch_band;

  for (genvar k = 0; k < 2; k++) begin : g_timer
    assign due[k] = waiting[k] && wait_count[k] == '0;

    always_ff @(posedge clk or negedge local_rst_n)
      if (!local_rst_n) begin
        waiting[k]    <= 1'b0;
        wait_count[k] <= '0;
      end else if (frame_start && fill_slot != k[0]) begin
        waiting[k]    <= 1'b1;
        wait_count[k] <= WAIT_BITS'(READ_START);
      end else if (wait_count[k] != '0)
        wait_count[k] <= wait_count[k] - 1'b1;
      else if (due[k] && trig_phase)
        waiting[k] <= 1'b0;

    // loaded a cycle after the frame start from a registered enable, long before the launch reads it
    always_ff @(posedge clk or negedge local_rst_n)
      if (!local_rst_n) pending_load[k] <= 1'b0;
      else        pending_load[k] <= frame_start && fill_slot != k[0];

    always_ff @(posedge clk)
      if (pending_load[k]) begin
        pending_tag[k]  <= start_tag;
        pending_band[k] <= start_band;
      end
  end

  always_ff @(posedge clk) begin
    start_tag  <= in_tag;
    start_band <= in_band & ~BAND_BITS'(BANDS - 1);
  end

  assign launch = trig_phase && due != '0;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n)
      start_pulse <= 1'b0;
    else if (trig_phase)
      // held for a whole clk_trig period so the next clk_trig edge captures it
      start_pulse <= launch;

  // The launch registers load a cycle after the launch, from a registered enable, because
  // the compare behind launch could not also drive their wide enable in one cycle. The
  // clk_trig side takes them at least three clk_dp cycles later.
  logic launch_take;
  logic launch_due_slot;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) launch_take <= 1'b0;
    else        launch_take <= launch;

  always_ff @(posedge clk) begin
    launch_due_slot <= due[1];
    if (launch_take) begin
      launch_tag  <= pending_tag[launch_due_slot];
      launch_slot <= launch_due_slot;
      launch_band <= pending_band[launch_due_slot];
    end
  end

  // read schedule, clk_trig
  logic start_sync;

  sync_bit u_start_sync (
    .clk   (clk_trig),
    .rst_n (rst_trig_n),
    .d     (start_pulse),
    .q     (start_sync)
  );

  localparam int COUNT_BITS = $clog2(SLOT_LEN);

  logic                  reading;
  logic [COUNT_BITS-1:0] read_count;
  frame_tag_t            read_tag;
  logic [BAND_BITS-1:0]  read_band;
  logic                  read_slot;

  assign rd_en = reading;

  always_ff @(posedge clk_trig or negedge rst_trig_n)
    if (!rst_trig_n) begin
      reading    <= 1'b0;
      read_count <= '0;
    end else if (start_sync) begin
      reading    <= 1'b1;
      read_count <= '0;
    end else if (reading) begin
      read_count <= read_count + 1'b1;
      if (read_count == COUNT_BITS'(SLOT_LEN - 1))
        reading <= 1'b0;
    end

  // launch registers have been stable for at least three clk_dp cycles when the pulse leaves the synchronizer
  always_ff @(posedge clk_trig)
    if (start_sync) begin
      rd_addr   <= launch_slot ? BUF_BITS'(SLOT_LEN) : '0;
      read_tag  <= launch_tag;
      read_band <= launch_band;
      read_slot <= launch_slot;
    end else if (reading)
      rd_addr <= rd_addr + 1'b1;

  // magnitude
  logic [4:1] pipe_valid;
  logic [4:1] pipe_start;
  iq_t        buf_q;
  iq_t        iq_delay [2];
  logic signed [35:0] power_i;
  logic signed [35:0] power_q;

  always_ff @(posedge clk_trig or negedge rst_trig_n)
    if (!rst_trig_n) pipe_valid <= '0;
    else             pipe_valid <= {pipe_valid[3:1], reading};

  always_ff @(posedge clk_trig) begin
    pipe_start  <= {pipe_start[3:1], reading && read_count == '0};
    buf_q       <= rd_data;
    iq_delay[0] <= buf_q;
    iq_delay[1] <= iq_delay[0];
  end

  mul18 u_power_i (.clk(clk_trig), .en(1'b1), .a(18'(buf_q.i)), .b(18'(buf_q.i)), .p(power_i));
  mul18 u_power_q (.clk(clk_trig), .en(1'b1), .a(18'(buf_q.q)), .b(18'(buf_q.q)), .p(power_q));

  // sample output
  logic [LOCAL_BITS-1:0] out_local;
  logic [LOCAL_BITS-1:0] next_local;
  logic [BAND_BITS-1:0]  out_base;

  assign next_local = pipe_start[4] ? '0 : out_local + 1'b1;

  always_ff @(posedge clk_trig or negedge rst_trig_n)
    if (!rst_trig_n) smp_valid <= 1'b0;
    else             smp_valid <= pipe_valid[4];

  always_ff @(posedge clk_trig)
    if (pipe_valid[4]) begin
      smp_iq    <= iq_delay[1];
      smp_mag   <= MAG_BITS'(power_i + power_q);
      out_local <= next_local;
      smp_band  <= (pipe_start[4] ? read_band : out_base) | BAND_BITS'(next_local);
      if (pipe_start[4]) begin
        out_base <= read_band;
        smp_ts   <= read_tag.start_ts + TS_BITS'(FRAME_LEN / 4);
        smp_tag  <= read_tag;
      end else if (out_local == LOCAL_BITS'(BANDS - 1))
        smp_ts <= smp_ts + TS_BITS'(DECIM);
    end

`ifndef SYNTHESIS
  // buffer slot checks
  logic check_slot;
  logic check_first;
  logic check_last;
  logic slot_filled [2];
  logic slot_reading [2];

  always_ff @(posedge clk) begin
    check_slot  <= keep_slot;
    check_first <= keep_band == '0 && keep_n == M_BITS'(BAND_LEN / 2);
    check_last  <= keep_band == LOCAL_BITS'(BANDS - 1) && keep_n == M_BITS'(BAND_LEN - 1);
  end

  // a datapath reset leaves the buffer contents, and a launched read of them, intact
  initial begin
    slot_filled[0] = 1'b0;
    slot_filled[1] = 1'b0;
  end

  always_ff @(posedge clk)
    if (wr_en) begin
      if (slot_reading[check_slot])
        $fatal(1, "band_ifft: write into buffer slot %0d while it is being read", check_slot);
      if (check_first)
        slot_filled[check_slot] <= 1'b0;
      if (check_last)
        slot_filled[check_slot] <= 1'b1;
    end

  always_ff @(posedge clk_trig or negedge rst_trig_n)
    if (!rst_trig_n) begin
      slot_reading[0] <= 1'b0;
      slot_reading[1] <= 1'b0;
    end else begin
      if (reading && read_count == COUNT_BITS'(SLOT_LEN - 1))
        slot_reading[read_slot] <= 1'b0;
      if (start_sync) begin
        if (!slot_filled[launch_slot])
          $fatal(1, "band_ifft: read of buffer slot %0d before its frame is written", launch_slot);
        if (reading && read_count != COUNT_BITS'(SLOT_LEN - 1))
          $fatal(1, "band_ifft: read of a frame started before the previous one ended");
        slot_reading[launch_slot] <= 1'b1;
      end
    end

  // lane timing
  int idle_inputs;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n)
      idle_inputs <= 0;
    else begin
      idle_inputs <= in_valid ? 0 : idle_inputs + 1;
      if (in_valid !== in_valid_copy)
        $fatal(1, "band_ifft: the two copies of the input valid flag differ");
      if (in_frame_start !== (in_valid_copy && in_first && in_band[LOCAL_BITS-1:0] == '0))
        $fatal(1, "band_ifft: the selector's frame start differs from its first band-0 sample");
      if (in_valid && in_first && running && lane_pos != '0 && idle_inputs < BAND_LEN - 1)
        $fatal(1, "band_ifft: block cut short before the previous one left the lane");
      if (block_due && !(lane_out_valid && lane_out_first))
        $fatal(1, "band_ifft: lane output block not at the expected cycle");
    end

  always_ff @(posedge clk)
    if (frame_start && waiting[!fill_slot])
      $fatal(1, "band_ifft: frame started before the read of its slot was launched");

  always_ff @(posedge clk)
    if (launch_take && pending_load[launch_due_slot])
      $fatal(1, "band_ifft: launch took a frame tag in the cycle it was loaded");
`endif

  function automatic logic [M_BITS-1:0] reverse(input logic [M_BITS-1:0] v);
    for (int i = 0; i < M_BITS; i++)
      reverse[i] = v[M_BITS-1-i];
  endfunction

  function automatic logic signed [IQ_BITS-1:0] sat16(input data_t v);
    if (v > 18'sd32767)       return 16'sd32767;
    else if (v < -18'sd32767) return -16'sd32767;
    else                      return v[IQ_BITS-1:0];
  endfunction

endmodule
