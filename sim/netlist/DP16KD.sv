// Block RAM model of the ECP5 DP16KD in the modes that the synthesized netlist uses.
`timescale 1ps/1ps
/* verilator lint_off UNUSEDPARAM */
module DP16KD #(
  parameter int    DATA_WIDTH_A        = 18,
  parameter int    DATA_WIDTH_B        = 18,
  parameter string REGMODE_A           = "NOREG",
  parameter string REGMODE_B           = "NOREG",
  parameter string RESETMODE           = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_A          = "0b000",
  parameter string CSDECODE_B          = "0b000",
  parameter string WRITEMODE_A         = "NORMAL",
  parameter string WRITEMODE_B         = "NORMAL",
  parameter string CLKAMUX             = "CLKA",
  parameter string CLKBMUX             = "CLKB",
  parameter string GSR                 = "ENABLED",
  parameter int    WID                 = 0,
  parameter string INIT_DATA           = "STATIC",
  parameter string DIA17MUX = "DIA17", DIA16MUX = "DIA16", DIA15MUX = "DIA15", DIA14MUX = "DIA14",
  parameter string DIA13MUX = "DIA13", DIA12MUX = "DIA12", DIA11MUX = "DIA11", DIA10MUX = "DIA10",
  parameter string DIA9MUX = "DIA9", DIA8MUX = "DIA8", DIA7MUX = "DIA7", DIA6MUX = "DIA6", DIA5MUX = "DIA5",
  parameter string DIA4MUX = "DIA4", DIA3MUX = "DIA3", DIA2MUX = "DIA2", DIA1MUX = "DIA1", DIA0MUX = "DIA0",
  parameter string ADA13MUX = "ADA13", ADA12MUX = "ADA12", ADA11MUX = "ADA11", ADA10MUX = "ADA10",
  parameter string ADA9MUX = "ADA9", ADA8MUX = "ADA8", ADA7MUX = "ADA7", ADA6MUX = "ADA6", ADA5MUX = "ADA5",
  parameter string ADA4MUX = "ADA4", ADA3MUX = "ADA3", ADA2MUX = "ADA2", ADA1MUX = "ADA1", ADA0MUX = "ADA0",
  parameter string CEAMUX = "CEA", OCEAMUX = "OCEA", WEAMUX = "WEA", RSTAMUX = "RSTA",
  parameter string CSA2MUX = "CSA2", CSA1MUX = "CSA1", CSA0MUX = "CSA0",
  parameter string DOA17MUX = "DOA17", DOA16MUX = "DOA16", DOA15MUX = "DOA15", DOA14MUX = "DOA14",
  parameter string DOA13MUX = "DOA13", DOA12MUX = "DOA12", DOA11MUX = "DOA11", DOA10MUX = "DOA10",
  parameter string DOA9MUX = "DOA9", DOA8MUX = "DOA8", DOA7MUX = "DOA7", DOA6MUX = "DOA6", DOA5MUX = "DOA5",
  parameter string DOA4MUX = "DOA4", DOA3MUX = "DOA3", DOA2MUX = "DOA2", DOA1MUX = "DOA1", DOA0MUX = "DOA0",
  parameter string DIB17MUX = "DIB17", DIB16MUX = "DIB16", DIB15MUX = "DIB15", DIB14MUX = "DIB14",
  parameter string DIB13MUX = "DIB13", DIB12MUX = "DIB12", DIB11MUX = "DIB11", DIB10MUX = "DIB10",
  parameter string DIB9MUX = "DIB9", DIB8MUX = "DIB8", DIB7MUX = "DIB7", DIB6MUX = "DIB6", DIB5MUX = "DIB5",
  parameter string DIB4MUX = "DIB4", DIB3MUX = "DIB3", DIB2MUX = "DIB2", DIB1MUX = "DIB1", DIB0MUX = "DIB0",
  parameter string ADB13MUX = "ADB13", ADB12MUX = "ADB12", ADB11MUX = "ADB11", ADB10MUX = "ADB10",
  parameter string ADB9MUX = "ADB9", ADB8MUX = "ADB8", ADB7MUX = "ADB7", ADB6MUX = "ADB6", ADB5MUX = "ADB5",
  parameter string ADB4MUX = "ADB4", ADB3MUX = "ADB3", ADB2MUX = "ADB2", ADB1MUX = "ADB1", ADB0MUX = "ADB0",
  parameter string CEBMUX = "CEB", OCEBMUX = "OCEB", WEBMUX = "WEB", RSTBMUX = "RSTB",
  parameter string CSB2MUX = "CSB2", CSB1MUX = "CSB1", CSB0MUX = "CSB0",
  parameter string DOB17MUX = "DOB17", DOB16MUX = "DOB16", DOB15MUX = "DOB15", DOB14MUX = "DOB14",
  parameter string DOB13MUX = "DOB13", DOB12MUX = "DOB12", DOB11MUX = "DOB11", DOB10MUX = "DOB10",
  parameter string DOB9MUX = "DOB9", DOB8MUX = "DOB8", DOB7MUX = "DOB7", DOB6MUX = "DOB6", DOB5MUX = "DOB5",
  parameter string DOB4MUX = "DOB4", DOB3MUX = "DOB3", DOB2MUX = "DOB2", DOB1MUX = "DOB1", DOB0MUX = "DOB0",
  parameter logic [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
  parameter logic [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
  parameter logic [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
  parameter logic [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
  parameter logic [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
  parameter logic [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
  parameter logic [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
  parameter logic [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
  parameter logic [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
  parameter logic [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
  parameter logic [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
  parameter logic [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
  parameter logic [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
  parameter logic [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
  parameter logic [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
  parameter logic [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
/* verilator lint_on UNUSEDPARAM */
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2,
  input  DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
  output DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2,
  input  DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
  output DOB1, DOB0
);

  // MODES
  // The array is held as 1,024 words of 18 bits. A port of 9 bits takes
  // the low or the high half of a word, and one of 1, 2 or 4 bits its share
  // of the 16 data bits [16:9] and [7:0], never the two ninth bits. This is
  // the layout that the Yosys memory mapping assumes for mixed widths, and
  // its initial values of the quotient table read back correctly through it.
  // In the 36-bit mode port A writes DIA (bits 17 to 0) and DIB (35 to 18)
  // with byte enables on ADA3 to ADA0, and port B reads onto DOA and DOB with
  // its own clock, enables and REGMODE_B, which is also how the readout RAM
  // reads the pins.
  localparam bit WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

  function automatic bit width_known(int width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  initial begin
    if (!width_known(DATA_WIDTH_A) || !width_known(DATA_WIDTH_B) ||
        (WIDE && (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36 || REGMODE_A != REGMODE_B)))
      $fatal(1, "%m: DP16KD widths %0d and %0d with REGMODE %s and %s are not modelled", DATA_WIDTH_A,
             DATA_WIDTH_B, REGMODE_A, REGMODE_B);
    if (!(RESETMODE == "SYNC" || RESETMODE == "ASYNC") || !(REGMODE_A == "NOREG" || REGMODE_A == "OUTREG") ||
        !(REGMODE_B == "NOREG" || REGMODE_B == "OUTREG") || !(CLKAMUX == "CLKA" || CLKAMUX == "INV") ||
        !(CLKBMUX == "CLKB" || CLKBMUX == "INV"))
      $fatal(1, "%m: DP16KD RESETMODE %s, REGMODE %s and %s or clock inversion %s and %s not modelled", RESETMODE,
             REGMODE_A, REGMODE_B, CLKAMUX, CLKBMUX);
    if (!(WRITEMODE_A == "NORMAL" || WRITEMODE_A == "WRITETHROUGH" || WRITEMODE_A == "READBEFOREWRITE") ||
        !(WRITEMODE_B == "NORMAL" || WRITEMODE_B == "WRITETHROUGH" || WRITEMODE_B == "READBEFOREWRITE"))
      $fatal(1, "%m: DP16KD WRITEMODE %s or %s is not known", WRITEMODE_A, WRITEMODE_B);
  end

  // CONTENT
  logic [17:0] memory [1024];

  localparam logic [319:0] INITVAL [64] = '{
    INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
    INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
    INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
    INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
    INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
    INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
    INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
    INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F};

  // Each INITVAL holds 16 words in 20-bit slots, word 0 in the lowest.
  initial
    for (int word = 0; word < 1024; word++)
      memory[word] = INITVAL[word / 16][20 * (word % 16) +: 18];

  // Position in the 18-bit word of data bit index of a narrow port
  function automatic int data_position(int index);
    return index < 8 ? index : index + 1;
  endfunction

  // The 36-bit word a is held in words 2a (bits 17 to 0) and 2a + 1
  function automatic int word_of_wide(logic [13:0] address);
    return 2 * int'(address[13:5]);
  endfunction

  function automatic logic [17:0] read_word(int width, logic [13:0] address, logic [17:0] word);
    logic [17:0] value;
    int          slot;
    value = '0;
    case (width)
      18: value = word;
      9:  value = address[3] ? {9'd0, word[17:9]} : {9'd0, word[8:0]};
      default: begin
        slot = int'(address[3:0]) / width;
        for (int index = 0; index < width; index++)
          value[index] = word[data_position(slot * width + index)];
      end
    endcase
    return value;
  endfunction

  // The word after a write, with the byte enables of the 18-bit mode on
  // address bits 1 and 0
  function automatic logic [17:0] write_word(int width, logic [13:0] address, logic [17:0] word,
                                             logic [17:0] data);
    int slot;
    case (width)
      18: begin
        if (address[0]) word[8:0] = data[8:0];
        if (address[1]) word[17:9] = data[17:9];
      end
      9:
        if (address[3]) word[17:9] = data[8:0];
        else word[8:0] = data[8:0];
      default: begin
        slot = int'(address[3:0]) / width;
        for (int index = 0; index < width; index++)
          word[data_position(slot * width + index)] = data[index];
      end
    endcase
    return word;
  endfunction

  function automatic logic [2:0] chip_select(string decode);
    logic [2:0] value;
    value = '0;
    if (decode.len() == 5)
      for (int index = 0; index < 3; index++) value[2 - index] = decode[2 + index] == "1";
    return value;
  endfunction

  // PORTS
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5,
                           DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5,
                           DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire        clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire        selected_a = {CSA2, CSA1, CSA0} == chip_select(CSDECODE_A);
  wire        selected_b = {CSB2, CSB1, CSB0} == chip_select(CSDECODE_B);
  wire        sync_reset_a = RESETMODE == "SYNC" && RSTA === 1'b1;
  wire        sync_reset_b = RESETMODE == "SYNC" && RSTB === 1'b1;
  wire        async_reset_a = RESETMODE == "ASYNC" && RSTA === 1'b1;
  wire        async_reset_b = RESETMODE == "ASYNC" && RSTB === 1'b1;

  logic [17:0] latch_a = '0, latch_b = '0, out_a = '0, out_b = '0;

  // A reset clears the output latch and register whatever the clock enable,
  // and leaves a write of the same edge in place. Writes are made as
  // non-blocking assignments, so a read of the same word from the other
  // port at the same edge sees the old word. The block leaves that case
  // undefined.
  if (WIDE) begin : g_wide
    always @(posedge clock_a)
      if (CEA && selected_a && WEA) begin
        if (address_a[0]) memory[word_of_wide(address_a)][8:0] <= data_in_a[8:0];
        if (address_a[1]) memory[word_of_wide(address_a)][17:9] <= data_in_a[17:9];
        if (address_a[2]) memory[word_of_wide(address_a) + 1][8:0] <= data_in_b[8:0];
        if (address_a[3]) memory[word_of_wide(address_a) + 1][17:9] <= data_in_b[17:9];
      end

    always @(posedge clock_b or posedge async_reset_b)
      if (async_reset_b || sync_reset_b) begin
        latch_a <= '0;
        latch_b <= '0;
        out_a <= '0;
        out_b <= '0;
      end else begin
        if (CEB && selected_b) begin
          latch_a <= memory[word_of_wide(address_b)];
          latch_b <= memory[word_of_wide(address_b) + 1];
        end
        if (OCEB) begin
          out_a <= latch_a;
          out_b <= latch_b;
        end
      end

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
            DOA1, DOA0} = REGMODE_B == "OUTREG" ? out_a : latch_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
            DOB1, DOB0} = REGMODE_B == "OUTREG" ? out_b : latch_b;
  end else begin : g_dual
    always @(posedge clock_a or posedge async_reset_a) begin
      logic [17:0] word;
      logic [17:0] written;
      word = memory[address_a[13:4]];
      written = write_word(DATA_WIDTH_A, address_a, word, data_in_a);
      if (!async_reset_a && CEA && selected_a && WEA) memory[address_a[13:4]] <= written;
      if (async_reset_a || sync_reset_a) begin
        latch_a <= '0;
        out_a <= '0;
      end else begin
        if (CEA && selected_a) begin
          if (!WEA || WRITEMODE_A == "READBEFOREWRITE") latch_a <= read_word(DATA_WIDTH_A, address_a, word);
          else if (WRITEMODE_A == "WRITETHROUGH") latch_a <= read_word(DATA_WIDTH_A, address_a, written);
        end
        if (OCEA) out_a <= latch_a;
      end
    end

    always @(posedge clock_b or posedge async_reset_b) begin
      logic [17:0] word;
      logic [17:0] written;
      word = memory[address_b[13:4]];
      written = write_word(DATA_WIDTH_B, address_b, word, data_in_b);
      if (!async_reset_b && CEB && selected_b && WEB) memory[address_b[13:4]] <= written;
      if (async_reset_b || sync_reset_b) begin
        latch_b <= '0;
        out_b <= '0;
      end else begin
        if (CEB && selected_b) begin
          if (!WEB || WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_word(DATA_WIDTH_B, address_b, word);
          else if (WRITEMODE_B == "WRITETHROUGH") latch_b <= read_word(DATA_WIDTH_B, address_b, written);
        end
        if (OCEB) out_b <= latch_b;
      end
    end

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
            DOA1, DOA0} = REGMODE_A == "OUTREG" ? out_a : latch_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
            DOB1, DOB0} = REGMODE_B == "OUTREG" ? out_b : latch_b;
  end

endmodule
