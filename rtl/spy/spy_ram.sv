// True dual-port block RAM of 1024 x 18, one DP16KD, both ports on one clock.
module spy_ram (
  input  logic        clk,

  input  logic [9:0]  address_a,
  input  logic        write_a,
  input  logic [17:0] write_data_a,
  output logic [17:0] read_data_a,     // word at address_a one cycle earlier, held over a write

  input  logic [9:0]  address_b,
  input  logic        write_b,
  input  logic [17:0] write_data_b,
  input  logic        clear_b,         // read_data_b is zero from the next cycle
  output logic [17:0] read_data_b
);

`ifdef SYNTHESIS
  // Instantiated because Yosys maps this two-port pattern to fabric. In the
  // 18-bit mode address bits 1 and 0 are the byte enables.
  DP16KD #(
    .DATA_WIDTH_A        (18),
    .DATA_WIDTH_B        (18),
    .REGMODE_A           ("NOREG"),
    .REGMODE_B           ("NOREG"),
    .WRITEMODE_A         ("NORMAL"),
    .WRITEMODE_B         ("NORMAL"),
    .RESETMODE           ("SYNC"),
    .ASYNC_RESET_RELEASE ("SYNC"),
    .GSR                 ("DISABLED")
  ) u_block (
    .CLKA (clk), .CEA (1'b1), .OCEA (1'b1), .RSTA (1'b0), .WEA (write_a),
    .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
    .ADA13 (address_a[9]), .ADA12 (address_a[8]), .ADA11 (address_a[7]), .ADA10 (address_a[6]), .ADA9 (address_a[5]),
    .ADA8 (address_a[4]), .ADA7 (address_a[3]), .ADA6 (address_a[2]), .ADA5 (address_a[1]), .ADA4 (address_a[0]),
    .ADA3 (1'b0), .ADA2 (1'b0), .ADA1 (1'b1), .ADA0 (1'b1),
    .DIA17 (write_data_a[17]), .DIA16 (write_data_a[16]), .DIA15 (write_data_a[15]), .DIA14 (write_data_a[14]), .DIA13 (write_data_a[13]), .DIA12 (write_data_a[12]),
    .DIA11 (write_data_a[11]), .DIA10 (write_data_a[10]), .DIA9 (write_data_a[9]), .DIA8 (write_data_a[8]), .DIA7 (write_data_a[7]), .DIA6 (write_data_a[6]),
    .DIA5 (write_data_a[5]), .DIA4 (write_data_a[4]), .DIA3 (write_data_a[3]), .DIA2 (write_data_a[2]), .DIA1 (write_data_a[1]), .DIA0 (write_data_a[0]),
    .DOA17 (read_data_a[17]), .DOA16 (read_data_a[16]), .DOA15 (read_data_a[15]), .DOA14 (read_data_a[14]), .DOA13 (read_data_a[13]), .DOA12 (read_data_a[12]),
    .DOA11 (read_data_a[11]), .DOA10 (read_data_a[10]), .DOA9 (read_data_a[9]), .DOA8 (read_data_a[8]), .DOA7 (read_data_a[7]), .DOA6 (read_data_a[6]),
    .DOA5 (read_data_a[5]), .DOA4 (read_data_a[4]), .DOA3 (read_data_a[3]), .DOA2 (read_data_a[2]), .DOA1 (read_data_a[1]), .DOA0 (read_data_a[0]),
    .CLKB (clk), .CEB (1'b1), .OCEB (1'b1), .RSTB (clear_b), .WEB (write_b),
    .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
    .ADB13 (address_b[9]), .ADB12 (address_b[8]), .ADB11 (address_b[7]), .ADB10 (address_b[6]), .ADB9 (address_b[5]),
    .ADB8 (address_b[4]), .ADB7 (address_b[3]), .ADB6 (address_b[2]), .ADB5 (address_b[1]), .ADB4 (address_b[0]),
    .ADB3 (1'b0), .ADB2 (1'b0), .ADB1 (1'b1), .ADB0 (1'b1),
    .DIB17 (write_data_b[17]), .DIB16 (write_data_b[16]), .DIB15 (write_data_b[15]), .DIB14 (write_data_b[14]), .DIB13 (write_data_b[13]), .DIB12 (write_data_b[12]),
    .DIB11 (write_data_b[11]), .DIB10 (write_data_b[10]), .DIB9 (write_data_b[9]), .DIB8 (write_data_b[8]), .DIB7 (write_data_b[7]), .DIB6 (write_data_b[6]),
    .DIB5 (write_data_b[5]), .DIB4 (write_data_b[4]), .DIB3 (write_data_b[3]), .DIB2 (write_data_b[2]), .DIB1 (write_data_b[1]), .DIB0 (write_data_b[0]),
    .DOB17 (read_data_b[17]), .DOB16 (read_data_b[16]), .DOB15 (read_data_b[15]), .DOB14 (read_data_b[14]), .DOB13 (read_data_b[13]), .DOB12 (read_data_b[12]),
    .DOB11 (read_data_b[11]), .DOB10 (read_data_b[10]), .DOB9 (read_data_b[9]), .DOB8 (read_data_b[8]), .DOB7 (read_data_b[7]), .DOB6 (read_data_b[6]),
    .DOB5 (read_data_b[5]), .DOB4 (read_data_b[4]), .DOB3 (read_data_b[3]), .DOB2 (read_data_b[2]), .DOB1 (read_data_b[1]), .DOB0 (read_data_b[0])
  );
`else
  // SIMULATION EQUIVALENT
  // When both ports meet on one address the other port reads an undefined
  // value, which the unit never relies on.
  logic [17:0] memory [1024];

  always_ff @(posedge clk) begin
    if (write_a)
      memory[address_a] <= write_data_a;
    else
      read_data_a <= memory[address_a];
  end

  // The clear blocks a write in the same cycle, as the block's own reset does.
  always_ff @(posedge clk) begin
    if (clear_b)
      read_data_b <= '0;
    else if (write_b)
      memory[address_b] <= write_data_b;
    else
      read_data_b <= memory[address_b];
  end
`endif

endmodule
