module host_rx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,

  input  logic        rxf_valid,
  input  logic [7:0]  rxf_data,
  input  logic        rxf_last,
  output logic        rxf_ready,

  // accepted packet, held until taken
  output logic        pkt_valid,
  input  logic        pkt_take,
  output logic        pkt_arp,
  output logic [47:0] pkt_mac,
  output logic [31:0] pkt_ip,
  output logic [15:0] pkt_port,
  output logic [7:0]  pkt_kind,
  output logic [31:0] pkt_nonce,
  output logic [31:0] pkt_count,
  output logic [31:0] pkt_seq,
  output logic [31:0] pkt_word [3],

  output logic        other_frame,
  output logic        bad_packet
);

  localparam logic [15:0] ETHERTYPE_IP  = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP = 16'h0806;
  localparam logic [15:0] DEVICE_PORT   = 16'h5254;
  localparam logic [15:0] MAGIC         = 16'h5A54;

  typedef enum logic [1:0] {RECEIVE, CHECK, HOLD} rx_state_t;

  rx_state_t   state;
  logic [8:0]  position;
  logic [39:0] window;
  logic [47:0] window_next;
  logic [19:0] header_sum;

  // captured fields, named by their byte position in the frame
  logic [47:0] dst_mac, src_mac, arp_sender_mac;
  logic [15:0] ethertype, field_15, field_17, field_19, field_21;
  logic [7:0]  ver_ihl, protocol;
  logic [31:0] src_ip, dst_ip, arp_sender_ip, arp_target_ip;
  logic [15:0] src_port, dst_port, udp_length, magic;
  logic [7:0]  version, kind;
  logic [31:0] nonce, count, seq;
  logic [31:0] word [3];

  assign window_next = {window[39:0], rxf_data};
  assign rxf_ready   = state == RECEIVE;

  wire accept = rxf_valid && rxf_ready;

  // field capture
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      position   <= '0;
      window     <= '0;
      header_sum <= '0;
    end else if (accept) begin
      window <= window_next[39:0];

      if (rxf_last)         position <= '0;
      else if (~&position)  position <= position + 1'b1;

      if (position == 9'd0)
        header_sum <= '0;
      else if (position >= 9'd15 && position <= 9'd33 && position[0])
        header_sum <= header_sum + 20'(window_next[15:0]);
    end

  always_ff @(posedge clk)
    if (accept)
      case (position)
        9'd5:  dst_mac        <= window_next;
        9'd11: src_mac        <= window_next;
        9'd13: ethertype      <= window_next[15:0];
        9'd14: ver_ihl        <= window_next[7:0];
        9'd15: field_15       <= window_next[15:0];
        9'd17: field_17       <= window_next[15:0];
        9'd19: field_19       <= window_next[15:0];
        9'd21: field_21       <= window_next[15:0];
        9'd23: protocol       <= window_next[7:0];
        9'd27: arp_sender_mac <= window_next;
        9'd29: src_ip         <= window_next[31:0];
        9'd31: arp_sender_ip  <= window_next[31:0];
        9'd33: dst_ip         <= window_next[31:0];
        9'd35: src_port       <= window_next[15:0];
        9'd37: dst_port       <= window_next[15:0];
        9'd39: udp_length     <= window_next[15:0];
        9'd41: arp_target_ip  <= window_next[31:0];
        9'd43: magic          <= window_next[15:0];
        9'd44: version        <= window_next[7:0];
        9'd45: kind           <= window_next[7:0];
        9'd49: nonce          <= window_next[31:0];
        9'd53: count          <= window_next[31:0];
        9'd57: seq            <= window_next[31:0];
        9'd61: word[0]        <= window_next[31:0];
        9'd65: word[1]        <= window_next[31:0];
        9'd69: word[2]        <= window_next[31:0];
        default: ;
      endcase

  // frame length, latched with the last byte
  logic [8:0] length;

  always_ff @(posedge clk)
    if (accept && rxf_last) length <= (&position) ? position : position + 1'b1;

  // classification
  logic [16:0] sum_fold;
  logic [15:0] sum_final;
  logic [15:0] payload_length;
  logic        dest_ok, arp_request, ip_frame, ip_for_us, ip_good, packet_good;

  assign sum_fold  = 17'(header_sum[15:0]) + 17'(header_sum[19:16]);
  assign sum_final = sum_fold[15:0] + 16'(sum_fold[16]);

  assign payload_length = udp_length - 16'd8;

  assign dest_ok = dst_mac == own_mac || &dst_mac;

  assign arp_request = ethertype == ETHERTYPE_ARP && length >= 9'd42 &&
                       field_15 == 16'h0001 && field_17 == ETHERTYPE_IP &&
                       field_19 == 16'h0604 && field_21 == 16'h0001 &&
                       arp_target_ip == own_ip;

  assign ip_frame  = ethertype == ETHERTYPE_IP && length >= 9'd34;
  assign ip_for_us = dst_ip == own_ip;

  // field_17 is the total length and field_21 the flags and fragment offset, where DF
  // is allowed and MF or a non-zero offset marks a fragment
  assign ip_good = ver_ihl == 8'h45 && field_21[13:0] == 14'd0 && protocol == 8'd17 &&
                   sum_final == 16'hFFFF && field_17 >= 16'd28 &&
                   17'(field_17) + 17'd14 <= 17'(length) &&
                   udp_length == field_17 - 16'd20 && dst_port == DEVICE_PORT;

  always_comb begin
    packet_good = 1'b0;
    if (magic == MAGIC && version == 8'd1)
      case (kind)
        8'h01, 8'h04, 8'h05: packet_good = payload_length == 16'd16;
        8'h02, 8'h03:        packet_good = payload_length == 16'd28;
        default:             packet_good = 1'b0;
      endcase
  end

  // hand-off
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= RECEIVE;
      pkt_valid   <= 1'b0;
      pkt_arp     <= 1'b0;
      other_frame <= 1'b0;
      bad_packet  <= 1'b0;
    end else begin
      other_frame <= 1'b0;
      bad_packet  <= 1'b0;

      case (state)
        RECEIVE:
          if (accept && rxf_last) state <= CHECK;

        CHECK: begin
          state <= RECEIVE;
          if (!dest_ok) begin
            other_frame <= 1'b1;
          end else if (arp_request) begin
            pkt_valid <= 1'b1;
            pkt_arp   <= 1'b1;
            state     <= HOLD;
          end else if (ip_frame && ip_for_us) begin
            if (!ip_good) begin
              bad_packet <= 1'b1;
            end else if (packet_good) begin
              pkt_valid <= 1'b1;
              pkt_arp   <= 1'b0;
              state     <= HOLD;
            end
          end
        end

        HOLD:
          if (pkt_take) begin
            pkt_valid <= 1'b0;
            state     <= RECEIVE;
          end

        default: state <= RECEIVE;
      endcase
    end

  assign pkt_mac   = pkt_arp ? arp_sender_mac : src_mac;
  assign pkt_ip    = pkt_arp ? arp_sender_ip : src_ip;
  assign pkt_port  = src_port;
  assign pkt_kind  = kind;
  assign pkt_nonce = nonce;
  assign pkt_count = count;
  assign pkt_seq   = seq;
  assign pkt_word  = word;

endmodule
