// Acquisition, eye scan and phase tracker shared by the sixteen lanes of a side.
module link_control #(
  parameter int UI_PS      = 2079,   // 480.96 Mb/s
  parameter int TAP_PS     = 25,     // DELAYF step
  parameter int IO_DELAY   = 1,      // side cycles from a tap change to rx_bits
  parameter int PROBE_TAPS = 8,
  parameter int SCAN_STEP  = 4
) (
  input  logic              clk,
  input  logic              rst,

  input  logic [15:0]       report_valid,
  output logic [15:0]       report_taken,
  input  logic [15:0]       report_pass,
  input  logic [15:0]       report_crossing_ok,
  input  logic [15:0][11:0] report_crossing,
  input  logic [15:0]       report_candidate,
  input  logic [15:0]       report_settled_scan,
  input  logic [15:0]       report_settled_search,
  input  logic [15:0]       report_exempt,
  input  logic [15:0]       report_moved,
  input  logic [15:0]       report_wrapping,
  input  logic [15:0]       report_lost,
  input  logic [15:0]       report_locked,
  input  logic [15:0]       report_cflag,

  output logic [15:0]       command_write,
  output logic [6:0]        command_target,
  output logic [6:0]        command_alternate,
  output logic [6:0]        command_cycle,
  output logic [1:0]        command_action,
  output logic              command_explained,
  output logic              command_arm,
  output logic              command_hunt,
  output logic              command_pretrack,
  output logic              command_start,
  output logic              command_reposition,
  output logic              command_drop,
  output logic              command_clear,
  output logic              command_step,
  output logic [11:0]       command_expected,
  output logic              command_acquiring,
  output logic              command_slip,
  output logic              command_silent,
  output logic              command_narrow
);

  localparam int LANES     = 16;
  localparam int UI_TAPS   = (UI_PS + TAP_PS / 2) / TAP_PS;
  localparam int LOW_TAP   = PROBE_TAPS;            // lowest centre with room for a probe
  localparam int HIGH_TAP  = LOW_TAP + UI_TAPS;     // centre range is one unit interval
  localparam int MAX_TAP   = 126;
  // A centre below LOW_TAP probes its early side down to tap 0 only, and
  // the sweep waits until SWEEP_TAP, so that a small wander near the bottom
  // of the range does not cost a frame.
  localparam int SWEEP_TAP = PROBE_TAPS / 2;

  // Frame cycles of the actions. A command reaches its lane by cycle 26
  // of the frame, so no action is placed earlier than FIRST_ACTION. The
  // probe target is set two cycles after PROBE_CYCLE and the tap follows
  // one cycle later at two cycles per tap, so the probe holds word 25.
  // LOADN is low three cycles after LOAD_CYCLE, which skips sample 304 of
  // the frame, inside word 25 for every end_q.
  localparam int LAST_CYCLE    = 77;
  localparam int FIRST_ACTION  = 32;
  localparam int PROBE_CYCLE   = 72 - 2 * PROBE_TAPS - IO_DELAY;
  localparam int LOAD_CYCLE    = 73 - IO_DELAY;
  localparam int DEFAULT_SWEEP = 34;

  // Acquisition and tracker settings
  localparam int SEARCH_FRAMES  = 5;
  localparam int SEARCH_TAP     = LOW_TAP + UI_TAPS / 2;  // middle of the centre range
  localparam int SEARCH_SPACING = (UI_TAPS + 2) / 3;      // three taps a third of a UI apart
  localparam int PRE_FRAMES     = 127;                     // longest pre-track
  localparam int QUIET_PROBES   = 16;                      // passing probes that end it early
  localparam int PRE_STEP       = 8;
  localparam int LOCK_STEP      = 4;
  localparam int RECENTRE_STEPS = 3;                       // corrections that leave the rate after a narrow scan
  // Rate units are 1/64 tap per frame. The gain is 64 >> gain_shift.
  localparam int FIRST_SHIFT    = 0;
  localparam int RELOCK_SHIFT   = 2;
  localparam int SETTLED_SHIFT  = 3;
  localparam int LAST_SHIFT     = 4;

  localparam logic [1:0] ACTION_NONE  = 2'd0;
  localparam logic [1:0] ACTION_PROBE = 2'd1;
  localparam logic [1:0] ACTION_LOAD  = 2'd2;
  localparam logic [1:0] ACTION_SWEEP = 2'd3;

  typedef enum logic [2:0] {
    SEARCH, PRETRACK, SCAN_DOWN, SCAN_UP, CONFIRM, LOCKED
  } lane_state_t;

  // A failing probe is repeated on the same side in the next frame, and only
  // a second failure counts, so a bit error in one frame moves nothing. A
  // probe moves back to the centre at the start of the next frame, so a
  // passing probe is followed by a gap frame that is not probed.
  typedef enum logic [1:0] {NEUTRAL, PROBE, GAP, RETRY} frame_kind_t;

  typedef enum logic [1:0] {MOVE_NONE, MOVE_LOAD, MOVE_SWEEP} move_t;

  // PER-LANE STATE
  typedef struct packed {
    lane_state_t       state;
    move_t             pending;           // move by one unit interval waiting for its frame
    frame_kind_t       kind;              // kind of the frame in progress
    logic [6:0]        centre;
    logic signed [9:0] rate;
    logic [5:0]        fraction;
    logic [2:0]        gain_shift;
    logic              probe_late;
    logic              probe_failed;
    logic signed [9:0] rate_at_lock;      // restored when a locked lane loses lock
    logic              last_fail_late;
    logic [1:0]        recentre_left;     // locked corrections that leave the rate
    logic              last_update_late;
    logic              silent;
    logic              eye_narrow;
    logic [6:0]        sweep_start;
    logic [11:0]       expected;          // crossing number of the next frame
    logic [1:0]        attempt;           // search tap
    logic [2:0]        frames_waited;
    logic              passed;            // the candidate passed once more
    logic [7:0]        since_fail;        // frames since the last counted failure, saturating
    logic [4:0]        pass_streak;
    logic [6:0]        frame_count;
    logic signed [7:0] offset;
    logic signed [7:0] scan_low;
    logic signed [7:0] scan_high;
    logic              scan_retry;        // the point failed once and is judged again
    logic [1:0]        good_frames;
    logic              target_bottom;     // flags of the values above, set at the write back
    logic              target_top;
    logic              search_waited;
    logic              pretrack_done;
    logic              since_full;
  } lane_control_t;

  typedef struct packed {
    logic        pass;
    logic        crossing_ok;
    logic [11:0] crossing;
    logic        candidate;
    logic        settled_scan;
    logic        settled_search;
    logic        exempt;
    logic        moved;
    logic        wrapping;
    logic        lost;
    logic        locked;
    logic        cflag;
  } lane_report_t;

  function automatic lane_control_t reset_state();
    lane_control_t value;
    value             = '0;
    value.state       = SEARCH;
    value.pending     = MOVE_NONE;
    value.kind        = NEUTRAL;
    value.centre      = 7'(SEARCH_TAP);
    value.gain_shift  = 3'(FIRST_SHIFT);
    value.since_fail  = 8'hff;
    value.since_full  = 1'b1;
    value.sweep_start = 7'(DEFAULT_SWEEP);
    return value;
  endfunction

  function automatic logic [6:0] search_tap(input logic [1:0] attempt);
    case (attempt)
      2'd0:    return 7'(SEARCH_TAP);
      2'd1:    return 7'(SEARCH_TAP - SEARCH_SPACING);
      default: return 7'(SEARCH_TAP + SEARCH_SPACING);
    endcase
  endfunction

  // Comparison with a constant bit by bit, which maps to LUTs and not to a
  // carry chain
  function automatic logic at_least(input logic [11:0] value, input int limit);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 12; i++)
      result = limit[i] ? value[i] && result : value[i] || result;
    return result;
  endfunction

  // rate step of the gain 64 >> shift, taken from a table so that one adder
  // serves both signs
  function automatic logic signed [9:0] rate_step(input logic [2:0] shift, input logic late);
    for (int i = 0; i < 8; i++)
      if (shift == 3'(i)) return late ? -(10'sd64 >>> i) : 10'sd64 >>> i;
    return '0;
  endfunction

  // Limits read from the sign and the top bits, so no compare follows
  // the adder.
  function automatic logic [6:0] clamp_tap(input logic signed [8:0] value);
    if (value[8])                            return 7'd0;
    else if (value[7] || value[6:0] == 7'h7f) return 7'(MAX_TAP);
    else                                     return value[6:0];
  endfunction

  // SLOT
  // Every lane is visited once in 16 cycles, and a lane with a waiting
  // report is served. The pipeline below is nine cycles deep, so a lane
  // is never in it twice. After a reset the first round writes the
  // reset state into every entry.
  logic [3:0]  slot;
  logic [15:0] slot_select;
  logic        initializing;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot         <= '0;
      slot_select  <= 16'h0001;
      initializing <= 1'b1;
    end else begin
      slot        <= slot + 4'd1;
      slot_select <= {slot_select[14:0], slot_select[15]};
      if (slot == 4'd15) initializing <= 1'b0;
    end

  assign report_taken = slot_select;

  // STAGE 0: READ
  localparam int STATE_BITS  = $bits(lane_control_t);
  localparam int STATE_PARTS = (STATE_BITS + 15) / 16;    // 16-bit block RAMs

  lane_report_t                report_selected;
  logic [11:0]                 crossing_selected;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16*STATE_PARTS-1:0]   state_stored;        // the last block can be part full
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    crossing_selected = '0;
    for (int lane = 0; lane < LANES; lane++)
      crossing_selected |= report_crossing[lane] & {12{slot_select[lane]}};
  end

  assign report_selected.pass           = (report_pass & slot_select) != '0;
  assign report_selected.crossing_ok    = (report_crossing_ok & slot_select) != '0;
  assign report_selected.crossing       = crossing_selected;
  assign report_selected.candidate      = (report_candidate & slot_select) != '0;
  assign report_selected.settled_scan   = (report_settled_scan & slot_select) != '0;
  assign report_selected.settled_search = (report_settled_search & slot_select) != '0;
  assign report_selected.exempt         = (report_exempt & slot_select) != '0;
  assign report_selected.moved          = (report_moved & slot_select) != '0;
  assign report_selected.wrapping       = (report_wrapping & slot_select) != '0;
  assign report_selected.lost           = (report_lost & slot_select) != '0;
  assign report_selected.locked         = (report_locked & slot_select) != '0;
  assign report_selected.cflag          = (report_cflag & slot_select) != '0;

  lane_control_t st_read;
  lane_report_t  rep_read;
  logic          serve_read, init_read;
  logic [3:0]    lane_read;

  always_ff @(posedge clk)
    if (initializing) st_read <= reset_state();
    else              st_read <= lane_control_t'(state_stored[STATE_BITS-1:0]);

  // The decisions below run in every cycle and only a served lane keeps
  // their result. In the first round the report reads zero, which leaves
  // the reset state unchanged.
  always_ff @(posedge clk) begin
    if (initializing) rep_read <= '0;
    else              rep_read <= report_selected;
    lane_read <= slot;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      serve_read <= 1'b0;
      init_read  <= 1'b0;
    end else begin
      serve_read <= !initializing && (report_valid & slot_select) != '0;
      init_read  <= initializing;
    end

  // EARLY DECISIONS
  // Restart and scan end decide the most, so they are taken a cycle ahead.
  logic confirming_read, restart_read, scan_end_read;

  assign confirming_read = st_read.good_frames != 2'd0;
  assign restart_read    = rep_read.cflag ||
                           (st_read.state == PRETRACK && rep_read.lost) ||
                           (st_read.state == LOCKED && !rep_read.locked) ||
                           (st_read.state == CONFIRM && !rep_read.locked && !rep_read.exempt &&
                            (confirming_read || rep_read.settled_search) &&
                            (!rep_read.pass || (confirming_read && !rep_read.crossing_ok)));
  assign scan_end_read   = st_read.state == SCAN_UP && st_read.pending == MOVE_NONE && !rep_read.exempt &&
                           rep_read.settled_scan &&
                           (rep_read.pass ? st_read.target_top :
                                            st_read.scan_retry && (st_read.offset != 8'(SCAN_STEP) || st_read.target_top));

  lane_control_t st1;
  /* verilator lint_off UNUSEDSIGNAL */
  lane_report_t  rep1;                  // crossing_ok is used by the early decisions only
  /* verilator lint_on UNUSEDSIGNAL */
  logic          serve1, init1, restart1, scan_end1;
  logic [3:0]    lane1;

  always_ff @(posedge clk) begin
    st1       <= st_read;
    rep1      <= rep_read;
    lane1     <= lane_read;
    restart1  <= restart_read;
    scan_end1 <= scan_end_read;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      serve1 <= 1'b0;
      init1  <= 1'b0;
    end else begin
      serve1 <= serve_read;
      init1  <= init_read;
    end

  // STAGE 1: DECISIONS ON THE JUDGED FRAME
  lane_control_t     judged;
  logic              reposition1, drop1, clear1, start1, update1;
  logic [1:0]        move1;                // 1 down, 2 up by a unit interval
  logic signed [7:0] scan_top1, scan_width1;
  logic signed [8:0] scan_middle1;
  logic [10:0]       phase_sum1;
  logic [11:0]       crossing_base1;

  assign update1        = st1.state != SEARCH;
  assign scan_top1      = rep1.pass ? st1.offset : st1.scan_high;
  assign scan_width1    = scan_top1 - st1.scan_low;
  assign scan_middle1   = (9'(st1.scan_low) + 9'(scan_top1)) >>> 1;
  assign phase_sum1     = 11'(st1.rate) + {5'b0, st1.fraction};
  assign crossing_base1 = rep1.pass ? rep1.crossing : st1.expected;

  always_comb begin
    judged      = st1;
    reposition1 = 1'b0;
    drop1       = 1'b0;
    clear1      = 1'b0;
    start1      = 1'b0;
    move1       = 2'd0;

    if (rep1.moved && st1.pending != MOVE_NONE) begin
      judged.pending = MOVE_NONE;
      move1          = st1.pending == MOVE_LOAD ? 2'd1 : 2'd2;
    end

    if (rep1.cflag) begin
      clear1 = 1'b1;
    end else begin
      case (st1.state)
        // SEARCH FOR A FRAME AT ONE TAP
        SEARCH:
          if (rep1.candidate) begin
            if (!rep1.pass) begin
              drop1         = 1'b1;
              judged.passed = 1'b0;
            end else if (st1.passed) begin
              // The drift belongs to the two clocks, not to the lock, so a
              // relock keeps the rate and restarts from a smaller gain.
              judged.state         = PRETRACK;
              judged.centre        = search_tap(st1.attempt);
              judged.silent        = 1'b0;
              judged.fraction      = '0;
              judged.since_fail    = 8'hff;
              judged.since_full    = 1'b1;
              judged.gain_shift    = st1.rate == '0 ? 3'(FIRST_SHIFT) : 3'(RELOCK_SHIFT);
              judged.sweep_start   = 7'(DEFAULT_SWEEP);
              judged.kind          = PROBE;
              judged.probe_late    = 1'b1;
              judged.frame_count   = '0;
              judged.pass_streak   = '0;
              start1               = 1'b1;
            end else begin
              judged.passed = 1'b1;
            end
          end else if (rep1.settled_search) begin
            // The lane has already moved to the next tap, armed below.
            if (st1.search_waited) begin
              judged.frames_waited = '0;
              if (st1.attempt == 2'd2) begin
                judged.attempt = '0;
                judged.silent  = 1'b1;
              end else begin
                judged.attempt = st1.attempt + 2'd1;
              end
            end else begin
              judged.frames_waited = st1.frames_waited + 3'd1;
            end
          end

        // FOLLOW THE DRIFT BEFORE THE SCAN
        PRETRACK: begin
          if (st1.kind == PROBE)
            judged.pass_streak = rep1.pass && !rep1.exempt ? st1.pass_streak + 5'd1 : 5'd0;
          judged.frame_count = st1.frame_count + 7'd1;
          if (!rep1.lost && st1.pretrack_done) begin
            judged.state      = SCAN_DOWN;
            judged.offset     = -8'(SCAN_STEP);
            judged.scan_low   = '0;
            judged.scan_high  = '0;
            judged.scan_retry = 1'b0;
            reposition1       = 1'b1;
          end
        end

        // EYE SCAN AROUND THE TRACKED CENTRE
        SCAN_DOWN, SCAN_UP:
          if (st1.pending != MOVE_NONE || rep1.exempt) begin
            // a move restarts the scan from the centre
            judged.state      = SCAN_DOWN;
            judged.offset     = -8'(SCAN_STEP);
            judged.scan_low   = '0;
            judged.scan_high  = '0;
            judged.scan_retry = 1'b0;
            reposition1       = 1'b1;
          end else if (rep1.settled_scan && !rep1.pass && !st1.scan_retry) begin
            // A failing point is judged again on the next frame at the same
            // tap, so one bad frame from the sender does not end the run.
            judged.scan_retry = 1'b1;
          end else if (rep1.settled_scan) begin
            // The first point of a side ends it only when the next one fails
            // too, so two bad frames next to the centre do not cut the run.
            reposition1       = 1'b1;
            judged.scan_retry = 1'b0;
            if (st1.state == SCAN_DOWN) begin
              if (rep1.pass) judged.scan_low = st1.offset;
              if ((rep1.pass || st1.offset == -8'(SCAN_STEP)) && !st1.target_bottom) begin
                judged.offset = st1.offset - 8'(SCAN_STEP);
              end else begin
                judged.state  = SCAN_UP;
                judged.offset = 8'(SCAN_STEP);
              end
            end else if (scan_end1) begin
              // the centre moves to the middle of the run
              judged.scan_high   = scan_top1;
              judged.state       = CONFIRM;
              judged.good_frames = '0;
            end else begin
              if (rep1.pass) judged.scan_high = st1.offset;
              judged.offset = st1.offset + 8'(SCAN_STEP);
            end
          end

        // FOUR FRAMES AT THE CHOSEN CENTRE
        // The first must be settled and the lane itself locks on the
        // fourth, which is armed below.
        CONFIRM:
          if (rep1.locked) begin
            judged.state            = LOCKED;
            judged.rate_at_lock     = st1.rate;
            judged.recentre_left    = st1.eye_narrow ? 2'(RECENTRE_STEPS) : 2'd0;
            judged.gain_shift       = 3'(LAST_SHIFT);
            judged.since_fail       = 8'hff;
            judged.since_full       = 1'b1;
            judged.kind             = NEUTRAL;
          end else if (!rep1.exempt && (st1.good_frames != 2'd0 || rep1.settled_search)) begin
            if (!restart1 && st1.good_frames != 2'd3)
              judged.good_frames = st1.good_frames + 2'd1;
          end

        // LOCKED: losses are taken by the lane and restart the search
        default: ;
      endcase
    end

    // The rate learned before the lock survives a loss of lock. Changes
    // made while locked are taken back, because the failing frames of a
    // dead line before the loss count as failed probes.
    if (restart1) begin
      if (st1.state == LOCKED) judged.rate = st1.rate_at_lock;
      judged.state         = SEARCH;
      judged.pending       = MOVE_NONE;
      judged.attempt       = '0;
      judged.frames_waited = '0;
      judged.passed        = 1'b0;
      reposition1          = 1'b1;
    end
  end

  lane_control_t     st2;
  logic              serve2, init2, update2, reposition2, drop2, clear2, start2;
  logic              pass2, exempt2, wrapping2, scan_done2, crossing_wraps2;
  frame_kind_t       kind2;
  logic [1:0]        move2;
  logic [3:0]        lane2;
  logic [11:0]       crossing_held2;
  logic signed [4:0] step2;
  logic signed [7:0] width2;
  logic signed [8:0] middle2;
  logic [5:0]        fraction2;
  logic              retry_failed2;
  logic signed [9:0] rate_sum2;

  always_ff @(posedge clk) begin
    st2             <= judged;
    lane2           <= lane1;
    kind2           <= st1.kind;
    move2           <= move1;
    pass2           <= rep1.pass;
    exempt2         <= rep1.exempt;
    wrapping2       <= rep1.wrapping;
    update2         <= update1;
    reposition2     <= reposition1;
    drop2           <= drop1;
    clear2          <= clear1;
    start2          <= start1;
    scan_done2      <= scan_end1;
    crossing_held2  <= crossing_base1;
    crossing_wraps2 <= at_least(crossing_base1, 3538);
    step2           <= phase_sum1[10:6];
    fraction2       <= phase_sum1[5:0];
    width2          <= scan_width1;
    middle2         <= scan_middle1;
    retry_failed2   <= !rep1.exempt && !rep1.pass && st1.kind == RETRY;
    rate_sum2       <= st1.rate + rate_step(st1.gain_shift, st1.probe_late);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      serve2 <= 1'b0;
      init2  <= 1'b0;
    end else begin
      serve2 <= serve1;
      init2  <= init1;
    end

  // STAGE 2: TRACKER UPDATE
  lane_control_t     updated;
  logic              tracking2, probe_fail2, repeat_fail2;
  logic signed [8:0] centre_step2, centre_offset2;
  logic [6:0]        sweep_start2;

  assign tracking2    = st2.state == PRETRACK || st2.state == LOCKED;
  assign probe_fail2  = update2 && tracking2 && retry_failed2;

  // In pre-track a counted failure moves the rate only when the last one,
  // within 255 frames, was on the same side, so that a start near the eye
  // edge does not bend the rate. A locked lane moves it on every counted
  // failure except the first RECENTRE_STEPS after a narrow scan. Only a
  // narrow scan leaves a static lane with a failing probe, and those
  // corrections re-centre the lock rather than follow a drift.
  assign repeat_fail2 = probe_fail2 &&
                        (st2.state == LOCKED ? st2.recentre_left == 2'd0 :
                                               st2.last_fail_late == st2.probe_late && !st2.since_full);

  // The sweep starts so that it leaves the eye at the next frame start:
  // half an eye at two cycles per tap.
  always_comb begin
    if (!width2[7] && at_least(12'(width2[6:0]), LAST_CYCLE - FIRST_ACTION + 1))
      sweep_start2 = 7'(FIRST_ACTION);
    else if (width2[7] || !at_least(12'(width2[6:0]), 2))
      sweep_start2 = 7'(LAST_CYCLE - 2);
    else
      sweep_start2 = 7'(LAST_CYCLE) - 7'(width2);
  end

  // The correction is chosen first and added to the drift step once.
  always_comb begin
    centre_offset2 = '0;
    if (scan_done2)                              centre_offset2 = middle2;
    else if (probe_fail2 && st2.state == LOCKED) centre_offset2 = st2.probe_late ? -9'(LOCK_STEP) : 9'(LOCK_STEP);
    else if (probe_fail2)                        centre_offset2 = st2.probe_late ? -9'(PRE_STEP) : 9'(PRE_STEP);
    else if (move2 == 2'd1)                      centre_offset2 = -9'(UI_TAPS);
    else if (move2 == 2'd2)                      centre_offset2 = 9'(UI_TAPS);
  end

  assign centre_step2 = 9'(step2) + centre_offset2;

  always_comb begin
    updated = st2;

    if (update2) begin
      updated.expected = crossing_held2 + (crossing_wraps2 ? 12'(-3538) : 12'd26);
      updated.fraction = fraction2;
      if (scan_done2) begin
        updated.eye_narrow  = width2[7] || !at_least(12'(width2[6:0]), 2 * PROBE_TAPS + 2 * SCAN_STEP);
        updated.sweep_start = sweep_start2;
      end

      if (tracking2) begin
        if (!st2.since_full) updated.since_fail = st2.since_fail + 8'd1;
        if (probe_fail2) begin
          updated.last_fail_late = st2.probe_late;
          updated.since_fail     = '0;
          if (st2.state == LOCKED && st2.recentre_left != 2'd0)
            updated.recentre_left = st2.recentre_left - 2'd1;
        end
        // the rate gain halves whenever the correction changes sign
        if (repeat_fail2) begin
          updated.rate             = rate_sum2;
          updated.last_update_late = st2.probe_late;
          if (st2.last_update_late != st2.probe_late && st2.gain_shift != 3'(LAST_SHIFT))
            updated.gain_shift = st2.gain_shift + 3'd1;
        end
        if (kind2 == PROBE) updated.probe_failed = !pass2;
      end
    end
  end

  lane_control_t     st3;
  logic              serve3, init3, apply3, reposition3, drop3, clear3, start3;
  logic              exempt3, wrapping3, fail_applied3;
  frame_kind_t       kind3;
  logic [3:0]        lane3;
  logic signed [8:0] centre_step3;

  always_ff @(posedge clk) begin
    st3           <= updated;
    lane3         <= lane2;
    kind3         <= kind2;
    exempt3       <= exempt2;
    wrapping3     <= wrapping2;
    apply3        <= update2 && st2.state != SEARCH;
    fail_applied3 <= probe_fail2;
    reposition3   <= reposition2;
    drop3         <= drop2;
    clear3        <= clear2;
    start3        <= start2;
  end

  always_ff @(posedge clk)
    if (update2 && st2.state != SEARCH) centre_step3 <= centre_step2;
    else                                centre_step3 <= '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      serve3 <= 1'b0;
      init3  <= 1'b0;
    end else begin
      serve3 <= serve2;
      init3  <= init2;
    end

  // STAGE 3: CENTRE SUM
  lane_control_t     st4;
  logic              serve4, init4, apply4, reposition4, drop4, clear4, start4;
  logic              exempt4, wrapping4, fail_applied4;
  frame_kind_t       kind4;
  logic [3:0]        lane4;
  logic signed [8:0] centre_held4;
  logic              centre_high4, centre_low4;   // at or above HIGH_TAP, below SWEEP_TAP
  logic signed [8:0] centre_sum3;

  // The sum cannot overflow, because the centre is at most 127 and the
  // step, a drift step and one correction, stays within 100 taps of zero,
  // so the limits are read from the sum.
  assign centre_sum3 = $signed({2'b00, st3.centre}) + centre_step3;

  always_ff @(posedge clk) begin
    st4           <= st3;
    lane4         <= lane3;
    kind4         <= kind3;
    exempt4       <= exempt3;
    wrapping4     <= wrapping3;
    apply4        <= apply3;
    fail_applied4 <= fail_applied3;
    centre_held4  <= centre_sum3;
    centre_high4  <= !centre_sum3[8] && at_least(12'(centre_sum3[7:0]), HIGH_TAP);
    centre_low4   <= centre_sum3[8] || !at_least(12'(centre_sum3[7:0]), SWEEP_TAP);
    reposition4   <= reposition3;
    drop4         <= drop3;
    clear4        <= clear3;
    start4        <= start3;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      serve4 <= 1'b0;
      init4  <= 1'b0;
    end else begin
      serve4 <= serve3;
      init4  <= init3;
    end

  // STAGE 4: CENTRE, MOVES AND THE KIND OF THE NEXT PROBE
  lane_control_t settled;
  logic          tracking4, explained4, reposition_more4;

  assign tracking4 = st4.state == PRETRACK || st4.state == LOCKED;

  always_comb begin
    settled          = st4;
    explained4       = st4.kind == PROBE;
    reposition_more4 = 1'b0;

    if (apply4) begin
      settled.centre = clamp_tap(centre_held4);

      if (st4.pending == MOVE_NONE && !wrapping4) begin
        if (centre_high4)     settled.pending = MOVE_LOAD;
        else if (centre_low4) settled.pending = MOVE_SWEEP;
      end

      settled.kind = NEUTRAL;
      explained4   = fail_applied4;
      if (tracking4 && !fail_applied4 && st4.pending == MOVE_NONE && !wrapping4 && !exempt4 &&
          !centre_high4 && !centre_low4) begin
        if (kind4 == PROBE && st4.probe_failed) begin
          settled.kind = RETRY;
          explained4   = 1'b1;
        end else if (kind4 == PROBE || kind4 == RETRY) begin
          settled.kind = GAP;
        end else begin
          settled.kind       = PROBE;
          explained4         = 1'b1;
          settled.probe_late = !st4.probe_late;
        end
      end

      if (settled.pending != MOVE_NONE && (st4.state == SCAN_DOWN || st4.state == SCAN_UP)) begin
        settled.state      = SCAN_DOWN;
        settled.offset     = -8'(SCAN_STEP);
        settled.scan_low   = '0;
        settled.scan_high  = '0;
        settled.scan_retry = 1'b0;
        reposition_more4   = 1'b1;
      end
    end
  end

  lane_control_t st5;
  logic          serve5, init5, reposition5, drop5, clear5, start5, explained5, wrapping5;
  logic [3:0]    lane5;

  always_ff @(posedge clk) begin
    st5         <= settled;
    lane5       <= lane4;
    wrapping5   <= wrapping4;
    explained5  <= explained4;
    reposition5 <= reposition4 || reposition_more4;
    drop5       <= drop4;
    clear5      <= clear4;
    start5      <= start4;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      serve5 <= 1'b0;
      init5  <= 1'b0;
    end else begin
      serve5 <= serve4;
      init5  <= init4;
    end

  // STAGE 5: ACTIONS FOR THE FRAME IN PROGRESS
  logic              scanning5, tracking5;
  logic [1:0]        action5;
  logic [6:0]        cycle5;
  logic signed [7:0] base_offset5, alternate_offset5;

  assign scanning5 = (st5.state == SCAN_DOWN || st5.state == SCAN_UP) && st5.pending == MOVE_NONE && !wrapping5;
  assign tracking5 = st5.state == PRETRACK || st5.state == LOCKED;

  always_comb begin
    base_offset5      = scanning5 ? st5.offset : 8'sd0;
    action5           = ACTION_NONE;
    alternate_offset5 = '0;
    cycle5            = 7'(PROBE_CYCLE);
    if (st5.state != SEARCH && st5.pending == MOVE_LOAD) begin
      action5           = ACTION_LOAD;
      alternate_offset5 = -8'(UI_TAPS);
      cycle5            = 7'(LOAD_CYCLE);
    end else if (st5.state != SEARCH && st5.pending == MOVE_SWEEP) begin
      action5           = ACTION_SWEEP;
      alternate_offset5 = 8'(UI_TAPS);
      cycle5            = st5.sweep_start;
    end else if (tracking5 && (st5.kind == PROBE || st5.kind == RETRY)) begin
      action5           = ACTION_PROBE;
      alternate_offset5 = st5.probe_late ? 8'(PROBE_TAPS) : -8'(PROBE_TAPS);
    end
  end

  lane_control_t     st6;
  logic              serve6, init6, reposition6, drop6, clear6, start6, explained6;
  logic [3:0]        lane6;
  logic [1:0]        action6;
  logic [6:0]        cycle6;
  logic signed [7:0] base_offset6, alternate_offset6;

  always_ff @(posedge clk) begin
    st6               <= st5;
    lane6             <= lane5;
    explained6        <= explained5;
    reposition6       <= reposition5;
    drop6             <= drop5;
    clear6            <= clear5;
    start6            <= start5;
    action6           <= action5;
    cycle6            <= cycle5;
    base_offset6      <= base_offset5;
    alternate_offset6 <= alternate_offset5;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      serve6 <= 1'b0;
      init6  <= 1'b0;
    end else begin
      serve6 <= serve5;
      init6  <= init5;
    end

  // STAGE 6: TAPS AND COMMAND
  logic signed [8:0] base_sum6, alternate_sum6;
  logic [6:0]        base6;
  logic [1:0]        next_attempt6;

  assign base_sum6      = $signed({2'b00, st6.centre}) + 9'(base_offset6);
  assign alternate_sum6 = $signed({2'b00, st6.centre}) + 9'(alternate_offset6);
  assign base6          = st6.state == SEARCH ? search_tap(st6.attempt) : clamp_tap(base_sum6);
  assign next_attempt6  = st6.attempt == 2'd2 ? 2'd0 : st6.attempt + 2'd1;

  lane_control_t st7;
  logic          write7;
  logic [3:0]    lane7;

  always_ff @(posedge clk) begin
    st7                <= st6;
    lane7              <= lane6;
    command_target     <= base6;
    command_alternate  <= st6.state == SEARCH ? search_tap(next_attempt6) : clamp_tap(alternate_sum6);
    command_cycle      <= cycle6;
    command_action     <= action6;
    command_explained  <= explained6;
    command_arm        <= st6.state == CONFIRM && st6.good_frames == 2'd3;
    command_hunt       <= st6.state == SEARCH;
    command_pretrack   <= st6.state == PRETRACK;
    command_start      <= start6;
    command_reposition <= reposition6;
    command_drop       <= drop6;
    command_clear      <= clear6;
    command_step       <= st6.state == SEARCH && st6.frames_waited == 3'(SEARCH_FRAMES);
    command_expected   <= st6.expected;
    command_acquiring  <= st6.state != SEARCH && st6.state != LOCKED;
    command_slip       <= st6.pending != MOVE_NONE;
    command_silent     <= st6.silent;
    command_narrow     <= st6.eye_narrow;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) write7 <= 1'b0;
    else     write7 <= serve6 || init6;

  // lane6 is slot less seven whenever serve6 is set, so the write strobe is
  // the slot select turned by seven lanes. It takes the link reset at the
  // clock edge, like the clear, because the lanes ignore it in reset.
  always_ff @(posedge clk)
    if (rst || !serve6) command_write <= '0;
    else                command_write <= {slot_select[6:0], slot_select[15:7]};

  // STAGE 7: WRITE BACK
  // The scan limits of the next frame come from the target just sent.
  lane_control_t written;
  always_comb begin
    written               = st7;
    written.target_bottom = !at_least(12'(command_target), SCAN_STEP + 1);
    written.target_top    = at_least(12'(command_target), MAX_TAP - SCAN_STEP + 1);
    written.search_waited = st7.frames_waited == 3'(SEARCH_FRAMES);
    written.pretrack_done = st7.frame_count == 7'(PRE_FRAMES) || st7.pass_streak == 5'(QUIET_PROBES) ||
                            (st7.gain_shift >= 3'(SETTLED_SHIFT) && st7.pass_streak >= 5'd4);
    written.since_full    = st7.since_fail == 8'hff;
  end

  // LANE STATE MEMORY
  // The block RAM reads in two cycles, so it is addressed two slots ahead of
  // st_read. A lane is written back eight cycles after it was read, long
  // before its next read. Cycles without a write go to the unused entries
  // 16 to 31.
  logic [16*STATE_PARTS-1:0] state_written;

  assign state_written = (16*STATE_PARTS)'(written);

  for (genvar part = 0; part < STATE_PARTS; part++) begin : g_state
    link_ram u_state (
      .clk           (clk),
      .write_address ({4'b0000, !write7, lane7}),
      .write_data    (state_written[16 * part +: 16]),
      .read_address  ({5'b00000, slot + 4'd2}),
      .read_data     (state_stored[16 * part +: 16])
    );
  end

endmodule
