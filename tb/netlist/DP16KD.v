`timescale 1ns/1ps
// block ram model for the netlist runs, since the ecp5 cell library declares DP16KD as a black box.
// It covers the shapes that synthesis gives here: both ports 1, 2, 4, 9 or 18 bits wide with the
// same width, or 36 bits written on port A and read on port B. A read of a row written in the same
// cycle on the other port returns the old word.
module DP16KD (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA,
  input CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB,
  input CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter WID = 0;
  parameter INITVAL_00 = 320'h0; parameter INITVAL_01 = 320'h0; parameter INITVAL_02 = 320'h0; parameter INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0; parameter INITVAL_05 = 320'h0; parameter INITVAL_06 = 320'h0; parameter INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0; parameter INITVAL_09 = 320'h0; parameter INITVAL_0A = 320'h0; parameter INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0; parameter INITVAL_0D = 320'h0; parameter INITVAL_0E = 320'h0; parameter INITVAL_0F = 320'h0;
  parameter INITVAL_10 = 320'h0; parameter INITVAL_11 = 320'h0; parameter INITVAL_12 = 320'h0; parameter INITVAL_13 = 320'h0;
  parameter INITVAL_14 = 320'h0; parameter INITVAL_15 = 320'h0; parameter INITVAL_16 = 320'h0; parameter INITVAL_17 = 320'h0;
  parameter INITVAL_18 = 320'h0; parameter INITVAL_19 = 320'h0; parameter INITVAL_1A = 320'h0; parameter INITVAL_1B = 320'h0;
  parameter INITVAL_1C = 320'h0; parameter INITVAL_1D = 320'h0; parameter INITVAL_1E = 320'h0; parameter INITVAL_1F = 320'h0;
  parameter INITVAL_20 = 320'h0; parameter INITVAL_21 = 320'h0; parameter INITVAL_22 = 320'h0; parameter INITVAL_23 = 320'h0;
  parameter INITVAL_24 = 320'h0; parameter INITVAL_25 = 320'h0; parameter INITVAL_26 = 320'h0; parameter INITVAL_27 = 320'h0;
  parameter INITVAL_28 = 320'h0; parameter INITVAL_29 = 320'h0; parameter INITVAL_2A = 320'h0; parameter INITVAL_2B = 320'h0;
  parameter INITVAL_2C = 320'h0; parameter INITVAL_2D = 320'h0; parameter INITVAL_2E = 320'h0; parameter INITVAL_2F = 320'h0;
  parameter INITVAL_30 = 320'h0; parameter INITVAL_31 = 320'h0; parameter INITVAL_32 = 320'h0; parameter INITVAL_33 = 320'h0;
  parameter INITVAL_34 = 320'h0; parameter INITVAL_35 = 320'h0; parameter INITVAL_36 = 320'h0; parameter INITVAL_37 = 320'h0;
  parameter INITVAL_38 = 320'h0; parameter INITVAL_39 = 320'h0; parameter INITVAL_3A = 320'h0; parameter INITVAL_3B = 320'h0;
  parameter INITVAL_3C = 320'h0; parameter INITVAL_3D = 320'h0; parameter INITVAL_3E = 320'h0; parameter INITVAL_3F = 320'h0;

  localparam WIDE = DATA_WIDTH_A == 36;

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  reg  [17:0] doa, dob;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

  // 1,024 rows of 18 bits, bits 8 and 17 of a row hold the ninth bit of each byte; bits are
  // stored one by one, since the two ports can write different words of one row in one cycle
  reg bits [0:18431];

  initial begin : setup
    integer r;
    for (r = 0; r < 18432; r = r + 1)
      bits[r] = 1'b0;
    doa = 18'd0;
    dob = 18'd0;
    if (INITVAL_00 != 0 || INITVAL_01 != 0 || INITVAL_3F != 0)
      $fatal(1, "DP16KD model: initial contents are not modelled");
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD model: output registers are not modelled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "DP16KD model: chip-select decode and clock inversion are not modelled");
    if (!(DATA_WIDTH_A == DATA_WIDTH_B && (DATA_WIDTH_A == 1 || DATA_WIDTH_A == 2 || DATA_WIDTH_A == 4 ||
          DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36)))
      $fatal(1, "DP16KD model: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
  end

  // bit n of the word at an address, as an index into bits: narrow words lie in the 16 data bits
  // of a row (bits 0 to 7 and 9 to 16), and a 36-bit word takes rows 2w and 2w + 1
  function integer place;
    input integer width;
    input [13:0] address;
    input integer n;
    integer offset;
    begin
      case (width)
        36: place = ({address[13:5], 1'b0} + n / 18) * 18 + n % 18;
        18: place = address[13:4] * 18 + n;
        9: place = address[13:4] * 18 + address[3] * 9 + n;
        default: begin
          offset = (address / width) * width + n;
          place = (offset / 16) * 18 + ((offset % 16) < 8 ? (offset % 16) : (offset % 16) + 1);
        end
      endcase
    end
  endfunction

  function [35:0] read_word;
    input integer width;
    input [13:0] address;
    integer n;
    begin
      read_word = 36'd0;
      for (n = 0; n < width; n = n + 1)
        read_word[n] = bits[place(width, address, n)];
    end
  endfunction

  wire selected_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire selected_b = {CSB2, CSB1, CSB0} == 3'b000;

  // byte enables: address bits 1:0 in the 18-bit shape, 3:0 in the 36-bit one
  wire [35:0] a_data = {dib, dia};
  wire [3:0] a_bytes = WIDE ? ada[3:0] : DATA_WIDTH_A == 18 ? {2'b00, ada[1:0]} : 4'b1111;
  wire [3:0] b_bytes = DATA_WIDTH_B == 18 ? {2'b00, adb[1:0]} : 4'b1111;
  integer a_bit, b_bit;
  reg [35:0] a_word, b_word;

  // port A: the write port of the 36-bit shape
  always @(posedge CLKA) begin
    if (CEA && selected_a) begin
      if (!WIDE) begin
        a_word = read_word(DATA_WIDTH_A, ada);
        if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
          doa <= a_word[17:0];
        else if (WRITEMODE_A == "WRITETHROUGH")
          doa <= dia;
      end
      if (WEA)
        for (a_bit = 0; a_bit < DATA_WIDTH_A; a_bit = a_bit + 1)
          if (DATA_WIDTH_A < 18 || a_bytes[a_bit / 9])
            bits[place(DATA_WIDTH_A, ada, a_bit)] <= a_data[a_bit];
    end
  end

  // port B: the read port of the 36-bit shape, which returns the low half on DOA
  always @(posedge CLKB) begin
    if (CEB && selected_b) begin
      b_word = read_word(DATA_WIDTH_B, adb);
      if (WIDE) begin
        doa <= b_word[17:0];
        dob <= b_word[35:18];
      end else begin
        if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
          dob <= b_word[17:0];
        else if (WRITEMODE_B == "WRITETHROUGH")
          dob <= dib;
        if (WEB)
          for (b_bit = 0; b_bit < DATA_WIDTH_B; b_bit = b_bit + 1)
            if (DATA_WIDTH_B < 18 || b_bytes[b_bit / 9])
              bits[place(DATA_WIDTH_B, adb, b_bit)] <= dib[b_bit];
      end
    end
  end

  always @(posedge RSTA) if (RSTA && RESETMODE == "ASYNC") doa <= 18'd0;
  always @(posedge RSTB) if (RSTB && RESETMODE == "ASYNC") dob <= 18'd0;

endmodule
