// DELAYF tap control of one lane: one tap per two cycles, or a load to tap 0.
module link_delay_control (
  input  logic       clk,
  input  logic       rst,
  input  logic [6:0] target,
  input  logic       load,           // return to tap 0 at once
  output logic       idle,
  output logic       delay_move,
  output logic       delay_direction,
  output logic       delay_load_n
);

  // The tap changes on the falling edge of MOVE, and DIRECTION is set one
  // cycle before the pulse and held through it (1 = less delay). Tap 0 is
  // only ever reached by LOADN, one cycle after a target of 0 is seen, and
  // tap 127 never, because a move into either end sets CFLAG and blocks the
  // next move.
  logic [6:0] tap;
  logic [7:0] difference;
  logic       reached, want_down, target_zero, zero_load, loading, free;

  assign difference  = {1'b0, target} - {1'b0, tap};
  assign want_down   = difference[7];
  assign reached     = difference == 8'd0;
  assign target_zero = target == 7'd0;
  assign loading     = load || zero_load;
  assign free        = !loading && !delay_move && !reached && !target_zero;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      zero_load       <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
      delay_load_n    <= 1'b0;
    end else begin
      zero_load    <= target_zero && !reached && !delay_move && !zero_load;
      delay_load_n <= !loading;
      delay_move   <= free && delay_direction == want_down;
      if (free) delay_direction <= want_down;
    end

  // The tap takes the link reset at the clock edge, like its load, so that
  // both use the set/reset input of the flip-flop. The link reset lasts
  // several side cycles.
  always_ff @(posedge clk)
    if (rst || loading)  tap <= '0;
    else if (delay_move) tap <= tap + {{6{delay_direction}}, 1'b1};

  assign idle = reached && !delay_move && delay_load_n;

endmodule
