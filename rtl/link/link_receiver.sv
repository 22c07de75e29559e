// Sample-rate datapath of one lane, run by the shared controller of its side.
module link_receiver #(
  parameter int START_TAP     = 49,    // search tap after reset
  parameter int SEARCH_SETTLE = 21,    // ticks at a still tap before a frame is searched or confirmed
  parameter int SCAN_SETTLE   = 10     // the same for a scan point
) (
  input  logic        clk,
  // Registers that have a clear of their own take the reset at the clock
  // edge, together with the clear, and the others asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [3:0]  rx_bits,            // Q3..Q0, Q0 earliest
  output logic        delay_move,
  output logic        delay_direction,
  output logic        delay_load_n,
  input  logic        delay_cflag,
  input  logic [3:0]  leaving_early,      // rx_bits of 77 cycles ago, zero until then
  input  logic [1:0]  side_phase,         // side cycle within the crossing
  input  logic        tick_aligned,
  input  logic        write_now,          // hold register written at the end of this cycle
  input  logic        settle_tick,        // one cycle in four
  output logic [17:0] lane_word,          // written to the hold register in side phase 0

  // frame report to the controller, held until taken
  output logic        report_valid,
  input  logic        report_taken,
  output logic        report_pass,
  output logic        report_crossing_ok,
  output logic [11:0] report_crossing,
  output logic        report_candidate,
  output logic        report_settled_scan,
  output logic        report_settled_search,
  output logic        report_exempt,      // a move by one unit interval touched the frame
  output logic        report_moved,       // the centre moved by one unit interval in the frame
  output logic        report_wrapping,    // the move goes on into the next frame
  output logic        report_lost,
  output logic        report_locked,
  output logic        report_cflag,

  // command from the controller for the frame in progress
  input  logic        command_write,
  input  logic [6:0]  command_target,
  input  logic [6:0]  command_alternate,
  input  logic [6:0]  command_cycle,
  input  logic [1:0]  command_action,
  input  logic        command_explained,
  input  logic        command_arm,
  input  logic        command_hunt,
  input  logic        command_pretrack,
  input  logic        command_start,
  input  logic        command_reposition,
  input  logic        command_drop,
  input  logic        command_clear,
  input  logic        command_step,       // move to the alternate tap if this frame is settled and empty
  input  logic [11:0] command_expected,
  input  logic        command_acquiring,
  input  logic        command_slip,
  input  logic        command_silent,
  input  logic        command_narrow,

  output logic [6:0]  status,
  output logic [3:0]  events              // slip wrap, lock loss, crossing number, CRC
);

  localparam logic [1:0] ACTION_PROBE = 2'd1;
  localparam logic [1:0] ACTION_LOAD  = 2'd2;
  localparam logic [1:0] ACTION_SWEEP = 2'd3;

  // The bits of the wrap phase are the three report bits: touched by a
  // move, centre moved in this frame, more frames of the move follow.
  typedef enum logic [2:0] {
    WRAP_NONE    = 3'b000,
    LOAD_FRAME   = 3'b011,
    SWEEP_FIRST  = 3'b111,
    SWEEP_MIDDLE = 3'b101,
    SWEEP_LAST   = 3'b001
  } wrap_phase_t;

  // Counting and comparing with a constant bit by bit, so that these map
  // to LUTs beside their neighbours and not to carry chains.
  function automatic logic [6:0] increment(input logic [6:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 7; i++) begin
      increment[i] = value[i] ^ carry;
      carry        = carry && value[i];
    end
  endfunction

  function automatic logic at_least(input logic [6:0] value, input int limit);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 7; i++)
      result = limit[i] ? value[i] && result : value[i] || result;
    return result;
  endfunction

  // COMMAND REGISTERS
  logic [6:0]  base_target, alternate_target, action_cycle;
  logic [1:0]  action;
  logic        explained, arm, hunt, pretrack, step_armed;
  logic [11:0] crossing_expected;
  logic        acquiring, slip_pending, silent, eye_narrow;
  logic        action_hit, fired;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      base_target       <= 7'(START_TAP);
      alternate_target  <= 7'(START_TAP);
      action_cycle      <= '0;
      action            <= '0;
      explained         <= 1'b0;
      arm               <= 1'b0;
      step_armed        <= 1'b0;
      hunt              <= 1'b1;
      pretrack          <= 1'b0;
      crossing_expected <= '0;
      acquiring         <= 1'b0;
      slip_pending      <= 1'b0;
      silent            <= 1'b0;
      eye_narrow        <= 1'b0;
    end else if (command_write) begin
      base_target       <= command_target;
      alternate_target  <= command_alternate;
      action_cycle      <= command_cycle;
      action            <= command_action;
      explained         <= command_explained;
      arm               <= command_arm;
      step_armed        <= command_step;
      hunt              <= command_hunt;
      pretrack          <= command_pretrack;
      crossing_expected <= command_expected;
      acquiring         <= command_acquiring;
      slip_pending      <= command_slip;
      silent            <= command_silent;
      eye_narrow        <= command_narrow;
    end else if (fired) begin
      action <= '0;
    end

  // DELAYF FLAG
  // The flag is registered once, and the floorplan keeps that register
  // beside the IOLOGIC, so the net from the pin stays short. The lane reacts
  // one cycle later, while the refused move leaves the tap where it was.
  logic cflag;

  always_ff @(posedge clk or posedge rst)
    if (rst) cflag <= 1'b0;
    else     cflag <= delay_cflag;

  // SAMPLE ALIGNMENT
  // The four samples that end at sample align_q of this cycle form a group,
  // and a word is the last three groups. align_q follows end_q, except in
  // the frame end of a skip with end_q 0, where the group is formed for
  // the next frame, whose first word starts with sample 0 of that cycle.
  logic [2:0]  last_samples;         // Q1..Q3 of the previous cycle
  logic [6:0]  samples;              // earliest first
  logic [1:0]  align_q, end_q;
  logic [3:0]  group;
  logic [7:0]  group_history;
  logic [11:0] word_now;

  assign samples  = {last_samples, rx_bits[0], rx_bits[1], rx_bits[2], rx_bits[3]};
  assign word_now = {group_history, group};

  always_comb
    case (align_q)
      2'd0:    group = samples[6:3];
      2'd1:    group = samples[5:2];
      2'd2:    group = samples[4:1];
      default: group = samples[3:0];
    endcase

  always_ff @(posedge clk) begin
    last_samples  <= {rx_bits[1], rx_bits[2], rx_bits[3]};
    group_history <= {group_history[3:0], group};
  end

  // CRC CHECK AT EVERY SAMPLE
  logic [3:0] frame_pass;

  link_crc_window u_window (
    .clk           (clk),
    .rst           (rst),
    .rx_bits       (rx_bits),
    .leaving_early (leaving_early),
    .frame_pass    (frame_pass)
  );

  logic [1:0] first_pass;
  always_comb begin
    first_pass = 2'd0;
    for (int q = 3; q >= 0; q--)
      if (frame_pass[q]) first_pass = 2'(q);
  end

  // TAP ENGINE
  logic [6:0] target;
  logic       engine_idle, engine_was_idle, load_request;
  logic       probing, use_alternate, load_now, sweep_now;

  link_delay_control u_delay (
    .clk             (clk),
    .rst             (rst),
    .target          (target),
    .load            (load_request),
    .idle            (engine_idle),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .delay_load_n    (delay_load_n)
  );

  // SETTLING AFTER A REPOSITION
  // settle counts ticks since the tap reached its new place. Later drift
  // steps do not restart it. A full window at the new tap needs 79 cycles,
  // one frame and the I/O delay, and 21 ticks are at least 81. The target
  // follows a command two cycles later and engine_was_idle one more, so
  // the engine is not asked in the first two cycles.
  //
  // The ticks are counted by a five-bit LFSR, which needs no carry, so
  // SEARCH_SETTLE can be at most 31. The state after n ticks is found by
  // stepping it from zero.
  function automatic logic [4:0] settle_step(input logic [4:0] count);
    return {count[3:0], !(count[4] ^ count[2])};
  endfunction

  function automatic logic [4:0] settle_after(input int ticks);
    logic [4:0] count;
    count = '0;
    for (int i = 0; i < ticks; i++) count = settle_step(count);
    return count;
  endfunction

  localparam logic [4:0] SEARCH_COUNT = settle_after(SEARCH_SETTLE - 1);
  localparam logic [4:0] SCAN_COUNT   = settle_after(SCAN_SETTLE - 1);

  logic [4:0] settle;
  logic [1:0] settle_hold;
  logic       settling, search_settled, scan_settled, restart_settle, step_now;

  assign restart_settle = (command_write && command_reposition) || cflag || step_now;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      settle         <= '0;
      settle_hold    <= 2'b11;
      settling       <= 1'b1;
      search_settled <= 1'b0;
      scan_settled   <= 1'b0;
    end else if (restart_settle) begin
      settle         <= '0;
      settle_hold    <= 2'b11;
      settling       <= 1'b1;
      search_settled <= 1'b0;
      scan_settled   <= 1'b0;
    end else begin
      settle_hold <= {1'b0, settle_hold[1]};
      if (settling) begin
        if (settle_hold == 2'b00 && engine_was_idle) settling <= 1'b0;
      end else if (settle_tick && !search_settled) begin
        settle <= settle_step(settle);
        if (settle == SEARCH_COUNT) search_settled <= 1'b1;
        if (settle == SCAN_COUNT)   scan_settled   <= 1'b1;
      end
    end

  // FRAME AND WORD COUNTERS
  logic [6:0]  frame_cycle;
  logic [1:0]  word_cycle;         // 2 in a cycle where a word ends, 3 in an inserted cycle
  logic        frame_end;
  logic        word_slot;          // word 0 to 24 ends in this cycle
  logic        ring0_slot;         // word 0 ends in this cycle
  logic        header_slot;        // word 24 ends in this cycle
  logic        candidate, candidate_found, cflag_seen;
  wrap_phase_t phase;
  logic        skip, duplicate;

  // The slow terms of a candidate are registered and may act a cycle late.
  logic hunting;
  always_ff @(posedge clk or posedge rst)
    if (rst) hunting <= 1'b0;
    else     hunting <= hunt && search_settled && !cflag_seen;

  assign candidate_found = hunting && !candidate && frame_pass != 4'b0000;

  // The count restarts one cycle after a candidate, in cycle 1 of the new
  // frame.
  logic       candidate_hit;
  logic [1:0] candidate_q;
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      candidate_hit <= 1'b0;
      candidate_q   <= '0;
    end else begin
      candidate_hit <= candidate_found;
      candidate_q   <= first_pass;
    end

  assign skip      = phase == LOAD_FRAME;
  assign duplicate = phase == SWEEP_MIDDLE;

  // The frame end and the word ends are decoded a cycle ahead. The count
  // steps by one, except after a frame end, which is not followed by a
  // word end, and at the restart after a candidate, which is followed by
  // ring 0.
  //
  // Registers with a clear of their own take the link reset at the clock
  // edge, so that reset and clear share the set/reset input of the
  // flip-flop. The link reset lasts several side cycles, so they are
  // cleared before it ends, and until then they reach the ports only
  // through registers that are held in reset.
  always_ff @(posedge clk)
    if (rst || candidate_hit) begin
      frame_end   <= 1'b0;
      header_slot <= 1'b0;
    end else begin
      frame_end   <= frame_cycle == 7'd76 && !candidate_found;
      header_slot <= frame_cycle == 7'd73 && !candidate_found;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_slot  <= 1'b0;
      ring0_slot <= 1'b0;
    end else if (candidate_hit) begin
      word_slot  <= 1'b1;
      ring0_slot <= 1'b1;
    end else begin
      word_slot  <= word_cycle == 2'd1 && !at_least(frame_cycle, 74) && !frame_end && !candidate_found;
      ring0_slot <= frame_cycle == 7'd1 && !frame_end && !candidate_found;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_cycle <= '0;
      word_cycle  <= '0;
      end_q       <= '0;
      align_q     <= '0;
    end else if (candidate_hit) begin
      frame_cycle <= 7'd2;
      word_cycle  <= 2'd2;
      end_q       <= candidate_q;
      align_q     <= candidate_q;
    end else if (frame_end) begin
      if (skip && end_q == 2'd0) begin
        frame_cycle <= 7'd1;  word_cycle <= 2'd1;  end_q <= 2'd3;
      end else if (duplicate && end_q == 2'd3) begin
        frame_cycle <= 7'd78; word_cycle <= 2'd3;  end_q <= 2'd0;  align_q <= 2'd0;
      end else begin
        frame_cycle <= 7'd0;  word_cycle <= 2'd0;
        if (skip)      begin end_q <= end_q - 2'd1; align_q <= end_q - 2'd1; end
        if (duplicate) begin end_q <= end_q + 2'd1; align_q <= end_q + 2'd1; end
      end
    end else begin
      frame_cycle <= frame_cycle == 7'd78 ? 7'd0 : increment(frame_cycle);
      word_cycle  <= word_cycle >= 2'd2 ? 2'd0 : word_cycle + 2'd1;
      if (frame_cycle == 7'd76 && skip && end_q == 2'd0) align_q <= 2'd3;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      candidate <= 1'b0;
    else if ((command_write && (command_reposition || command_drop)) || step_now)
      candidate <= 1'b0;
    else if (candidate_found)
      candidate <= 1'b1;

  logic [11:0] crossing_rx;
  always_ff @(posedge clk or posedge rst)
    if (rst)              crossing_rx <= '0;
    else if (header_slot) crossing_rx <= word_now;

  // ACTIONS WITHIN THE FRAME
  // A probe moves the target to the alternate tap until the frame ends. A
  // load or a sweep moves the centre by one unit interval and keeps the
  // alternate tap until the next command.
  logic load_due, sweep_due;

  assign action_hit = frame_cycle == action_cycle;
  assign load_due   = action == ACTION_LOAD && action_hit && engine_was_idle;
  assign sweep_due  = action == ACTION_SWEEP && action_hit;
  assign fired      = (action == ACTION_PROBE && action_hit) || load_now || sweep_now;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      engine_was_idle <= 1'b0;
      load_now        <= 1'b0;
      sweep_now       <= 1'b0;
      load_request    <= 1'b0;
      probing         <= 1'b0;
      use_alternate   <= 1'b0;
      target          <= 7'(START_TAP);
    end else begin
      engine_was_idle <= engine_idle;
      load_now        <= load_due;
      sweep_now       <= sweep_due;
      load_request    <= load_now || cflag;

      if (frame_end)                                 probing <= 1'b0;
      else if (action == ACTION_PROBE && action_hit) probing <= 1'b1;

      if (command_write)                          use_alternate <= 1'b0;
      else if (load_now || sweep_now || step_now) use_alternate <= 1'b1;

      target <= probing || use_alternate ? alternate_target : base_target;
    end

  // WRAP PHASE
  always_ff @(posedge clk)
    if (rst || (command_write && command_hunt) || cflag) phase <= WRAP_NONE;
    else if (load_now)                                   phase <= LOAD_FRAME;
    else if (sweep_now)                                  phase <= SWEEP_FIRST;
    else if (frame_end)
      case (phase)
        SWEEP_FIRST:  phase <= SWEEP_MIDDLE;
        SWEEP_MIDDLE: phase <= SWEEP_LAST;
        default:      phase <= WRAP_NONE;
      endcase

  // The word boundary crosses a crossing boundary when it leaves sample 0
  // of side phase 0 early or sample 3 of side phase 2 late.
  logic slip_wraps;
  assign slip_wraps = frame_end && ((skip && side_phase == 2'd0 && end_q == 2'd0) ||
                                    (duplicate && side_phase == 2'd2 && end_q == 2'd3));

  // FRAME CHECK
  logic        check, judge, frame_ok, crossing_good;
  logic [1:0]  check_q;
  wrap_phase_t check_phase;
  logic        check_explained, check_exempt;

  assign check_exempt = check_phase != WRAP_NONE;

  // A search step is taken here, on the same report the controller sees,
  // so the new tap does not wait for the controller.
  assign step_now = judge && step_armed && hunt && search_settled && !report_candidate;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      check            <= 1'b0;
      judge            <= 1'b0;
      check_q          <= '0;
      check_phase      <= WRAP_NONE;
      check_explained  <= 1'b0;
      report_candidate <= 1'b0;
      frame_ok         <= 1'b0;
      crossing_good    <= 1'b0;
    end else begin
      check <= frame_end && !candidate_found;
      judge <= check;
      if (frame_end) begin
        check_q          <= end_q;
        check_phase      <= phase;
        check_explained  <= explained;
        report_candidate <= candidate;
      end
      if (check) begin
        frame_ok      <= frame_pass[check_q];
        crossing_good <= crossing_rx == crossing_expected;
      end
    end

  // LOCK
  // Three failing frames in a row lose lock. A frame that the controller
  // marks as explained (a failing probe, its retry, the return after a
  // correction) does not count, but six failing frames in a row lose lock
  // whatever their kind. A lane is locked by the frame after the third
  // good confirmation frame, which the controller arms.
  logic       locked, delivering;
  logic [1:0] bad_run;
  logic [2:0] fail_run;

  // Kept as nets, so that synthesis builds each once and does not copy it
  // into every register it feeds.
  (* keep *) logic counting;
  (* keep *) logic frame_bad;
  (* keep *) logic lose;
  (* keep *) logic gain;

  assign counting  = (pretrack || locked) && !cflag_seen;
  assign frame_bad = !frame_ok || (locked && !crossing_good);
  assign lose      = judge && counting && !check_exempt && frame_bad &&
                     ((!check_explained && bad_run == 2'd2) || fail_run == 3'd5);
  assign gain      = judge && arm && !locked && !cflag_seen && !check_exempt && frame_ok && crossing_good;

  // The lock decisions go to the data inputs, because the set/reset input
  // of a flip-flop has the longer setup time and these paths are the
  // longest of the lane.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      locked     <= 1'b0;
      delivering <= 1'b0;
      cflag_seen <= 1'b0;
      bad_run    <= '0;
      fail_run   <= '0;
    end else begin
      if (cflag) begin
        locked     <= 1'b0;
        delivering <= 1'b0;
      end else if (lose) begin
        locked     <= 1'b0;
        delivering <= 1'b0;
      end else if (gain) begin
        locked     <= 1'b1;
        delivering <= tick_aligned;
      end else if (judge && locked) begin
        delivering <= tick_aligned;
      end

      // A refused move means the tap count is lost, so the lane stops
      // until the controller has seen it.
      if (cflag)                               cflag_seen <= 1'b1;
      else if (command_write && command_clear) cflag_seen <= 1'b0;

      if ((command_write && command_start) || gain) begin
        bad_run  <= '0;
        fail_run <= '0;
      end else if (judge && counting && !check_exempt) begin
        fail_run <= frame_bad ? fail_run + 3'd1 : 3'd0;
        if (!frame_bad)            bad_run <= '0;
        else if (!check_explained) bad_run <= bad_run + 2'd1;
      end
    end

  // REPORT
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      report_valid          <= 1'b0;
      report_lost           <= 1'b0;
      report_settled_scan   <= 1'b0;
      report_settled_search <= 1'b0;
    end else if (judge) begin
      report_valid          <= 1'b1;
      report_lost           <= lose;
      report_settled_scan   <= scan_settled;
      report_settled_search <= search_settled;
    end else if (report_taken) begin
      report_valid <= 1'b0;
    end

  assign report_pass        = frame_ok;
  assign report_crossing_ok = crossing_good;
  assign report_crossing    = crossing_rx;
  assign report_exempt      = check_phase[0];
  assign report_moved       = check_phase[1];
  assign report_wrapping    = check_phase[2];
  assign report_locked      = locked;
  assign report_cflag       = cflag_seen;

  // EVENTS
  logic crc_event, crossing_event, lock_lost, wrap_event;
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      crc_event      <= 1'b0;
      crossing_event <= 1'b0;
      lock_lost      <= 1'b0;
      wrap_event     <= 1'b0;
    end else begin
      crc_event      <= judge && locked && !frame_ok && check_phase != LOAD_FRAME;
      crossing_event <= judge && locked && frame_ok && !crossing_good;
      lock_lost      <= locked && (lose || cflag);
      wrap_event     <= slip_wraps && locked;
    end

  assign events = {wrap_event, lock_lost, crossing_event, crc_event};

  // ELASTIC STORE AND LANE WORD
  // A word waits at most until the next side phase 0, and delivered words
  // end at least three cycles apart, so one entry is enough. The sample
  // gained or lost in a wrap falls in word 25, which is never stored.
  //
  // A ring 0 that ends on sample 0 or 1 of side phase 1 waits 11 or 10 unit
  // intervals for its hold write. It is marked early (bit 17), because the
  // deskew may then release one crossing sooner after it.
  (* keep *) logic word_ready;
  logic        pending_valid, verdict_valid, verdict_error;
  logic [14:0] pending_word, word_typed;
  logic [1:0]  word_type;
  logic        word_early;

  assign word_ready = delivering && word_slot;
  assign word_type  = ring0_slot ? 2'd2 : header_slot ? 2'd3 : 2'd1;
  assign word_early = ring0_slot && side_phase == 2'd1 && !align_q[1];
  assign word_typed = {word_early, word_type, word_now};

  always_comb begin
    lane_word = '0;
    if (pending_valid) begin
      lane_word[13:0] = pending_word[13:0];
      lane_word[17]   = pending_word[14];
    end else if (word_ready) begin
      lane_word[13:0] = word_typed[13:0];
      lane_word[17]   = word_typed[14];
    end
    lane_word[14] = verdict_valid;
    lane_word[15] = verdict_valid && verdict_error;
    lane_word[16] = delivering || verdict_valid;
  end

  // The stored word is seen only while pending_valid is set, which it
  // never is without a word stored after it, so the word needs no reset.
  always_ff @(posedge clk)
    if (word_ready) pending_word <= word_typed;

  always_ff @(posedge clk)
    if (rst || write_now) pending_valid <= 1'b0;
    else if (word_ready)  pending_valid <= 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      verdict_valid <= 1'b0;
      verdict_error <= 1'b0;
    end else begin
      if (write_now) verdict_valid <= 1'b0;
      // The verdict is taken straight from the check so that it leaves no
      // later than ring 0 of the next frame, also after a skipped sample.
      // The frame in the middle of a sweep is always flagged, because its
      // first words are sampled in the transition region and its check is
      // one sample off its true end.
      if (check && locked && delivering) begin
        verdict_valid <= 1'b1;
        verdict_error <= !frame_pass[check_q] || check_phase == SWEEP_MIDDLE;
      end
    end

  // STATUS
  logic last_crc_error, last_mismatch;
  always_ff @(posedge clk)
    if (rst || !locked) begin
      last_crc_error <= 1'b0;
      last_mismatch  <= 1'b0;
    end else if (judge) begin
      last_crc_error <= !frame_ok;
      last_mismatch  <= frame_ok && !crossing_good;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) status <= '0;
    else     status <= {eye_narrow, silent, last_mismatch, last_crc_error,
                        slip_pending || phase != WRAP_NONE, acquiring && !locked, locked};

endmodule
