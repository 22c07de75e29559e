// BIT ERROR DURING THE EYE SCAN

localparam int SCAN_LANE = 6;

// encoding of the controller's lane_state_t and move_t
localparam int STATE_SCAN_DOWN = 2;
localparam int STATE_SCAN_UP   = 3;
localparam int STATE_CONFIRM   = 4;
localparam int MOVE_NONE       = 0;

// The modelled jitter (40 ps peak) blurs an eye edge over 3.2 taps, less
// than the scan step of 4 taps, so at most one point per edge can go either
// way, and that moves the middle of the run by half a step.
localparam int SCAN_TOLERANCE = 2;

bit  scan_watch = 1'b0;                 // from the second relock to the end of the window
bit  scan_first_point [16];             // controller state of each lane: first point of the scan
bit  scan_second_point [16];            // and its second point
bit  flip_watch [16];                   // lanes whose first scan point gets a CRC error
bit  narrow_watch [16];                 // lanes whose first two scan points get CRC errors
int  scan_first_frame, scan_first_centre;
int  scan_lock_centre;
int  scan_unexpected, scan_moves, scan_rate_reports;
int  scan_rate_min, scan_rate_max;

function automatic void scan_clear();
  scan_first_frame  = -1;
  scan_first_centre = -1;
  scan_lock_centre  = -1;
endfunction

// distance of a tap from the nearer edge of the modelled eye, ps, positive inside
function automatic real eye_margin(int l, int tap);
  real position, fraction, offset;
  position = (previous_edge - tap * 25.0 - lane[l].t0) / lane[l].ui;
  fraction = position - $floor(position);
  offset   = fraction > 0.5 ? fraction - 0.5 : 0.5 - fraction;
  return lane[l].eye / 2.0 - offset * lane[l].ui;
endfunction

function automatic string open_taps(int l);
  string text = "";
  for (int tap = 0; tap < 128; tap++)
    if (eye_margin(l, tap) > lane[l].jitter && (tap == 0 || eye_margin(l, tap - 1) <= lane[l].jitter))
      text = {text, text == "" ? "" : ", ", $sformatf("%0d", tap)};
    else if (eye_margin(l, tap) > lane[l].jitter && (tap == 127 || eye_margin(l, tap + 1) <= lane[l].jitter))
      text = {text, $sformatf(" to %0d", tap)};
  return text;
endfunction

// A report is served within 26 cycles of its frame end, and a failing frame
// can carry a wrong crossing number, so the frame is taken from the time.
function automatic int frame_of_report(int l);
  return int'($floor(($realtime - lane[l].tap * 25.0 - lane[l].t0) / lane[l].ui / 312.0)) - 1;
endfunction

// CONTROLLER STATE OF THE LANES
always @(posedge clk)
  if (dut.u_control.write7) begin
    scan_first_point[dut.u_control.lane7]  <= dut.u_control.written.state == STATE_SCAN_DOWN &&
                                              $signed(dut.u_control.written.offset) == -dut.u_control.SCAN_STEP &&
                                              dut.u_control.written.pending == MOVE_NONE;
    scan_second_point[dut.u_control.lane7] <= dut.u_control.written.state == STATE_SCAN_DOWN &&
                                              $signed(dut.u_control.written.offset) == -2 * dut.u_control.SCAN_STEP &&
                                              dut.u_control.written.pending == MOVE_NONE;
  end

// The last bit of a frame is sampled at the next rising edge, and its report
// takes the scan flag of the lane two cycles after that, so one more settle
// tick can still set it. Flag and tick are read here, half a cycle ahead, and
// the flip is armed only for a frame that will be reported as a scan point.
// A lane under narrow_watch has every such frame of its first two points
// flipped, retries included, up to NARROW_FLIPS frames.
localparam int NARROW_FLIPS = 4;

for (genvar l = 0; l < 16; l++) begin : g_scan_flip
  bit counts;
  always @(negedge clk)
    if (lane[l] != null) begin
      counts = dut.g_lane[l].u_receiver.scan_settled ||
               (!dut.g_lane[l].u_receiver.settling &&
                dut.g_lane[l].u_receiver.settle == dut.g_lane[l].u_receiver.SCAN_COUNT &&
                dut.settle_count != 2'd0);
      lane[l].crc_flip_armed = counts &&
                               ((flip_watch[l] && lane[l].flip_frame < 0 && scan_first_point[l]) ||
                                (narrow_watch[l] && lane[l].crc_flipped.size() < NARROW_FLIPS &&
                                 (scan_first_point[l] || scan_second_point[l])));
    end
end

// REPORTS OF THE LANE
always @(posedge clk)
  if (dut.u_control.serve1 && dut.u_control.lane1 == SCAN_LANE) begin
    int  state, frame, tap, rate;
    bit  scanning;
    state    = int'(dut.u_control.st1.state);
    frame    = frame_of_report(SCAN_LANE);
    tap      = int'(dut.u_control.st1.centre) + int'($signed(dut.u_control.st1.offset));
    rate     = int'($signed(dut.u_control.st1.rate));
    scanning = (state == STATE_SCAN_DOWN || state == STATE_SCAN_UP) &&
               dut.u_control.st1.pending == MOVE_NONE && !dut.u_control.rep1.exempt;

    if (scanning && state == STATE_SCAN_DOWN && scan_first_frame < 0 && dut.u_control.rep1.settled_scan &&
        $signed(dut.u_control.st1.offset) == -dut.u_control.SCAN_STEP) begin
      scan_first_frame  = frame;
      scan_first_centre = int'(dut.u_control.st1.centre);
      $display("%t lane %0d first scan point at tap %0d served by frame %0d, CRC %s", $time, SCAN_LANE,
               tap, frame, dut.u_control.rep1.pass ? "passed" : "failed");
    end

    if (state == STATE_CONFIRM && dut.u_control.rep1.locked) begin
      scan_lock_centre = int'(dut.u_control.st1.centre);
      $display("%t lane %0d locked at tap %0d", $time, SCAN_LANE, scan_lock_centre);
    end

    if (dut.u_control.rep1.pass && lane[SCAN_LANE].frame_of_crossing.exists(int'(dut.u_control.rep1.crossing)) &&
        lane[SCAN_LANE].frame_of_crossing[int'(dut.u_control.rep1.crossing)] != frame)
      fail($sformatf("lane %0d report of frame %0d taken for frame %0d", SCAN_LANE,
                     lane[SCAN_LANE].frame_of_crossing[int'(dut.u_control.rep1.crossing)], frame));

    if (scan_watch && lane[SCAN_LANE].flip_frame >= 0) begin
      scan_rate_reports++;
      if (rate < scan_rate_min) scan_rate_min = rate;
      if (rate > scan_rate_max) scan_rate_max = rate;

      // Before the lock a frame may fail where the tap left the eye (the
      // edge points of the scan and the move back from them). From the lock
      // on no frame may fail.
      if (!dut.u_control.rep1.pass && frame != lane[SCAN_LANE].flip_frame &&
          (dut.u_control.rep1.locked || !lane[SCAN_LANE].outside_eye.exists(frame))) begin
        scan_unexpected++;
        if (scan_unexpected <= 5)
          $display("%t lane %0d frame %0d failed its CRC in state %0d, centre %0d", $time, SCAN_LANE,
                   frame, state, int'(dut.u_control.st1.centre));
      end
    end
  end

// MOVES BY ONE UNIT INTERVAL
always @(posedge clk)
  if (scan_watch && lane[SCAN_LANE].flip_frame >= 0 && dut.command_write[SCAN_LANE] &&
      dut.command_action >= 2'd2) begin
    scan_moves++;
    if (scan_moves <= 5)
      $display("%t lane %0d %s commanded, centre %0d", $time, SCAN_LANE,
               dut.command_action == 2'd2 ? "LOADN move" : "sweep", int'(dut.u_control.st7.centre));
  end

task automatic scan_relock(int l);
  lane[l].cut_start = $realtime;
  lane[l].cut_end   = $realtime + 30.0 * 26.0 * CROSSING;
  wait_crossings(30 * 26);
  if (locked(l)) fail($sformatf("lane %0d kept its lock through a cut line", l));
  scan_clear();
endtask

// A bit error in the CRC word of the frame that serves the first point of the
// scan after a relock must not shift the lock, bend the rate or start a move.
task automatic scan_biterror_test();
  int t, reference_centre, reference_scan, crc_count, loss_count;

  for (int l = 0; l < 16; l++) place(l, l % 12, 0.15 * (l % 5));
  // eye from below tap 0 up to tap 31, between the scan points 29 and 33
  place(SCAN_LANE, 6, 0.278);
  scan_clear();
  start_gearing();
  require_all_locked(4000);
  wait_crossings(26);
  $display("lane %0d first lock at tap %0d, eye open at taps %0s", SCAN_LANE, scan_lock_centre,
           open_taps(SCAN_LANE));
  wait_crossings(200);

  // RELOCK WITHOUT ERROR
  scan_relock(SCAN_LANE);
  wait_locked(SCAN_LANE, 4000, t);
  if (!locked(SCAN_LANE)) begin
    fail($sformatf("lane %0d did not relock", SCAN_LANE));
    return;
  end
  wait_crossings(26);
  reference_centre = scan_lock_centre;
  reference_scan   = scan_first_centre;
  $display("lane %0d relocked without error at tap %0d, scan from tap %0d", SCAN_LANE, reference_centre,
           reference_scan);
  wait_crossings(200);

  // RELOCK WITH A BIT ERROR AT THE FIRST SCAN POINT
  scan_relock(SCAN_LANE);
  clear_rx();
  scan_unexpected   = 0;
  scan_moves        = 0;
  scan_rate_reports = 0;
  scan_rate_min     = 0;
  scan_rate_max     = 0;
  lane[SCAN_LANE].crc_flip_bit = 0;     // the last bit of the frame
  scan_watch = 1'b1;
  flip_watch[SCAN_LANE] = 1'b1;
  wait_locked(SCAN_LANE, 4000, t);
  if (lane[SCAN_LANE].flip_frame < 0) begin
    fail($sformatf("lane %0d never reached the first scan point", SCAN_LANE));
    return;
  end
  crc_count  = counter(SCAN_LANE, 0);
  loss_count = counter(SCAN_LANE, 2);
  while (lane[SCAN_LANE].frames <= lane[SCAN_LANE].flip_frame + 601) wait_crossings(26);
  scan_watch = 1'b0;
  flip_watch[SCAN_LANE] = 1'b0;

  report_lanes();
  $display("lane %0d relocked with the error at tap %0d, scan from tap %0d, rate %0d to %0d in %0d reports",
           SCAN_LANE, scan_lock_centre, scan_first_centre, scan_rate_min, scan_rate_max, scan_rate_reports);
  if (scan_first_frame != lane[SCAN_LANE].flip_frame)
    fail($sformatf("the flipped frame %0d did not serve the first scan point (frame %0d did)",
                   lane[SCAN_LANE].flip_frame, scan_first_frame));
  if (scan_first_centre != reference_scan)
    fail($sformatf("the scan started from tap %0d, not from tap %0d as without the error",
                   scan_first_centre, reference_scan));
  if (scan_lock_centre < 0 || scan_lock_centre - reference_centre > SCAN_TOLERANCE ||
      reference_centre - scan_lock_centre > SCAN_TOLERANCE)
    fail($sformatf("lane %0d locked at tap %0d after the bit error, against tap %0d without it (within %0d)",
                   SCAN_LANE, scan_lock_centre, reference_centre, SCAN_TOLERANCE));
  if (scan_rate_min != 0 || scan_rate_max != 0)
    fail($sformatf("lane %0d learned a drift rate of %0d to %0d on a static channel", SCAN_LANE,
                   scan_rate_min, scan_rate_max));
  if (scan_moves != 0)
    fail($sformatf("lane %0d: %0d commands to move by one unit interval", SCAN_LANE, scan_moves));
  if (scan_unexpected != 0)
    fail($sformatf("lane %0d: %0d frames other than the flipped one failed their CRC", SCAN_LANE,
                   scan_unexpected));
  if (!locked(SCAN_LANE) || counter(SCAN_LANE, 2) != loss_count)
    fail($sformatf("lane %0d lost its lock after the relock", SCAN_LANE));
  if (counter(SCAN_LANE, 0) != crc_count)
    fail($sformatf("lane %0d counted %0d CRC errors after the relock", SCAN_LANE,
                   counter(SCAN_LANE, 0) - crc_count));
  for (int l = 0; l < 16; l++) require_clean(l);
endtask


// TWO BAD FRAMES AT ONE SCAN POINT

// Lanes whose eye is cut by tap 0, each at another sender phase.
localparam int PAIR_LANES = 3;
localparam int PAIR_LANE [PAIR_LANES] = '{6, 8, 11};
localparam int PAIR_FRAMES = 640;       // judged after the lock, 415 us

bit  pair_watch [16];
int  pair_first_frame [16], pair_first_tap [16], pair_first_centre [16];
int  pair_retry_frame [16], pair_retry_tap [16];
bit  pair_retry_failed [16];
int  pair_lock_frame [16], pair_lock_centre [16];
real pair_lock_time [16];
int  pair_rate_min [16], pair_rate_max [16], pair_centre_min [16], pair_centre_max [16];
real pair_rate_time [16], pair_move_time [16];
int  pair_moves [16];
int  pair_failed [16][$];               // frames after the lock that failed their CRC
int  pair_flip_offset [16][$];          // scan offset that each flipped frame served, 0 if none
bit  pair_flip_failed [16][$];
int  pair_last_centre [16], pair_centre_moves [16], pair_centre_frame [16];

function automatic void pair_clear(int l);
  pair_first_frame[l]  = -1;
  pair_first_tap[l]    = -1;
  pair_first_centre[l] = -1;
  pair_retry_frame[l]  = -1;
  pair_retry_tap[l]    = -1;
  pair_retry_failed[l] = 1'b0;
  pair_lock_frame[l]   = -1;
  pair_lock_centre[l]  = -1;
  pair_lock_time[l]    = -1.0;
  pair_rate_min[l]     = 0;
  pair_rate_max[l]     = 0;
  pair_centre_min[l]   = 127;
  pair_centre_max[l]   = 0;
  pair_rate_time[l]    = -1.0;
  pair_move_time[l]    = -1.0;
  pair_moves[l]        = 0;
  pair_failed[l].delete();
  pair_flip_offset[l].delete();
  pair_flip_failed[l].delete();
  pair_last_centre[l]      = -1;
  pair_centre_moves[l] = 0;
  pair_centre_frame[l] = -1;
endfunction

// REPORTS OF THE WATCHED LANES
always @(posedge clk)
  if (dut.u_control.serve1 && pair_watch[dut.u_control.lane1]) begin
    int l, state, frame, tap, rate, centre;
    l      = int'(dut.u_control.lane1);
    state  = int'(dut.u_control.st1.state);
    frame  = frame_of_report(l);
    centre = int'(dut.u_control.st1.centre);
    tap    = centre + int'($signed(dut.u_control.st1.offset));
    rate   = int'($signed(dut.u_control.st1.rate));

    if (state == STATE_SCAN_DOWN && pair_first_frame[l] < 0 && dut.u_control.rep1.settled_scan &&
        dut.u_control.st1.pending == MOVE_NONE && !dut.u_control.rep1.exempt &&
        $signed(dut.u_control.st1.offset) == -dut.u_control.SCAN_STEP) begin
      pair_first_frame[l]  = frame;
      pair_first_tap[l]    = tap;
      pair_first_centre[l] = centre;
    end

    if (frame == lane[l].second_flip_frame && pair_retry_frame[l] < 0) begin
      pair_retry_frame[l]  = frame;
      pair_retry_tap[l]    = state == STATE_SCAN_DOWN && dut.u_control.rep1.settled_scan ? tap : -1;
      pair_retry_failed[l] = !dut.u_control.rep1.pass;
    end

    if (lane[l].crc_flipped.exists(frame) && pair_lock_frame[l] < 0) begin
      pair_flip_offset[l].push_back(state == STATE_SCAN_DOWN && dut.u_control.rep1.settled_scan ?
                                    int'($signed(dut.u_control.st1.offset)) : 0);
      pair_flip_failed[l].push_back(!dut.u_control.rep1.pass);
    end

    if (state == STATE_CONFIRM && dut.u_control.rep1.locked && pair_lock_frame[l] < 0) begin
      pair_lock_frame[l]  = frame;
      pair_lock_centre[l] = centre;
      pair_lock_time[l]   = $realtime;
      pair_last_centre[l] = centre;
    end

    // Rate and centre from the lock on. The centre may still be corrected,
    // but a rate on a static channel walks it out of the eye.
    if (pair_lock_frame[l] >= 0) begin
      if (rate < pair_rate_min[l]) pair_rate_min[l] = rate;
      if (rate > pair_rate_max[l]) pair_rate_max[l] = rate;
      if (rate != 0 && pair_rate_time[l] < 0.0) pair_rate_time[l] = $realtime;
      if (centre < pair_centre_min[l]) pair_centre_min[l] = centre;
      if (centre > pair_centre_max[l]) pair_centre_max[l] = centre;
      if (!dut.u_control.rep1.pass && frame > pair_lock_frame[l])
        pair_failed[l].push_back(frame - pair_lock_frame[l]);
      if (centre != pair_last_centre[l]) begin
        pair_centre_moves[l]++;
        pair_centre_frame[l] = frame - pair_lock_frame[l];
      end
      pair_last_centre[l] = centre;
    end
  end

// MOVES OF THE WATCHED LANES
always @(posedge clk)
  for (int l = 0; l < 16; l++)
    if (pair_watch[l] && lane[l].flip_frame >= 0 && dut.command_write[l] && dut.command_action >= 2'd2) begin
      pair_moves[l]++;
      if (pair_move_time[l] < 0.0) pair_move_time[l] = $realtime;
      $display("%t lane %0d %s commanded, centre %0d", $time, l,
               dut.command_action == 2'd2 ? "LOADN move" : "sweep", int'(dut.u_control.st7.centre));
    end

// After a link reset the CRC word of the frame that serves the first point of
// the scan fails, and so does that of the retry on the next frame. The lane
// must still lock, and on a static channel its tracker must then learn no
// drift, move by no unit interval and damage no frame.
task automatic tracker_off_centre_test();
  int  l, first_lock [16], crc_count [16], loss_count [16];
  bit  waiting;

  for (int i = 0; i < 16; i++) place(i, i % 12, 0.15 * (i % 5));
  place(6, 6, 0.278);                   // eye open at taps 0 to 29
  place(8, 9, 0.240);                   // 0 to 32
  place(11, 3, 0.320);                  // 0 to 25
  for (int i = 0; i < PAIR_LANES; i++) begin
    pair_clear(PAIR_LANE[i]);
    pair_watch[PAIR_LANE[i]] = 1'b1;
  end
  start_gearing();
  require_all_locked(4000);
  wait_crossings(200);
  for (int i = 0; i < PAIR_LANES; i++) begin
    l = PAIR_LANE[i];
    first_lock[l] = pair_lock_centre[l];
    $display("lane %0d first lock at tap %0d, eye open at taps %0s", l, first_lock[l], open_taps(l));
  end

  // LINK RESET WITH TWO BAD FRAMES PER WATCHED LANE
  @(posedge clk);
  #100 rst = 1'b1;
  repeat (10) @(posedge clk);
  for (int i = 0; i < PAIR_LANES; i++) begin
    l = PAIR_LANE[i];
    pair_clear(l);
    crc_count[l]  = counter(l, 0);
    loss_count[l] = counter(l, 2);
    lane[l].crc_flip_bit  = 0;
    lane[l].crc_flip_next = 1'b1;
    flip_watch[l] = 1'b1;
  end
  #100 rst = 1'b0;
  clear_rx();
  require_all_locked(4000);

  do begin
    wait_crossings(26);
    waiting = 1'b0;
    for (int i = 0; i < PAIR_LANES; i++) begin
      l = PAIR_LANE[i];
      if (pair_lock_frame[l] >= 0 && lane[l].frames <= pair_lock_frame[l] + PAIR_FRAMES) waiting = 1'b1;
    end
  end while (waiting);
  for (int i = 0; i < PAIR_LANES; i++) flip_watch[PAIR_LANE[i]] = 1'b0;

  report_lanes();
  for (int i = 0; i < PAIR_LANES; i++) begin
    l = PAIR_LANE[i];
    $display("lane %0d CRC bit flipped in frames %0d and %0d, first scan point at tap %0d (centre %0d)",
             l, lane[l].flip_frame, lane[l].second_flip_frame, pair_first_tap[l], pair_first_centre[l]);
    $display("  in frame %0d, retry at tap %0d in frame %0d (CRC %s), lock at tap %0d (first lock %0d),",
             pair_first_frame[l], pair_retry_tap[l], pair_retry_frame[l],
             pair_retry_failed[l] ? "failed" : "passed", pair_lock_centre[l], first_lock[l]);
    $display("  then rate %0d to %0d, centre %0d to %0d, %0d moves by one unit interval", pair_rate_min[l],
             pair_rate_max[l], pair_centre_min[l], pair_centre_max[l], pair_moves[l]);

    // the scenario itself
    if (lane[l].flip_frame < 0 || lane[l].second_flip_frame < 0) begin
      fail($sformatf("lane %0d never reached the first scan point with both flips", l));
      continue;
    end
    if (pair_first_frame[l] != lane[l].flip_frame)
      fail($sformatf("lane %0d: the flipped frame %0d did not serve the first scan point (frame %0d did)", l,
                     lane[l].flip_frame, pair_first_frame[l]));
    if (pair_retry_tap[l] != pair_first_tap[l] || !pair_retry_failed[l])
      fail($sformatf("lane %0d: the second flipped frame %0d was not the failing retry at tap %0d", l,
                     lane[l].second_flip_frame, pair_first_tap[l]));

    // the lock and the tracker after it
    if (pair_lock_frame[l] < 0) begin
      fail($sformatf("lane %0d did not lock after the two bad frames", l));
      continue;
    end
    if (pair_rate_min[l] != 0 || pair_rate_max[l] != 0)
      fail($sformatf("lane %0d learned a drift rate of %0d to %0d, first %.1f us after its lock at tap %0d",
                     l, pair_rate_min[l], pair_rate_max[l], (pair_rate_time[l] - pair_lock_time[l]) / 1.0e6,
                     pair_lock_centre[l]));
    if (pair_moves[l] != 0)
      fail($sformatf("lane %0d made %0d moves by one unit interval, the first %.1f us after its lock", l,
                     pair_moves[l], (pair_move_time[l] - pair_lock_time[l]) / 1.0e6));
    if (!locked(l) || counter(l, 2) != loss_count[l])
      fail($sformatf("lane %0d lost its lock after the relock", l));
    if (counter(l, 0) != crc_count[l])
      fail($sformatf("lane %0d counted %0d CRC errors after its lock", l, counter(l, 0) - crc_count[l]));
    if (pair_failed[l].size() != 0 || frames_flagged[l] != 0 || frames_corrupt[l] != 0 ||
        frames_skipped[l] != 0) begin
      string list = "";
      foreach (pair_failed[l][k]) list = {list, $sformatf(" %0d", pair_failed[l][k])};
      fail($sformatf("lane %0d: %0d frames flagged, %0d damaged, %0d skipped, CRC failing at frames%0s after the lock",
                     l, frames_flagged[l], frames_corrupt[l], frames_skipped[l], list));
    end
  end
  for (int i = 0; i < 16; i++) if (!pair_watch[i]) require_clean(i);
endtask


// TWO FAILING SCAN POINTS AND A NARROW LOCK

// A correction can flag its probe, the retry and the return frame, and a
// lock from a narrow scan makes at most three before the rate moves. The
// failing side is probed again five frames after each, so all three end
// within 15 frames of the lock.
localparam int NARROW_CORRECTIONS = 3;
localparam int NARROW_FLAGGED     = 3 * NARROW_CORRECTIONS;
localparam int NARROW_WINDOW      = 30;  // frames after the lock, 19.5 us

// After a link reset the frames of the first two points of the downward scan
// and their retries fail their CRC, so that side ends at the second point
// and the lane locks in the middle of the upper part of its eye, with the
// narrow eye bit set. Its first corrections must move the centre only, and
// once they are made no frame may fail.
task automatic tracker_narrow_eye_test();
  int    l, first_lock [16], crc_count [16], loss_count [16];
  bit    waiting, points_ok;
  string points, failed;

  for (int i = 0; i < 16; i++) place(i, i % 12, 0.15 * (i % 5));
  place(6, 6, 0.278);
  place(8, 9, 0.240);
  place(11, 3, 0.320);
  for (int i = 0; i < PAIR_LANES; i++) begin
    pair_clear(PAIR_LANE[i]);
    pair_watch[PAIR_LANE[i]] = 1'b1;
  end
  start_gearing();
  require_all_locked(4000);
  wait_crossings(200);
  for (int i = 0; i < PAIR_LANES; i++) begin
    l = PAIR_LANE[i];
    first_lock[l] = pair_lock_centre[l];
    $display("lane %0d first lock at tap %0d, eye open at taps %0s", l, first_lock[l], open_taps(l));
  end

  // LINK RESET WITH FOUR BAD FRAMES PER WATCHED LANE
  @(posedge clk);
  #100 rst = 1'b1;
  repeat (10) @(posedge clk);
  for (int i = 0; i < PAIR_LANES; i++) begin
    l = PAIR_LANE[i];
    pair_clear(l);
    crc_count[l]  = counter(l, 0);
    loss_count[l] = counter(l, 2);
    lane[l].crc_flip_bit = 0;
    narrow_watch[l] = 1'b1;
  end
  #100 rst = 1'b0;
  clear_rx();
  require_all_locked(4000);

  do begin
    wait_crossings(26);
    waiting = 1'b0;
    for (int i = 0; i < PAIR_LANES; i++) begin
      l = PAIR_LANE[i];
      if (pair_lock_frame[l] >= 0 && lane[l].frames <= pair_lock_frame[l] + PAIR_FRAMES) waiting = 1'b1;
    end
  end while (waiting);
  for (int i = 0; i < PAIR_LANES; i++) narrow_watch[PAIR_LANE[i]] = 1'b0;

  report_lanes();
  for (int i = 0; i < PAIR_LANES; i++) begin
    l = PAIR_LANE[i];
    points = "";
    failed = "";
    points_ok = pair_flip_offset[l].size() == NARROW_FLIPS;
    foreach (pair_flip_offset[l][k]) begin
      points = {points, $sformatf(" %0d", pair_flip_offset[l][k])};
      if (pair_flip_offset[l][k] != -dut.u_control.SCAN_STEP * (1 + k / 2) || !pair_flip_failed[l][k])
        points_ok = 1'b0;
    end
    foreach (pair_failed[l][k]) failed = {failed, $sformatf(" %0d", pair_failed[l][k])};
    $display("lane %0d CRC bit flipped in %0d frames from frame %0d, at scan offsets%0s (centre %0d)",
             l, lane[l].crc_flipped.size(), lane[l].flip_frame, points, pair_first_centre[l]);
    $display("  lock at tap %0d (first lock %0d), status %08b, then rate %0d to %0d, centre %0d to %0d,",
             pair_lock_centre[l], first_lock[l], lane_status[l], pair_rate_min[l], pair_rate_max[l],
             pair_centre_min[l], pair_centre_max[l]);
    $display("  %0d centre moves, the last %0d frames after the lock, CRC failing at frames%0s,",
             pair_centre_moves[l], pair_centre_frame[l], failed);
    $display("  %0d flagged, %0d damaged, %0d CRC errors counted, %0d moves by one unit interval",
             frames_flagged[l], frames_corrupt[l], counter(l, 0) - crc_count[l], pair_moves[l]);

    // the scenario itself
    if (!points_ok)
      fail($sformatf("lane %0d: the flipped frames served scan offsets%0s, not the failing points -4, -4, -8, -8",
                     l, points));
    if (pair_lock_frame[l] < 0) begin
      fail($sformatf("lane %0d did not lock after the bad frames", l));
      continue;
    end
    if (!lane_status[l][6])
      fail($sformatf("lane %0d locked at tap %0d without the narrow eye bit", l, pair_lock_centre[l]));
    if (pair_centre_moves[l] == 0)
      fail($sformatf("lane %0d locked at tap %0d and made no correction", l, pair_lock_centre[l]));

    // the tracker after the lock
    if (pair_rate_min[l] != 0 || pair_rate_max[l] != 0)
      fail($sformatf("lane %0d learned a drift rate of %0d to %0d, first %.1f us after its lock at tap %0d",
                     l, pair_rate_min[l], pair_rate_max[l], (pair_rate_time[l] - pair_lock_time[l]) / 1.0e6,
                     pair_lock_centre[l]));
    if (pair_centre_moves[l] > NARROW_CORRECTIONS)
      fail($sformatf("lane %0d moved its centre %0d times after its lock, against at most %0d corrections", l,
                     pair_centre_moves[l], NARROW_CORRECTIONS));
    if (pair_moves[l] != 0)
      fail($sformatf("lane %0d made %0d moves by one unit interval, the first %.1f us after its lock", l,
                     pair_moves[l], (pair_move_time[l] - pair_lock_time[l]) / 1.0e6));
    if (!locked(l) || counter(l, 2) != loss_count[l] || frames_skipped[l] != 0)
      fail($sformatf("lane %0d lost its lock after the relock", l));

    // frames, only those of the corrections
    if (pair_failed[l].size() > NARROW_FLAGGED ||
        (pair_failed[l].size() != 0 && pair_failed[l][$] > NARROW_WINDOW))
      fail($sformatf("lane %0d: CRC failing at frames%0s after the lock, allowed %0d up to frame %0d",
                     l, failed, NARROW_FLAGGED, NARROW_WINDOW));
    if (frames_flagged[l] > NARROW_FLAGGED || frames_corrupt[l] > frames_flagged[l] ||
        counter(l, 0) - crc_count[l] > NARROW_FLAGGED)
      fail($sformatf("lane %0d: %0d frames flagged, %0d damaged, %0d CRC errors counted, allowed %0d",
                     l, frames_flagged[l], frames_corrupt[l], counter(l, 0) - crc_count[l], NARROW_FLAGGED));
  end
  for (int i = 0; i < 16; i++) if (!pair_watch[i]) require_clean(i);
endtask
