// Crossing counter of the processing domain, numbered by BC0 or, on the crystal, by the lanes' arrivals.
module bx_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        bc0,
  input  logic [11:0] bc0_bx,
  input  logic        crystal,       // crystal mode, BC0 is ignored
  input  logic        number,        // crystal numbering from deskew, phase 0
  input  logic [11:0] number_bx,     // number of the crossing in progress
  input  logic        move_safe,     // a pending move by one crossing may be taken
  output logic [11:0] bx,
  output logic        bx_phase,
  output logic        bx_marker,
  output logic        bx_strobe,
  output logic        bc0_error,
  output logic        bx_jump,       // the count was moved by a BC0 or a crystal renumbering
  output logic        shift_ahead,   // the count runs one ahead of the output frames
  output logic        shift_behind   // the count runs one behind them
);

  localparam int ORBIT = 3564;

  logic        bc0_last;
  logic        aligned;   // a BC0 has been seen since reset
  logic [11:0] bx_next;
  logic [11:0] bx_ahead, bx_behind;
  logic        phase_next;
  logic        bc0_rise;
  logic [11:0] bc0_number;   // what the counter must hold after a BC0 edge
  logic        renumber;
  logic [11:0] new_number;

  // FREE-RUNNING COUNT
  always_comb begin
    phase_next = ~bx_phase;
    if (bx_phase)
      bx_next = (bx == 12'(ORBIT - 1)) ? 12'd0 : bx + 12'd1;
    else
      bx_next = bx;
  end

  // numberings and moves come in phase 0, where bx_next is bx
  assign bx_ahead  = (bx == 12'(ORBIT - 1)) ? 12'd0 : bx + 12'd1;
  assign bx_behind = (bx == 12'd0) ? 12'(ORBIT - 1) : bx - 12'd1;

  assign bc0_rise = bc0 & ~bc0_last & ~crystal;

  // BC0 NUMBERING
  // The crossing that starts after BC0 is seen gets bc0_bx. When BC0 is seen
  // in phase 0, the crossing in progress takes the number before it.
  always_comb begin
    if (bx_phase)
      bc0_number = bc0_bx;
    else
      bc0_number = (bc0_bx == 12'd0) ? 12'(ORBIT - 1) : bc0_bx - 12'd1;
  end

  // CRYSTAL NUMBERING
  // On the crystal the deskew numbering stands in for BC0. A numbering one
  // crossing off the count is a slip of the lanes against the crystal. It
  // waits for move_safe and then moves the count without a restart, and the
  // output frames keep the old count for 26 more crossings, until the frame
  // of the last event released before the move has started.
  logic        crystal_move, move_pending, move_ahead;
  logic [12:0] number_diff;     // number_bx - bx
  logic        number_same, number_ahead, number_behind;
  logic [4:0] shift_time;
  logic       shift_sign;

  assign number_diff   = {1'b0, number_bx} - {1'b0, bx};
  assign number_same   = number_diff == 13'd0;
  assign number_ahead  = number_diff == 13'd1 || number_diff == 13'(8192 - (ORBIT - 1));
  assign number_behind = number_diff == 13'h1FFF || number_diff == 13'(ORBIT - 1);

  assign crystal_move = crystal && number && !bx_phase && (number_ahead || number_behind);
  assign renumber     = bc0_rise || (crystal && number && !bx_phase && !number_same && !crystal_move);
  assign new_number   = bc0_rise ? bc0_number : number_bx;

  // ALIGNMENT
  // The phase is never moved. It starts with the reset, which clock_gen
  // releases on a reference edge, so a BC0 only numbers the crossings and a
  // late first BC0 leaves the side ticks and the handoff choices in place.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bc0_last     <= 1'b0;
      aligned      <= 1'b0;
      bx           <= 12'd0;
      bx_phase     <= 1'b0;
      bx_marker    <= 1'b1;
      bx_strobe    <= 1'b1;
      bc0_error    <= 1'b0;
      bx_jump      <= 1'b0;
      move_pending <= 1'b0;
      move_ahead   <= 1'b0;
      shift_time   <= 5'd0;
      shift_sign   <= 1'b0;
    end else begin
      bc0_last  <= bc0;
      bc0_error <= 1'b0;
      bx_jump   <= 1'b0;
      bx        <= bx_next;
      bx_phase  <= phase_next;
      bx_marker <= ~phase_next;
      bx_strobe <= ~phase_next;
      if (bx_phase && shift_time != 5'd0)
        shift_time <= shift_time - 5'd1;

      if (renumber) begin
        bx           <= new_number;
        move_pending <= 1'b0;
        if (bc0_rise)
          aligned <= 1'b1;
        if (bx_next != new_number) begin
          bx_jump <= 1'b1;
          if (aligned && bc0_rise)
            bc0_error <= 1'b1;
        end
      end else if (crystal && number && !bx_phase) begin
        move_pending <= crystal_move;
        move_ahead   <= number_ahead;
      end else if (move_safe && move_pending && !bx_phase) begin
        bx           <= move_ahead ? bx_ahead : bx_behind;
        move_pending <= 1'b0;
        shift_time   <= 5'd26;
        shift_sign   <= move_ahead;
      end

      if (!crystal)
        move_pending <= 1'b0;
    end
  end

  assign shift_ahead  = shift_time != 5'd0 && shift_sign;
  assign shift_behind = shift_time != 5'd0 && !shift_sign;

endmodule
