// Names the latency buffer slot of the event that an L1A selects.
module readout_l1a (
  input  logic        clk,
  input  logic        rst,

  input  logic        l1a,
  input  logic [11:0] bx,
  input  logic [15:0] orbit,
  input  logic        orbit_wrap,     // bx wrapped in this cycle, not yet in orbit
  input  logic [9:0]  l1a_latency,
  input  logic        any_event,
  input  logic [11:0] newest_event,
  input  logic [4:0]  newest_slot,

  output logic        result_valid,
  output logic        result_found,   // an event of this board that can be in the buffer
  output logic        result_missed,  // an event of this board that is not
  output logic [11:0] result_event,
  output logic [15:0] result_orbit,
  output logic [4:0]  result_slot
);

  localparam int ORBIT       = 3564;
  localparam int TMUX_PERIOD = 26;
  localparam int AHEAD       = 8;      // events ahead of the newest that still divide cleanly
  localparam int SLOTS       = 32;
  localparam int STAGES      = 8;      // after the distance, as the match latency needs

  // CROSSING OF THE EVENT
  logic        named_valid, named_any;
  logic [11:0] named_event, named_newest;
  logic [15:0] named_orbit;
  logic [4:0]  named_slot;

  // The orbit moves by one at most, up with a wrap and down when the named
  // crossing lies in the orbit before, so one adder takes both.
  logic [12:0] back_bx;
  logic        behind;

  assign back_bx = {1'b0, bx} - 13'(l1a_latency);
  assign behind  = back_bx[12];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      named_valid  <= 1'b0;
      named_any    <= 1'b0;
      named_event  <= '0;
      named_newest <= '0;
      named_orbit  <= '0;
      named_slot   <= '0;
    end else begin
      named_valid <= l1a;
      if (l1a) begin
        named_event  <= back_bx[11:0] + (behind ? 12'(ORBIT) : 12'd0);
        named_orbit  <= orbit + {{15{behind && !orbit_wrap}}, behind ^ orbit_wrap};
        named_any    <= any_event;
        named_newest <= newest_event;
        named_slot   <= newest_slot;
      end
    end
  end

  // DISTANCE FROM THE NEWEST EVENT
  // distance = newest + 8 events - named, modulo the orbit. An event of this
  // board gives a multiple of 26, and the quotient says where it is. The
  // difference is taken here without the reduction modulo the orbit, which
  // the table below applies to each entry.
  logic [12:0] distance_raw;

  assign distance_raw = {1'b0, named_newest} + 13'(AHEAD * TMUX_PERIOD) - {1'b0, named_event};

  // QUOTIENT TABLE
  // The quotient by 26 and the remainder check come from a table in two
  // blocks, indexed by the difference without its lowest bit. The orbit and
  // the period are even, so an odd difference has the quotient of the even
  // one below it and is never on the schedule. The table is read in the
  // first stage, and the other stages only delay the result to keep the
  // latency of the match.
  function automatic logic [6:0] quotient_entry(input int index);
    logic [12:0] raw;
    int          distance, quotient;
    raw = 13'(2 * index);
    if (raw[12])
      distance = int'(12'(raw + 13'(ORBIT)));
    else if (raw >= 13'(ORBIT))
      distance = int'(12'(raw - 13'(ORBIT)));
    else
      distance = int'(raw);
    quotient = distance / TMUX_PERIOD;
    return {distance % TMUX_PERIOD == 0,
            quotient >= AHEAD && quotient < AHEAD + SLOTS,
            5'(quotient - AHEAD)};
  endfunction

  logic [6:0] quotient_table [4096];   // on schedule, in buffer, events back

  // Two loops, because the Yosys front end unrolls at most 4000 steps.
  initial begin
    for (int i = 0; i < 2048; i++)
      quotient_table[i] = quotient_entry(i);
    for (int i = 2048; i < 4096; i++)
      quotient_table[i] = quotient_entry(i);
  end

  logic [6:0] table_entry;

  always_ff @(posedge clk)
    table_entry <= quotient_table[distance_raw[12:1]];

  logic [STAGES:0]       stage_valid, stage_any, stage_odd;
  logic [STAGES:0][11:0] stage_event;
  logic [STAGES:0][15:0] stage_orbit;
  logic [STAGES:0][4:0]  stage_slot;
  logic [STAGES:1][6:0]  stage_entry;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage_valid <= '0;
      stage_any   <= '0;
      stage_odd   <= '0;
      stage_event <= '0;
      stage_orbit <= '0;
      stage_slot  <= '0;
      stage_entry <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:0], named_valid};
      stage_any   <= {stage_any[STAGES-1:0], named_any};
      stage_odd   <= {stage_odd[STAGES-1:0], distance_raw[0]};
      stage_event <= {stage_event[STAGES-1:0], named_event};
      stage_orbit <= {stage_orbit[STAGES-1:0], named_orbit};
      stage_slot  <= {stage_slot[STAGES-1:0], named_slot};
      stage_entry <= {stage_entry[STAGES-1:1], table_entry};
    end
  end

  // CLASSIFICATION
  // Quotients below 8 are events not yet released, 8 is the newest event and
  // 39 the oldest one the buffer can hold. Before the first event every L1A
  // counts as missed, because no crossing can be told apart.
  logic on_schedule, in_buffer;
  logic [4:0] back;              // events back from the newest

  assign on_schedule = stage_entry[STAGES][6] && !stage_odd[STAGES];
  assign in_buffer   = stage_entry[STAGES][5];
  assign back        = stage_entry[STAGES][4:0];

  assign result_valid  = stage_valid[STAGES];
  assign result_found  = stage_any[STAGES] && on_schedule && in_buffer;
  assign result_missed = !stage_any[STAGES] || (on_schedule && !in_buffer);
  assign result_event  = stage_event[STAGES];
  assign result_orbit  = stage_orbit[STAGES];
  assign result_slot   = stage_slot[STAGES] - back;

endmodule
