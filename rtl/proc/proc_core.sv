// Processing clock units between the input and output handoffs.
module proc_core (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_count,

  // timing system
  input  logic              bc0,
  input  logic              crystal_flag,       // events to be marked
  input  logic              crystal_source,     // crystal selected, BC0 ignored

  // left and right input hold registers
  input  logic [15:0][17:0] hold_a_l,
  input  logic [15:0][17:0] hold_b_l,
  input  logic              hold_parity_l,
  input  logic              tick_aligned_l,
  input  logic [15:0][17:0] hold_a_r,
  input  logic [15:0][17:0] hold_b_r,
  input  logic              hold_parity_r,
  input  logic              tick_aligned_r,

  // output hold registers
  output logic [47:0]       out_hold_a,
  output logic [47:0]       out_hold_b,
  output logic              out_parity,

  // configuration from the processing region
  input  logic [11:0]       latency,
  input  logic [11:0]       seed_threshold,
  input  logic [11:0]       pu_tower_cap,
  input  logic [7:0]        iso_wp1_fraction,
  input  logic [7:0]        iso_wp2_fraction,
  input  logic [11:0]       bc0_bx,
  input  logic              gain_we,
  input  logic [9:0]        gain_addr,
  input  logic [8:0]        gain_data,

  // spy and playback region, through its bridge
  input  logic              spy_bus_valid,
  input  logic              spy_bus_write,
  input  logic [31:0]       spy_bus_address,
  input  logic [31:0]       spy_bus_write_data,
  output logic              spy_bus_ready,
  output logic              spy_bus_error,
  output logic [31:0]       spy_bus_read_data,

  // readout taps
  output logic              ring_strobe,
  output logic              ring_valid,
  output logic [4:0]        ring_index,
  output logic [11:0]       ring_event,
  output logic [31:0][11:0] ring_tower,
  output logic              event_flags_valid,
  output logic [11:0]       event_flags_bx,
  output logic [31:0]       event_mismatch_mask,
  output logic              list_strobe,
  output logic [11:0]       list_event,
  output logic [11:0][31:0] list_cand,
  output logic [11:0]       list_flags,
  output logic [31:0]       list_crc_mask,
  output logic [31:0]       list_missing_mask,

  // WINDOW_ERRORS of the lane registers
  input  logic [3:0]        window_sel_l,       // counter_sel of the left side, sclk_l
  input  logic [3:0]        window_sel_r,
  input  logic              window_clear_l,     // toggles on a counter clear, sclk_l
  input  logic              window_clear_r,
  output logic [15:0]       window_value_l,     // taken on a change of window_toggle_l
  output logic [15:0]       window_value_r,
  output logic              window_toggle_l,
  output logic              window_toggle_r,

  output logic [11:0]       bx,
  output logic              schedule_running,
  output logic              late_error,
  output logic              bc0_error
);

  // CROSSING COUNTER
  logic        bx_phase, bx_strobe, bx_jump;
  logic        number, move_safe, desync;
  logic [11:0] number_bx;
  logic        shift_ahead, shift_behind;

  // The sides take their crossing from clock_gen, so bx_marker is not used.
  /* verilator lint_off PINCONNECTEMPTY */
  bx_counter u_bx_counter (
    .clk, .rst (rst_count),
    .bc0, .bc0_bx, .crystal (crystal_source), .number, .number_bx, .move_safe,
    .bx, .bx_phase, .bx_marker (), .bx_strobe, .bc0_error, .bx_jump,
    .shift_ahead, .shift_behind
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // PIPELINE RESTART
  // A renumbering that moves the counter (the first BC0 after a relock, one
  // that disagrees, or on the crystal a numbering more than a crossing off)
  // invalidates every schedule taken from the old count, so
  // the deskew and the sorter restart as after a processing reset. The
  // output framer only drops its waiting list and finishes the frame it is
  // sending, because a cut frame would reach the pairs. The cluster engine
  // keeps running, because its rows carry their event and a reset would
  // drop gain writes in flight.
  logic [1:0] restart;
  logic       rst_pipe;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      restart <= 2'b11;
    else
      restart <= {restart[0], bx_jump || desync};

  assign rst_pipe = restart[1];

  // RELEASE LATENCY
  // LATENCY is taken only while the domain is in reset. A change in running
  // traffic would release an event twice or skip one.
  logic [11:0] release_latency;

  always_ff @(posedge clk)
    if (rst)
      release_latency <= latency;

  // INPUT HANDOFF
  logic [15:0][17:0] lane_word_l, lane_word_r;
  logic              lane_strobe_l;

  // Neither the second strobe nor the chosen parity has a register yet.
  /* verilator lint_off UNUSEDSIGNAL */
  logic              lane_strobe_r;
  logic              parity_chosen_l, parity_chosen_r;
  /* verilator lint_on UNUSEDSIGNAL */

  handoff_in u_handoff_l (
    .clk, .rst,
    .hold_a (hold_a_l), .hold_b (hold_b_l), .hold_parity (hold_parity_l),
    .tick_aligned (tick_aligned_l), .bx_phase,
    .lane_word (lane_word_l), .lane_strobe (lane_strobe_l), .parity_chosen (parity_chosen_l)
  );

  handoff_in u_handoff_r (
    .clk, .rst,
    .hold_a (hold_a_r), .hold_b (hold_b_r), .hold_parity (hold_parity_r),
    .tick_aligned (tick_aligned_r), .bx_phase,
    .lane_word (lane_word_r), .lane_strobe (lane_strobe_r), .parity_chosen (parity_chosen_r)
  );

  // SPY AND PLAYBACK
  // On the plain processing reset, so a pipeline restart after a BC0 keeps
  // a recording or playback going.
  logic [31:0][17:0] lane_word;
  logic              lane_strobe;

  spy_playback u_spy_playback (
    .clk, .rst,
    .lane_word_in ({lane_word_r, lane_word_l}), .lane_strobe_in (lane_strobe_l),
    .lane_word_out (lane_word), .lane_strobe_out (lane_strobe),
    .bus_valid (spy_bus_valid), .bus_write (spy_bus_write), .bus_address (spy_bus_address),
    .bus_write_data (spy_bus_write_data),
    .bus_ready (spy_bus_ready), .bus_error (spy_bus_error), .bus_read_data (spy_bus_read_data)
  );

  // DESKEW AND RELEASE
  logic [31:0]       event_crc_mask, event_missing_mask;
  logic [31:0]       frame_outside;

  deskew u_deskew (
    .clk, .rst (rst_pipe),
    .lane_word,
    .lane_strobe,
    .bx, .bx_strobe, .latency (release_latency), .crystal (crystal_source),
    .ring_strobe, .ring_valid, .ring_index, .ring_event, .ring_tower,
    .event_flags_valid, .event_flags_bx,
    .event_crc_mask, .event_mismatch_mask, .event_missing_mask,
    .schedule_running, .frame_outside,
    .number, .number_bx, .move_safe, .desync
  );

  // WINDOW COUNTS
  // The counts and their readout run on rst_count, so that they keep their
  // value and take a clear through a processing reset or a restart.
  logic [4:0]  window_count_sel;
  logic [15:0] window_count;
  logic [1:0]  window_clear;
  logic [1:0]  window_turn;      // crossings, the left lane in 0 and 1, the right in 2 and 3

  deskew_window_count u_window_count (
    .clk, .rst (rst_count),
    .phase0        (bx_strobe),
    .frame_outside,
    .count_sel     (window_count_sel),
    .count_clear   (window_clear),
    .count_value   (window_count)
  );

  // WINDOW COUNT CROSSING
  // counter_sel of a side changes only when the host reads another lane, and
  // lane_regs answers 72 side cycles later, so its bits go through plain
  // two-register synchronizers. The clears arrive as toggles. A value is
  // published for each side every four crossings together with a toggle, and
  // stays still until the next one, 100 ns later. These registers have no
  // reset, so that a reset of either domain never shows as a toggle.
  /* verilator lint_off PROCASSINIT */
  logic [1:0][3:0] window_sel_meta = '0;
  logic [1:0][3:0] window_sel_sync = '0;
  logic [1:0][2:0] window_clear_sync = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    window_sel_meta   <= {window_sel_r, window_sel_l};
    window_sel_sync   <= window_sel_meta;
    window_clear_sync <= {{window_clear_sync[1][1:0], window_clear_r},
                          {window_clear_sync[0][1:0], window_clear_l}};
  end

  assign window_clear[0]  = window_clear_sync[0][2] != window_clear_sync[0][1];
  assign window_clear[1]  = window_clear_sync[1][2] != window_clear_sync[1][1];
  assign window_count_sel = window_turn[1] ? {1'b1, window_sel_sync[1]} : {1'b0, window_sel_sync[0]};

  always_ff @(posedge clk or posedge rst_count)
    if (rst_count)
      window_turn <= 2'd0;
    else if (!bx_strobe)
      window_turn <= window_turn + 2'd1;

  // The count read in phase 1 of turn 0 or 2 is published in phase 0 of turn 1 or 3.
  /* verilator lint_off PROCASSINIT */
  logic             window_publish = 1'b0;
  logic [1:0][15:0] window_held = '0;
  logic [1:0]       window_flip = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    window_publish <= !bx_strobe && !window_turn[0];
    if (window_publish) begin
      window_held[window_turn[1]] <= window_count;
      window_flip[window_turn[1]] <= !window_flip[window_turn[1]];
    end
  end

  assign {window_value_r, window_value_l}   = window_held;
  assign {window_toggle_r, window_toggle_l} = window_flip;

  // CLUSTER ENGINE
  logic              seed_strobe, seed_valid;
  logic [4:0]        seed_ring;
  logic [11:0]       seed_event;
  logic [31:0]       seed_mask, seed_sat;
  logic [31:0][13:0] seed_et;
  logic [31:0][1:0]  seed_iso;

  cluster_engine u_cluster_engine (
    .clk, .rst,
    .ring_strobe, .ring_valid, .ring_index, .ring_event, .ring_tower,
    .seed_threshold, .pu_tower_cap, .iso_wp1_fraction, .iso_wp2_fraction,
    .gain_we, .gain_addr, .gain_data,
    .seed_strobe, .seed_valid, .seed_ring, .seed_event,
    .seed_mask, .seed_et, .seed_iso, .seed_sat
  );

  // SORTER
  sorter u_sorter (
    .clk, .rst (rst_pipe),
    .seed_strobe, .seed_valid, .seed_ring, .seed_event,
    .seed_mask, .seed_et, .seed_iso, .seed_sat,
    .event_flags_valid, .event_flags_bx,
    .event_crc_mask, .event_mismatch_mask, .event_missing_mask,
    .crystal_flag,
    .list_strobe, .list_event, .list_cand, .list_flags,
    .list_crc_mask, .list_missing_mask
  );

  // OUTPUT FRAME
  output_framer u_output_framer (
    .clk, .rst, .rst_grid (rst_count), .rst_intake (rst_pipe),
    .list_strobe, .list_event, .list_cand, .list_flags,
    .list_crc_mask, .list_missing_mask,
    .bx, .bx_strobe, .shift_ahead, .shift_behind, .latency (release_latency),
    .out_hold_a, .out_hold_b, .out_parity, .late_error
  );

endmodule
