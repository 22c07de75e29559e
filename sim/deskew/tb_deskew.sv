`timescale 1ps/1ps

module tb_deskew;

  localparam int ORBIT     = 3564;
  localparam int PERIOD    = 26;
  localparam int LANES     = 32;
  localparam int PROC_HALF = 6237;    // 80.16 MHz
  localparam int SIDE_HALF = 4158;    // 120.24 MHz
  localparam int READ_MIN  = 12474;   // read to write distance allowed at the handoff
  localparam int READ_MAX  = 37422;

  // OPTIONS
  string scenario;
  int    use_handoff;
  int    offset_left, offset_right;
  int    side_lag;                     // side cycles from the marker to the side tick
  int    latency_error;

  // SCENARIO SETTINGS
  int lane_delay [LANES];
  bit verdict_late [LANES];            // verdict rides on the next ring 0
  bit early_lane [LANES];              // ring 0 carries the early bit
  int latency_setting;
  int frames_total;
  int bc0_crossing, bc0_bx_setting, bc0_shift_at, bc0_stop_at;
  int first_event_crossing;
  int wrong_bx_lane, wrong_bx_frame;
  int wrong_bx_offset;
  int lost_header_lane, lost_header_frame;
  int crc_lane, crc_frame, crc_wrong_lane, crc_wrong_frame;
  int unlock_lane, unlock_first, unlock_position, unlock_last;
  int shift_lane [$];                   // a gap (+1) or a dropped word (-1) in a lane
  int shift_word [$];
  int shift_amount [$];
  int bc0_late_at;                      // a BC0 one processing cycle late
  int reset_start [$];
  int reset_end [$];
  int reset_end_phase [$];       // phase of the first cycle out of reset
  int slip_at;
  int end_crossing;
  bit crystal_mode;
  int jumps_expected;                   // crystal mode: renumberings by the reference lane

  int errors;
  int error_prints;

  task automatic fail(input string message);
    errors++;
    if (error_prints < 30) begin
      error_prints++;
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  function automatic int orbit(input int value);
    return ((value % ORBIT) + ORBIT) % ORBIT;
  endfunction

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic sclk_left = 1'b0;
  logic sclk_right = 1'b0;
  logic rst_proc = 1'b1;
  logic rst_bx = 1'b1;

  // DEVICES UNDER TEST
  logic              bc0 = 1'b0;
  logic [11:0]       bc0_bx;
  logic [11:0]       bx;
  logic              bx_phase, bx_marker, bx_strobe, bc0_error, bx_jump;
  logic              crystal;
  logic              number, move_safe, desync;
  logic [11:0]       number_bx;
  logic              shift_ahead, shift_behind;
  logic              rst_desk = 1'b1;  // rst_proc, or the restart after a renumbering
  int                restart_wait = 0;  // cycles from a renumbering to the restart

  logic [1:0][15:0][17:0] hold_a, hold_b;
  logic [1:0]             hold_parity, tick_aligned;
  logic [1:0][15:0][17:0] hand_word;
  logic [1:0]             hand_strobe, parity_chosen;

  logic [31:0][17:0] direct_word = '0;
  logic              direct_strobe = 1'b0;
  logic [31:0][17:0] desk_word;
  logic              desk_strobe;
  logic [11:0]       latency_dut;

  logic              ring_strobe, ring_valid;
  logic [4:0]        ring_index;
  logic [11:0]       ring_event;
  logic [31:0][11:0] ring_tower;
  logic              event_flags_valid;
  logic [11:0]       event_flags_bx;
  logic [31:0]       event_crc_mask, event_mismatch_mask, event_missing_mask;
  logic              schedule_running;
  logic [31:0]       frame_outside;
  logic [4:0]        window_count_sel = 5'd0;
  logic [1:0]        window_count_clear = 2'b00;
  logic [15:0]       window_count;

  assign bc0_bx      = 12'(bc0_bx_setting);
  assign latency_dut = 12'(latency_setting + latency_error);
  assign desk_word   = use_handoff != 0 ? {hand_word[1], hand_word[0]} : direct_word;
  assign desk_strobe = use_handoff != 0 ? hand_strobe[0] : direct_strobe;
  assign crystal     = crystal_mode;

  bx_counter u_bx_counter (
    .clk, .rst (rst_bx), .bc0, .bc0_bx, .crystal, .number, .number_bx, .move_safe,
    .bx, .bx_phase, .bx_marker, .bx_strobe, .bc0_error, .bx_jump, .shift_ahead, .shift_behind
  );

  // A renumbering that moves the count restarts the deskew for one cycle,
  // two cycles later, as in the processing core. The reset is written in the
  // main sequence, as rst_proc is.
  always @(negedge clk)
    if (bx_jump || desync)
      restart_wait = 2;

  handoff_in u_handoff_left (
    .clk, .rst (rst_proc),
    .hold_a (hold_a[0]), .hold_b (hold_b[0]), .hold_parity (hold_parity[0]),
    .tick_aligned (tick_aligned[0]), .bx_phase,
    .lane_word (hand_word[0]), .lane_strobe (hand_strobe[0]),
    .parity_chosen (parity_chosen[0])
  );

  handoff_in u_handoff_right (
    .clk, .rst (rst_proc),
    .hold_a (hold_a[1]), .hold_b (hold_b[1]), .hold_parity (hold_parity[1]),
    .tick_aligned (tick_aligned[1]), .bx_phase,
    .lane_word (hand_word[1]), .lane_strobe (hand_strobe[1]),
    .parity_chosen (parity_chosen[1])
  );

  deskew u_deskew (
    .clk, .rst (rst_desk),
    .lane_word (desk_word), .lane_strobe (desk_strobe),
    .bx, .bx_strobe, .latency (latency_dut), .crystal,
    .ring_strobe, .ring_valid, .ring_index, .ring_event, .ring_tower,
    .event_flags_valid, .event_flags_bx,
    .event_crc_mask, .event_mismatch_mask, .event_missing_mask,
    .schedule_running, .frame_outside, .number, .number_bx, .move_safe, .desync
  );

  deskew_window_count u_window_count (
    .clk, .rst (rst_bx), .phase0 (bx_strobe), .frame_outside,
    .count_sel (window_count_sel), .count_clear (window_count_clear), .count_value (window_count)
  );

  // LANE SOURCE
  // Frame j of every lane belongs to the event of crossing number
  // event_number(j) and starts at crossing first_event_crossing + 26 j plus
  // the lane's delay. Crossings here count from the start of the run.
  function automatic int event_number(input int frame);
    int first;
    first = orbit(bc0_bx_setting + first_event_crossing - bc0_crossing);
    return orbit(first + PERIOD * frame);
  endfunction

  function automatic logic [11:0] tower_value(input int lane, input int event_bx, input int ring);
    int tag;
    tag = (event_bx + 3 * lane) % 127 + 1;
    return {7'(tag), 5'(ring)};
  endfunction

  function automatic bit crc_bad(input int lane, input int frame);
    return (lane == crc_lane && frame == crc_frame)
        || (lane == crc_wrong_lane && frame == crc_wrong_frame);
  endfunction

  function automatic bit unlocked(input int lane, input int frame, input int position);
    return lane == unlock_lane && frame <= unlock_last
           && (frame > unlock_first || (frame == unlock_first && position >= unlock_position));
  endfunction

  function automatic logic [17:0] lane_source(input int lane, input int crossing);
    int relative, frame, position, number;
    logic [17:0] word;
    relative = crossing - first_event_crossing - lane_delay[lane];
    foreach (shift_lane[i]) begin
      if (shift_lane[i] == lane && shift_amount[i] > 0) begin
        if (relative == shift_word[i])
          return 18'h10000;
        if (relative > shift_word[i])
          relative--;
      end else if (shift_lane[i] == lane && relative >= shift_word[i]) begin
        relative++;
      end
    end
    if (relative < 0)
      return 18'd0;
    frame    = relative / PERIOD;
    position = relative % PERIOD;
    if (frame >= frames_total || unlocked(lane, frame, position))
      return 18'd0;
    number = event_number(frame);
    word = '0;
    word[16] = 1'b1;
    if (position < 24) begin
      word[13:12] = position == 0 ? 2'd2 : 2'd1;
      word[17]    = position == 0 && early_lane[lane];
      word[11:0]  = tower_value(lane, number, position);
      if (position == 0 && verdict_late[lane] && frame > 0 && !unlocked(lane, frame - 1, 25)) begin
        word[14] = 1'b1;
        word[15] = crc_bad(lane, frame - 1);
      end
    end else if (position == 24 && lane == lost_header_lane && frame == lost_header_frame) begin
      ;
    end else if (position == 24) begin
      word[13:12] = 2'd3;
      if ((lane == wrong_bx_lane && frame == wrong_bx_frame)
          || (lane == crc_wrong_lane && frame == crc_wrong_frame))
        word[11:0] = 12'(orbit(number + wrong_bx_offset));
      else
        word[11:0] = 12'(number);
    end else if (!verdict_late[lane]) begin
      word[14] = 1'b1;
      word[15] = crc_bad(lane, frame);
    end
    return word;
  endfunction

  // CROSSING COUNT
  int crossing = 0;       // crossing of the current cycle, from the start of the run

  always @(posedge clk)
    if (bx_phase)
      crossing <= crossing + 1;

  // DIRECT LANE WORDS
  always @(posedge clk) begin
    if (bx_phase) begin
      direct_strobe <= 1'b1;
      for (int p = 0; p < LANES; p++)
        direct_word[p] <= lane_source(p, crossing + 1);
    end else begin
      direct_strobe <= 1'b0;
    end
  end

  // BC0
  function automatic bit bc0_due(input int at);
    int shifted;
    if (at < bc0_crossing || (bc0_stop_at >= 0 && at >= bc0_stop_at) || at == bc0_late_at)
      return 1'b0;
    shifted = (bc0_shift_at >= 0 && at >= bc0_shift_at) ? at - 5 : at;
    return shifted >= bc0_crossing && (shifted - bc0_crossing) % ORBIT == 0;
  endfunction

  // bc0 is high in phase 1 before its crossing and in phase 0 of it, and a
  // late one in phase 0 and phase 1 of its crossing
  always @(posedge clk)
    bc0 <= bc0_due(crossing + 1)
           || (bx_phase ? crossing + 1 == bc0_late_at : crossing == bc0_late_at);

  // SIDE MODELS
  typedef struct {
    longint            time_ps;
    bit                register_b;
    int                index;
    logic [15:0][17:0] data;
  } write_t;

  write_t side_log [2][$];
  int     writes_done [2];

  for (genvar s = 0; s < 2; s++) begin : g_side
    logic              side_clk;
    logic [1:0]        marker_sync = 2'b00;
    logic [15:0][17:0] register_a = '0;
    logic [15:0][17:0] register_b = '0;
    logic              parity = 1'b1;
    logic              aligned = 1'b0;
    int                side_phase = 0;
    int                aligned_count = 0;
    int                side_crossing = 0;
    bit                slipped = 1'b0;

    assign side_clk        = s == 0 ? sclk_left : sclk_right;
    assign hold_a[s]       = register_a;
    assign hold_b[s]       = register_b;
    assign hold_parity[s]  = parity;
    assign tick_aligned[s] = aligned;

    always @(posedge side_clk) begin
      marker_sync <= {marker_sync[0], bx_marker};
      side_phase  <= side_phase == 2 ? 0 : side_phase + 1;

      // phase 0 comes side_lag cycles after the one that sees the marker rise
      if (use_handoff != 0 && !aligned && marker_sync[0] && !marker_sync[1]) begin
        if (side_phase == (5 - side_lag) % 3)
          aligned_count <= aligned_count + 1;
        else begin
          aligned_count <= 0;
          side_phase    <= (3 - side_lag) % 3;
        end
        if (aligned_count >= 3) begin
          aligned       <= 1'b1;
          side_crossing <= crossing;
        end
      end

      if (aligned && side_phase == 0) begin
        if (s == 0 && slip_at >= 0 && side_crossing == slip_at && !slipped) begin
          slipped <= 1'b1;
        end else begin
          write_t entry;
          entry.time_ps    = $time;
          entry.register_b = !parity;
          entry.index      = writes_done[s];
          for (int i = 0; i < 16; i++)
            entry.data[i] = lane_source(16 * s + i, side_crossing);
          if (entry.register_b)
            register_b <= entry.data;
          else
            register_a <= entry.data;
          parity <= entry.register_b;
          side_log[s].push_back(entry);
          if (side_log[s].size() > 8)
            void'(side_log[s].pop_front());
          writes_done[s] <= writes_done[s] + 1;
          side_crossing  <= side_crossing + 1;
        end
      end
    end
  end

  // HANDOFF CHECK
  int handoff_last [2] = '{-1, -1};
  int handoff_checked [2] = '{0, 0};
  longint handoff_nearest = 64'd1 << 40;
  longint handoff_farthest = 0;

  task automatic check_handoff(input int s);
    longint read_time;
    bit     chosen, found;
    write_t source;
    chosen = s == 0 ? u_handoff_left.word_chosen : u_handoff_right.word_chosen;
    if (rst_proc || !chosen || !hand_strobe[s]) begin
      handoff_last[s] = -1;
      return;
    end
    read_time = $time - PROC_HALF;
    found = 1'b0;
    for (int i = side_log[s].size() - 1; i >= 0 && !found; i--) begin
      if (side_log[s][i].register_b == parity_chosen[s] && side_log[s][i].time_ps < read_time) begin
        source = side_log[s][i];
        found  = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("handoff side %0d: no write of register %0d before the read", s, parity_chosen[s]));
      return;
    end
    if (read_time - source.time_ps < READ_MIN || read_time - source.time_ps > READ_MAX)
      fail($sformatf("handoff side %0d: register %s read %0d ps after its write", s,
                     parity_chosen[s] ? "B" : "A", read_time - source.time_ps));
    if (source.data != hand_word[s])
      fail($sformatf("handoff side %0d: word differs from write %0d", s, source.index));
    if (handoff_last[s] >= 0 && source.index != handoff_last[s] + 1)
      fail($sformatf("handoff side %0d: write %0d follows write %0d", s, source.index, handoff_last[s]));
    handoff_last[s] = source.index;
    handoff_checked[s]++;
    if (read_time - source.time_ps < handoff_nearest)
      handoff_nearest = read_time - source.time_ps;
    if (read_time - source.time_ps > handoff_farthest)
      handoff_farthest = read_time - source.time_ps;
  endtask

  always @(negedge clk)
    if (use_handoff != 0 && bx_strobe) begin
      check_handoff(0);
      check_handoff(1);
    end

  // REFERENCE MODEL
  // Follows the label rule of the specification with explicit labels, and
  // takes every lane word as it reaches the deskew input. The start of the
  // schedule, which the specification leaves open, follows the rules of the
  // RTL.
  class Frame;
    int          label;
    int          arrival [24];    // crossing number of each ring's arrival
    int          arrival_run [24];
    logic [11:0] data [24];
    int          rings;
    bit          header_in;
    bit          complete;
    int          rx;
    bit          verdict_in;
    bit          verdict_fail;
    bit          accepted_start;
    bit          counted;
    int          broken_at = -1;  // crossing of the run in which the frame broke
  endclass

  Frame lane_frames [LANES][int];
  Frame current [LANES];
  Frame waiting [LANES];
  bit   header_wait [LANES];
  int   label [LANES];
  bit   pass_pending [LANES];
  int   last_rx [LANES];

  bit   ref_running, ref_armed;
  int   armed_rx, armed_crossing;
  int   disagree_until = -10;
  bit   armed_lanes [LANES];
  int   ref_next;
  int   reference_lane;                 // lowest-numbered locked lane of the last crossing
  int   reference_arrival [int];        // crossing of the run of its ring 0, by label
  int   ring0_arrivals [int][$];        // crossings of every locked lane's ring 0, by label
  bit   ring0_early [int][$];           // and their early bits
  int   slip_lead [int];                // release lead of an event whose lanes slipped, -1 unchecked
  int   release_crossing [int];         // crossing of the run of each event's ring 0 release
  bit   exp_active;
  int   exp_ring, exp_event;
  int   outside_frames [LANES];
  bit   idle_before;                    // no schedule in this crossing before its start
  bit   start_outside [LANES];          // the lane's last header missed the start window
  bit   idle_pass [LANES];              // and its CRC passed

  // results kept for the scenario checks
  int   emitted_bx [$];
  int   emitted_missing [$];
  int   emitted_crc [$];
  int   emitted_mismatch [$];
  int   released_rings, released_towers, wrapped_releases, wrapped_events;
  int   bc0_errors_seen;
  bit   prev_rst = 1'b1;
  bit   prev_phase = 1'b0;

  task automatic reference_reset();
    for (int p = 0; p < LANES; p++) begin
      lane_frames[p].delete();
      current[p]      = null;
      waiting[p]      = null;
      header_wait[p]  = 1'b0;
      label[p]        = -1;
      pass_pending[p] = 1'b0;
      start_outside[p] = 1'b0;
      idle_pass[p]     = 1'b0;
    end
    ref_running    = 1'b0;
    ref_armed      = 1'b0;
    exp_active     = 1'b0;
    disagree_until = -10;
    reference_lane = -1;
  endtask

  function automatic int lead_of(input int event_bx, input int ring, input int arrival);
    return orbit(event_bx + latency_setting + ring - arrival);
  endfunction

  function automatic Frame frame_for(input int lane, input int event_bx);
    Frame f;
    if (!lane_frames[lane].exists(event_bx))
      return null;
    f = lane_frames[lane][event_bx];
    // a frame of the same label from an earlier orbit does not count
    if (crossing - f.arrival_run[0] > 80)
      return null;
    return f;
  endfunction

  task automatic break_frame(input int p);
    if (current[p] != null && current[p].broken_at < 0)
      current[p].broken_at = crossing;
  endtask

  function automatic bit accepted(input Frame f, input int event_bx);
    return f != null && f.accepted_start && f.label == event_bx;
  endfunction

  function automatic bit ring_in_window(input Frame f, input int event_bx, input int ring);
    int lead;
    if (f.rings <= ring)
      return 1'b0;
    lead = lead_of(event_bx, ring, f.arrival[ring]);
    return lead >= 1 && lead <= 15;
  endfunction

  int lowest_locked;

  task automatic reference_word(input int p, input logic [17:0] word);
    int   kind, data, new_label;
    bit   verdict_here;
    Frame f;
    kind = int'(word[13:12]);
    data = int'(word[11:0]);

    if (!word[16]) begin
      break_frame(p);
      current[p]      = null;
      waiting[p]      = null;
      header_wait[p]  = 1'b0;
      label[p]        = -1;
      pass_pending[p] = 1'b0;
      idle_pass[p]    = 1'b0;
      return;
    end

    // without a schedule, a ring 0 after a passed header outside the start window
    if (kind != 3 && word[14])
      idle_pass[p] = !word[15];
    if (kind == 2) begin
      if (idle_before && !crystal_mode && start_outside[p] && idle_pass[p])
        outside_frames[p]++;
      idle_pass[p] = 1'b0;
    end

    verdict_here = word[14] && kind != 3 && header_wait[p];
    if (verdict_here) begin
      if (waiting[p] != null) begin
        waiting[p].verdict_in   = 1'b1;
        waiting[p].verdict_fail = word[15];
      end
      if (ref_armed && armed_lanes[p] && !word[15]) begin
        ref_armed   = 1'b0;
        ref_running = 1'b1;
        ref_next    = orbit(armed_rx + PERIOD);
      end
      pass_pending[p] = !word[15];
      header_wait[p]  = 1'b0;
      waiting[p]      = null;
    end

    case (kind)
      2: begin
        if (pass_pending[p])
          new_label = orbit(last_rx[p] + PERIOD);
        else if (label[p] >= 0)
          new_label = orbit(label[p] + PERIOD);
        else
          new_label = -1;
        break_frame(p);
        f = new();
        // the window opens two crossings after the start header
        if ((ref_running || ref_armed) && crossing > armed_crossing) begin
          int target;
          target = ref_running ? ref_next : orbit(armed_rx + PERIOD);
          f.accepted_start = new_label >= 0 && new_label == target
                             && crossing >= armed_crossing + 2
                             && lead_of(new_label, 0, int'(bx)) >= 1
                             && lead_of(new_label, 0, int'(bx)) <= 15;
          if (new_label >= 0 && !f.accepted_start)
            outside_frames[p]++;
        end
        if (p == lowest_locked && new_label >= 0)
          reference_arrival[new_label] = crossing;
        if (new_label >= 0) begin
          ring0_arrivals[new_label].push_back(crossing);
          ring0_early[new_label].push_back(word[17]);
        end
        label[p]        = new_label;
        pass_pending[p] = 1'b0;
        header_wait[p]  = 1'b0;
        waiting[p]      = null;
        f.label          = new_label;
        f.arrival[0]     = int'(bx);
        f.arrival_run[0] = crossing;
        f.data[0]        = 12'(data);
        f.rings          = 1;
        current[p] = f;
        if (new_label >= 0)
          lane_frames[p][new_label] = f;
      end
      1: begin
        if (current[p] != null && current[p].rings < 24) begin
          f = current[p];
          if (f.accepted_start && !f.counted && f.broken_at < 0) begin
            int lead;
            lead = lead_of(f.label, f.rings, int'(bx));
            if (lead < 1 || lead > 15) begin
              outside_frames[p]++;
              f.counted = 1'b1;
            end
          end
          current[p].arrival[current[p].rings]     = int'(bx);
          current[p].arrival_run[current[p].rings] = crossing;
          current[p].data[current[p].rings]        = 12'(data);
          current[p].rings++;
        end else begin
          break_frame(p);
          current[p] = null;
        end
      end
      3: begin
        f = current[p];
        if (f != null && f.rings != 24)
          break_frame(p);
        if (f != null) begin
          f.header_in = 1'b1;
          f.complete  = f.rings == 24;
          f.rx        = data;
        end
        last_rx[p] = data;
        current[p] = null;
        start_outside[p] = !start_inside(data);
        idle_pass[p]     = word[14] && !word[15];
        if (word[14]) begin
          if (f != null) begin
            f.verdict_in   = 1'b1;
            f.verdict_fail = word[15];
          end
          pass_pending[p] = !word[15];
          header_wait[p]  = 1'b0;
          waiting[p]      = null;
        end else begin
          pass_pending[p] = 1'b0;
          header_wait[p]  = 1'b1;
          waiting[p]      = f;
        end
      end
      default: ;
    endcase
  endtask

  // On the bunch clock a header starts the schedule only when the lane's next
  // ring 0, two crossings later, would be 1 to 15 crossings ahead of its release.
  function automatic bit start_inside(input int header);
    int lead;
    lead = lead_of(orbit(header + PERIOD), 0, int'(bx) + 2);
    return lead >= 1 && lead <= 15;
  endfunction

  // The schedule starts from the headers of the first crossing that has
  // any inside the window, when they agree and one of them passes its CRC
  // within three crossings.
  task automatic reference_start(input logic [31:0][17:0] words);
    bit found, agree, passed;
    if (ref_armed && (crossing > armed_crossing + 3 || crossing == disagree_until + 1))
      ref_armed = 1'b0;
    idle_before = !ref_running && !ref_armed;
    if (ref_running || ref_armed)
      return;
    found  = 1'b0;
    agree  = 1'b1;
    passed = 1'b0;
    for (int p = 0; p < LANES; p++) begin
      armed_lanes[p] = words[p][16] && words[p][13:12] == 2'd3
                       && (crystal_mode || start_inside(int'(words[p][11:0])));
      if (armed_lanes[p]) begin
        if (found && int'(words[p][11:0]) != armed_rx)
          agree = 1'b0;
        found    = 1'b1;
        armed_rx = int'(words[p][11:0]);
        if (words[p][14] && !words[p][15])
          passed = 1'b1;
      end
    end
    if (!found)
      return;
    // on the crystal only a header of the reference lane starts the schedule
    if (crystal_mode && (reference_lane < 0 || !armed_lanes[reference_lane]))
      return;
    // headers that disagree hold the start for one more crossing
    if (!agree) begin
      ref_armed      = 1'b1;
      armed_crossing = crossing;
      armed_lanes    = '{default: 1'b0};
      disagree_until = crossing + 1;
      return;
    end
    armed_crossing = crossing;
    if (passed) begin
      ref_running = 1'b1;
      ref_next    = orbit(armed_rx + PERIOD);
    end else begin
      ref_armed = 1'b1;
    end
  endtask

  // OUTPUT CHECK
  task automatic check_outputs();
    bit          emit_expected;
    int          emit_event;
    logic [31:0] missing, crc, mismatch;
    Frame        f;
    int          t;
    t = int'(bx);

    // expected release for this crossing
    emit_expected = 1'b0;
    emit_event    = 0;
    if (exp_active) begin
      exp_ring++;
      if (exp_ring == PERIOD) begin
        exp_active    = 1'b0;
        emit_expected = 1'b1;
        emit_event    = exp_event;
      end
    end
    // a release that has already passed is skipped, one event per crossing
    if (ref_running && orbit(ref_next + latency_setting - t) >= ORBIT - 64)
      ref_next = orbit(ref_next + PERIOD);
    else if (ref_running && t == orbit(ref_next + latency_setting)) begin
      if (exp_active) begin
        emit_expected = 1'b1;
        emit_event    = exp_event;
      end
      exp_active = 1'b1;
      exp_ring   = 0;
      exp_event  = ref_next;
      ref_next   = orbit(ref_next + PERIOD);
    end

    // a BC0 that moves the phase gives two phase 0 cycles in a row
    if (!prev_rst && prev_phase && !ring_strobe)
      fail("ring_strobe low in phase 0");

    if (ring_valid != (exp_active && exp_ring < 24))
      fail($sformatf("ring_valid %0d at crossing %0d, expected %0d", ring_valid, t,
                     exp_active && exp_ring < 24));
    else if (ring_valid) begin
      released_rings++;
      if (ring_index == 5'd0)
        release_crossing[int'(ring_event)] = crossing;
      if (int'(ring_index) != exp_ring || int'(ring_event) != exp_event)
        fail($sformatf("released ring %0d of event %0d at crossing %0d, expected ring %0d of event %0d",
                       ring_index, ring_event, t, exp_ring, exp_event));
      if (orbit(int'(ring_event) + latency_setting + int'(ring_index))
          != (int'(ring_event) == moved_event ? orbit(t - moved_by + ORBIT) : t))
        fail($sformatf("ring %0d of event %0d released at crossing %0d", ring_index, ring_event, t));
      if (int'(ring_event) + latency_setting + int'(ring_index) >= ORBIT)
        wrapped_releases++;
      for (int p = 0; p < LANES; p++) begin
        logic [11:0] expected;
        f = frame_for(p, exp_event);
        expected = 12'd0;
        if (accepted(f, exp_event) && ring_in_window(f, exp_event, exp_ring)
            && (f.broken_at < 0 || crossing <= f.broken_at))
          expected = f.data[exp_ring];
        if (ring_tower[p] != expected)
          fail($sformatf("lane %0d ring %0d of event %0d: tower %03h, expected %03h",
                         p, exp_ring, exp_event, ring_tower[p], expected));
        if (ring_tower[p] != 12'd0) begin
          released_towers++;
          if (ring_tower[p] != tower_value(p, int'(ring_event), int'(ring_index)))
            fail($sformatf("lane %0d ring %0d of event %0d carries a tower of another event",
                           p, ring_index, ring_event));
        end
      end
    end

    // event verdicts
    if (event_flags_valid != emit_expected)
      fail($sformatf("event_flags_valid %0d at crossing %0d, expected %0d", event_flags_valid, t,
                     emit_expected));
    else if (emit_expected) begin
      for (int p = 0; p < LANES; p++) begin
        bit present;
        f = frame_for(p, emit_event);
        present = accepted(f, emit_event) && f.complete && f.verdict_in;
        for (int r = 0; r < 24 && present; r++)
          present = ring_in_window(f, emit_event, r);
        missing[p]  = !present;
        crc[p]      = present && f.verdict_fail;
        mismatch[p] = present && f.rx != emit_event;
      end
      if (int'(event_flags_bx) != emit_event || event_missing_mask != missing
          || event_crc_mask != crc || event_mismatch_mask != mismatch)
        fail($sformatf("flags of event %0d: bx %0d missing %08h crc %08h mismatch %08h, expected missing %08h crc %08h mismatch %08h",
                       emit_event, event_flags_bx, event_missing_mask, event_crc_mask,
                       event_mismatch_mask, missing, crc, mismatch));
      // an event in release when the count moved back leaves a crossing
      // earlier on the new count
      if (orbit(emit_event + latency_setting + PERIOD + ORBIT
                - (emit_event == moved_event && moved_by < 0 ? 1 : 0)) != t)
        fail($sformatf("flags of event %0d at crossing %0d", emit_event, t));
      if (emitted_bx.size() > 0 && emit_event < emitted_bx[$])
        wrapped_events++;
      emitted_bx.push_back(int'(event_flags_bx));
      emitted_missing.push_back(int'(event_missing_mask));
      emitted_crc.push_back(int'(event_crc_mask));
      emitted_mismatch.push_back(int'(event_mismatch_mask));
    end
  endtask

  // From a renumbering to the end of the restart it causes, the deskew
  // works on a count that has moved, and the model starts afresh.
  always @(negedge clk) begin
    if (rst_desk || bx_jump || restart_wait > 0) begin
      reference_reset();
      if (rst_desk && (ring_strobe || ring_valid || event_flags_valid))
        fail("deskew output active in reset");
    end else if (bx_strobe) begin
      check_outputs();
      if (desk_strobe) begin
        lowest_locked = -1;
        for (int p = LANES - 1; p >= 0; p--)
          if (desk_word[p][16])
            lowest_locked = p;
        reference_start(desk_word);
        for (int p = 0; p < LANES; p++)
          reference_word(p, desk_word[p]);
        reference_lane = lowest_locked;
      end
    end else begin
      if (ring_strobe || event_flags_valid)
        fail("deskew strobe in phase 1");
    end
    prev_rst   = rst_desk || bx_jump || restart_wait > 0;
    prev_phase = bx_phase;
  end

  // CROSSING COUNTER CHECK
  // A BC0 rise numbers the first crossing that starts after the edge at
  // which the counter sees it; the phase itself never moves.
  int expected_bx = -1;
  bit move_due = 1'b0;
  int moved_by = 0;
  int moved_event = -1;
  int moves_seen = 0;
  int moves_expected;
  bit counter_aligned = 1'b0;
  int bc0_errors_expected = 0;
  bit bc0_prev = 1'b0;
  bit rise_pending = 1'b0;
  bit jump_pending = 1'b0;
  int jumps_seen = 0;

  always @(posedge clk) begin
    if (rst_bx) begin
      bc0_prev     = 1'b0;
      rise_pending = 1'b0;
    end else begin
      if (bc0 && !bc0_prev && !crystal_mode) rise_pending = 1'b1;
      bc0_prev = bc0;
    end
  end

  always @(negedge clk) begin
    if (!rst_bx) begin
      if (bx_marker != !bx_phase || bx_strobe != !bx_phase)
        fail("bx_marker or bx_strobe out of phase");
      if (bc0_error)
        bc0_errors_seen++;
      // on the crystal the count moves only with a jump, checked by the
      // release timing against the reference lane
      if (crystal_mode && bx_jump) begin
        jump_pending = 1'b1;
        jumps_seen++;
      end
      if (!bx_phase && jump_pending) begin
        expected_bx  = int'(bx);
        jump_pending = 1'b0;
      end
      // On the crystal a numbering one crossing off moves the count by that
      // crossing after ring 8 of the next release, without a jump. The event
      // still in release keeps the crossings of the old count.
      if (!bx_phase && move_due) begin
        move_due = 1'b0;
        if (int'(bx) == orbit(expected_bx + 1) || int'(bx) == orbit(expected_bx + ORBIT - 1)) begin
          moved_by    = int'(bx) == orbit(expected_bx + 1) ? 1 : -1;
          moved_event = exp_event;
          moves_seen++;
          expected_bx = int'(bx);
        end
      end
      if (!bx_phase && crystal_mode && move_safe && u_bx_counter.move_pending)
        move_due = 1'b1;
      if (!bx_phase) begin
        if (rise_pending) begin
          if (expected_bx >= 0 && expected_bx != bc0_bx_setting)
            bc0_errors_expected += counter_aligned;
          counter_aligned = 1'b1;
          expected_bx     = bc0_bx_setting;
          rise_pending    = 1'b0;
        end
        if (expected_bx >= 0 && int'(bx) != expected_bx)
          fail($sformatf("bx %0d, expected %0d", bx, expected_bx));
        expected_bx = orbit(int'(bx) + 1);
      end
    end
  end

  // WINDOW COUNT READ
  task automatic read_window_count(input int lane, output int value);
    window_count_sel = 5'(lane);
    repeat (4) @(posedge clk);
    value = int'(window_count);
  endtask

  // SCENARIOS
  task automatic configure();
    for (int p = 0; p < LANES; p++) begin
      lane_delay[p]     = 4;
      verdict_late[p]   = p % 2 == 1;
      early_lane[p]     = 1'b0;
      outside_frames[p] = 0;
    end
    latency_setting      = 19;
    frames_total         = 40;
    bc0_crossing         = 12;
    bc0_bx_setting       = 3300;
    bc0_shift_at         = -1;
    bc0_stop_at          = -1;
    first_event_crossing = 40;
    wrong_bx_lane        = -1;
    wrong_bx_frame       = -1;
    wrong_bx_offset      = 5;
    lost_header_lane     = -1;
    lost_header_frame    = -1;
    crc_lane             = -1;
    crc_frame            = -1;
    crc_wrong_lane       = -1;
    crc_wrong_frame      = -1;
    unlock_lane          = -1;
    unlock_first         = -1;
    unlock_position      = 0;
    unlock_last          = -1;
    bc0_late_at          = -1;
    slip_at              = -1;
    crystal_mode         = 1'b0;
    jumps_expected       = 0;
    moves_expected       = 0;

    case (scenario)
      "skew0":  ;
      "skew12": for (int p = 16; p < 32; p++) lane_delay[p] = 16;
      "skew14": for (int p = 16; p < 32; p++) lane_delay[p] = 18;
      "late16": begin
        lane_delay[5] = 20;     // 16 crossings behind the others
        lane_delay[9] = 3;      // one crossing before the window opens
      end
      "wrongbx": begin
        wrong_bx_lane  = 7;
        wrong_bx_frame = 5;
      end
      "crc": begin
        crc_lane        = 2;
        crc_frame       = 4;
        crc_wrong_lane  = 11;
        crc_wrong_frame = 8;
      end
      "unlock": begin
        unlock_lane  = 20;
        unlock_first = 6;
        unlock_last  = 8;
      end
      "orbit": begin
        // event 3538 and a release in crossing 0 both occur
        bc0_bx_setting  = 3302;
        latency_setting = 30;
        for (int p = 0; p < 16; p++) lane_delay[p] = 15;
        for (int p = 16; p < 32; p++) lane_delay[p] = 29;
        frames_total = 300;
      end
      "gap": begin
        for (int p = 16; p < 32; p++) lane_delay[p] = 18;
        // lane 25 falls one crossing behind in frame 5 and catches up after frame 9
        shift_lane.push_back(25); shift_word.push_back(26 * 5 + 11); shift_amount.push_back(1);
        shift_lane.push_back(25); shift_word.push_back(26 * 9 + 25); shift_amount.push_back(-1);
        // lane 3 falls behind inside the window
        shift_lane.push_back(3);  shift_word.push_back(26 * 5 + 5);  shift_amount.push_back(1);
        // lane 7 gets a crossing ahead after frame 7 and falls back in frame 12
        shift_lane.push_back(7);  shift_word.push_back(26 * 7 + 25); shift_amount.push_back(-1);
        shift_lane.push_back(7);  shift_word.push_back(26 * 12 + 6); shift_amount.push_back(1);
      end
      "partial": begin
        for (int p = 16; p < 32; p++) lane_delay[p] = 18;
        unlock_lane       = 29;
        unlock_first      = 7;
        unlock_position   = 12;
        unlock_last       = 8;
        lost_header_lane  = 2;
        lost_header_frame = 11;
      end
      "toolate": begin
        latency_setting = 2;
      end
      // lane 1 gives the first header alone, and its verdict rides on ring 0
      "startlate": begin
        for (int p = 0; p < 32; p++) lane_delay[p] = p == 1 ? 4 : 5;
      end
      // lanes 0 and 1 give the first headers, and they disagree with both
      // inside the start window
      "disagree": begin
        for (int p = 2; p < 32; p++) lane_delay[p] = 5;
        wrong_bx_lane   = 1;
        wrong_bx_frame  = 0;
        wrong_bx_offset = -5;
      end
      // lane 0 gives the first header alone
      "startfail": begin
        for (int p = 1; p < 32; p++) lane_delay[p] = 5;
        crc_lane  = 0;
        crc_frame = 0;
      end
      "startlost": begin
        for (int p = 1; p < 32; p++) lane_delay[p] = 5;
        unlock_lane     = 0;
        unlock_first    = 0;
        unlock_position = 25;
        unlock_last     = 1;
      end
      "reset": begin
        for (int p = 16; p < 32; p++) lane_delay[p] = 18;
        frames_total = 30;
        // in the release of event 6, ending in phase 1
        reset_start.push_back(first_event_crossing + 26 * 6 + 30);
        reset_end.push_back(first_event_crossing + 26 * 6 + 33);
        reset_end_phase.push_back(1);
        // in the release of event 13, ending on lane 0's header of frame 16
        reset_start.push_back(first_event_crossing + 26 * 14 + 10);
        reset_end.push_back(first_event_crossing + 4 + 26 * 16 + 24);
        reset_end_phase.push_back(0);
      end
      "bc0": begin
        frames_total = 0;
        bc0_shift_at = 12 + 2 * ORBIT - 2;
        bc0_late_at  = 12 + 3 * ORBIT + 5;
        bc0_stop_at  = 12 + 4 * ORBIT - 2;
      end
      "handoff", "slip": begin
        use_handoff = 1;
        for (int p = 16; p < 32; p++) lane_delay[p] = 10;
        latency_setting = 18;
        frames_total    = 30;
        reset_start.push_back(first_event_crossing + 26 * 12 + 7);
        reset_end.push_back(first_event_crossing + 26 * 12 + 9);
        reset_end_phase.push_back(0);
        if (scenario == "slip")
          slip_at = 400;
      end
      "latency": latency_error = -1;
      // On the crystal the labels have nothing to do with the count, which
      // runs from the reset, and a disagreeing BC0 arrives in mid-run.
      "crystal", "crystal_switch", "crystal_slip", "crystal_early", "crystal_early_mixed": begin
        crystal_mode    = 1'b1;
        latency_setting = 7;
        bc0_bx_setting  = 3072;
        bc0_late_at     = 600;
        for (int p = 0; p < 32; p++) lane_delay[p] = p % 2 == 1 ? 4 : 5;
        jumps_expected  = 1;
        if (scenario == "crystal_switch") begin
          // lane 0 leads and unlocks, so lane 1 a crossing later takes over
          lane_delay[0] = 4;
          lane_delay[1] = 5;
          unlock_lane   = 0;
          unlock_first  = 8;
          unlock_last   = 10;
        end
        // The even lanes are the latest. With the early bit on all of them
        // the release follows them by one crossing, and with one of them
        // without it by two, whatever the earlier lanes carry.
        if (scenario == "crystal_early")
          for (int p = 0; p < 32; p += 2) early_lane[p] = 1'b1;
        if (scenario == "crystal_early_mixed")
          for (int p = 0; p < 32; p++) early_lane[p] = p != 30;
        if (scenario == "crystal_slip") begin
          // every lane gains a crossing before frame 11 and loses one before frame 21
          for (int p = 0; p < 32; p++) begin
            verdict_late[p] = 1'b1;
            shift_lane.push_back(p); shift_word.push_back(26 * 10 + 25); shift_amount.push_back(1);
            shift_lane.push_back(p); shift_word.push_back(26 * 20 + 25); shift_amount.push_back(-1);
          end
          moves_expected = 2;
        end
      end
      default: begin
        $display("ERROR unknown scenario %s", scenario);
        $fatal(1);
      end
    endcase

    end_crossing = first_event_crossing + PERIOD * frames_total + latency_setting + 60;
    if (scenario == "bc0")
      end_crossing = 12 + 5 * ORBIT;
  endtask

  // SCENARIO CHECKS
  function automatic int emission_of(input int frame);
    for (int i = 0; i < emitted_bx.size(); i++)
      if (emitted_bx[i] == event_number(frame))
        return i;
    return -1;
  endfunction

  task automatic expect_event(input int frame, input int missing, input int crc, input int mismatch);
    int i;
    i = emission_of(frame);
    if (i < 0) begin
      fail($sformatf("frame %0d: no verdicts emitted for event %0d", frame, event_number(frame)));
      return;
    end
    if (emitted_missing[i] != missing || emitted_crc[i] != crc || emitted_mismatch[i] != mismatch)
      fail($sformatf("frame %0d event %0d: missing %08h crc %08h mismatch %08h, expected %08h %08h %08h",
                     frame, event_number(frame), emitted_missing[i], emitted_crc[i],
                     emitted_mismatch[i], missing, crc, mismatch));
  endtask

  task automatic expect_clean_events(input int first, input int last, input int missing);
    for (int frame = first; frame <= last; frame++)
      expect_event(frame, missing, 0, 0);
  endtask

  task automatic scenario_checks();
    int value;
    int lost [$];
    // the first header seen gives the label of frame 1, so event 0 is never released
    if (emission_of(0) >= 0)
      fail("verdicts emitted for the event before the first label");
    case (scenario)
      "skew0", "skew12", "skew14", "latency":
        expect_clean_events(1, frames_total - 2, 0);
      "orbit": begin
        expect_clean_events(1, frames_total - 2, 0);
        if (wrapped_events < 2)
          fail($sformatf("only %0d events crossed the orbit wrap", wrapped_events));
      end
      "gap": begin
        expect_clean_events(1, 4, 0);
        expect_clean_events(5, 7, 32'h0200_0000);
        expect_clean_events(8, 9, 32'h0200_0080);
        expect_clean_events(10, 12, 32'h0000_0080);
        expect_clean_events(13, frames_total - 2, 0);
      end
      "partial": begin
        expect_clean_events(1, 6, 0);
        expect_clean_events(7, 9, 32'h2000_0000);
        expect_clean_events(10, 10, 0);
        expect_event(11, 32'h4, 0, 0);
        expect_clean_events(12, frames_total - 2, 0);
      end
      "startlate":
        expect_clean_events(1, frames_total - 2, 0);
      "disagree": begin
        if (emission_of(1) >= 0)
          fail("event 1 released after a start on disagreeing headers");
        expect_clean_events(2, frames_total - 2, 0);
      end
      // no lane is inside the window, so no schedule starts, and every
      // frame after the first header counts outside
      "toolate": begin
        for (int frame = 0; frame < frames_total; frame++)
          if (emission_of(frame) >= 0)
            fail($sformatf("verdicts emitted for frame %0d with every lane outside the window", frame));
        for (int p = 0; p < LANES; p++) begin
          read_window_count(p, value);
          if (value != outside_frames[p] || value < frames_total - 2)
            fail($sformatf("window count of lane %0d is %0d, expected %0d of %0d frames",
                           p, value, outside_frames[p], frames_total));
        end
      end
      "startfail", "startlost": begin
        if (emission_of(1) >= 0)
          fail("event 1 released although its start header failed");
        expect_event(2, scenario == "startlost" ? 1 : 0, 0, 0);
        expect_clean_events(3, frames_total - 2, 0);
      end
      "late16": begin
        expect_clean_events(1, frames_total - 2, 32'h0000_0220);
        for (int p = 5; p <= 9; p += 4) begin
          read_window_count(p, value);
          if (value < frames_total - 3)
            fail($sformatf("window count of lane %0d is only %0d", p, value));
        end
        for (int p = 0; p < LANES; p++) begin
          read_window_count(p, value);
          if (value != outside_frames[p])
            fail($sformatf("window count of lane %0d is %0d, expected %0d", p, value, outside_frames[p]));
          outside_frames[p] = 0;
        end
        window_count_clear = 2'b11;
        @(posedge clk);
        window_count_clear = 2'b00;
        repeat (40) @(posedge clk);
      end
      "wrongbx": begin
        expect_clean_events(1, 4, 0);
        expect_event(5, 0, 0, 32'h80);
        expect_event(6, 32'h80, 0, 0);
        expect_clean_events(7, frames_total - 2, 0);
      end
      "crc": begin
        expect_clean_events(1, 3, 0);
        expect_event(4, 0, 32'h4, 0);
        expect_clean_events(5, 7, 0);
        expect_event(8, 0, 32'h800, 32'h800);
        expect_clean_events(9, frames_total - 2, 0);
      end
      "unlock": begin
        expect_clean_events(1, 5, 0);
        // the first frame after relock has no label yet
        expect_clean_events(6, 9, 32'h0010_0000);
        expect_clean_events(10, frames_total - 2, 0);
      end
      "reset": begin
        expect_clean_events(1, 5, 0);
        // lanes 0 to 15 sent ring 0 of frame 7 during the reset
        expect_event(7, 32'h0000_ffff, 0, 0);
        expect_clean_events(8, 12, 0);
        expect_clean_events(17, frames_total - 2, 0);
        for (int frame = 13; frame <= 16; frame++)
          if (emission_of(frame) >= 0)
            fail($sformatf("verdicts emitted for frame %0d across the second reset", frame));
        if (emission_of(6) >= 0)
          fail("verdicts emitted for an event cut by a reset");
      end
      "bc0": begin
        $display("BC0 errors seen %0d, expected %0d", bc0_errors_seen, bc0_errors_expected);
        if (bc0_errors_seen != bc0_errors_expected || bc0_errors_expected < 2)
          fail($sformatf("%0d BC0 errors seen, %0d expected", bc0_errors_seen, bc0_errors_expected));
      end
      "crystal", "crystal_early", "crystal_early_mixed": begin
        // The first anchor moves the count and restarts the schedule. After
        // a start the window opens two crossings after the reference lane's
        // header, too late for the odd lanes a crossing ahead of it.
        if (emission_of(1) >= 0)
          fail("event 1 released before the count followed the reference lane");
        expect_event(2, 32'haaaa_aaaa, 0, 0);
        expect_clean_events(3, frames_total - 2, 0);
      end
      "crystal_switch": begin
        // Lane 1 is as late as the latest lanes, so the release stays where
        // it was while it is the reference, and no event is lost.
        // Lane 0 comes back in frame 11 with no label, so it is missing
        // there too, and that frame has no ring 0 of the reference lane.
        expect_clean_events(2, 7, 0);
        for (int frame = 8; frame <= 11; frame++)
          expect_event(frame, 32'h1, 0, 0);
        expect_clean_events(12, frames_total - 2, 0);
        slip_lead[event_number(11)] = -1;
      end
      "crystal_slip": begin
        // Every lane arrives a crossing later from frame 11 and a crossing
        // earlier again from frame 21. The count moves after the release of
        // the second frame after each slip, and no frame is lost.
        expect_event(2, 32'haaaa_aaaa, 0, 0);
        expect_clean_events(3, frames_total - 2, 0);
        // The numbering of the slipped frame is known after ring 8 of its
        // release when the latest lane is the reference, so the count moves
        // with the next frame.
        slip_lead[event_number(11)] = 1;
        slip_lead[event_number(12)] = 1;
        slip_lead[event_number(21)] = 3;
        slip_lead[event_number(22)] = 3;
      end
      "handoff", "slip": begin
        expect_clean_events(1, 10, 0);
        expect_clean_events(15, frames_total - 2, 0);
        if (handoff_checked[0] < 500 || handoff_checked[1] < 500)
          fail($sformatf("only %0d and %0d handoff reads checked", handoff_checked[0],
                         handoff_checked[1]));
      end
      default: ;
    endcase
    if (crystal_mode) begin
      // Every event leaves 1 crossing after the latest ring 0 of a locked
      // lane in the 13 crossings after the reference lane's when every ring 0
      // of that crossing is early, and 2 crossings otherwise. An event whose
      // lanes slipped leaves where the count stood before.
      int early_releases;
      int late_releases;
      early_releases = 0;
      late_releases  = 0;
      foreach (emitted_bx[i]) begin
        int event_bx, latest, expected_lead;
        bit all_early;
        if (emission_of(frames_total - 1) >= 0 && i > emission_of(frames_total - 1))
          break;
        event_bx = emitted_bx[i];
        if (slip_lead.exists(event_bx) && slip_lead[event_bx] < 0)
          continue;
        if (!reference_arrival.exists(event_bx) || !release_crossing.exists(event_bx)) begin
          fail($sformatf("event %0d: no ring 0 of the reference lane or no release seen", event_bx));
          continue;
        end
        latest = reference_arrival[event_bx];
        foreach (ring0_arrivals[event_bx][j])
          if (ring0_arrivals[event_bx][j] > latest && ring0_arrivals[event_bx][j] <= reference_arrival[event_bx] + 13)
            latest = ring0_arrivals[event_bx][j];
        all_early = 1'b1;
        foreach (ring0_arrivals[event_bx][j])
          if (ring0_arrivals[event_bx][j] == latest && !ring0_early[event_bx][j])
            all_early = 1'b0;
        expected_lead = slip_lead.exists(event_bx) ? slip_lead[event_bx] : all_early ? 1 : 2;
        if (expected_lead == 1 && !slip_lead.exists(event_bx))
          early_releases++;
        else
          late_releases++;
        if (release_crossing[event_bx] - latest != expected_lead)
          fail($sformatf("event %0d released %0d crossings after the latest ring 0, expected %0d",
                         event_bx, release_crossing[event_bx] - latest, expected_lead));
      end
      $display("crystal: %0d events one crossing after the latest ring 0 as early, %0d others",
               early_releases, late_releases);
      if (scenario == "crystal_early" ? late_releases != 0 || early_releases < frames_total - 4
                                      : early_releases != 0)
        fail($sformatf("%0d events due one crossing after the latest ring 0 and %0d others",
                       early_releases, late_releases));
      $display("crystal: %0d renumberings, %0d moves, %0d BC0 errors", jumps_seen, moves_seen, bc0_errors_seen);
      if (jumps_seen != jumps_expected || moves_seen != moves_expected || bc0_errors_seen != 0)
        fail($sformatf("%0d renumberings, %0d moves and %0d BC0 errors, expected %0d, %0d and none",
                       jumps_seen, moves_seen, bc0_errors_seen, jumps_expected, moves_expected));
    end
    if (scenario != "bc0") begin
      for (int p = 0; p < LANES; p++) begin
        read_window_count(p, value);
        if (value != outside_frames[p])
          fail($sformatf("window count of lane %0d is %0d, expected %0d", p, value, outside_frames[p]));
      end
      if (released_towers < 1000 && scenario != "toolate")
        fail($sformatf("only %0d towers released", released_towers));
      if ((wrapped_events < 1 || wrapped_releases < 1) && scenario != "toolate")
        fail("no event crossed the orbit wrap");
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "skew0";
    if (!$value$plusargs("offset_left=%d", offset_left))
      offset_left = 0;
    if (!$value$plusargs("offset_right=%d", offset_right))
      offset_right = 3000;
    if (!$value$plusargs("side_lag=%d", side_lag))
      side_lag = 0;
    use_handoff   = 0;
    latency_error = 0;
    // planted fault: the deskew never numbers the count, as before crystal mode did
    if ($test$plusargs("no_anchor"))
      force u_deskew.number = 1'b0;
    // planted fault: the numbering ignores the early bit
    if ($test$plusargs("early_ignored"))
      force u_deskew.latest_early = 1'b0;
    errors        = 0;
    error_prints  = 0;
    configure();
    reference_reset();

    fork
      forever #(PROC_HALF) clk = ~clk;
      begin
        #(offset_left);
        forever #(SIDE_HALF) sclk_left = ~sclk_left;
      end
      begin
        #(offset_right);
        forever #(SIDE_HALF) sclk_right = ~sclk_right;
      end
    join_none

    repeat (3) @(posedge clk);
    rst_bx   <= 1'b0;
    rst_proc <= 1'b0;
    rst_desk <= 1'b0;

    while (crossing < end_crossing) begin
      bit proc_next;
      @(posedge clk);
      proc_next = rst_proc;
      foreach (reset_start[i]) begin
        if (crossing == reset_start[i] && !bx_phase)
          proc_next = 1'b1;
        if (reset_end_phase[i] == 0 && crossing + 1 == reset_end[i] && bx_phase)
          proc_next = 1'b0;
        if (reset_end_phase[i] == 1 && crossing == reset_end[i] && !bx_phase)
          proc_next = 1'b0;
      end
      rst_proc <= proc_next;
      rst_desk <= proc_next || restart_wait == 1;
      if (restart_wait > 0)
        restart_wait--;
    end

    scenario_checks();

    if (use_handoff != 0)
      $display("%s: %0d rings, %0d towers, %0d events, %0d handoff reads %0d to %0d ps after the write",
               scenario, released_rings, released_towers, emitted_bx.size(),
               handoff_checked[0] + handoff_checked[1], handoff_nearest, handoff_farthest);
    else
      $display("%s: %0d rings, %0d towers, %0d events, %0d events wrapped",
               scenario, released_rings, released_towers, emitted_bx.size(), wrapped_events);
    if (errors != 0)
      $fatal(1, "FAIL %s: %0d errors", scenario, errors);
    $display("PASS %s", scenario);
    $finish;
  end

endmodule
