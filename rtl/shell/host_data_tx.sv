module host_data_tx (
  input  logic        clk,
  input  logic        rst_n,

  // readout fifo read side
  input  logic        rdo_valid,
  input  logic        rdo_desc,
  input  logic [31:0] rdo_data,
  input  logic [11:0] rdo_count,
  output logic        rdo_pop,

  // frame out
  output logic        frame_ready,
  output logic        tx_valid,
  output logic [7:0]  tx_data,
  output logic        tx_last,
  input  logic        tx_accept
);

  localparam int HEADER_BYTES = 70;
  localparam logic [19:0] CSUM_START = 20'h0C511;

  typedef enum logic [2:0] {DESC, FOLD, LOAD, WAIT, SEND} data_state_t;

  data_state_t state;
  logic [31:0] desc [12];
  logic [3:0]  desc_index;
  logic [19:0] csum;
  logic [1:0]  fold_step;
  logic [15:0] ip_length, udp_length, csum_final;
  logic [8:0]  words;

  // descriptor words: context 0 to 8, record, index, status and words
  wire desc_pop = state == DESC && rdo_valid;

  always_ff @(posedge clk)
    if (desc_pop && rdo_desc) desc[desc_index] <= rdo_data;

  // header checksum, one term per cycle while the descriptor arrives
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state      <= DESC;
      desc_index <= '0;
      csum       <= CSUM_START;
      fold_step  <= '0;
      ip_length  <= '0;
      udp_length <= '0;
      words      <= '0;
      frame_ready <= 1'b0;
    end else
      case (state)
        DESC:
          if (rdo_valid) begin
            if (!rdo_desc) begin
              desc_index <= '0;
              csum       <= CSUM_START;
            end else begin
              desc_index <= desc_index + 1'b1;
              case (desc_index)
                4'd2, 4'd5: csum <= csum + 20'(rdo_data[31:16]);
                4'd3, 4'd6: csum <= csum + 20'(desc[desc_index - 1'b1][15:0]);
                default: ;
              endcase
              if (desc_index == 4'd11) begin
                words      <= rdo_data[8:0];
                ip_length  <= 16'd56 + {5'd0, rdo_data[8:0], 2'd0};
                udp_length <= 16'd36 + {5'd0, rdo_data[8:0], 2'd0};
                fold_step  <= '0;
                state      <= FOLD;
              end
            end
          end

        FOLD: begin
          fold_step <= fold_step + 1'b1;
          case (fold_step)
            2'd0:    csum <= csum + 20'(ip_length);
            default: csum <= 20'(csum[15:0]) + 20'(csum[19:16]);
          endcase
          if (fold_step == 2'd2) state <= LOAD;
        end

        LOAD:
          state <= WAIT;

        WAIT:
          if (frame_ready && tx_accept) begin
            frame_ready <= 1'b0;
            state       <= SEND;
          end else if (rdo_count >= {3'd0, words}) begin
            frame_ready <= 1'b1;
          end

        SEND:
          if (tx_accept && tx_last) begin
            desc_index <= '0;
            csum       <= CSUM_START;
            state      <= DESC;
          end

        default: state <= DESC;
      endcase

  assign csum_final = ~csum[15:0];

  // frame bytes
  logic [HEADER_BYTES*8-1:0] header;
  logic [6:0]  header_left;
  logic [31:0] word_shift;
  logic [1:0]  lane;
  logic [8:0]  words_left;
  logic        load_word, sending;

  // the first byte is taken while still in WAIT
  assign sending     = state == SEND || frame_ready;
  assign tx_valid    = sending;
  assign tx_data     = header_left != 7'd0 ? header[HEADER_BYTES*8-1 -: 8] : word_shift[31:24];
  assign tx_last     = header_left == 7'd0 ? words_left == 9'd1 && lane == 2'd3
                                           : header_left == 7'd1 && words == 9'd0;

  assign load_word = sending && tx_accept && words_left != 9'd0 &&
                     (header_left == 7'd1 || (header_left == 7'd0 && lane == 2'd3 && words_left != 9'd1));
  assign rdo_pop   = desc_pop || load_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      header_left <= '0;
      lane        <= '0;
      words_left  <= '0;
    end else if (state == LOAD) begin
      header_left <= 7'(HEADER_BYTES);
      lane        <= '0;
      words_left  <= words;
    end else if (sending && tx_accept) begin
      if (header_left != 7'd0) begin
        header_left <= header_left - 1'b1;
      end else begin
        lane <= lane + 1'b1;
        if (lane == 2'd3) words_left <= words_left - 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (state == LOAD)
      header <= {desc[0], desc[1][31:16], desc[3], desc[4][31:16], 16'h0800,
                 8'h45, 8'h00, ip_length, 16'h0000, 16'h4000, 8'h40, 8'h11, csum_final,
                 desc[5], desc[2],
                 desc[4][15:0], desc[1][15:0], udp_length, 16'h0000,
                 16'h5A54, 8'h01, 8'h84, desc[6], desc[7], desc[8],
                 desc[9], desc[10], desc[11][23:16], 8'h00, 7'd0, words};
    else if (sending && tx_accept)
      header <= header << 8;

  always_ff @(posedge clk)
    if (load_word) word_shift <= rdo_data;
    else if (sending && tx_accept) word_shift <= word_shift << 8;

endmodule
