// Crossing counter, both input handoffs and deskew, for timing alone.
module deskew_ooc_top (
  input  logic              clk,
  input  logic              rst,
  input  logic              bc0,
  input  logic [11:0]       bc0_bx,
  input  logic [11:0]       latency,
  input  logic              crystal,

  input  logic [15:0][17:0] hold_a_l,
  input  logic [15:0][17:0] hold_b_l,
  input  logic              hold_parity_l,
  input  logic              tick_aligned_l,
  input  logic [15:0][17:0] hold_a_r,
  input  logic [15:0][17:0] hold_b_r,
  input  logic              hold_parity_r,
  input  logic              tick_aligned_r,

  output logic              bx_marker,
  output logic              bc0_error,
  output logic              desync,
  output logic              parity_chosen_l,
  output logic              parity_chosen_r,

  output logic              ring_strobe,
  output logic              ring_valid,
  output logic [4:0]        ring_index,
  output logic [11:0]       ring_event,
  output logic [31:0][11:0] ring_tower,
  output logic              event_flags_valid,
  output logic [11:0]       event_flags_bx,
  output logic [31:0]       event_crc_mask,
  output logic [31:0]       event_mismatch_mask,
  output logic [31:0]       event_missing_mask,
  output logic              schedule_running,

  input  logic [4:0]        window_count_sel,
  input  logic [1:0]        window_count_clear,
  output logic [15:0]       window_count
);

  logic [11:0]       bx;
  logic              bx_phase, bx_strobe;
  logic [15:0][17:0] lane_word_l, lane_word_r;
  logic              lane_strobe_l, lane_strobe_r;
  logic [31:0]       frame_outside;
  logic              number, move_safe;
  logic [11:0]       number_bx;
  logic              shift_ahead, shift_behind;

  bx_counter u_bx_counter (
    .clk, .rst, .bc0, .bc0_bx, .crystal, .number, .number_bx, .move_safe,
    .bx, .bx_phase, .bx_marker, .bx_strobe, .bc0_error, .bx_jump (), .shift_ahead, .shift_behind
  );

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

  deskew u_deskew (
    .clk, .rst,
    .lane_word ({lane_word_r, lane_word_l}), .lane_strobe (lane_strobe_l && lane_strobe_r),
    .bx, .bx_strobe, .latency, .crystal,
    .ring_strobe, .ring_valid, .ring_index, .ring_event, .ring_tower,
    .event_flags_valid, .event_flags_bx,
    .event_crc_mask, .event_mismatch_mask, .event_missing_mask,
    .schedule_running, .frame_outside, .number, .number_bx, .move_safe, .desync
  );

  deskew_window_count u_window_count (
    .clk, .rst, .phase0 (bx_strobe), .frame_outside,
    .count_sel (window_count_sel), .count_clear (window_count_clear), .count_value (window_count)
  );

endmodule
