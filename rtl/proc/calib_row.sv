// Gain calibration of one released ring and its pileup density.
module calib_row (
  input  logic              clk,
  input  logic              load,                  // ring_strobe
  input  logic [4:0]        ring_index,
  input  logic [31:0][11:0] ring_tower,
  input  logic              gain_we,
  input  logic [9:0]        gain_addr,
  input  logic [8:0]        gain_data,
  input  logic [7:0][11:0]  pu_tower_cap,          // one copy per four positions
  output logic [31:0][11:0] cal,                   // calibrated towers, two cycles after load
  output logic [31:0]       cal_sat,               // tower is 4095
  output logic [31:0][12:0] pair,                  // C(p) + C(p+1)
  output logic [31:0][12:0] pair_rot,              // pair(p+1) on even rings
  output logic [11:0]       density                // P of the ring, three cycles after load
);

  localparam logic [11:0] TOWER_MAX = 12'hFFF;
  localparam int          SUM_WIDTH = 17;          // 32 x 4095 fits

  // The operand registers hold for the crossing. Every later register is
  // read only in the cycle after it is written, so none has an enable.
  logic [31:0][11:0]          operand_a_q;
  logic [31:0][8:0]           operand_b_q;
  logic [31:0]                tower_sat_q;         // tower is 4095
  logic [31:0][11:0]          cal_q;
  logic [31:0][11:0]          capped;
  logic [9:0][SUM_WIDTH-1:0]  partial_q;
  logic [7:0]                 even_q;              // ring is even, one copy per four positions
  logic                       even_load;

  // CONTROL
  always_ff @(posedge clk)
    even_load <= !ring_index[0];

  for (genvar g = 0; g < 8; g++) begin : g_even
    (* keep *)
    always_ff @(posedge clk)
      even_q[g] <= even_load;
  end

  for (genvar p = 0; p < 32; p++) begin : g_tower
    localparam int NEXT  = (p + 1) % 32;
    localparam int GROUP = p / 4;

    // GAIN TABLE
    // One LUT RAM per phi column, addressed by ring. A write lands at the end
    // of its cycle and the read is registered at the strobe, so a ring uses
    // every write made before its strobe cycle.
    logic [8:0] gain_ram [32];

    initial
      for (int r = 0; r < 32; r++) gain_ram[r] = 9'd256;

    always_ff @(posedge clk)
      if (gain_we && gain_addr[4:0] == 5'(p)) gain_ram[gain_addr[9:5]] <= gain_data;

    // MULTIPLIER
    // The operand registers have no other load, so that the placer can put
    // them next to the multiplier in its DSP row.
    always_ff @(posedge clk)
      if (load) begin
        operand_a_q[p] <= ring_tower[p];
        operand_b_q[p] <= gain_ram[ring_index];
        tower_sat_q[p] <= ring_tower[p] == TOWER_MAX;
      end

    // SATURATION
    // Saturating to 4095 is a synchronous set of the calibrated register, so
    // it is done at the multiplier output and the row logic starts from a
    // register that the placer can put next to the positions.
    logic [12:0] scaled;                           // product >> 8

    assign scaled = 13'((21'(operand_a_q[p]) * 21'(operand_b_q[p])) >> 8);

    always_ff @(posedge clk)
      cal_q[p] <= scaled[12] || tower_sat_q[p] ? TOWER_MAX : scaled[11:0];

    assign cal[p]     = cal_q[p];
    assign cal_sat[p] = &cal_q[p];
    assign capped[p]  = cal_q[p] > pu_tower_cap[GROUP] ? pu_tower_cap[GROUP] : cal_q[p];

    // NEIGHBOUR PAIRS
    assign pair[p]     = 13'(cal[p]) + 13'(cal[NEXT]);
    assign pair_rot[p] = even_q[GROUP] ? pair[NEXT] : pair[p];
  end

  // PILEUP DENSITY
  // The 32 capped towers are reduced to ten words by three levels of
  // carry-save adders before the register, and to two words by five more
  // after it, so that a single carry chain ends the sum. A ten-word sum left
  // to the synthesis tool took six LUT levels. Every word is non-negative and
  // their total is below 2^17, so no word overflows.
  function automatic logic [SUM_WIDTH-1:0] csa_sum(logic [SUM_WIDTH-1:0] a, b, c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [SUM_WIDTH-1:0] csa_carry(logic [SUM_WIDTH-1:0] a, b, c);
    return SUM_WIDTH'((a & b | a & c | b & c) << 1);
  endfunction

  logic [31:0][SUM_WIDTH-1:0] level0;
  logic [21:0][SUM_WIDTH-1:0] level1;
  logic [14:0][SUM_WIDTH-1:0] level2;
  logic [9:0][SUM_WIDTH-1:0]  level3;

  for (genvar i = 0; i < 32; i++) begin : g_level0
    assign level0[i] = SUM_WIDTH'(capped[i]);
  end

  for (genvar i = 0; i < 10; i++) begin : g_level1
    assign level1[2 * i]     = csa_sum(level0[3 * i], level0[3 * i + 1], level0[3 * i + 2]);
    assign level1[2 * i + 1] = csa_carry(level0[3 * i], level0[3 * i + 1], level0[3 * i + 2]);
  end

  assign level1[21:20] = level0[31:30];

  for (genvar i = 0; i < 7; i++) begin : g_level2
    assign level2[2 * i]     = csa_sum(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    assign level2[2 * i + 1] = csa_carry(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
  end

  assign level2[14] = level1[21];

  for (genvar i = 0; i < 5; i++) begin : g_level3
    assign level3[2 * i]     = csa_sum(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
    assign level3[2 * i + 1] = csa_carry(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
  end

  always_ff @(posedge clk)
    partial_q <= level3;

  logic [6:0][SUM_WIDTH-1:0] level4;
  logic [4:0][SUM_WIDTH-1:0] level5;
  logic [3:0][SUM_WIDTH-1:0] level6;
  logic [2:0][SUM_WIDTH-1:0] level7;
  logic [1:0][SUM_WIDTH-1:0] level8;

  for (genvar i = 0; i < 3; i++) begin : g_level4
    assign level4[2 * i]     = csa_sum(partial_q[3 * i], partial_q[3 * i + 1], partial_q[3 * i + 2]);
    assign level4[2 * i + 1] = csa_carry(partial_q[3 * i], partial_q[3 * i + 1], partial_q[3 * i + 2]);
  end

  assign level4[6] = partial_q[9];

  for (genvar i = 0; i < 2; i++) begin : g_level5
    assign level5[2 * i]     = csa_sum(level4[3 * i], level4[3 * i + 1], level4[3 * i + 2]);
    assign level5[2 * i + 1] = csa_carry(level4[3 * i], level4[3 * i + 1], level4[3 * i + 2]);
  end

  assign level5[4] = level4[6];

  assign level6[0]   = csa_sum(level5[0], level5[1], level5[2]);
  assign level6[1]   = csa_carry(level5[0], level5[1], level5[2]);
  assign level6[3:2] = level5[4:3];

  assign level7[0] = csa_sum(level6[0], level6[1], level6[2]);
  assign level7[1] = csa_carry(level6[0], level6[1], level6[2]);
  assign level7[2] = level6[3];

  assign level8[0] = csa_sum(level7[0], level7[1], level7[2]);
  assign level8[1] = csa_carry(level7[0], level7[1], level7[2]);

  assign density = 12'((level8[0] + level8[1]) >> 5);

endmodule
