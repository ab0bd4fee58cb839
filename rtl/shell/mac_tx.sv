module mac_tx (
  input  logic        clk_tx,
  input  logic        rst_tx_n,

  input  logic        txf_valid,
  input  logic [7:0]  txf_data,
  input  logic        txf_last,
  output logic        txf_ready,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,

  // frames sent, underruns
  output logic [31:0] counters [2]
);

  localparam int MIN_DATA = 60;
  localparam int GAP = 12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, SFD, DATA, PAD, FCS, GAP_WAIT} tx_state_t;

  tx_state_t   tx_state;
  logic [3:0]  step;
  logic [5:0]  length;
  logic [31:0] crc, crc_next;
  logic        crc_due, underrun;
  logic [7:0]  emit_byte;
  logic        emit_en, emit_er;
  logic [7:0]  out_byte;
  logic        out_en, out_en_xor_er, clock_on;
  logic        sent, short_frame;

  // byte on the wire in this cycle
  assign txf_ready   = tx_state == DATA;
  assign short_frame = length < 6'(MIN_DATA - 1);

  always_comb begin
    emit_byte = 8'h00;
    emit_en   = 1'b1;
    emit_er   = 1'b0;
    unique case (tx_state)
      PREAMBLE: emit_byte = 8'h55;
      SFD:      emit_byte = 8'hD5;
      DATA:     begin
        emit_byte = txf_data;
        emit_er   = !txf_valid;
      end
      PAD:      emit_byte = 8'h00;
      FCS:      emit_byte = crc_due ? ~crc_next[7:0] : ~crc[7:0];
      default:  emit_en = 1'b0;
    endcase
  end

  // crc one byte behind
  // The crc takes each byte from out_byte a cycle late, so that txf_data only reaches a
  // register. The first FCS byte therefore comes from crc_next, and it is the only FCS cycle
  // with crc_due set.
  mac_crc u_crc (.crc_in(crc), .data(out_byte), .crc_out(crc_next));

  // frame sequencer
  always_ff @(posedge clk_tx or negedge rst_tx_n)
    if (!rst_tx_n) begin
      tx_state <= IDLE;
      step     <= '0;
      length   <= '0;
      crc      <= '1;
      crc_due  <= 1'b0;
      underrun <= 1'b0;
      sent     <= 1'b0;
    end else begin
      sent    <= 1'b0;
      step    <= step + 1'b1;
      crc_due <= (tx_state == DATA && txf_valid) || tx_state == PAD;
      if (crc_due) crc <= crc_next;

      unique case (tx_state)
        IDLE: begin
          step <= '0;
          if (txf_valid) tx_state <= PREAMBLE;
        end
        PREAMBLE:
          if (step == 4'd6) tx_state <= SFD;
        SFD: begin
          tx_state <= DATA;
          length   <= '0;
          crc      <= '1;
          underrun <= 1'b0;
        end
        DATA:
          if (!txf_valid) begin
            underrun <= 1'b1;
          end else begin
            if (short_frame) length <= length + 1'b1;
            if (txf_last) tx_state <= short_frame ? PAD : FCS;
            step <= '0;
          end
        PAD: begin
          length <= length + 1'b1;
          step   <= '0;
          if (!short_frame) tx_state <= FCS;
        end
        FCS: begin
          crc <= (crc_due ? crc_next : crc) >> 8;
          if (step == 4'd3) begin
            tx_state <= GAP_WAIT;
            step     <= '0;
            sent     <= 1'b1;
          end
        end
        GAP_WAIT:
          if (step == 4'(GAP - 1)) begin
            tx_state <= txf_valid ? PREAMBLE : IDLE;
            step     <= '0;
          end
        default: tx_state <= IDLE;
      endcase
    end

  // counters
  for (genvar k = 0; k < 2; k++) begin : g_count
    always_ff @(posedge clk_tx or negedge rst_tx_n)
      if (!rst_tx_n)                           counters[k] <= '0;
      else if (sent && underrun == (k == 1))   counters[k] <= counters[k] + 1'b1;
  end

  // output cells
  // TXC leaves edge-aligned with the data and the PHY adds its own delay to it. All eleven
  // bits of the pin pattern are registered once in the fabric before the gearing cells.
  always_ff @(posedge clk_tx or negedge rst_tx_n)
    if (!rst_tx_n) begin
      out_byte      <= '0;
      out_en        <= 1'b0;
      out_en_xor_er <= 1'b0;
      clock_on      <= 1'b0;
    end else begin
      out_byte      <= emit_byte;
      out_en        <= emit_en;
      out_en_xor_er <= emit_en ^ emit_er;
      clock_on      <= 1'b1;
    end

  for (genvar i = 0; i < 4; i++) begin : g_oddr
    ODDRX1F u_txd (.SCLK(clk_tx), .RST(1'b0), .D0(out_byte[i]), .D1(out_byte[i+4]), .Q(rgmii_txd[i]));
  end

  ODDRX1F u_tx_ctl (.SCLK(clk_tx), .RST(1'b0), .D0(out_en), .D1(out_en_xor_er), .Q(rgmii_tx_ctl));
  ODDRX1F u_txc    (.SCLK(clk_tx), .RST(1'b0), .D0(clock_on), .D1(1'b0), .Q(rgmii_txc));

endmodule
