module mac_rx (
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,

  // receive buffer, write side
  input  logic        wr_side_n,
  input  logic        wr_live,
  output logic        wr_start,
  output logic        wr_en,
  output logic [7:0]  wr_data,
  input  logic        wr_room,
  output logic        wr_commit,
  output logic [7:0]  wr_length,

  // good, fcs error, runt, oversize, overflow
  output logic [31:0] counters [5]
);

  localparam logic [31:0] RESIDUE = 32'hDEBB_20E3;
  localparam int MIN_LENGTH = 64;
  localparam int MAX_LENGTH = 256;
  localparam int GOOD = 0, FCS = 1, RUNT = 2, OVERSIZE = 3, OVERFLOW = 4;

  // input cells
  // RXC arrives centred in the data eye (PHY internal delay), so both edges sample directly.
  logic [4:0] pins, rise, fall;

  assign pins = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar i = 0; i < 5; i++) begin : g_iddr
    IDDRX1F u_iddr (.D(pins[i]), .SCLK(clk_rx), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
  end

  logic       rx_dv, rx_er;
  logic [7:0] rx_byte;

  always_ff @(posedge clk_rx) begin
    rx_dv   <= rise[4];
    rx_er   <= rise[4] ^ fall[4];
    rx_byte <= {fall[3:0], rise[3:0]};
  end

  // frame parser
  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, CHECK, COMMIT, SKIP} rx_state_t;

  rx_state_t   rx_state;
  logic [31:0] crc, crc_next;
  logic [8:0]  length;
  logic        error, oversize, overflow;
  logic        sfd;
  logic [4:0]  outcome;

  mac_crc u_crc (.crc_in(crc), .data(rx_byte), .crc_out(crc_next));

  assign sfd      = rx_dv && rx_byte == 8'hD5;
  assign wr_start = (rx_state == IDLE || rx_state == PREAMBLE) && sfd && wr_live;
  assign wr_en    = rx_state == DATA && rx_dv && length < 9'(MAX_LENGTH);
  assign wr_data  = rx_byte;

  always_comb begin
    outcome = '0;
    if (length < 9'(MIN_LENGTH))       outcome[RUNT] = 1'b1;
    else if (oversize)                 outcome[OVERSIZE] = 1'b1;
    else if (error || crc != RESIDUE)  outcome[FCS] = 1'b1;
    else if (overflow)                 outcome[OVERFLOW] = 1'b1;
    else                               outcome[GOOD] = 1'b1;
  end

  // the outcome is registered for one cycle to keep the fcs compare off the RAM write path
  logic [4:0] counted;

  assign wr_commit = rx_state == COMMIT && counted[GOOD];
  assign wr_length = 8'(length - 9'd4);

  always_ff @(posedge clk_rx or negedge wr_side_n)
    if (!wr_side_n) begin
      rx_state <= IDLE;
      crc      <= '1;
      length   <= '0;
      error    <= 1'b0;
      oversize <= 1'b0;
      overflow <= 1'b0;
    end else begin
      unique case (rx_state)
        IDLE, PREAMBLE:
          if (!rx_dv)                 rx_state <= IDLE;
          else if (wr_start)          rx_state <= DATA;
          else if (rx_byte == 8'h55)  rx_state <= PREAMBLE;
          else                        rx_state <= SKIP;
        DATA:
          if (rx_dv) begin
            crc <= crc_next;
            if (length != '1) length <= length + 1'b1;
            if (rx_er) error <= 1'b1;
            if (length >= 9'(MAX_LENGTH)) oversize <= 1'b1;
            if (wr_en && !wr_room) overflow <= 1'b1;
          end else begin
            rx_state <= CHECK;
          end
        CHECK:   rx_state <= COMMIT;
        COMMIT:  rx_state <= IDLE;
        SKIP:    if (!rx_dv) rx_state <= IDLE;
        default: rx_state <= IDLE;
      endcase

      if (wr_start) begin
        crc      <= '1;
        length   <= '0;
        error    <= 1'b0;
        oversize <= 1'b0;
        overflow <= 1'b0;
      end
    end

  // counters
  always_ff @(posedge clk_rx or negedge wr_side_n)
    if (!wr_side_n) counted <= '0;
    else            counted <= rx_state == CHECK ? outcome : '0;

  for (genvar k = 0; k < 5; k++) begin : g_count
    always_ff @(posedge clk_rx or negedge rst_rx_n)
      if (!rst_rx_n)       counters[k] <= '0;
      else if (counted[k]) counters[k] <= counters[k] + 1'b1;
  end

endmodule
