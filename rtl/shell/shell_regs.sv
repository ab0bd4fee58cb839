module shell_regs
  import rtsa_pkg::*;
(
  input  logic                clk_ctrl,
  input  logic                rst_ctrl_n,

  // bus master
  input  logic                rb_req,
  input  logic                rb_we,
  input  logic [23:0]         rb_addr,
  input  logic [31:0]         rb_wdata,
  output logic                rb_ack,
  output logic [31:0]         rb_rdata,
  output logic [1:0]          rb_status,

  // core slave
  output logic                core_rb_req,
  output logic                core_rb_we,
  output logic [23:0]         core_rb_addr,
  output logic [31:0]         core_rb_wdata,
  input  logic                core_rb_ack,
  input  logic [31:0]         core_rb_rdata,
  input  logic [1:0]          core_rb_status,

  // host port and mac slaves, clk_ctrl
  output logic                net_req,
  output logic                mac_req,
  output logic                unit_we,
  output logic [7:0]          unit_addr,
  output logic [31:0]         unit_wdata,
  input  logic                net_ack,
  input  logic [31:0]         net_rdata,
  input  logic [1:0]          net_status,
  input  logic                mac_ack,
  input  logic [31:0]         mac_rdata,
  input  logic [1:0]          mac_status,

  // record registers in the memory domain
  input  logic                clk_mem,
  input  logic                rst_mem_n,
  output logic                mem_req,
  output logic                mem_we,
  output logic [5:0]          mem_addr,
  output logic [31:0]         mem_wdata,
  input  logic [31:0]         mem_rdata,
  input  logic [1:0]          mem_status,

  // read calibration results, held on clk_mem from cal_done until the next calibration
  input  logic                cal_done,
  input  logic                cal_failed,
  input  logic [6:0]          cal_tap [32],
  input  logic [7:0]          cal_length [32],

  // identity and status
  input  logic                variant_narrow,
  input  logic [4:0]          frame_log2,
  input  logic [15:0]         status,
  input  logic [5:0]          in_reset,
  input  logic [31:0]         trig_in_count,
  input  logic                event_overflow,
  input  logic [3:0]          state_code,
  input  logic [10:0]         dco_count [2],
  input  logic [3:0]          event_pulse,

  // control
  output logic [5:0]          soft_reset,
  output logic                rec_reset,
  output logic                align_enable,
  output logic [15:0]         stable_time,
  output logic [23:0]         pattern_on,
  output logic [23:0]         pattern_off,

  // adc serial port
  output logic                spi_start,
  output logic [23:0]         spi_frame,
  input  logic                spi_busy,
  input  logic [7:0]          spi_read_data,

  // input delays, lanes 0 to 6 on channel a and 7 to 13 on channel b
  output logic                delay_loadn,
  output logic [13:0]         delay_move,
  output logic                delay_direction,

  // timestamp snapshot from the datapath domain
  input  logic                clk_dp,
  input  logic                rst_dp_n,
  input  logic [TS_BITS-1:0]  adc_ts,

  // eye counters in the word clock domains
  input  logic                wclk [2],
  input  logic                rst_wclk_n [2],
  output logic                eye_clear [2],
  output logic [2:0]          eye_lane [2],
  input  logic [15:0]         eye_count [2]
);

  localparam logic [31:0] ID = 32'h5254_5341;
  localparam int CAP = 0, DP = 1, MEM = 3;
  localparam int LANES = 14;

  typedef enum logic [2:0] {IDLE, CORE, STAMP, EYE_A, EYE_B, UNIT, RECORD} bus_state_t;

  bus_state_t bus_state;
  logic [3:0]  events;
  logic [15:0] loss_count;
  logic [TS_BITS-1:0] snapshot;
  logic [6:0]  tap_target [LANES];
  logic [6:0]  tap_current [LANES];
  logic [3:0]  lane;

  // bridges
  logic stamp_req, stamp_busy, stamp_done, stamp_err;
  logic [TS_BITS-1:0] stamp_data;
  logic stamp_dst_req;
  logic unused_stamp_wdata;

  cdc_handshake #(.WDATA(1), .RDATA(TS_BITS)) u_stamp (
    .src_clk(clk_ctrl), .src_rst_n(rst_ctrl_n), .dst_in_reset(in_reset[DP]),
    .src_req(stamp_req), .src_wdata(1'b0), .src_busy(stamp_busy), .src_done(stamp_done),
    .src_err(stamp_err), .src_rdata(stamp_data),
    .dst_clk(clk_dp), .dst_rst_n(rst_dp_n), .dst_req(stamp_dst_req),
    .dst_wdata(unused_stamp_wdata), .dst_rdata(adc_ts)
  );

  logic eye_req [2];
  logic eye_busy [2];
  logic eye_done [2];
  logic eye_err [2];
  logic [15:0] eye_data [2];
  logic [3:0] eye_command;

  for (genvar channel = 0; channel < 2; channel++) begin : g_eye
    logic dst_req;
    logic [3:0] dst_command;

    cdc_handshake #(.WDATA(4), .RDATA(16)) u_eye (
      .src_clk(clk_ctrl), .src_rst_n(rst_ctrl_n), .dst_in_reset(in_reset[CAP]),
      .src_req(eye_req[channel]), .src_wdata(eye_command), .src_busy(eye_busy[channel]),
      .src_done(eye_done[channel]), .src_err(eye_err[channel]), .src_rdata(eye_data[channel]),
      .dst_clk(wclk[channel]), .dst_rst_n(rst_wclk_n[channel]), .dst_req(dst_req),
      .dst_wdata(dst_command), .dst_rdata(eye_count[channel])
    );

    assign eye_clear[channel] = dst_req && dst_command[3];
    assign eye_lane[channel]  = dst_command[2:0];
  end

  // record registers, answered with their status by the memory domain
  logic record_req, record_busy, record_done, record_err;
  logic [33:0] record_answer;
  logic [38:0] record_command;
  logic record_strobe;

  cdc_handshake #(.WDATA(39), .RDATA(34)) u_record (
    .src_clk(clk_ctrl), .src_rst_n(rst_ctrl_n), .dst_in_reset(in_reset[MEM]),
    .src_req(record_req), .src_wdata({unit_we, unit_addr[5:0], unit_wdata}), .src_busy(record_busy),
    .src_done(record_done), .src_err(record_err), .src_rdata(record_answer),
    .dst_clk(clk_mem), .dst_rst_n(rst_mem_n), .dst_req(record_strobe),
    .dst_wdata(record_command), .dst_rdata({mem_status, mem_rdata})
  );

  // The DMA acts on a request one clk_mem cycle after the bridge answers it, so the held
  // command has three periods through the release logic instead of two. No answer depends
  // on the effect of a write, so the answer is still taken with the bridge strobe.
  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) mem_req <= 1'b0;
    else            mem_req <= record_strobe;

  assign mem_we    = record_command[38];
  assign mem_addr  = record_command[37:32];
  assign mem_wdata = record_command[31:0];

  // The results stand still from before cal_done rises until after it has fallen, so they are
  // read directly, but only while the synchronized cal_done is high.
  logic cal_seen;
  logic [4:0] cal_pin;
  logic [7:0] cal_run;
  logic [31:0] cal_value;

  sync_bit u_cal_done (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(cal_done), .q(cal_seen));

  // a run over all 128 taps reads as 127 wide
  assign cal_run   = cal_length[cal_pin];
  assign cal_value = cal_seen ? {14'd0, cal_run == '0, 1'b1, 1'b0, cal_run[7] ? 7'd127 : cal_run[6:0], 1'b0,
                                 cal_tap[cal_pin]}
                              : '0;

  // bus
  logic [15:0] offset;
  logic is_core, is_record, is_net, is_mac;

  assign offset    = rb_addr[15:0];
  assign cal_pin   = 5'((offset - 16'h00C0) >> 2);
  assign is_record = rb_addr[23:6] == 18'h0_0401;
  assign is_core   = rb_addr[23:16] != '0 && !is_record;
  assign is_net    = rb_addr[23:8] == 16'h0010;
  assign is_mac    = rb_addr[23:8] == 16'h0011;

  function automatic logic [31:0] read_value(input logic [15:0] address);
    unique casez (address)
      16'h0000: return ID;
      16'h0004: return {16'(1 << frame_log2), 7'd0, variant_narrow, variant_narrow ? 8'd16 : 8'd4};
      16'h0008: return {4'd0, state_code, 2'd0, in_reset, status | 16'(cal_seen && cal_failed) << 11};
      16'h003C: return trig_in_count;
      16'h000C: return {28'd0, events};
      16'h0010: return {23'd0, align_enable, 1'b0, rec_reset, soft_reset};
      16'h0014: return {16'd0, stable_time};
      16'h0018: return {21'd0, dco_count[0]};
      16'h001C: return {21'd0, dco_count[1]};
      16'h0020: return {16'd0, loss_count};
      16'h0028: return snapshot[31:0];
      16'h002C: return snapshot[63:32];
      16'h0030: return {spi_busy, 23'd0, spi_read_data};
      16'h0034: return {8'd0, pattern_on};
      16'h0038: return {8'd0, pattern_off};
      default:  return '0;
    endcase
  endfunction

  function automatic logic known(input logic [15:0] address, input logic write);
    if (address[1:0] != 2'd0) return 1'b0;
    if (address >= 16'h0040 && address < 16'h0040 + 16'(4 * LANES)) return 1'b1;
    if (address >= 16'h0080 && address < 16'h0080 + 16'(4 * LANES)) return 1'b1;
    if (address >= 16'h00C0 && address < 16'h0140) return !write;
    if (write) return address inside {16'h000C, 16'h0010, 16'h0014, 16'h0024, 16'h0030,
                                      16'h0034, 16'h0038};
    return address <= 16'h003C && address != 16'h0024;
  endfunction

  logic eye_channel;

  assign lane        = offset[5:2];
  assign eye_channel = bus_state == EYE_B;

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      bus_state     <= IDLE;
      rb_ack        <= 1'b0;
      rb_rdata      <= '0;
      rb_status     <= RB_OK;
      core_rb_req   <= 1'b0;
      core_rb_we    <= 1'b0;
      core_rb_addr  <= '0;
      core_rb_wdata <= '0;
      stamp_req     <= 1'b0;
      eye_req       <= '{default: 1'b0};
      eye_command   <= '0;
      events        <= '0;
      loss_count    <= '0;
      snapshot      <= '0;
      soft_reset    <= '0;
      rec_reset     <= 1'b0;
      align_enable  <= 1'b0;
      net_req       <= 1'b0;
      mac_req       <= 1'b0;
      unit_we       <= 1'b0;
      unit_addr     <= '0;
      unit_wdata    <= '0;
      record_req    <= 1'b0;
      stable_time   <= 16'd1000;
      pattern_on    <= '0;
      pattern_off   <= '0;
      spi_start     <= 1'b0;
      spi_frame     <= '0;
      tap_target    <= '{default: '0};
    end else begin
      rb_ack      <= 1'b0;
      rb_status   <= RB_OK;
      core_rb_req <= 1'b0;
      net_req     <= 1'b0;
      mac_req     <= 1'b0;
      record_req  <= 1'b0;
      stamp_req   <= 1'b0;
      eye_req     <= '{default: 1'b0};
      spi_start   <= 1'b0;

      events <= events | event_pulse;
      if (event_pulse[0]) loss_count <= loss_count + 1'b1;

      unique case (bus_state)
        IDLE:
          if (rb_req && is_record) begin
            record_req <= 1'b1;
            unit_we    <= rb_we;
            unit_addr  <= rb_addr[7:0];
            unit_wdata <= rb_wdata;
            bus_state  <= RECORD;
          end else if (rb_req && (is_net || is_mac)) begin
            net_req    <= is_net;
            mac_req    <= is_mac;
            unit_we    <= rb_we;
            unit_addr  <= rb_addr[7:0];
            unit_wdata <= rb_wdata;
            bus_state  <= UNIT;
          end else if (rb_req && is_core) begin
            core_rb_req   <= 1'b1;
            core_rb_we    <= rb_we;
            core_rb_addr  <= rb_addr;
            core_rb_wdata <= rb_wdata;
            bus_state     <= CORE;
          end else if (rb_req && !known(offset, rb_we)) begin
            rb_ack    <= 1'b1;
            rb_status <= RB_BAD_ADDRESS;
          end else if (rb_req && offset >= 16'h00C0) begin
            rb_ack   <= 1'b1;
            rb_rdata <= cal_value;
          end else if (rb_req && offset >= 16'h0080) begin
            eye_command <= {rb_we, lane < 4'd7 ? lane[2:0] : 3'(lane - 4'd7)};
            if (lane < 4'd7) begin
              eye_req[0] <= 1'b1;
              bus_state  <= EYE_A;
            end else begin
              eye_req[1] <= 1'b1;
              bus_state  <= EYE_B;
            end
          end else if (rb_req && offset >= 16'h0040) begin
            rb_ack   <= 1'b1;
            rb_rdata <= {tap_current[lane] != tap_target[lane], 24'd0, tap_target[lane]};
            if (rb_we) tap_target[lane] <= rb_wdata[6:0];
          end else if (rb_req && rb_we && offset == 16'h0024) begin
            stamp_req <= 1'b1;
            bus_state <= STAMP;
          end else if (rb_req) begin
            rb_ack   <= 1'b1;
            rb_rdata <= read_value(offset);
            if (rb_we) begin
              unique case (offset)
                16'h000C: events <= (events | event_pulse) & ~rb_wdata[3:0];
                16'h0010: begin
                  soft_reset   <= rb_wdata[5:0];
                  rec_reset    <= rb_wdata[6];
                  align_enable <= rb_wdata[8];
                end
                16'h0014: stable_time <= rb_wdata[15:0];
                16'h0030:
                  if (spi_busy) rb_status <= RB_BUSY;
                  else begin
                    spi_start <= 1'b1;
                    spi_frame <= rb_wdata[23:0];
                  end
                16'h0034: pattern_on  <= rb_wdata[23:0];
                16'h0038: pattern_off <= rb_wdata[23:0];
                default: ;
              endcase
            end
          end

        CORE:
          if (core_rb_ack) begin
            rb_ack    <= 1'b1;
            rb_rdata  <= core_rb_rdata;
            rb_status <= core_rb_status;
            bus_state <= IDLE;
          end

        UNIT:
          if (net_ack || mac_ack) begin
            rb_ack    <= 1'b1;
            rb_rdata  <= net_ack ? net_rdata : mac_rdata;
            rb_status <= net_ack ? net_status : mac_status;
            bus_state <= IDLE;
          end

        // a request refused at once by a busy or stale bridge is answered like one in reset
        RECORD:
          if (record_done) begin
            rb_ack    <= 1'b1;
            // REC_STATUS bit 17 is the host port's event overflow flag
            rb_rdata  <= record_err ? '0 : record_answer[31:0] |
                         32'(event_overflow && !unit_we && unit_addr[5:0] == 6'h04) << 17;
            rb_status <= record_err ? RB_IN_RESET : record_answer[33:32];
            bus_state <= IDLE;
          end

        STAMP:
          if (stamp_done) begin
            rb_ack    <= 1'b1;
            rb_status <= stamp_err ? RB_IN_RESET : RB_OK;
            if (!stamp_err) snapshot <= stamp_data;
            bus_state <= IDLE;
          end

        EYE_A, EYE_B:
          if (eye_done[eye_channel]) begin
            rb_ack    <= 1'b1;
            rb_status <= eye_err[eye_channel] ? RB_IN_RESET : RB_OK;
            rb_rdata  <= {16'd0, eye_data[eye_channel]};
            bus_state <= IDLE;
          end

        default: bus_state <= IDLE;
      endcase
    end

  // input delay taps
  // DELAYF has no clock, so its tap moves by one on each rising edge of MOVE. The taps are
  // loaded with zero after reset and then stepped towards their targets one lane at a time.
  logic [3:0] tap_lane;
  logic [2:0] tap_phase;
  logic [2:0] load_count;

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      delay_loadn     <= 1'b0;
      delay_move      <= '0;
      delay_direction <= 1'b0;
      load_count      <= '0;
      tap_lane        <= '0;
      tap_phase       <= '0;
      tap_current     <= '{default: '0};
    end else if (!delay_loadn) begin
      load_count <= load_count + 1'b1;
      if (load_count == '1) delay_loadn <= 1'b1;
    end else begin
      tap_phase <= tap_phase + 1'b1;
      unique case (tap_phase)
        3'd0:
          if (tap_current[tap_lane] != tap_target[tap_lane])
            delay_direction <= tap_target[tap_lane] < tap_current[tap_lane];
          else begin
            tap_phase <= '0;
            tap_lane  <= tap_lane == 4'(LANES - 1) ? '0 : tap_lane + 1'b1;
          end
        3'd2: delay_move[tap_lane] <= 1'b1;
        3'd6: begin
          delay_move[tap_lane] <= 1'b0;
          tap_current[tap_lane] <= delay_direction ? tap_current[tap_lane] - 1'b1
                                                   : tap_current[tap_lane] + 1'b1;
        end
        default: ;
      endcase
    end

  wire unused = &{record_busy, stamp_busy, stamp_dst_req, eye_busy[0], eye_busy[1], unused_stamp_wdata};

endmodule
