// Reads one side's A/B hold registers into the processing clock.
module handoff_in (
  input  logic              clk,
  input  logic              rst,
  input  logic [15:0][17:0] hold_a,
  input  logic [15:0][17:0] hold_b,
  input  logic              hold_parity,
  input  logic              tick_aligned,
  input  logic              bx_phase,
  output logic [15:0][17:0] lane_word,
  output logic              lane_strobe,
  output logic              parity_chosen
);

  logic [1:0] aligned_sync;
  logic [1:0] parity_sync;
  logic [1:0] settle;        // crossings since tick_aligned was seen
  logic       chosen;
  logic       read_b;        // register for the next read
  logic       word_chosen;   // lane_word came from a chosen read

  // SYNCHRONIZERS
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      aligned_sync <= 2'b00;
      parity_sync  <= 2'b00;
    end else begin
      aligned_sync <= {aligned_sync[0], tick_aligned};
      parity_sync  <= {parity_sync[0], hold_parity};
    end
  end

  // READ CHOICE
  // In phase 0, parity_sync[1] holds hold_parity as sampled one cycle before
  // the edge that began the phase, so the register it names was written 12.5
  // to 37.4 ns before that edge. Reads keep that alternation, the other
  // register at the next read edge, so every read falls 12.5 to 37.4 ns after
  // its write and inside the 49.9 ns that a register stays still. A metastable
  // sample on a write edge selects one end of that range, and both are safe.
  // The choice is stored because the clock phase stays fixed until the side
  // realigns, which drops tick_aligned. The hold register nets are not timed,
  // so their routed delay is held to 4 ns by a separate check on the placed
  // design.
  logic read_b_next;

  always_comb begin
    read_b_next = read_b;
    if (aligned_sync[1] && !bx_phase && settle == 2'd3 && !chosen)
      read_b_next = ~parity_sync[1];
    else if (aligned_sync[1] && bx_phase && chosen)
      read_b_next = ~read_b;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      settle <= 2'd0;
      chosen <= 1'b0;
      read_b <= 1'b0;
    end else begin
      read_b <= read_b_next;
      if (!aligned_sync[1]) begin
        settle <= 2'd0;
        chosen <= 1'b0;
      end else if (!bx_phase) begin
        if (settle != 2'd3)
          settle <= settle + 2'd1;
        else
          chosen <= 1'b1;
      end
    end
  end

  // CAPTURE ENABLES
  // One register per group of lanes and per hold register, so that no enable
  // net crosses the device. They are set in phase 0 for the capture at the
  // end of phase 1, and keep stops synthesis from merging them again.
  localparam int GROUP_LANES = 4;
  localparam int GROUPS      = 16 / GROUP_LANES;

  logic [GROUPS-1:0] enable_a;
  logic [GROUPS-1:0] enable_b;

  for (genvar group = 0; group < GROUPS; group++) begin : g_enable
    logic take_a;
    logic take_b;

    (* keep *) always_ff @(posedge clk) begin
      take_a <= !bx_phase && !read_b_next;
      take_b <= !bx_phase && read_b_next;
    end

    assign enable_a[group] = take_a;
    assign enable_b[group] = take_b;
  end

  // READ
  // Each hold register is captured straight into its own register, with no
  // logic on the crossing net, so the routed-delay check sees every arc.
  logic [15:0][17:0] capture_a, capture_b;

  always_ff @(posedge clk)
    for (int lane = 0; lane < 16; lane++) begin
      if (enable_a[lane / GROUP_LANES])
        capture_a[lane] <= hold_a[lane];
      if (enable_b[lane / GROUP_LANES])
        capture_b[lane] <= hold_b[lane];
    end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lane_strobe   <= 1'b0;
      parity_chosen <= 1'b0;
      word_chosen   <= 1'b0;
    end else begin
      lane_strobe <= bx_phase;
      if (bx_phase) begin
        word_chosen   <= chosen;
        parity_chosen <= chosen & read_b;
      end
    end
  end

  always_comb begin
    if (!word_chosen)
      lane_word = '0;
    else if (parity_chosen)
      lane_word = capture_b;
    else
      lane_word = capture_a;
  end

`ifndef SYNTHESIS
  // A register read at the start of phase 0 must not be the last one written
  // when that phase ends, or it was written in the crossing of its read.
  always @(posedge clk) begin
    if (!bx_phase && word_chosen && aligned_sync[1])
      assert (hold_parity != parity_chosen)
        else $error("handoff_in: hold register %s read in the crossing of its write",
                    parity_chosen ? "B" : "A");
  end
`endif

endmodule
