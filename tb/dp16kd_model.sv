// DP16KD for the netlist and four-state runs. Either port is 1, 2, 4, 9 or 18 bits wide, and
// in the 36-bit mode port A writes through DIA and DIB while port B reads through DOA and DOB.
// The bits sit in the array as in the device, so mixed widths read each other's words. With
// REGMODE OUTREG the output register loads the read latch on OCE alone, whatever CE does.
// Nothing is preloaded, a reset is synchronous, and the model stops on a setting that it does
// not cover.
// An unknown enable leaves the registers or the written bits unknown, for the four-state run.
// The parameter and port lists follow the library primitive, so that netlists elaborate.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off WIDTHEXPAND */
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0,
  parameter WID = 0
) (
  input  DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8, DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input  ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8, DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
  input  DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8, DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input  ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8, DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        clka = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire        clkb = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire        sela = {CSA2, CSA1, CSA0} == 3'b000;
  wire        selb = {CSB2, CSB1, CSB0} == 3'b000;
  wire        wide_write = DATA_WIDTH_A == 36;
  wire [35:0] write_a = wide_write ? {dib, dia} : {18'd0, dia};

  function legal_width(input integer width);
    legal_width = width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  // Bit i of the word at an address, in the 18,432-bit array. Widths of 9 and up take every
  // bit, and narrower ones skip the ninth bit of each byte, which only those modes leave out.
  function integer bit_index(input integer width, input [13:0] address, input integer i);
    integer word, data_bit;
    begin
      case (width)
        36:      word = address >> 5;
        18:      word = address >> 4;
        9:       word = address >> 3;
        4:       word = address >> 2;
        2:       word = address >> 1;
        default: word = address;
      endcase
      if (width >= 9) bit_index = word * width + i;
      else begin
        data_bit  = word * width + i;
        bit_index = data_bit + data_bit / 8;
      end
    end
  endfunction

  // byte enables on the low address bits in the 18- and 36-bit modes
  function lane_enabled(input integer width, input [13:0] address, input integer i);
    lane_enabled = width == 18 ? address[i / 9] : width == 36 ? address[i / 9] : 1'b1;
  endfunction

  reg         mem [0:18431];
  reg  [17:0] latch_a, out_a;
  reg  [35:0] latch_b, out_b;
  integer     i;

  initial begin
    if (!legal_width(DATA_WIDTH_A) || !legal_width(DATA_WIDTH_B) ||
        (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36) ||
        CSDECODE_A != "0b000" || CSDECODE_B != "0b000" || (RESETMODE != "SYNC" && RESETMODE != "ASYNC") ||
        (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG") ||
        (|(INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07 | INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B | INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F | INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 | INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17 | INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B | INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F | INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 | INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27 | INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F | INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37 | INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B | INITVAL_3C | INITVAL_3D | INITVAL_3E | INITVAL_3F)))
      $fatal(1, "%m: setting not modelled");
    for (i = 0; i < 18432; i = i + 1) mem[i] = 1'b0;
    latch_a = 18'd0;
    out_a   = 18'd0;
    latch_b = 36'd0;
    out_b   = 36'd0;
  end

  function [35:0] read_word(input integer width, input [13:0] address);
    integer n;
    begin
      read_word = 36'd0;
      for (n = 0; n < width; n = n + 1) read_word[n] = mem[bit_index(width, address, n)];
    end
  endfunction

  // port A, write only in the 36-bit mode
  integer a;

  always @(posedge clka) begin
    if (RSTA === 1'b1) latch_a <= 18'd0;
    else if (CEA && sela) begin
      if (WEA !== 1'b0 || wide_write) begin
        for (a = 0; a < DATA_WIDTH_A; a = a + 1)
          if (lane_enabled(DATA_WIDTH_A, ada, a)) mem[bit_index(DATA_WIDTH_A, ada, a)] <= WEA === 1'bx ? 1'bx : write_a[a];
        if (!wide_write && WRITEMODE_A == "WRITETHROUGH") latch_a <= dia;
        if (!wide_write && WRITEMODE_A == "READBEFOREWRITE") latch_a <= read_word(DATA_WIDTH_A, ada);
      end else begin
        latch_a <= read_word(DATA_WIDTH_A, ada);
      end
    end else if (CEA !== 1'b0 && sela) begin
      latch_a <= {18{1'bx}};
    end

    if (OCEA === 1'b1)      out_a <= RSTA === 1'b1 ? 18'd0 : latch_a;
    else if (OCEA !== 1'b0) out_a <= {18{1'bx}};
  end

  // port B, read only in the 36-bit mode
  integer b;

  always @(posedge clkb) begin
    if (RSTB === 1'b1) latch_b <= 36'd0;
    else if (CEB && selb) begin
      if (WEB !== 1'b0) begin
        if (wide_write || DATA_WIDTH_B == 36) $fatal(1, "%m: port B written in the 36-bit mode");
        for (b = 0; b < DATA_WIDTH_B; b = b + 1)
          if (lane_enabled(DATA_WIDTH_B, adb, b)) mem[bit_index(DATA_WIDTH_B, adb, b)] <= WEB === 1'bx ? 1'bx : dib[b];
        if (WRITEMODE_B == "WRITETHROUGH") latch_b <= {18'd0, dib};
        if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_word(DATA_WIDTH_B, adb);
      end else begin
        latch_b <= read_word(DATA_WIDTH_B, adb);
      end
    end else if (CEB !== 1'b0 && selb) begin
      latch_b <= {36{1'bx}};
    end

    if (OCEB === 1'b1)      out_b <= RSTB === 1'b1 ? 36'd0 : latch_b;
    else if (OCEB !== 1'b0) out_b <= {36{1'bx}};
  end

  // synth_ecp5 picks the asynchronous mode for blocks without a reset, so only the pulse stops
  always @(posedge RSTA or posedge RSTB)
    if (RESETMODE == "ASYNC") $fatal(1, "%m: asynchronous reset not modelled");

  // outputs, the upper half of a 36-bit read on DOB
  wire [35:0] read_b = REGMODE_B == "OUTREG" ? out_b : latch_b;
  wire [17:0] doa = DATA_WIDTH_B == 36 ? read_b[17:0] : REGMODE_A == "OUTREG" ? out_a : latch_a;
  wire [17:0] dob = DATA_WIDTH_B == 36 ? read_b[35:18] : read_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

endmodule
