module host_regs #(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_52_54_53_41_00,
  parameter logic [31:0] IP_ADDRESS  = 32'hC0A8_0A0A
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [1:0]  reg_status,

  output logic [47:0] own_mac,
  output logic [31:0] own_ip,

  input  logic        session_open,
  input  logic [31:0] session_count,
  input  logic [31:0] reset_count,
  input  logic [4:0]  queue_fill,
  input  logic        overflow,
  output logic        overflow_clear,

  input  logic        other_frame,
  input  logic        bad_packet,
  input  logic        arp_sent
);

  localparam logic [1:0] OK          = 2'd0;
  localparam logic [1:0] BAD_ADDRESS = 2'd2;

  logic [31:0] other_frames, bad_packets, arp_replies;

  // statistics
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      other_frames <= '0;
      bad_packets  <= '0;
      arp_replies  <= '0;
    end else begin
      other_frames <= other_frames + 32'(other_frame);
      bad_packets  <= bad_packets + 32'(bad_packet);
      arp_replies  <= arp_replies + 32'(arp_sent);
    end

  // register access, answered in the next cycle
  logic [31:0] read_value;
  logic        read_only, mapped;

  always_comb begin
    read_value = '0;
    read_only  = 1'b1;
    mapped     = reg_addr[1:0] == 2'd0;
    case (reg_addr[7:2])
      6'h00: begin read_value = {16'd0, own_mac[47:32]}; read_only = 1'b0; end
      6'h01: begin read_value = own_mac[31:0];           read_only = 1'b0; end
      6'h02: begin read_value = own_ip;                  read_only = 1'b0; end
      6'h03: read_value = session_count;
      6'h04: read_value = reset_count;
      6'h05: begin
        read_value = {15'd0, overflow, 3'd0, queue_fill, 7'd0, session_open};
        read_only  = 1'b0;
      end
      6'h06: read_value = other_frames;
      6'h07: read_value = bad_packets;
      6'h08: read_value = arp_replies;
      default: mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_ack        <= 1'b0;
      reg_rdata      <= '0;
      reg_status     <= OK;
      own_mac        <= MAC_ADDRESS;
      own_ip         <= IP_ADDRESS;
      overflow_clear <= 1'b0;
    end else begin
      reg_ack        <= reg_req;
      overflow_clear <= 1'b0;
      if (reg_req) begin
        reg_rdata  <= '0;
        reg_status <= OK;
        if (!mapped || (reg_we && read_only)) begin
          reg_status <= BAD_ADDRESS;
        end else if (!reg_we) begin
          reg_rdata <= read_value;
        end else
          case (reg_addr[7:2])
            6'h00:   own_mac[47:32] <= reg_wdata[15:0];
            6'h01:   own_mac[31:0]  <= reg_wdata;
            6'h02:   own_ip         <= reg_wdata;
            default: overflow_clear <= reg_wdata[16];
          endcase
      end
    end

endmodule
