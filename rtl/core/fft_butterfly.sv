module fft_butterfly
  import rtsa_pkg::*;
#(
  parameter int LOG2_LEN = 11,
  parameter int DELAY    = 1024,
  parameter bit ROTATE   = 1'b0,
  parameter bit SCALED   = 1'b1
) (
  input  logic  clk,
  input  logic  rst_n,
  input  logic  in_valid,
  input  logic  in_first,
  input  cplx_t in_data,
  output logic  out_valid,
  output logic  out_first,
  output cplx_t out_data
);

  localparam int SLOT_BITS = DELAY > 1 ? $clog2(DELAY) : 1;
  localparam int FILL_BIT  = $clog2(DELAY);
  localparam int PAIR_BIT  = ROTATE ? FILL_BIT + 1 : FILL_BIT;
  localparam bit IN_RAM    = DELAY >= 16;
  localparam logic signed [18:0] LIMIT = 19'sd131071;

  // block position
  logic [LOG2_LEN-1:0] count, position;
  logic                live;

  assign position = in_first ? '0 : count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count <= '0;
      live  <= 1'b0;
    end else if (in_valid) begin
      count <= position + 1'b1;
      live  <= live | in_first;
    end

  // stage a: control
  logic  a_valid, a_first, a_fill, a_rotate;
  cplx_t a_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
    end else begin
      a_valid <= in_valid && (live || in_first);
      a_first <= in_valid && live && !in_first && position == LOG2_LEN'(DELAY);
    end

  always_ff @(posedge clk) begin
    a_fill   <= !position[FILL_BIT];
    a_rotate <= ROTATE && position[PAIR_BIT] && position[FILL_BIT];
    a_data   <= in_data;
  end

  // stage b: -j on the fourth quarter
  logic                 b_valid, b_first, b_fill;
  logic signed [18:0]   a_re, a_im, operand_re, operand_im, b_re, b_im;

  // Terms that need -a.re are formed beside the others and selected afterwards, so no adder
  // follows the negation.
  assign a_re       = 19'(a_data.re);
  assign a_im       = 19'(a_data.im);
  assign operand_re = a_rotate ? a_im : a_re;
  assign operand_im = a_rotate ? -a_re : a_im;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_first <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_first <= a_first;
    end

  always_ff @(posedge clk) begin
    b_fill <= a_fill;
    b_re   <= operand_re;
    b_im   <= operand_im;
  end

  // delay line head
  cplx_t head, feedback;

  if (IN_RAM) begin : g_ram
    logic [35:0]          ram_data;
    logic [SLOT_BITS-1:0] a_slot, b_slot;
    logic                 write_en;
    logic [SLOT_BITS-1:0] write_slot;
    cplx_t                write_data;

    fft_delay_ram #(.WIDTH(36), .DEPTH(DELAY)) u_delay (
      .clk,
      .wr_en  (write_en),
      .wr_addr(write_slot),
      .wr_data(write_data),
      .rd_en  (in_valid),
      .rd_addr(SLOT_BITS'(position)),
      .rd_data(ram_data)
    );

    always_ff @(posedge clk) begin
      a_slot     <= SLOT_BITS'(position);
      b_slot     <= a_slot;
      write_en   <= b_valid;
      write_slot <= b_slot;
      write_data <= feedback;
    end

    assign head = ram_data;
  end else begin : g_shift
    cplx_t [DELAY-1:0] line;

    always_ff @(posedge clk)
      if (b_valid) begin
        line[0] <= feedback;
        for (int i = 1; i < DELAY; i++) line[i] <= line[i-1];
      end

    assign head = line[DELAY-1];
  end

  // stage c: butterfly, closing the feedback loop in one cycle
  cplx_t result, difference;

  if (SCALED) begin : g_half
    logic signed [18:0] neg_re, neg_im;
    // verilator lint_off UNUSEDSIGNAL
    // bit 0 is dropped by the halving
    logic signed [18:0] sum_re, sum_im, dif_re, dif_im;
    // verilator lint_on UNUSEDSIGNAL

    // 1 - b ahead of time, so half(a - b) needs one adder
    always_ff @(posedge clk) begin
      neg_re <= 19'sd1 - operand_re;
      neg_im <= a_rotate ? 19'sd1 + a_re : 19'sd1 - a_im;
    end

    assign sum_re = 19'(head.re) + b_re + 19'sd1;
    assign sum_im = 19'(head.im) + b_im + 19'sd1;
    assign dif_re = 19'(head.re) + neg_re;
    assign dif_im = 19'(head.im) + neg_im;

    assign result     = b_fill ? head : '{re: sum_re[18:1], im: sum_im[18:1]};
    assign difference = '{re: dif_re[18:1], im: dif_im[18:1]};
  end else begin : g_sat
    logic signed [18:0] pass_re, pass_im;
    logic signed [18:0] sum_floor_re, sum_floor_im, dif_floor_re, dif_floor_im;
    logic signed [18:0] sum_re, sum_im, dif_re, dif_im;
    // verilator lint_off UNUSEDSIGNAL
    // only the sign of these sums is used
    logic signed [19:0] sum_low_re, sum_low_im, dif_low_re, dif_low_im;
    // verilator lint_on UNUSEDSIGNAL

    // The sum adds zero while the line fills, which passes the head through the limiter
    // unchanged and saves the output multiplexer. LIMIT + b and LIMIT - b are formed ahead of
    // time, so the low limit is the sign of a single adder.
    always_ff @(posedge clk) begin
      pass_re      <= a_fill ? '0 : operand_re;
      pass_im      <= a_fill ? '0 : operand_im;
      sum_floor_re <= a_fill ? LIMIT : LIMIT + operand_re;
      sum_floor_im <= a_fill ? LIMIT : a_rotate ? LIMIT - a_re : LIMIT + a_im;
      dif_floor_re <= LIMIT - operand_re;
      dif_floor_im <= a_rotate ? LIMIT + a_re : LIMIT - a_im;
    end

    assign sum_re = 19'(head.re) + pass_re;
    assign sum_im = 19'(head.im) + pass_im;
    assign dif_re = 19'(head.re) - b_re;
    assign dif_im = 19'(head.im) - b_im;

    assign sum_low_re = 20'(head.re) + 20'(sum_floor_re);
    assign sum_low_im = 20'(head.im) + 20'(sum_floor_im);
    assign dif_low_re = 20'(head.re) + 20'(dif_floor_re);
    assign dif_low_im = 20'(head.im) + 20'(dif_floor_im);

    logic sum_high_re, sum_high_im, dif_high_re, dif_high_im;

    assign sum_high_re = !sum_re[18] && sum_re[17];
    assign sum_high_im = !sum_im[18] && sum_im[17];
    assign dif_high_re = !dif_re[18] && dif_re[17];
    assign dif_high_im = !dif_im[18] && dif_im[17];

    function automatic data_t clip(input data_t value, input logic low, input logic high);
      if (low) return -18'(LIMIT);
      if (high) return 18'(LIMIT);
      return value;
    endfunction

    assign result = '{re: clip(sum_re[17:0], sum_low_re[19], sum_high_re),
                      im: clip(sum_im[17:0], sum_low_im[19], sum_high_im)};
    assign difference = '{re: clip(dif_re[17:0], dif_low_re[19], dif_high_re),
                          im: clip(dif_im[17:0], dif_low_im[19], dif_high_im)};
  end

  assign feedback = b_fill ? '{re: b_re[17:0], im: b_im[17:0]} : difference;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= b_valid;
      out_first <= b_first;
    end

  always_ff @(posedge clk)
    out_data <= result;

endmodule
