// Sorter and output framer between registers, for out-of-context timing.
module ooc_proc_top (
  input  logic              clk,
  input  logic              rst,
  input  logic              seed_strobe,
  input  logic              seed_valid,
  input  logic [4:0]        seed_ring,
  input  logic [11:0]       seed_event,
  input  logic [31:0]       seed_mask,
  input  logic [31:0][13:0] seed_et,
  input  logic [31:0][1:0]  seed_iso,
  input  logic [31:0]       seed_sat,
  input  logic              event_flags_valid,
  input  logic [11:0]       event_flags_bx,
  input  logic [31:0]       event_crc_mask,
  input  logic [31:0]       event_mismatch_mask,
  input  logic [31:0]       event_missing_mask,
  input  logic              crystal_flag,
  input  logic [11:0]       bx,
  input  logic              bx_strobe,
  input  logic [11:0]       latency,
  output logic [47:0]       out_hold_a,
  output logic [47:0]       out_hold_b,
  output logic              out_parity,
  output logic              late_error
);

  // INPUT REGISTERS
  // The units in front of the sorter drive it from registers. The reset
  // comes from a register too, as rst_pipe does, because part of the sorter
  // takes it at the clock edge and so times it like data.
  logic              rst_q;
  logic              seed_strobe_q, seed_valid_q;
  logic [4:0]        seed_ring_q;
  logic [11:0]       seed_event_q;
  logic [31:0]       seed_mask_q, seed_sat_q;
  logic [31:0][13:0] seed_et_q;
  logic [31:0][1:0]  seed_iso_q;
  logic              event_flags_valid_q, crystal_flag_q, bx_strobe_q;
  logic [11:0]       event_flags_bx_q, bx_q, latency_q;
  logic [31:0]       event_crc_mask_q, event_mismatch_mask_q, event_missing_mask_q;

  always_ff @(posedge clk) begin
    rst_q                 <= rst;
    seed_strobe_q         <= seed_strobe;
    seed_valid_q          <= seed_valid;
    seed_ring_q           <= seed_ring;
    seed_event_q          <= seed_event;
    seed_mask_q           <= seed_mask;
    seed_et_q             <= seed_et;
    seed_iso_q            <= seed_iso;
    seed_sat_q            <= seed_sat;
    event_flags_valid_q   <= event_flags_valid;
    event_flags_bx_q      <= event_flags_bx;
    event_crc_mask_q      <= event_crc_mask;
    event_mismatch_mask_q <= event_mismatch_mask;
    event_missing_mask_q  <= event_missing_mask;
    crystal_flag_q        <= crystal_flag;
    bx_q                  <= bx;
    bx_strobe_q           <= bx_strobe;
    latency_q             <= latency;
  end

  // UNITS
  logic              list_strobe;
  logic [11:0]       list_event, list_flags;
  logic [11:0][31:0] list_cand;
  logic [31:0]       list_crc_mask, list_missing_mask;

  sorter u_sorter (
    .clk, .rst (rst_q),
    .seed_strobe (seed_strobe_q), .seed_valid (seed_valid_q), .seed_ring (seed_ring_q),
    .seed_event (seed_event_q), .seed_mask (seed_mask_q), .seed_et (seed_et_q),
    .seed_iso (seed_iso_q), .seed_sat (seed_sat_q),
    .event_flags_valid (event_flags_valid_q), .event_flags_bx (event_flags_bx_q),
    .event_crc_mask (event_crc_mask_q), .event_mismatch_mask (event_mismatch_mask_q),
    .event_missing_mask (event_missing_mask_q), .crystal_flag (crystal_flag_q),
    .list_strobe, .list_event, .list_cand, .list_flags,
    .list_crc_mask, .list_missing_mask
  );

  output_framer u_output_framer (
    .clk, .rst (rst_q), .rst_grid (rst_q), .rst_intake (rst_q),
    .list_strobe, .list_event, .list_cand, .list_flags,
    .list_crc_mask, .list_missing_mask,
    .bx (bx_q), .bx_strobe (bx_strobe_q), .latency (latency_q),
    .out_hold_a, .out_hold_b, .out_parity, .late_error
  );

endmodule
