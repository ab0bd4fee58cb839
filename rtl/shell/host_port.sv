module host_port #(
  parameter logic [47:0] MAC_ADDRESS  = 48'h02_52_54_53_41_00,
  parameter logic [31:0] IP_ADDRESS   = 32'hC0A8_0A0A,
  parameter int          EVENT_REPEAT = 3_125_000
) (
  input  logic        clk_ctrl,
  input  logic        rst_ctrl_n,
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic        tx_in_reset,

  // frames from the mac
  input  logic        rxf_valid,
  input  logic [7:0]  rxf_data,
  input  logic        rxf_last,
  output logic        rxf_ready,

  // frames to the mac
  output logic        txf_valid,
  output logic [7:0]  txf_data,
  output logic        txf_last,
  input  logic        txf_ready,

  // register bus master
  output logic        rb_req,
  output logic        rb_we,
  output logic [23:0] rb_addr,
  output logic [31:0] rb_wdata,
  input  logic        rb_ack,
  input  logic [31:0] rb_rdata,
  input  logic [1:0]  rb_status,

  // own registers
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [1:0]  reg_status,

  // readout request
  output logic        rdo_req,
  output logic [31:0] rdo_record,
  output logic [31:0] rdo_first,
  output logic [31:0] rdo_packets,
  output logic [31:0] rdo_context [9],
  input  logic        rdo_busy,

  // readout fifo
  input  logic        rdo_valid,
  input  logic        rdo_desc,
  input  logic [31:0] rdo_data,
  input  logic [11:0] rdo_count,
  input  logic        rdo_live,
  output logic        rdo_pop,

  // events
  input  logic        ev_trig_valid,
  input  logic        ev_trig_source,
  input  logic [3:0]  ev_trig_band,
  input  logic [63:0] ev_trig_ts,
  input  logic [31:0] ev_trig_record,
  input  logic        ev_closed_valid,
  input  logic [31:0] ev_closed_record,
  input  logic [3:0]  ev_closed_band,
  input  logic [1:0]  ev_closed_flags,
  input  logic [63:0] ev_closed_ts,
  input  logic        ev_lost_valid,
  input  logic        ev_returned_valid,
  input  logic        ev_channel,
  input  logic        ev_dropped,
  output logic        event_overflow
);

  logic [47:0] own_mac;
  logic [31:0] own_ip;

  // receive
  logic        pkt_valid, pkt_take, pkt_arp;
  logic [47:0] pkt_mac;
  logic [31:0] pkt_ip;
  logic [15:0] pkt_port;
  logic [7:0]  pkt_kind;
  logic [31:0] pkt_nonce, pkt_count, pkt_seq;
  logic [31:0] pkt_word [3];
  logic        other_frame, bad_packet;

  host_rx u_rx (
    .clk         (clk_ctrl),
    .rst_n       (rst_ctrl_n),
    .own_mac     (own_mac),
    .own_ip      (own_ip),
    .rxf_valid   (rxf_valid),
    .rxf_data    (rxf_data),
    .rxf_last    (rxf_last),
    .rxf_ready   (rxf_ready),
    .pkt_valid   (pkt_valid),
    .pkt_take    (pkt_take),
    .pkt_arp     (pkt_arp),
    .pkt_mac     (pkt_mac),
    .pkt_ip      (pkt_ip),
    .pkt_port    (pkt_port),
    .pkt_kind    (pkt_kind),
    .pkt_nonce   (pkt_nonce),
    .pkt_count   (pkt_count),
    .pkt_seq     (pkt_seq),
    .pkt_word    (pkt_word),
    .other_frame (other_frame),
    .bad_packet  (bad_packet)
  );

  // events
  logic        ev_head_valid, ev_pop, overflow, overflow_clear;
  logic [31:0] ev_head_number, ev_head_record;
  logic [2:0]  ev_head_code;
  logic [7:0]  ev_head_band;
  logic [1:0]  ev_head_field;
  logic [63:0] ev_head_ts;
  logic [4:0]  queue_fill;

  host_events u_events (
    .clk               (clk_ctrl),
    .rst_n             (rst_ctrl_n),
    .ev_trig_valid     (ev_trig_valid),
    .ev_trig_source    (ev_trig_source),
    .ev_trig_band      (ev_trig_band),
    .ev_trig_ts        (ev_trig_ts),
    .ev_trig_record    (ev_trig_record),
    .ev_closed_valid   (ev_closed_valid),
    .ev_closed_record  (ev_closed_record),
    .ev_closed_band    (ev_closed_band),
    .ev_closed_flags   (ev_closed_flags),
    .ev_closed_ts      (ev_closed_ts),
    .ev_lost_valid     (ev_lost_valid),
    .ev_returned_valid (ev_returned_valid),
    .ev_channel        (ev_channel),
    .ev_dropped        (ev_dropped),
    .head_valid        (ev_head_valid),
    .head_number       (ev_head_number),
    .head_code         (ev_head_code),
    .head_band         (ev_head_band),
    .head_field        (ev_head_field),
    .head_record       (ev_head_record),
    .head_ts           (ev_head_ts),
    .pop               (ev_pop),
    .fill              (queue_fill),
    .overflow          (overflow),
    .overflow_clear    (overflow_clear)
  );

  // protocol engine
  logic        ctrl_room, ctrl_valid, ctrl_last;
  logic [7:0]  ctrl_data;
  logic        session_open, arp_sent;
  logic [31:0] session_count, reset_count;

  host_engine #(.EVENT_REPEAT(EVENT_REPEAT)) u_engine (
    .clk            (clk_ctrl),
    .rst_n          (rst_ctrl_n),
    .own_mac        (own_mac),
    .own_ip         (own_ip),
    .pkt_valid      (pkt_valid),
    .pkt_take       (pkt_take),
    .pkt_arp        (pkt_arp),
    .pkt_mac        (pkt_mac),
    .pkt_ip         (pkt_ip),
    .pkt_port       (pkt_port),
    .pkt_kind       (pkt_kind),
    .pkt_nonce      (pkt_nonce),
    .pkt_count      (pkt_count),
    .pkt_seq        (pkt_seq),
    .pkt_word       (pkt_word),
    .rb_req         (rb_req),
    .rb_we          (rb_we),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (rb_ack),
    .rb_rdata       (rb_rdata),
    .rb_status      (rb_status),
    .rdo_req        (rdo_req),
    .rdo_record     (rdo_record),
    .rdo_first      (rdo_first),
    .rdo_packets    (rdo_packets),
    .rdo_context    (rdo_context),
    .rdo_busy       (rdo_busy),
    .ev_head_valid  (ev_head_valid),
    .ev_head_number (ev_head_number),
    .ev_head_code   (ev_head_code),
    .ev_head_band   (ev_head_band),
    .ev_head_field  (ev_head_field),
    .ev_head_record (ev_head_record),
    .ev_head_ts     (ev_head_ts),
    .ev_pop         (ev_pop),
    .tx_room        (ctrl_room || tx_in_reset),
    .tx_valid       (ctrl_valid),
    .tx_data        (ctrl_data),
    .tx_last        (ctrl_last),
    .session_open   (session_open),
    .session_count  (session_count),
    .reset_count    (reset_count),
    .arp_sent       (arp_sent)
  );

  // own registers, served apart from the engine, so that a request of the engine to
  // one of them comes back through the bus without waiting on the engine
  host_regs #(.MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS)) u_regs (
    .clk            (clk_ctrl),
    .rst_n          (rst_ctrl_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status),
    .own_mac        (own_mac),
    .own_ip         (own_ip),
    .session_open   (session_open),
    .session_count  (session_count),
    .reset_count    (reset_count),
    .queue_fill     (queue_fill),
    .overflow       (overflow),
    .overflow_clear (overflow_clear),
    .other_frame    (other_frame),
    .bad_packet     (bad_packet),
    .arp_sent       (arp_sent)
  );

  // control frames to clk_tx
  logic       buf_valid, buf_last, buf_pop;
  logic [7:0] buf_data;

  host_frame_buffer u_buffer (
    .wr_clk         (clk_ctrl),
    .wr_rst_n       (rst_ctrl_n),
    .wr_room        (ctrl_room),
    .wr_valid       (ctrl_valid),
    .wr_data        (ctrl_data),
    .wr_last        (ctrl_last),
    .rd_clk         (clk_tx),
    .rd_rst_n       (rst_tx_n),
    .rd_valid       (buf_valid),
    .rd_data        (buf_data),
    .rd_last        (buf_last),
    .rd_pop         (buf_pop)
  );

  // data frames on clk_tx
  logic       data_ready, data_valid, data_last, data_accept;
  logic [7:0] data_byte;

  host_data_tx u_data (
    .clk         (clk_tx),
    .rst_n       (rst_tx_n),
    .rdo_valid   (rdo_valid),
    .rdo_desc    (rdo_desc),
    .rdo_data    (rdo_data),
    .rdo_count   (rdo_count),
    .rdo_live    (rdo_live),
    .rdo_pop     (rdo_pop),
    .frame_ready (data_ready),
    .tx_valid    (data_valid),
    .tx_data     (data_byte),
    .tx_last     (data_last),
    .tx_accept   (data_accept)
  );

  // transmit mux, whole frames, control frames first
  typedef enum logic [1:0] {TX_IDLE, TX_CTRL, TX_DATA} tx_owner_t;

  tx_owner_t owner;

  always_ff @(posedge clk_tx or negedge rst_tx_n)
    if (!rst_tx_n)
      owner <= TX_IDLE;
    else
      case (owner)
        TX_IDLE:
          if (buf_valid)       owner <= TX_CTRL;
          else if (data_ready) owner <= TX_DATA;
        TX_CTRL:
          if (buf_valid && buf_last && txf_ready) owner <= TX_IDLE;
        TX_DATA:
          if (data_valid && data_last && txf_ready) owner <= TX_IDLE;
        default:
          owner <= TX_IDLE;
      endcase

  assign txf_valid   = owner == TX_CTRL ? buf_valid : owner == TX_DATA && data_valid;
  assign txf_data    = owner == TX_CTRL ? buf_data : data_byte;
  assign txf_last    = owner == TX_CTRL ? buf_last : data_last;
  assign buf_pop     = owner == TX_CTRL && buf_valid && txf_ready;
  assign data_accept = owner == TX_DATA && txf_ready;

  assign event_overflow = overflow;

endmodule
