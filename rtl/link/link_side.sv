// Sixteen lanes of one side, their shared controller, the crossing tick and the hold registers.
/* verilator lint_off UNUSEDPARAM */
module link_side #(
  parameter int FIRST_LANE = 0     // lane number of bit 0 (0 or 16), for the instance only
) (
/* verilator lint_on UNUSEDPARAM */
  input  logic              clk,
  // taken at the clock edge by the registers with a clear of their own
  /* verilator lint_off SYNCASYNCNET */
  input  logic              rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [15:0][3:0]  rx_bits,
  output logic [15:0]       delay_move,
  output logic [15:0]       delay_direction,
  output logic [15:0]       delay_load_n,
  input  logic [15:0]       delay_cflag,
  input  logic              crossing_tick,       // high in side phase 0, from clock_gen
  input  logic              gear_ready,
  output logic [15:0][17:0] hold_a,
  output logic [15:0][17:0] hold_b,
  output logic              hold_parity,
  output logic              tick_aligned,
  output logic [15:0][7:0]  lane_status,
  input  logic [3:0]        counter_sel,
  output logic [4:0][15:0]  counter_value,
  input  logic              counter_clear
);

  // SIDE CROSSING TICK
  // clock_gen places the tick on the reference crossing once the divider
  // phase is fixed, and raises gear_ready only then, so the side phase is
  // taken from it as it comes. It belongs to the gearing, so a link reset
  // leaves it alone, and it is cleared as soon as gear_ready falls, also when
  // the side clock has stopped. The tick_aligned port is low during a link
  // reset as well, so handoff_in takes nothing from a side in reset.
  logic [1:0] side_phase;
  logic       write_b;
  logic       write_now;            // side phase 0 of an aligned tick
  logic       tick_running;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      tick_aligned <= 1'b0;
    else
      tick_aligned <= tick_running;

  always_ff @(posedge clk or negedge gear_ready)
    if (!gear_ready) begin
      side_phase   <= '0;
      tick_running <= 1'b0;
      write_now    <= 1'b0;
      write_b      <= 1'b0;
      hold_parity  <= 1'b0;
    end else begin
      if (crossing_tick) begin
        side_phase   <= 2'd1;
        tick_running <= 1'b1;
      end else begin
        side_phase <= side_phase == 2'd2 ? 2'd0 : side_phase + 2'd1;
      end

      write_now <= tick_running && side_phase == 2'd2;
      if (write_now) begin
        write_b     <= !write_b;
        hold_parity <= write_b;
      end
    end

  // SAMPLE HISTORY
  logic [15:0][3:0] leaving;

  link_history u_history (
    .clk     (clk),
    .rst     (rst),
    .rx_bits (rx_bits),
    .leaving (leaving)
  );

  // SETTLE TICK
  // The tick is decoded a cycle ahead and leaves a register, because it
  // reaches all sixteen lanes.
  logic [1:0] settle_count;
  logic       settle_tick;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      settle_count <= '0;
      settle_tick  <= 1'b0;
    end else begin
      settle_count <= settle_count + 2'd1;
      settle_tick  <= settle_count == 2'd2;
    end

  // LANES
  logic [15:0][17:0] lane_word;
  logic [15:0][6:0]  receiver_status;
  logic [15:0][3:0]  lane_events;

  logic [15:0]       report_valid, report_taken, report_pass, report_crossing_ok, report_candidate;
  logic [15:0]       report_settled_scan, report_settled_search, report_exempt, report_moved;
  logic [15:0]       report_wrapping, report_lost, report_locked, report_cflag;
  logic [15:0][11:0] report_crossing;

  logic [15:0]       command_write;
  logic [6:0]        command_target, command_alternate, command_cycle;
  logic [1:0]        command_action;
  logic              command_explained, command_arm, command_hunt, command_pretrack, command_start;
  logic              command_reposition, command_drop, command_clear, command_step;
  logic [11:0]       command_expected;
  logic              command_acquiring, command_slip, command_silent, command_narrow;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    link_receiver u_receiver (
      .clk                   (clk),
      .rst                   (rst),
      .rx_bits               (rx_bits[lane]),
      .delay_move            (delay_move[lane]),
      .delay_direction       (delay_direction[lane]),
      .delay_load_n          (delay_load_n[lane]),
      .delay_cflag           (delay_cflag[lane]),
      .leaving_early         (leaving[lane]),
      .side_phase            (side_phase),
      .tick_aligned          (tick_running),
      .write_now             (write_now),
      .settle_tick           (settle_tick),
      .lane_word             (lane_word[lane]),
      .report_valid          (report_valid[lane]),
      .report_taken          (report_taken[lane]),
      .report_pass           (report_pass[lane]),
      .report_crossing_ok    (report_crossing_ok[lane]),
      .report_crossing       (report_crossing[lane]),
      .report_candidate      (report_candidate[lane]),
      .report_settled_scan   (report_settled_scan[lane]),
      .report_settled_search (report_settled_search[lane]),
      .report_exempt         (report_exempt[lane]),
      .report_moved          (report_moved[lane]),
      .report_wrapping       (report_wrapping[lane]),
      .report_lost           (report_lost[lane]),
      .report_locked         (report_locked[lane]),
      .report_cflag          (report_cflag[lane]),
      .command_write         (command_write[lane]),
      .command_target        (command_target),
      .command_alternate     (command_alternate),
      .command_cycle         (command_cycle),
      .command_action        (command_action),
      .command_explained     (command_explained),
      .command_arm           (command_arm),
      .command_hunt          (command_hunt),
      .command_pretrack      (command_pretrack),
      .command_start         (command_start),
      .command_reposition    (command_reposition),
      .command_drop          (command_drop),
      .command_clear         (command_clear),
      .command_step          (command_step),
      .command_expected      (command_expected),
      .command_acquiring     (command_acquiring),
      .command_slip          (command_slip),
      .command_silent        (command_silent),
      .command_narrow        (command_narrow),
      .status                (receiver_status[lane]),
      .events                (lane_events[lane])
    );
    assign lane_status[lane] = {tick_running, receiver_status[lane]};
  end

  // SHARED CONTROL
  link_control u_control (
    .clk                   (clk),
    .rst                   (rst),
    .report_valid          (report_valid),
    .report_taken          (report_taken),
    .report_pass           (report_pass),
    .report_crossing_ok    (report_crossing_ok),
    .report_crossing       (report_crossing),
    .report_candidate      (report_candidate),
    .report_settled_scan   (report_settled_scan),
    .report_settled_search (report_settled_search),
    .report_exempt         (report_exempt),
    .report_moved          (report_moved),
    .report_wrapping       (report_wrapping),
    .report_lost           (report_lost),
    .report_locked         (report_locked),
    .report_cflag          (report_cflag),
    .command_write         (command_write),
    .command_target        (command_target),
    .command_alternate     (command_alternate),
    .command_cycle         (command_cycle),
    .command_action        (command_action),
    .command_explained     (command_explained),
    .command_arm           (command_arm),
    .command_hunt          (command_hunt),
    .command_pretrack      (command_pretrack),
    .command_start         (command_start),
    .command_reposition    (command_reposition),
    .command_drop          (command_drop),
    .command_clear         (command_clear),
    .command_step          (command_step),
    .command_expected      (command_expected),
    .command_acquiring     (command_acquiring),
    .command_slip          (command_slip),
    .command_silent        (command_silent),
    .command_narrow        (command_narrow)
  );

  // HOLD REGISTERS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hold_a <= '0;
      hold_b <= '0;
    end else if (write_now) begin
      if (write_b) hold_b <= lane_word;
      else         hold_a <= lane_word;
    end

  // COUNTERS
  // The four counters of every lane sit in one block RAM, entry 4 * lane +
  // counter. A scan visits one entry per cycle, reads it and three cycles
  // later writes it back with its pending event added, so every entry is
  // served within 64 cycles, less than the 78 cycles of a frame that
  // separate two events of one kind on one lane. The scan also refreshes
  // the readout of the selected lane and performs a clear. Counters keep
  // their value through a link reset, so this block has no reset and
  // starts from the configuration value.
  /* verilator lint_off PROCASSINIT */
  logic [15:0] count_value, count_next, count_write;
  logic [16:0] count_sum;
  logic [63:0] events_flat;
  logic [5:0]  read_entry = '0;
  logic [5:0]  entry_late = '0;
  logic [5:0]  next_entry = '0;
  logic [5:0]  write_entry = '0;
  logic [63:0] count_pending = '0;
  logic [63:0] count_visit = 64'd1;    // read_entry as one bit
  logic [6:0]  clear_left = 7'd64;     // the first pass writes every entry
  logic [1:0]  count_served = '0;      // per cycle of RAM latency
  logic [1:0]  count_clearing = '0;
  /* verilator lint_on PROCASSINIT */

  assign events_flat = lane_events;

  link_ram u_counters (
    .clk           (clk),
    .write_address ({3'b000, write_entry}),
    .write_data    (count_write),
    .read_address  ({3'b000, read_entry}),
    .read_data     (count_value)
  );

  // The carry out of the increment marks a full count, which is quicker
  // than a compare of all 16 bits after the block RAM.
  always_comb begin
    count_sum  = {1'b0, count_value} + 17'd1;
    count_next = count_value;
    if (count_clearing[1])                       count_next = '0;
    else if (count_served[1] && !count_sum[16]) count_next = count_sum[15:0];
  end

  always_ff @(posedge clk) begin
    read_entry     <= read_entry + 6'd1;
    entry_late     <= read_entry;
    next_entry     <= entry_late;
    write_entry    <= next_entry;
    count_write    <= count_next;
    count_visit    <= {count_visit[62:0], count_visit[63]};
    count_served   <= {count_served[0], (count_pending & count_visit) != '0};
    count_clearing <= {count_clearing[0], clear_left != 7'd0};
    count_pending  <= events_flat | (count_pending & ~count_visit);

    if (counter_clear)           clear_left <= 7'd64;
    else if (clear_left != 7'd0) clear_left <= clear_left - 7'd1;

    // Frames outside the deskew window are counted in the processing domain,
    // and lane_regs puts that count in place of entry 3.
    counter_value[3] <= '0;
    if (write_entry[5:2] == counter_sel)
      counter_value[write_entry[1:0] == 2'd3 ? 3'd4 : 3'(write_entry[1:0])] <= count_write;
  end

endmodule
