// Simulation model of the ECP5 PDPW16KD in 512 x 36 mode, as the link RAM uses it.
/* verilator lint_off UNUSEDPARAM */
module PDPW16KD #(
  parameter int    DATA_WIDTH_W        = 36,
  parameter int    DATA_WIDTH_R        = 36,
  parameter string REGMODE             = "NOREG",
  parameter string RESETMODE           = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string GSR                 = "ENABLED",
  parameter string CSDECODE_W          = "0b000",
  parameter string CSDECODE_R          = "0b000",
  parameter string CLKWMUX             = "CLKW",
  parameter string CLKRMUX             = "CLKR",
  parameter string INIT_DATA           = "STATIC",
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
  input  logic DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24,
  input  logic DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12,
  input  logic DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
  input  logic ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0,
  input  logic BE3, BE2, BE1, BE0,
  input  logic CEW, CLKW, CSW2, CSW1, CSW0,
  input  logic ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5,
  input  logic ADR4, ADR3, ADR2, ADR1, ADR0,
  input  logic CER, OCER, CLKR, CSR2, CSR1, CSR0, RST,
  output logic DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24,
  output logic DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12,
  output logic DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
);

  // Only the mode of the link RAM is modelled: 36-bit ports, chip selects
  // decoded as 0, synchronous reset of the output. ADR4 to ADR0 select
  // nothing in 36-bit mode.
  initial
    if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36 || CSDECODE_W != "0b000" || CSDECODE_R != "0b000" ||
        RESETMODE != "SYNC" || CLKWMUX != "CLKW" || CLKRMUX != "CLKR")
      $fatal(1, "%m: PDPW16KD mode not modelled");

  logic [35:0] data_in, latch, out;
  logic [8:0]  write_address, read_address;
  logic [3:0]  byte_enable;
  logic [35:0] memory [512];

  localparam logic [319:0] INITVAL [64] = '{
    INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
    INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
    INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
    INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
    INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
    INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
    INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
    INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F};

  // Each INITVAL holds sixteen 18-bit words in 20-bit slots, and a 36-bit
  // word takes two of them, the low half first.
  initial
    for (int word = 0; word < 512; word++)
      memory[word] = {INITVAL[word / 8][20 * (2 * (word % 8) + 1) +: 18],
                      INITVAL[word / 8][20 * (2 * (word % 8)) +: 18]};

  assign data_in = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24,
                    DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12,
                    DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
  assign write_address = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
  assign read_address  = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5};
  assign byte_enable   = {BE3, BE2, BE1, BE0};

  // WRITE PORT
  always_ff @(posedge CLKW)
    if (CEW && {CSW2, CSW1, CSW0} == 3'b000)
      for (int b = 0; b < 4; b++)
        if (byte_enable[b]) memory[write_address][9 * b +: 9] <= data_in[9 * b +: 9];

  // READ PORT
  always_ff @(posedge CLKR) begin
    if (RST)                                         latch <= '0;
    else if (CER && {CSR2, CSR1, CSR0} == 3'b000)    latch <= memory[read_address];
    if (RST)                                         out   <= '0;
    else if (OCER)                                   out   <= latch;
  end

  logic [35:0] data_out;
  assign data_out = REGMODE == "OUTREG" ? out : latch;
  assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24,
          DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12,
          DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} = data_out;

endmodule
