module host_engine #(
  parameter int EVENT_REPEAT = 3_125_000
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,

  // received packet
  input  logic        pkt_valid,
  output logic        pkt_take,
  input  logic        pkt_arp,
  input  logic [47:0] pkt_mac,
  input  logic [31:0] pkt_ip,
  input  logic [15:0] pkt_port,
  input  logic [7:0]  pkt_kind,
  input  logic [31:0] pkt_nonce,
  input  logic [31:0] pkt_count,
  input  logic [31:0] pkt_seq,
  input  logic [31:0] pkt_word [3],

  // register bus master
  output logic        rb_req,
  output logic        rb_we,
  output logic [23:0] rb_addr,
  output logic [31:0] rb_wdata,
  input  logic        rb_ack,
  input  logic [31:0] rb_rdata,
  input  logic [1:0]  rb_status,

  // readout request
  output logic        rdo_req,
  output logic [31:0] rdo_record,
  output logic [31:0] rdo_first,
  output logic [31:0] rdo_packets,
  output logic [31:0] rdo_context [9],
  input  logic        rdo_busy,

  // event queue
  input  logic        ev_head_valid,
  input  logic [31:0] ev_head_number,
  input  logic [2:0]  ev_head_code,
  input  logic [7:0]  ev_head_band,
  input  logic [1:0]  ev_head_field,
  input  logic [31:0] ev_head_record,
  input  logic [63:0] ev_head_ts,
  output logic        ev_pop,

  // control frames to the transmit buffer
  input  logic        tx_room,
  output logic        tx_valid,
  output logic [7:0]  tx_data,
  output logic        tx_last,

  output logic        session_open,
  output logic [31:0] session_count,
  output logic [31:0] reset_count,
  output logic        arp_sent
);

  localparam logic [7:0] OPEN      = 8'h01;
  localparam logic [7:0] REQUEST   = 8'h02;
  localparam logic [7:0] READOUT   = 8'h03;
  localparam logic [7:0] EVACK     = 8'h04;
  localparam logic [7:0] KEEPALIVE = 8'h05;
  localparam logic [7:0] OPENED    = 8'h81;
  localparam logic [7:0] RESPONSE  = 8'h82;
  localparam logic [7:0] EVENT     = 8'h85;
  localparam logic [7:0] ALIVE     = 8'h86;

  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'd2;
  localparam logic [7:0] STATUS_SESSION     = 8'd4;

  localparam logic [15:0] DEVICE_PORT = 16'h5254;

  typedef enum logic [1:0] {IDLE, BUS, ROOM, BUILD} engine_state_t;

  engine_state_t state;

  // reset and session counts
  // Both counters have no reset, so only configuration clears them. The first reset
  // after configuration is the power-up and does not count.
  logic reset_seen, reset_ended;
  logic open_new;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reset_seen  <= 1'b1;
      reset_ended <= 1'b0;
    end else begin
      reset_seen  <= 1'b0;
      reset_ended <= reset_seen;
    end

  /* verilator lint_off PROCASSINIT */
  logic        configured = 1'b0;
  logic [31:0] session_counter = '0;
  logic [31:0] reset_counter = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (reset_ended) configured <= 1'b1;
    session_counter <= session_counter + 32'(reset_ended && configured) + 32'(open_new);
    reset_counter   <= reset_counter + 32'(reset_ended && configured);
  end

  assign session_count = session_counter;
  assign reset_count   = reset_counter;

  // session
  logic [31:0] nonce, last;
  logic [47:0] session_mac;
  logic [31:0] session_ip;
  logic [15:0] session_port;
  logic        stored_valid;
  logic [7:0]  stored_status;
  logic [31:0] stored_data;
  logic        in_session, same_nonce, request_good;
  logic [31:0] bus_data;

  assign in_session   = session_open && pkt_nonce == nonce && pkt_count == session_count;
  assign same_nonce   = session_open && pkt_nonce == nonce;
  assign request_good = pkt_word[0][31:24] <= 8'd1 && pkt_word[1][31:24] == 8'd0;

  // event repeat timer
  logic [$clog2(EVENT_REPEAT+1)-1:0] event_timer;
  logic event_due;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      event_timer <= '0;
      event_due   <= 1'b0;
    end else begin
      if (state == IDLE && event_due) event_due <= 1'b0;
      if (event_timer == $bits(event_timer)'(EVENT_REPEAT - 1)) begin
        event_timer <= '0;
        event_due   <= 1'b1;
      end else begin
        event_timer <= event_timer + 1'b1;
      end
    end

  wire decide = state == IDLE && !event_due && pkt_valid;

  assign pkt_take = decide;
  assign open_new = decide && !pkt_arp && pkt_kind == OPEN && !same_nonce;
  assign ev_pop   = decide && !pkt_arp && pkt_kind == EVACK && in_session &&
                    ev_head_valid && pkt_seq == ev_head_number;

  // frame to build
  logic        build_arp;
  logic [47:0] build_mac;
  logic [31:0] build_ip;
  logic [15:0] build_port;
  logic [7:0]  build_kind;
  logic [31:0] build_nonce, build_count, build_seq;
  logic [31:0] build_body [4];
  logic [2:0]  build_words;
  logic [15:0] payload_length, udp_length, ip_length;
  logic [6:0]  frame_last;

  // readout request, the newest one waits while the bridge is busy
  logic        readout_held, readout_accept;
  logic [31:0] held_record, held_first, held_packets;
  logic [31:0] held_context [9];

  assign readout_accept = decide && !pkt_arp && pkt_kind == READOUT && in_session;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      readout_held <= 1'b0;
      rdo_req      <= 1'b0;
    end else begin
      rdo_req <= 1'b0;
      if (readout_held && !rdo_busy && !rdo_req) begin
        rdo_req      <= 1'b1;
        readout_held <= 1'b0;
      end
      if (readout_accept) readout_held <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (readout_held && !rdo_busy && !rdo_req) begin
      rdo_record  <= held_record;
      rdo_first   <= held_first;
      rdo_packets <= held_packets;
      rdo_context <= held_context;
    end
    if (readout_accept) begin
      held_record     <= pkt_word[0];
      held_first      <= pkt_word[1];
      held_packets    <= pkt_word[2];
      held_context[0] <= pkt_mac[47:16];
      held_context[1] <= {pkt_mac[15:0], pkt_port};
      held_context[2] <= pkt_ip;
      held_context[3] <= own_mac[47:16];
      held_context[4] <= {own_mac[15:0], DEVICE_PORT};
      held_context[5] <= own_ip;
      held_context[6] <= pkt_nonce;
      held_context[7] <= pkt_count;
      held_context[8] <= pkt_seq;
    end
  end

  // protocol
  logic [6:0]  position;
  logic [19:0] csum;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= IDLE;
      session_open <= 1'b0;
      nonce        <= '0;
      last         <= '0;
      stored_valid <= 1'b0;
      rb_req       <= 1'b0;
      arp_sent     <= 1'b0;
    end else begin
      rb_req   <= 1'b0;
      arp_sent <= 1'b0;

      case (state)
        IDLE:
          if (event_due) begin
            if (session_open && ev_head_valid) state <= ROOM;
          end else if (pkt_valid) begin
            if (pkt_arp) begin
              state <= ROOM;
            end else
              case (pkt_kind)
                OPEN: begin
                  if (!same_nonce) begin
                    session_open <= 1'b1;
                    nonce        <= pkt_nonce;
                    last         <= '0;
                    stored_valid <= 1'b0;
                  end
                  state <= ROOM;
                end

                REQUEST:
                  if (!in_session) begin
                    state <= ROOM;
                  end else if (pkt_seq == last + 32'd1) begin
                    last <= pkt_seq;
                    if (request_good) begin
                      rb_req <= 1'b1;
                      state  <= BUS;
                    end else begin
                      stored_valid  <= 1'b1;
                      stored_status <= STATUS_BAD_ADDRESS;
                      stored_data   <= '0;
                      state         <= ROOM;
                    end
                  end else if (pkt_seq == last && stored_valid) begin
                    state <= ROOM;
                  end

                READOUT, KEEPALIVE:
                  if (!in_session || pkt_kind == KEEPALIVE) state <= ROOM;

                EVACK:
                  if (!in_session) begin
                    state <= ROOM;
                  end

                default: ;
              endcase
          end

        BUS:
          if (rb_ack) begin
            stored_valid  <= 1'b1;
            stored_status <= 8'(rb_status);
            stored_data   <= bus_data;
            state         <= ROOM;
          end

        ROOM:
          if (tx_room) begin
            arp_sent <= build_arp;
            state    <= BUILD;
          end

        BUILD:
          if (position == frame_last) state <= IDLE;

        default: state <= IDLE;
      endcase
    end

  // bus request fields and frame contents, loaded with the decision
  assign bus_data = (rb_status == 2'd0 && !rb_we) ? rb_rdata : 32'd0;

  always_ff @(posedge clk) begin
    if (state == BUS && rb_ack) begin
      build_body[0] <= {6'd0, rb_status, 24'd0};
      build_body[1] <= bus_data;
    end

    if (decide && pkt_kind == REQUEST) begin
      rb_we    <= pkt_word[0][24];
      rb_addr  <= pkt_word[1][23:0];
      rb_wdata <= pkt_word[2];
    end

    if (state == IDLE && event_due) begin
      build_arp     <= 1'b0;
      build_mac     <= session_mac;
      build_ip      <= session_ip;
      build_port    <= session_port;
      build_kind    <= EVENT;
      build_nonce   <= nonce;
      build_count   <= session_count;
      build_seq     <= ev_head_number;
      build_body[0] <= {5'd0, ev_head_code, ev_head_band, 14'd0, ev_head_field};
      build_body[1] <= ev_head_record;
      build_body[2] <= ev_head_ts[63:32];
      build_body[3] <= ev_head_ts[31:0];
      build_words   <= 3'd4;
    end else if (decide) begin
      build_arp   <= pkt_arp;
      build_mac   <= pkt_mac;
      build_ip    <= pkt_ip;
      build_port  <= pkt_port;
      build_nonce <= pkt_nonce;
      build_count <= pkt_count;
      build_seq   <= pkt_seq;

      if (!pkt_arp && pkt_kind != OPEN && !in_session) begin
        build_kind    <= RESPONSE;
        build_body[0] <= {STATUS_SESSION, pkt_kind, 16'd0};
        build_body[1] <= '0;
        build_words   <= 3'd2;
      end else
        case (pkt_kind)
          OPEN: begin
            build_kind    <= OPENED;
            build_count   <= same_nonce ? session_count : session_count + 32'd1;
            build_seq     <= ev_head_number;
            build_body[0] <= reset_count;
            build_words   <= 3'd1;
          end
          REQUEST: begin
            build_kind    <= RESPONSE;
            build_body[0] <= request_good ? 32'd0 : {STATUS_BAD_ADDRESS, 24'd0};
            build_body[1] <= '0;
            if (pkt_seq == last && stored_valid) begin
              build_body[0] <= {stored_status, 24'd0};
              build_body[1] <= stored_data;
            end
            build_words <= 3'd2;
          end
          default: begin
            build_kind  <= ALIVE;
            build_words <= 3'd0;
          end
        endcase

      if (!pkt_arp && pkt_kind == OPEN && !same_nonce) begin
        session_mac  <= pkt_mac;
        session_ip   <= pkt_ip;
        session_port <= pkt_port;
      end
    end
  end

  // frame bytes
  logic [74*8-1:0] udp_frame;
  logic [42*8-1:0] arp_frame;

  assign payload_length = 16'd16 + {11'd0, build_words, 2'd0};
  assign udp_length     = payload_length + 16'd8;
  assign ip_length      = payload_length + 16'd28;
  assign frame_last     = build_arp ? 7'd41 : 7'(ip_length + 16'd13);

  assign udp_frame = {build_mac, own_mac, 16'h0800,
                      8'h45, 8'h00, ip_length, 16'h0000, 16'h4000, 8'h40, 8'h11, ~csum[15:0],
                      own_ip, build_ip,
                      DEVICE_PORT, build_port, udp_length, 16'h0000,
                      16'h5A54, 8'h01, build_kind, build_nonce, build_count, build_seq,
                      build_body[0], build_body[1], build_body[2], build_body[3]};

  assign arp_frame = {build_mac, own_mac, 16'h0806,
                      16'h0001, 16'h0800, 8'h06, 8'h04, 16'h0002,
                      own_mac, own_ip, build_mac, build_ip};

  logic [7:0] udp_bytes [74];
  logic [7:0] arp_bytes [42];

  for (genvar i = 0; i < 74; i++) begin : g_udp_bytes
    assign udp_bytes[i] = udp_frame[(73 - i) * 8 +: 8];
  end

  for (genvar i = 0; i < 42; i++) begin : g_arp_bytes
    assign arp_bytes[i] = arp_frame[(41 - i) * 8 +: 8];
  end

  // registered on the way to the frame buffer, which has room for one byte more
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_last  <= 1'b0;
      tx_data  <= '0;
    end else begin
      tx_valid <= state == BUILD;
      tx_last  <= state == BUILD && position == frame_last;
      tx_data  <= build_arp ? arp_bytes[position[5:0]] : udp_bytes[position];
    end

  // header checksum, one term per byte ahead of byte 24
  always_ff @(posedge clk)
    if (state != BUILD) begin
      position <= '0;
      csum     <= 20'h0C511;
    end else begin
      position <= position + 1'b1;
      case (position)
        7'd0:    csum <= csum + 20'(ip_length);
        7'd1:    csum <= csum + 20'(own_ip[31:16]);
        7'd2:    csum <= csum + 20'(own_ip[15:0]);
        7'd3:    csum <= csum + 20'(build_ip[31:16]);
        7'd4:    csum <= csum + 20'(build_ip[15:0]);
        7'd5,
        7'd6:    csum <= 20'(csum[15:0]) + 20'(csum[19:16]);
        default: ;
      endcase
    end

endmodule
