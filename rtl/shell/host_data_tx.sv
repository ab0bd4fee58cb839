module host_data_tx (
  input  logic        clk,
  input  logic        rst_n,

  // readout fifo read side
  input  logic        rdo_valid,
  input  logic        rdo_desc,
  input  logic [31:0] rdo_data,
  input  logic [11:0] rdo_count,
  input  logic        rdo_live,
  output logic        rdo_pop,

  // frame out
  output logic        frame_ready,
  output logic        tx_valid,
  output logic [7:0]  tx_data,
  output logic        tx_last,
  input  logic        tx_accept
);

  localparam int HEADER_BYTES = 70;
  localparam logic [17:0] CSUM_START = 18'h0C511 + 18'd56;

  typedef enum logic [2:0] {DESC, FOLD, LOAD, WAIT, SEND} data_state_t;

  data_state_t state;
  logic [31:0] desc [12];
  logic [3:0]  desc_index;
  logic [15:0] term_high, term_low;
  logic [17:0] sum_high, sum_low;
  logic [19:0] csum;
  logic [1:0]  fold_step;
  logic [15:0] ip_length, udp_length, csum_final;
  logic [8:0]  words;
  logic [10:0] frame_bytes;
  logic        sending, fetch_next;
  logic [8:0]  words_left;
  logic        cut, cut_marked, taken, cut_end;

  // descriptor words: context 0 to 8, record, index, status and words
  wire desc_pop   = state == DESC && rdo_valid;
  wire desc_store = desc_pop && rdo_desc;

  always_ff @(posedge clk)
    if (desc_store) desc[desc_index] <= rdo_data;

  // header checksum terms, registered on the way in: both IP addresses and the
  // length, whose constant part sits in CSUM_START
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      term_high <= '0;
      term_low  <= '0;
    end else begin
      term_high <= '0;
      term_low  <= '0;
      if (desc_store)
        case (desc_index)
          4'd2, 4'd5: begin
            term_high <= rdo_data[31:16];
            term_low  <= rdo_data[15:0];
          end
          4'd11:   term_low <= {5'd0, rdo_data[8:0], 2'd0};
          default: ;
        endcase
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= DESC;
      desc_index  <= '0;
      sum_high    <= CSUM_START;
      sum_low     <= '0;
      csum        <= '0;
      fold_step   <= '0;
      ip_length   <= '0;
      udp_length  <= '0;
      words       <= '0;
      frame_bytes <= '0;
      sending     <= 1'b0;
    end else begin
      sum_high <= sum_high + 18'(term_high);
      sum_low  <= sum_low + 18'(term_low);

      case (state)
        DESC:
          if (rdo_valid) begin
            if (!rdo_desc) begin
              desc_index <= '0;
              sum_high   <= CSUM_START;
              sum_low    <= '0;
            end else begin
              desc_index <= desc_index + 1'b1;
              if (desc_index == 4'd11) begin
                words       <= rdo_data[8:0];
                ip_length   <= 16'd56 + {5'd0, rdo_data[8:0], 2'd0};
                udp_length  <= 16'd36 + {5'd0, rdo_data[8:0], 2'd0};
                frame_bytes <= 11'(HEADER_BYTES) + {rdo_data[8:0], 2'd0};
                fold_step   <= '0;
                state       <= FOLD;
              end
            end
          end

        // the length term lands in the first FOLD cycle
        FOLD: begin
          fold_step <= fold_step + 1'b1;
          case (fold_step)
            2'd0:    ;
            2'd1:    csum <= 20'(sum_high) + 20'(sum_low);
            default: csum <= 20'(csum[15:0]) + 20'(csum[19:16]);
          endcase
          if (fold_step == 2'd3) state <= LOAD;
        end

        // the frame before may still be on the wire
        LOAD:
          if (!sending) state <= WAIT;

        WAIT:
          if (rdo_count >= {3'd0, words}) begin
            sending <= 1'b1;
            state   <= SEND;
          end

        // The next descriptor is fetched as soon as the last word of this frame has been
        // taken, so it is ready within the MAC's gap and frames leave back to back.
        SEND:
          if (fetch_next) state <= DESC;

        default: state <= DESC;
      endcase

      // The sums and the descriptor index are unused from LOAD on, so they are cleared there
      // and not on fetch_next, which arrives late from the MAC's ready.
      if (state == LOAD || state == WAIT || state == SEND) begin
        desc_index <= '0;
        sum_high   <= CSUM_START;
        sum_low    <= '0;
      end

      if (sending && tx_accept && tx_last) sending <= 1'b0;

      // A memory reset empties the fifo from the other side. A descriptor read before it
      // belongs to a packet that will never arrive, and a frame that still owes words is cut.
      // A cut ends only in SEND, where the sums are already cleared.
      if (!rdo_live && state != SEND) begin
        desc_index <= '0;
        sum_high   <= CSUM_START;
        sum_low    <= '0;
        state      <= DESC;
      end
      if (cut_end) state <= DESC;
    end

  // cut frame
  // The frame is already on the wire, so it is ended with one byte that the MAC sends with
  // TX_ER, after at least one good byte because the MAC starts a frame only on a valid byte.
  // The receiver drops it and the host asks again for the packet.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cut        <= 1'b0;
      cut_marked <= 1'b0;
      taken      <= 1'b0;
    end else if (state == LOAD && !sending) begin
      cut        <= 1'b0;
      cut_marked <= 1'b0;
      taken      <= 1'b0;
    end else begin
      if (state == SEND && words_left != '0 && !rdo_live) cut <= 1'b1;
      if (sending && tx_accept && tx_valid) taken <= 1'b1;
      if (sending && tx_accept && !tx_valid) cut_marked <= 1'b1;
      if (cut_end) begin
        cut        <= 1'b0;
        cut_marked <= 1'b0;
      end
    end

  assign cut_end = cut && sending && tx_accept && tx_last;

  assign csum_final = ~csum[15:0];

  // frame bytes
  // Every flag that steers the next byte is set one byte ahead, to keep the wide shift
  // enables short.
  logic [HEADER_BYTES*8-1:0] header;
  logic [31:0] word_shift;
  logic [10:0] bytes_left;
  logic [6:0]  header_left;
  logic [1:0]  lane;
  logic        in_header, load_due, final_byte, load_word;

  assign frame_ready = sending;
  assign tx_valid    = sending && !(cut && taken && !cut_marked);
  assign tx_data     = in_header ? header[HEADER_BYTES*8-1 -: 8] : word_shift[31:24];
  assign tx_last     = final_byte || (cut && cut_marked);

  assign load_word = sending && tx_accept && load_due && rdo_live && !cut;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                          words_left <= '0;
    else if (state == LOAD && !sending)  words_left <= words;
    else if (load_word)                  words_left <= words_left - 1'b1;

  assign fetch_next = words_left == '0 ? sending && tx_accept && tx_last
                                       : load_word && words_left == 9'd1;
  assign rdo_pop   = desc_pop || load_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bytes_left  <= '0;
      header_left <= '0;
      lane        <= '0;
      in_header   <= 1'b1;
      load_due    <= 1'b0;
      final_byte  <= 1'b0;
    end else if (state == LOAD && !sending) begin
      bytes_left  <= frame_bytes;
      header_left <= 7'(HEADER_BYTES);
      lane        <= '0;
      in_header   <= 1'b1;
      load_due    <= 1'b0;
      final_byte  <= 1'b0;
    end else if (sending && tx_accept) begin
      bytes_left <= bytes_left - 1'b1;
      final_byte <= bytes_left == 11'd2;
      if (in_header) begin
        header_left <= header_left - 1'b1;
        if (header_left == 7'd1) in_header <= 1'b0;
      end else begin
        lane <= lane + 1'b1;
      end
      load_due <= in_header ? header_left == 7'd2 && words != 9'd0
                            : lane == 2'd2 && bytes_left != 11'd2;
    end

  always_ff @(posedge clk)
    if (state == LOAD && !sending)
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
