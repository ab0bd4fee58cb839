module core_config
  import rtsa_pkg::*;
#(
  parameter int FRAME_LEN = 8192,
  parameter bit NARROW    = 1'b0,
  localparam int WIN_ADDR = $clog2(FRAME_LEN / 4)
) (
  input  logic                  clk_ctrl,
  input  logic                  rst_ctrl_n,
  input  logic                  dp_in_reset,
  input  logic                  trig_in_reset,

  input  logic                  rb_req,
  input  logic                  rb_we,
  input  logic [23:0]           rb_addr,
  input  logic [31:0]           rb_wdata,
  output logic                  rb_ack,
  output logic [31:0]           rb_rdata,
  output logic [1:0]            rb_status,

  output band_cfg_t             cfg_even [MAX_BANDS],
  output band_cfg_t             cfg_odd  [MAX_BANDS],

  output logic                  win_en    [2],
  output logic                  win_we    [2],
  output logic                  win_bank  [2],
  output logic [WIN_ADDR-1:0]   win_addr  [2],
  output cplx_t                 win_wdata [2],
  input  cplx_t                 win_rdata [2],

  input  logic                  clk_dp,
  input  logic                  rst_dp_n,
  output logic [EPOCH_BITS-1:0] epoch_next,
  input  logic [EPOCH_BITS-1:0] sel_epoch [2],
  input  logic                  frame_first,
  input  logic [EPOCH_BITS-1:0] frame_epoch,
  input  logic [31:0]           frame_start,
  input  logic                  overflow [2],
  input  logic [15:0]           peak_fill [2],

  input  logic                  clk_trig,
  input  logic                  rst_trig_n,
  input  logic [EPOCH_BITS-1:0] trig_epoch [2],
  output logic [15:0]           trig_width,
  output logic [23:0]           rec_length,
  output logic                  band_enable,
  output logic                  ext_enable,
  output logic [BAND_BITS-1:0]  ext_band,
  input  logic [31:0]           trig_count,
  input  logic [TS_BITS-1:0]    last_ts,
  input  logic [BAND_BITS-1:0]  last_band,
  input  logic                  last_source
);

  localparam int BANDS       = 2 * bands_per_input(NARROW);
  localparam int WIN_ENTRIES = FRAME_LEN / 4;

  // request decode
  logic [4:0] band_index;
  logic [2:0] field;
  logic       is_status, is_apply, is_width, is_count, is_ts_lo, is_ts_hi, is_band_reg, is_length;
  logic       is_source;
  logic       is_apply_frame, is_framer_status, is_band, is_window;
  logic       band_present, window_input, window_part;
  logic [WIN_ADDR-1:0] window_entry;

  always_comb begin
    band_index       = {1'b0, rb_addr[8:5]};
    field            = rb_addr[4:2];
    is_status        = rb_addr == 24'h01_0000;
    is_apply         = rb_addr == 24'h01_0004;
    is_width         = rb_addr == 24'h01_0008;
    is_count         = rb_addr == 24'h01_000C;
    is_ts_lo         = rb_addr == 24'h01_0010;
    is_ts_hi         = rb_addr == 24'h01_0014;
    is_band_reg      = rb_addr == 24'h01_0018;
    is_apply_frame   = rb_addr == 24'h01_001C;
    is_framer_status = rb_addr == 24'h01_0020;
    is_length        = rb_addr == 24'h01_0024;
    is_source        = rb_addr == 24'h01_0028;
    is_band          = rb_addr[23:9] == 15'h0088 && field <= 3'd4;
    band_present     = int'(band_index) < BANDS;
    window_input     = rb_addr[16];
    window_part      = rb_addr[2];
    window_entry     = rb_addr[WIN_ADDR+2:3];
    is_window        = rb_addr[23:17] == 7'h01 && int'(rb_addr[15:3]) < WIN_ENTRIES;
  end

  // shadow configuration in LUT RAM, one memory per field
  logic [12:0] shadow_start    [MAX_BANDS];
  logic        shadow_enable   [MAX_BANDS];
  logic [31:0] shadow_thr_on   [MAX_BANDS];
  logic [31:0] shadow_thr_off  [MAX_BANDS];
  logic [15:0] shadow_duration [MAX_BANDS];
  logic        shadow_we;
  logic [3:0]  shadow_addr;
  logic [3:0]  cfg_band;
  band_cfg_t   shadow_band;

  always_ff @(posedge clk_ctrl)
    if (shadow_we)
      case (field)
        3'd0: shadow_start[shadow_addr]    <= rb_wdata[12:0];
        3'd1: shadow_enable[shadow_addr]   <= rb_wdata[0];
        3'd2: shadow_thr_on[shadow_addr]   <= rb_wdata;
        3'd3: shadow_thr_off[shadow_addr]  <= rb_wdata;
        default: shadow_duration[shadow_addr] <= rb_wdata[15:0];
      endcase

  assign shadow_addr = shadow_we ? band_index[3:0] : cfg_band;

  always_comb begin
    shadow_band.start_bin = shadow_start[shadow_addr];
    shadow_band.enable    = shadow_enable[shadow_addr];
    shadow_band.thr_on    = shadow_thr_on[shadow_addr];
    shadow_band.thr_off   = shadow_thr_off[shadow_addr];
    shadow_band.duration  = shadow_duration[shadow_addr];
  end

  // apply and epochs
  typedef enum logic [1:0] {APPLY_IDLE, APPLY_WAIT_SELECT, APPLY_COPY, APPLY_WAIT_TRIGGER} apply_state_t;

  apply_state_t          apply_state;
  logic [EPOCH_BITS-1:0] applied_epoch;
  logic [EPOCH_BITS-1:0] epoch_out;
  logic [EPOCH_BITS-1:0] epoch_gray;
  logic [EPOCH_BITS-1:0] sel_epoch_ctrl [2];
  logic [EPOCH_BITS-1:0] trig_epoch_ctrl [2];
  logic                  cfg_copy;
  logic                  busy;
  logic                  apply_go;
  logic                  bank_copy_start;
  logic                  bank_copy_run;
  logic                  bank_copy_done;
  logic                  selectors_switched;
  logic                  engines_switched;
  logic                  selectors_flushed;
  logic                  engines_flushed;
  logic                  selectors_done;
  logic                  engines_done;
  logic [4:0]            dp_held;
  logic [4:0]            all_held;
  logic                  host_window;

  assign busy               = apply_state != APPLY_IDLE;
  assign selectors_switched = sel_epoch_ctrl[0] == applied_epoch && sel_epoch_ctrl[1] == applied_epoch;
  assign engines_switched   = trig_epoch_ctrl[0] == applied_epoch && trig_epoch_ctrl[1] == applied_epoch;
  assign selectors_done     = selectors_switched || selectors_flushed;
  assign engines_done       = engines_switched || engines_flushed;

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      cfg_copy   <= 1'b0;
      cfg_band   <= '0;
      epoch_out  <= '0;
      epoch_gray <= '0;
    end else begin
      if (apply_go) begin
        cfg_copy <= 1'b1;
        cfg_band <= '0;
      end else if (cfg_copy) begin
        cfg_band <= cfg_band + 1'b1;
        if (int'(cfg_band) == BANDS - 1) begin
          cfg_copy  <= 1'b0;
          epoch_out <= applied_epoch;
        end
      end
      epoch_gray <= epoch_out ^ (epoch_out >> 1);
    end

  // A stage is done with the previous epoch once it reports the applied one, or once its domain
  // has been held in reset after the applied epoch reached the framer, because every frame after
  // that carries the applied epoch. Old band samples can outlive a datapath reset on clk_trig, so
  // the engines need both domains held at once. Sixteen cycles cover the epoch crossing and the
  // release seen late through its synchronizer.
  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      dp_held           <= '0;
      all_held          <= '0;
      selectors_flushed <= 1'b0;
      engines_flushed   <= 1'b0;
    end else if (cfg_copy) begin
      dp_held           <= '0;
      all_held          <= '0;
      selectors_flushed <= 1'b0;
      engines_flushed   <= 1'b0;
    end else begin
      dp_held  <= dp_in_reset ? dp_held + 5'(!dp_held[4]) : '0;
      all_held <= dp_in_reset && trig_in_reset ? all_held + 5'(!all_held[4]) : '0;
      if (dp_held[4])
        selectors_flushed <= 1'b1;
      if (all_held[4])
        engines_flushed <= 1'b1;
    end

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      apply_state     <= APPLY_IDLE;
      applied_epoch   <= '0;
      bank_copy_start <= 1'b0;
    end else begin
      bank_copy_start <= 1'b0;
      case (apply_state)
        APPLY_IDLE:
          if (apply_go) begin
            applied_epoch <= applied_epoch + 1'b1;
            apply_state   <= APPLY_WAIT_SELECT;
          end
        APPLY_WAIT_SELECT:
          if (!cfg_copy && !host_window && selectors_done) begin
            bank_copy_start <= 1'b1;
            apply_state     <= APPLY_COPY;
          end
        // a datapath in reset reads no window, so the copy can run behind the apply
        APPLY_COPY:
          if (dp_in_reset || bank_copy_done)
            apply_state <= APPLY_WAIT_TRIGGER;
        APPLY_WAIT_TRIGGER:
          if (engines_done)
            apply_state <= APPLY_IDLE;
        default:
          apply_state <= APPLY_IDLE;
      endcase
    end

  // Active configuration in two banks, one per epoch parity. An apply writes the bank of its new
  // epoch only after no stage can take the epoch before the previous one, so a stage that latches
  // the bank of its frame's epoch always finds it static.
  band_cfg_t active_even [BANDS];
  band_cfg_t active_odd  [BANDS];

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n)
      for (int b = 0; b < BANDS; b++) begin
        active_even[b] <= '0;
        active_odd[b]  <= '0;
      end
    else if (cfg_copy && applied_epoch[0])
      active_odd[cfg_band[$clog2(BANDS)-1:0]] <= shadow_band;
    else if (cfg_copy)
      active_even[cfg_band[$clog2(BANDS)-1:0]] <= shadow_band;

  always_comb
    for (int b = 0; b < MAX_BANDS; b++) begin
      cfg_even[b] = b < BANDS ? active_even[b % BANDS] : '0;
      cfg_odd[b]  = b < BANDS ? active_odd[b % BANDS] : '0;
    end

  // window bank copy, new active bank into the new shadow bank, three cycles per entry
  logic [1:0]          copy_step;
  logic [WIN_ADDR-1:0] copy_addr;
  cplx_t               copy_data [2];
  logic                active_bank;

  assign active_bank = epoch_out[0];

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      bank_copy_run  <= 1'b0;
      bank_copy_done <= 1'b0;
      copy_step      <= '0;
      copy_addr      <= '0;
    end else begin
      bank_copy_done <= 1'b0;
      if (bank_copy_start) begin
        bank_copy_run <= 1'b1;
        copy_step     <= '0;
        copy_addr     <= '0;
      end else if (bank_copy_run) begin
        copy_step <= copy_step == 2'd2 ? 2'd0 : copy_step + 1'b1;
        if (copy_step == 2'd2) begin
          copy_addr <= copy_addr + 1'b1;
          if (int'(copy_addr) == WIN_ENTRIES - 1) begin
            bank_copy_run  <= 1'b0;
            bank_copy_done <= 1'b1;
          end
        end
      end
    end

  always_ff @(posedge clk_ctrl)
    if (bank_copy_run && copy_step == 2'd1)
      copy_data <= win_rdata;

  // request handling
  typedef enum logic [3:0] {
    REQ_IDLE, REQ_APPLY_WAIT, REQ_APPLY_COPY, REQ_BRIDGE_DP, REQ_BRIDGE_TRIG,
    REQ_WIN_WAIT, REQ_WIN_READ, REQ_WIN_DATA, REQ_WIN_REPLY
  } req_state_t;

  req_state_t           req_state;
  logic                 req_we;
  logic [DATA_BITS-1:0] req_wdata;
  logic                 req_input;
  logic                 req_part;
  logic [WIN_ADDR-1:0]  req_entry;
  cplx_t                win_q;
  logic [15:0]          width_reg;
  logic [23:0]          length_reg;
  logic [1:0]           source_reg;
  logic [3:0]           source_band;
  logic [31:0]          local_rdata;

  logic        dp_start, dp_done, dp_error;
  logic        trig_start, trig_done, trig_error;
  logic [1:0]  bridge_sel;
  logic [31:0] dp_rdata, trig_rdata;

  logic        width_start, width_done, width_error, width_busy;
  logic        width_synced;
  logic [45:0] width_sent;

  // a host window access and the bank copy never share the port
  assign host_window = req_state == REQ_WIN_READ || req_state == REQ_WIN_DATA || req_state == REQ_WIN_REPLY
                    || (req_state == REQ_WIN_WAIT && !bank_copy_run && !bank_copy_start);

  assign shadow_we = rb_req && rb_we && req_state == REQ_IDLE && is_band && band_present && !busy;

  always_comb begin
    local_rdata = '0;
    if (is_status)
      local_rdata = {8'd0, trig_epoch_ctrl[0], applied_epoch, 7'd0, busy};
    else if (is_width)
      local_rdata = {16'd0, width_reg};
    else if (is_length)
      local_rdata = {8'd0, length_reg};
    else if (is_source)
      local_rdata = {24'd0, source_band, 2'd0, source_reg};
    else if (is_band && band_present)
      case (field)
        3'd0: local_rdata = {19'd0, shadow_start[band_index[3:0]]};
        3'd1: local_rdata = {31'd0, shadow_enable[band_index[3:0]]};
        3'd2: local_rdata = shadow_thr_on[band_index[3:0]];
        3'd3: local_rdata = shadow_thr_off[band_index[3:0]];
        default: local_rdata = {16'd0, shadow_duration[band_index[3:0]]};
      endcase
  end

  always_comb begin
    bridge_sel = 2'd0;
    if (is_ts_lo || is_framer_status) bridge_sel = 2'd1;
    if (is_ts_hi)                     bridge_sel = 2'd2;
    if (is_band_reg)                  bridge_sel = 2'd3;
  end

  always_comb begin
    dp_start   = rb_req && req_state == REQ_IDLE && !rb_we && (is_apply_frame || is_framer_status);
    trig_start = rb_req && req_state == REQ_IDLE && !rb_we && (is_count || is_ts_lo || is_ts_hi || is_band_reg);
  end

  // an apply waits for a bank copy still running from an apply made while the datapath was in reset
  assign apply_go = req_state == REQ_APPLY_WAIT && !bank_copy_run && !bank_copy_start;

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      req_state <= REQ_IDLE;
      rb_ack    <= 1'b0;
      rb_status <= RB_OK;
      rb_rdata  <= '0;
      width_reg   <= 16'd16;
      length_reg  <= 24'd4096;
      source_reg  <= 2'd1;
      source_band <= '0;
    end else begin
      rb_ack    <= 1'b0;
      rb_status <= RB_OK;
      case (req_state)
        REQ_IDLE:
          if (rb_req) begin
            rb_rdata  <= '0;
            if (dp_start) begin
              req_state <= REQ_BRIDGE_DP;
            end else if (trig_start) begin
              req_state <= REQ_BRIDGE_TRIG;
            end else if (is_window) begin
              if (rb_we && busy) begin
                rb_ack    <= 1'b1;
                rb_status <= RB_BUSY;
              end else begin
                req_state <= REQ_WIN_WAIT;
              end
            end else if (is_apply && rb_we) begin
              if (busy) begin
                rb_ack    <= 1'b1;
                rb_status <= RB_BUSY;
              end else if (rb_wdata[0]) begin
                req_state <= REQ_APPLY_WAIT;
              end else begin
                rb_ack <= 1'b1;
              end
            end else if (is_band && rb_we) begin
              rb_ack    <= 1'b1;
              rb_status <= busy ? RB_BUSY : RB_OK;
            end else if (is_width && rb_we) begin
              width_reg <= rb_wdata[15:0];
              rb_ack    <= 1'b1;
            end else if (is_length && rb_we) begin
              length_reg <= rb_wdata[23:0];
              rb_ack     <= 1'b1;
            end else if (is_source && rb_we) begin
              source_reg  <= rb_wdata[1:0];
              source_band <= rb_wdata[7:4];
              rb_ack      <= 1'b1;
            end else if (!rb_we && (is_status || is_apply || is_width || is_length || is_source || is_band)) begin
              rb_ack   <= 1'b1;
              rb_rdata <= local_rdata;
            end else begin
              rb_ack    <= 1'b1;
              rb_status <= RB_BAD_ADDRESS;
            end
          end
        REQ_APPLY_WAIT:
          if (apply_go)
            req_state <= REQ_APPLY_COPY;
        REQ_APPLY_COPY:
          if (!cfg_copy) begin
            rb_ack    <= 1'b1;
            req_state <= REQ_IDLE;
          end
        REQ_BRIDGE_DP:
          if (dp_done || dp_error) begin
            rb_ack    <= 1'b1;
            rb_status <= dp_error ? RB_IN_RESET : RB_OK;
            rb_rdata  <= dp_rdata;
            req_state <= REQ_IDLE;
          end
        REQ_BRIDGE_TRIG:
          if (trig_done || trig_error) begin
            rb_ack    <= 1'b1;
            rb_status <= trig_error ? RB_IN_RESET : RB_OK;
            rb_rdata  <= trig_rdata;
            req_state <= REQ_IDLE;
          end
        REQ_WIN_WAIT:
          if (!bank_copy_run && !bank_copy_start)
            req_state <= REQ_WIN_READ;
        REQ_WIN_READ:
          req_state <= REQ_WIN_DATA;
        REQ_WIN_DATA:
          req_state <= REQ_WIN_REPLY;
        REQ_WIN_REPLY: begin
          rb_ack    <= 1'b1;
          rb_rdata  <= req_part ? 32'(signed'(win_q.im)) : 32'(signed'(win_q.re));
          req_state <= REQ_IDLE;
        end
        default:
          req_state <= REQ_IDLE;
      endcase
    end

  always_ff @(posedge clk_ctrl) begin
    if (rb_req && req_state == REQ_IDLE) begin
      req_we    <= rb_we;
      req_wdata <= rb_wdata[DATA_BITS-1:0];
      req_input <= window_input;
      req_part  <= window_part;
      req_entry <= window_entry;
    end
    if (req_state == REQ_WIN_DATA)
      win_q <= win_rdata[req_input];
  end

  // window ports, shared by the bank copy and host accesses
  always_comb
    for (int i = 0; i < 2; i++) begin
      win_en[i]    = 1'b0;
      win_we[i]    = 1'b0;
      win_bank[i]  = !active_bank;
      win_addr[i]  = req_entry;
      win_wdata[i] = win_q;
      if (bank_copy_run) begin
        win_en[i]    = copy_step != 2'd1;
        win_we[i]    = copy_step == 2'd2;
        win_bank[i]  = copy_step == 2'd0 ? active_bank : !active_bank;
        win_addr[i]  = copy_addr;
        win_wdata[i] = copy_data[i];
      end else if (req_input == 1'(i)) begin
        win_en[i] = req_state == REQ_WIN_READ || (req_state == REQ_WIN_REPLY && req_we);
        win_we[i] = req_state == REQ_WIN_REPLY && req_we;
        if (req_part)
          win_wdata[i].im = req_wdata[DATA_BITS-1:0];
        else
          win_wdata[i].re = req_wdata[DATA_BITS-1:0];
      end
    end

  // epoch to the datapath, one crossing for both framers
  logic [EPOCH_BITS-1:0] epoch_gray_dp;

  for (genvar k = 0; k < EPOCH_BITS; k++) begin : g_epoch_sync
    sync_bit u_sync (
      .clk   (clk_dp),
      .rst_n (1'b1),
      .d     (epoch_gray[k]),
      .q     (epoch_gray_dp[k])
    );
  end

  always_ff @(posedge clk_dp)
    for (int k = 0; k < EPOCH_BITS; k++)
      epoch_next[k] <= ^(epoch_gray_dp >> k);

  // epoch status back to the control clock
  for (genvar i = 0; i < 2; i++) begin : g_status
    epoch_report u_sel_report (
      .clk_src    (clk_dp),
      .rst_src_n  (rst_dp_n),
      .epoch      (sel_epoch[i]),
      .clk_dst    (clk_ctrl),
      .rst_dst_n  (rst_ctrl_n),
      .epoch_dst  (sel_epoch_ctrl[i])
    );

    epoch_report u_trig_report (
      .clk_src    (clk_trig),
      .rst_src_n  (rst_trig_n),
      .epoch      (trig_epoch[i]),
      .clk_dst    (clk_ctrl),
      .rst_dst_n  (rst_ctrl_n),
      .epoch_dst  (trig_epoch_ctrl[i])
    );
  end

  // datapath registers
  // The framer's tag is registered here before the epoch compare, because the framer and these
  // registers lie far apart and the route leaves no time for the compare in front of the
  // APPLY_FRAME enable. APPLY_FRAME is taken a cycle after the frame's first sample, long before
  // busy can clear.
  logic                  first_q;
  logic [EPOCH_BITS-1:0] epoch_q;
  logic [31:0]           start_q;
  logic [31:0]           apply_frame;
  logic [EPOCH_BITS-1:0] seen_epoch;
  logic                  frame_seen;
  logic [31:0]           framer_status;

  always_ff @(posedge clk_dp) begin
    epoch_q <= frame_epoch;
    start_q <= frame_start;
  end

  always_ff @(posedge clk_dp or negedge rst_dp_n)
    if (!rst_dp_n) begin
      first_q       <= 1'b0;
      frame_seen    <= 1'b0;
      seen_epoch    <= '0;
      apply_frame   <= '0;
      framer_status <= '0;
    end else begin
      first_q <= frame_first;
      if (first_q && (!frame_seen || epoch_q != seen_epoch)) begin
        frame_seen  <= 1'b1;
        seen_epoch  <= epoch_q;
        apply_frame <= start_q;
      end
      framer_status <= {peak_fill[0] > peak_fill[1] ? peak_fill[0] : peak_fill[1], 14'd0, overflow[1], overflow[0]};
    end

  // read-only bridges leave the write strobe open, the width bridge its read data
  /* verilator lint_off PINCONNECTEMPTY */
  domain_bridge u_dp_bridge (
    .clk_ctrl        (clk_ctrl),
    .rst_ctrl_n      (rst_ctrl_n),
    .target_in_reset (dp_in_reset),
    .start           (dp_start),
    .sel             (bridge_sel),
    .wdata           ('0),
    .done            (dp_done),
    .error           (dp_error),
    .busy            (),
    .rdata           (dp_rdata),
    .clk_target      (clk_dp),
    .rst_target_n    (rst_dp_n),
    .value           ('{apply_frame, framer_status, 32'd0, 32'd0}),
    .strobe          (),
    .strobe_data     ()
  );

  domain_bridge u_trig_bridge (
    .clk_ctrl        (clk_ctrl),
    .rst_ctrl_n      (rst_ctrl_n),
    .target_in_reset (trig_in_reset),
    .start           (trig_start),
    .sel             (bridge_sel),
    .wdata           ('0),
    .done            (trig_done),
    .error           (trig_error),
    .busy            (),
    .rdata           (trig_rdata),
    .clk_target      (clk_trig),
    .rst_target_n    (rst_trig_n),
    .value           ('{trig_count, last_ts[31:0], last_ts[63:32], {23'd0, last_source, 4'd0, last_band}}),
    .strobe          (),
    .strobe_data     ()
  );

  // trigger width, record length and trigger source, sent again whenever one changes or the trigger
  // domain leaves reset
  logic        width_strobe;
  logic [45:0] width_data;
  logic [45:0] trig_settings;

  assign trig_settings = {source_band, source_reg, length_reg, width_reg};

  assign width_start = !width_synced && !width_busy && !trig_in_reset;

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      width_synced <= 1'b0;
      width_sent   <= '0;
    end else begin
      if (width_start)
        width_sent <= trig_settings;
      if (trig_in_reset || width_error || trig_settings != width_sent)
        width_synced <= 1'b0;
      else if (width_done)
        width_synced <= 1'b1;
    end

  domain_bridge #(
    .WRITE_BITS (46)
  ) u_width_bridge (
    .clk_ctrl        (clk_ctrl),
    .rst_ctrl_n      (rst_ctrl_n),
    .target_in_reset (trig_in_reset),
    .start           (width_start),
    .sel             (2'd0),
    .wdata           (trig_settings),
    .done            (width_done),
    .error           (width_error),
    .busy            (width_busy),
    .rdata           (),
    .clk_target      (clk_trig),
    .rst_target_n    (rst_trig_n),
    .value           ('{32'd0, 32'd0, 32'd0, 32'd0}),
    .strobe          (width_strobe),
    .strobe_data     (width_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Both sources stay off after a trigger reset until the setting has arrived, so the domain
  // never acts on a source that the host did not select.
  logic [3:0] ext_select;

  always_ff @(posedge clk_trig or negedge rst_trig_n)
    if (!rst_trig_n) begin
      trig_width  <= 16'd16;
      rec_length  <= 24'd4096;
      band_enable <= 1'b0;
      ext_enable  <= 1'b0;
      ext_select  <= '0;
    end else if (width_strobe) begin
      trig_width  <= width_data[15:0];
      rec_length  <= width_data[39:16];
      band_enable <= width_data[40];
      ext_enable  <= width_data[41];
      ext_select  <= width_data[45:42];
    end

  // the band whose sample time an external trigger takes: the band itself (wide) or the first band of its group
  assign ext_band = NARROW ? {ext_select[3:2], 2'b00} : {2'b00, ext_select[1:0]};

endmodule

// epoch seen by a stage, stepped by one per source cycle and sent Gray coded
module epoch_report
  import rtsa_pkg::*;
(
  input  logic                  clk_src,
  input  logic                  rst_src_n,
  input  logic [EPOCH_BITS-1:0] epoch,
  input  logic                  clk_dst,
  input  logic                  rst_dst_n,
  output logic [EPOCH_BITS-1:0] epoch_dst
);

  logic [EPOCH_BITS-1:0] step;
  logic [EPOCH_BITS-1:0] gray;
  logic [EPOCH_BITS-1:0] gray_dst;

  always_ff @(posedge clk_src or negedge rst_src_n)
    if (!rst_src_n) begin
      step <= '0;
      gray <= '0;
    end else begin
      if (step != epoch)
        step <= step + 1'b1;
      gray <= step ^ (step >> 1);
    end

  for (genvar k = 0; k < EPOCH_BITS; k++) begin : g_sync
    sync_bit u_sync (
      .clk   (clk_dst),
      .rst_n (rst_dst_n),
      .d     (gray[k]),
      .q     (gray_dst[k])
    );
  end

  always_ff @(posedge clk_dst or negedge rst_dst_n)
    if (!rst_dst_n)
      epoch_dst <= '0;
    else
      for (int k = 0; k < EPOCH_BITS; k++)
        epoch_dst[k] <= ^(gray_dst >> k);

endmodule

// four-phase request and acknowledge into another clock domain, never left waiting on a domain in reset
module domain_bridge #(
  parameter int TIMEOUT    = 64,
  parameter int WRITE_BITS = 1
) (
  input  logic        clk_ctrl,
  input  logic        rst_ctrl_n,
  input  logic        target_in_reset,
  input  logic        start,
  input  logic [1:0]  sel,
  input  logic [WRITE_BITS-1:0] wdata,
  output logic        done,
  output logic        error,
  output logic        busy,
  output logic [31:0] rdata,

  input  logic        clk_target,
  input  logic        rst_target_n,
  input  logic [31:0] value [4],
  output logic        strobe,
  output logic [WRITE_BITS-1:0] strobe_data
);

  typedef enum logic [1:0] {BRIDGE_IDLE, BRIDGE_WAIT_LOW, BRIDGE_WAIT_ACK} bridge_state_t;

  bridge_state_t state;
  logic          req;
  logic          ack;
  logic          ack_ctrl;
  logic          req_target;
  logic [1:0]    sel_hold;
  logic [WRITE_BITS-1:0] wdata_hold;
  logic [31:0]   response;
  logic [$clog2(TIMEOUT):0] timer;
  logic          give_up;

  assign busy    = state != BRIDGE_IDLE;
  assign give_up = target_in_reset || int'(timer) == TIMEOUT;

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      state <= BRIDGE_IDLE;
      req   <= 1'b0;
      done  <= 1'b0;
      error <= 1'b0;
      timer <= '0;
    end else begin
      done  <= 1'b0;
      error <= 1'b0;
      timer <= timer + 1'b1;
      case (state)
        BRIDGE_IDLE:
          if (start) begin
            timer <= '0;
            if (target_in_reset) begin
              error <= 1'b1;
            end else if (ack_ctrl) begin
              state <= BRIDGE_WAIT_LOW;
            end else begin
              req   <= 1'b1;
              state <= BRIDGE_WAIT_ACK;
            end
          end
        BRIDGE_WAIT_LOW:
          if (give_up) begin
            error <= 1'b1;
            state <= BRIDGE_IDLE;
          end else if (!ack_ctrl) begin
            req   <= 1'b1;
            state <= BRIDGE_WAIT_ACK;
          end
        BRIDGE_WAIT_ACK:
          if (give_up) begin
            error <= 1'b1;
            req   <= 1'b0;
            state <= BRIDGE_IDLE;
          end else if (ack_ctrl) begin
            done  <= 1'b1;
            req   <= 1'b0;
            state <= BRIDGE_IDLE;
          end
        default:
          state <= BRIDGE_IDLE;
      endcase
    end

  // held from the start until the acknowledge is seen, so the target samples them as static values
  always_ff @(posedge clk_ctrl)
    if (start && state == BRIDGE_IDLE) begin
      sel_hold   <= sel;
      wdata_hold <= wdata;
    end

  always_ff @(posedge clk_ctrl)
    if (state == BRIDGE_WAIT_ACK && ack_ctrl)
      rdata <= response;

  sync_bit u_ack_sync (
    .clk   (clk_ctrl),
    .rst_n (rst_ctrl_n),
    .d     (ack),
    .q     (ack_ctrl)
  );

  // target side
  sync_bit u_req_sync (
    .clk   (clk_target),
    .rst_n (rst_target_n),
    .d     (req),
    .q     (req_target)
  );

  always_ff @(posedge clk_target or negedge rst_target_n)
    if (!rst_target_n) begin
      ack    <= 1'b0;
      strobe <= 1'b0;
    end else begin
      ack    <= req_target;
      strobe <= req_target && !ack;
    end

  always_ff @(posedge clk_target)
    if (req_target && !ack) begin
      response    <= value[sel_hold];
      strobe_data <= wdata_hold;
    end

endmodule
