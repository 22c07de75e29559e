// TEST SCENARIOS

localparam real FIRST_BIT = 150000.0;

// a static lane: word boundary k unit intervals after FIRST_BIT, eye centre
// placed by the fraction of a unit interval that the sender is late
function automatic void place(int l, int k, real late);
  lane[l].t0 = FIRST_BIT + (real'(k) + late) * UI;
endfunction

function automatic void case_file();
  string path, key;
  int    file, lane_index, value;
  if (!$value$plusargs("case=%s", path)) return;
  file = $fopen(path, "r");
  if (file == 0) begin
    fail($sformatf("cannot open case file %s", path));
    return;
  end
  // frame numbers are counted from the frame being sent when the file is read
  while ($fscanf(file, "%s %d %d", key, lane_index, value) == 3) begin
    case (key)
      "fake_frame": lane[lane_index].fake_frame = lane[lane_index].frames + value;
      default:      fail($sformatf("unknown case line %s", key));
    endcase
  end
  $fclose(file);
endfunction

task automatic require_all_locked(int limit);
  int t;
  for (int l = 0; l < 16; l++) begin
    if (lane[l].kind == 1 || lane[l].kind == 2) continue;
    wait_locked(l, limit, t);
    if (!locked(l)) fail($sformatf("lane %0d did not lock within %0d crossings", l, limit));
  end
endtask

function automatic void report_lock_times();
  int worst = 0;
  for (int l = 0; l < 16; l++) begin
    if (lock_time[l] > worst) worst = lock_time[l];
  end
  $display("lock times (crossings):");
  for (int l = 0; l < 16; l++) $write(" %0d", lock_time[l]);
  $display("\nworst lock time %0d crossings", worst);
endfunction

function automatic void require_clean(int l);
  if (frames_flagged[l] != 0 || frames_corrupt[l] != 0 || frames_skipped[l] != 0)
    fail($sformatf("lane %0d: %0d flagged, %0d corrupt, %0d skipped frames",
                   l, frames_flagged[l], frames_corrupt[l], frames_skipped[l]));
  if (frames_good[l] == 0 && lane[l].kind != 1 && lane[l].kind != 2)
    fail($sformatf("lane %0d delivered no frame", l));
endfunction

function automatic void require_writes();
  if (write_cycle_errors != 0)
    fail($sformatf("%0d hold writes were not three side cycles apart", write_cycle_errors));
  if (writes == 0) fail("no hold register write");
endfunction

// Escapes are allowed only where frames are damaged on purpose (drift),
// at four times the CRC-12 rate and at least one.
int escape_allowance = 0;
function automatic void check_escapes();
  int corrupt = 0;
  for (int l = 0; l < 16; l++) corrupt += frames_corrupt[l];
  if (escape_allowance != 0) escape_allowance = 1 + corrupt / 1024;
  $display("%0d damaged frames, %0d passed the CRC (allowed %0d)", corrupt, escapes, escape_allowance);
  if (escapes > escape_allowance) fail("damaged frames passed the CRC");
endfunction

// The early bit marks the ring 0 words that wait 10 or 11 unit intervals
// for their hold write, the two longest waits of the twelve bit offsets.
// Every early ring 0 must wait longer than every other one and lie within
// 2.5 unit intervals of the longest wait, and the twelve offsets must give
// both kinds.
task automatic require_early_split();
  $display("ring 0 hold write latency: %0d early from %.3f side cycles, %0d others up to %.3f",
           early_count, early_min, late_count, late_max);
  if (early_count == 0 || late_count == 0)
    fail("the offsets did not give both early and other ring 0 words");
  else if (early_min <= late_max)
    fail($sformatf("an early ring 0 waits %.3f side cycles, not longer than another at %.3f",
                   early_min, late_max));
  else if (latency_max - early_min > 0.5 + 0.125)
    fail($sformatf("early ring 0 words span %.3f to %.3f side cycles, more than two unit intervals",
                   early_min, latency_max));
endtask

task automatic run_test(string name);
  int t;
  case (name)

    // every bit offset, the quantization boundaries and zero towers
    "offsets": begin
      for (int k = 0; k < 12; k++) place(k, k, 0.3);
      place(12, 11, 0.0);             // transition at the tap 0 sampling instant
      place(13, 11, 0.4038);          // eye centre at the lowest centre tap
      place(14, 0, 0.5);              // eye centre at tap 0
      place(15, 5, 0.25);
      lane[15].kind = 3;              // all towers zero: ring 0 is zero in every frame
      start_gearing();
      require_all_locked(4000);
      wait_crossings(1);
      report_lock_times();
      wait_crossings(600);
      report_lanes();
      for (int l = 0; l < 16; l++) require_clean(l);
      require_writes();
      $display("hold write latency after the last bit at the IDDRX2F input: %.2f to %.2f side cycles",
               latency_min, latency_max);
      require_early_split();
    end

    // constant zeros and noise never lock
    "noise": begin
      for (int l = 0; l < 16; l++) place(l, l % 12, 0.1 * (l % 7));
      for (int l = 0; l < 4; l++) lane[l].kind = 1;
      for (int l = 4; l < 8; l++) lane[l].kind = 2;
      start_gearing();
      require_all_locked(4000);
      wait_crossings(6000);
      report_lanes();
      for (int l = 0; l < 8; l++) begin
        if (lane_status[l][0] || lane_status[l][1])
          fail($sformatf("lane %0d left the search on a dead line", l));
        if (!lane_status[l][5])
          fail($sformatf("lane %0d does not report a silent search", l));
        if (frames_good[l] + frames_flagged[l] != 0)
          fail($sformatf("lane %0d delivered frames", l));
      end
      for (int l = 8; l < 16; l++) require_clean(l);
    end

    // line cut on one lane: loss of lock and relock
    "relock": begin
      for (int l = 0; l < 16; l++) place(l, l % 12, 0.15 * (l % 5));
      start_gearing();
      require_all_locked(4000);
      wait_crossings(200);
      lane[3].cut_start = $realtime;
      lane[3].cut_end   = $realtime + 30.0 * 26.0 * CROSSING;
      wait_crossings(30 * 26);
      if (locked(3)) fail("lane 3 kept its lock through a cut line");
      wait_locked(3, 4000, t);
      if (!locked(3)) fail("lane 3 did not relock");
      else $display("lane 3 relocked %0d crossings after the line returned", t);
      wait_crossings(300);
      report_lanes();
      if (counter(3, 2) != 1)
        fail($sformatf("lane 3 counted %0d losses of lock", counter(3, 2)));
      if (frames_good[3] < 10) fail("lane 3 delivers no frames after the relock");
      for (int l = 0; l < 16; l++) if (l != 3) require_clean(l);
    end

    // every line cut at once, as on a PLL relock: every lane relocks and no
    // frame of a clean channel is flagged afterwards
    "relock_all": begin
      for (int l = 0; l < 16; l++) place(l, (7 * l) % 12, 0.07 * l);
      start_gearing();
      require_all_locked(4000);
      wait_crossings(200);
      for (int l = 0; l < 16; l++) begin
        lane[l].cut_start = $realtime;
        lane[l].cut_end   = $realtime + 30.0 * 26.0 * CROSSING;
      end
      wait_crossings(30 * 26);
      for (int l = 0; l < 16; l++) lock_time[l] = -1;
      crossing_count = 0;
      require_all_locked(4000);
      wait_crossings(1);
      report_lock_times();
      wait_crossings(100);
      clear_rx();
      wait_crossings(26 * 600);
      report_lanes();
      for (int l = 0; l < 16; l++) require_clean(l);
    end

    // one flipped bit flags one frame and keeps the lock
    "biterror": begin
      for (int l = 0; l < 16; l++) place(l, (3 * l) % 12, 0.2);
      start_gearing();
      require_all_locked(4000);
      wait_crossings(100);
      lane[5].flip_frame = lane[5].frames + 3;
      lane[5].flip_word  = 9;
      lane[5].flip_bit   = 4;
      case_file();
      wait_crossings(400);
      report_lanes();
      if (frames_flagged[5] != 1 || frames_corrupt[5] != 1)
        fail($sformatf("lane 5: %0d flagged, %0d corrupt frames, expected one", frames_flagged[5],
                       frames_corrupt[5]));
      if (!locked(5) || frames_skipped[5] != 0) fail("lane 5 lost its lock on one bit error");
      counter_sel = 4'd5;
      wait_crossings(30);                // the readout is refreshed by the counter scan
      if (counter_value[0] != 16'd1) fail($sformatf("CRC counter of lane 5 reads %0d", counter_value[0]));
      if (counter_value[2] != 16'd0) fail("lane 5 counted a loss of lock");
      if (counter_value[3] != 16'd0) fail("deskew window counter is not zero");
      for (int l = 0; l < 16; l++) if (l != 5) require_clean(l);
    end

    // senders 100 ppm fast (lanes 0 to 7) and slow (8 to 15), from acquisition on
    "drift": begin
      for (int l = 0; l < 16; l++) begin
        place(l, (5 * l) % 12, 0.13 * (l % 8));
        lane[l].ui = l < 8 ? UI * (1.0 - 100.0e-6) : UI * (1.0 + 100.0e-6);
      end
      check_latency    = 0;
      escape_allowance = 1;
      start_gearing();
      require_all_locked(8000);
      wait_crossings(1);
      report_lock_times();
      // the drift estimate settles in the first frames after lock
      wait_crossings(26 * 40);
      for (int l = 0; l < 16; l++)
        $display("lane %2d losses of lock during acquisition %0d", l, counter(l, 2));
      counter_clear = 1'b1;
      @(posedge clk);
      counter_clear = 1'b0;
      clear_rx();
      wait_crossings(10500);
      report_lanes();
      for (int l = 0; l < 16; l++) begin
        if (!locked(l) || counter(l, 2) != 16'd0 || frames_skipped[l] != 0)
          fail($sformatf("lane %0d lost its lock under drift", l));
        if (counter(l, 3) == 16'd0)
          fail($sformatf("lane %0d never wrapped its word boundary", l));
        $display("lane %2d slip wraps %0d CRC-flagged %0d corrupt %0d of %0d frames", l,
                 counter(l, 3), frames_flagged[l], frames_corrupt[l],
                 frames_good[l] + frames_corrupt[l]);
      end
    end

    // scattered bit errors in a static channel flag their own frames only
    "errors": begin
      for (int l = 0; l < 16; l++) begin
        place(l, (7 * l) % 12, 0.25);
        lane[l].flip_every = 3 + l;   // one frame in 3 to 18
        lane[l].flip_word  = l;
        lane[l].flip_bit   = l % 12;
      end
      start_gearing();
      require_all_locked(4000);
      for (int l = 0; l < 16; l++) lane[l].flip_frame = lane[l].frames + 2;
      wait_crossings(26 * 600);
      report_lanes();
      for (int l = 0; l < 16; l++)
        if (frames_flagged[l] != frames_corrupt[l] || counter(l, 2) != 0 || frames_skipped[l] != 0)
          fail($sformatf("lane %0d: %0d flagged, %0d with wrong towers, %0d losses of lock",
                         l, frames_flagged[l], frames_corrupt[l], counter(l, 2)));
    end

    // link reset in mid-traffic: the tick, the parity sequence and the counters stay
    "reset": begin
      for (int l = 0; l < 16; l++) place(l, l % 12, 0.35);
      start_gearing();
      require_all_locked(4000);
      lane[2].flip_frame = lane[2].frames + 2;
      lane[2].flip_word  = 3;
      lane[2].flip_bit   = 0;
      wait_crossings(200);
      @(posedge clk);
      #100 rst = 1'b1;
      repeat (10) @(posedge clk);
      if (hold_a != '0 || hold_b != '0) fail("hold registers not cleared by the link reset");
      #100 rst = 1'b0;
      counter_sel = 4'd2;
      wait_crossings(30);
      if (counter_value[0] != 16'd1) fail($sformatf("CRC counter of lane 2 reads %0d after reset", counter_value[0]));
      if (!tick_aligned) fail("link reset cleared the crossing tick");
      clear_rx();
      require_all_locked(4000);
      wait_crossings(300);
      report_lanes();
      for (int l = 0; l < 16; l++) require_clean(l);
      require_writes();
      counter_clear = 1'b1;
      @(posedge clk);
      counter_clear = 1'b0;
      wait_crossings(30);
      if (counter_value != '0) fail("counter clear left a count");
    end

    // the hold writes follow the side crossing tick, also after it moves
    "tick_follow": begin
      for (int l = 0; l < 16; l++) place(l, l % 12, 0.3);
      start_gearing();
      wait (tick_aligned);
      require_all_locked(4000);
      wait_crossings(50);
      if (((last_write_cycle - tick_cycle) % 3 + 3) % 3 != write_after_tick)
        fail($sformatf("hold write %0d cycles after the tick", ((last_write_cycle - tick_cycle) % 3 + 3) % 3));
      tick_offset = 1;
      wait_crossings(4);
      clear_rx();
      seen_write = 0;
      write_cycle_errors = 0;
      wait_crossings(200);
      if (((last_write_cycle - tick_cycle) % 3 + 3) % 3 != write_after_tick)
        fail("the hold writes did not follow the moved tick");
      for (int l = 0; l < 16; l++) begin
        if (counter(l, 2) != 0) fail($sformatf("lane %0d lost lock when the tick moved", l));
        require_clean(l);
      end
      require_writes();
    end

    // gearing stopped in mid-traffic: the tick is cleared at once, then set again
    "gear_restart": begin
      for (int l = 0; l < 16; l++) place(l, l % 12, 0.3);
      start_gearing();
      require_all_locked(4000);
      wait_crossings(50);
      @(posedge clk);
      #100 gear_ready = 1'b0;
      rst = 1'b1;
      #1 if (tick_aligned) fail("tick_aligned stays high without gearing");
      repeat (20) @(posedge clk);
      start_gearing();
      wait_crossings(200);
      if (!tick_aligned) fail("the tick was not set again");
      clear_rx();
      seen_write = 0;
      write_cycle_errors = 0;
      require_all_locked(4000);
      wait_crossings(200);
      for (int l = 0; l < 16; l++) require_clean(l);
      require_writes();
    end

    // the early bit of ring 0 at every bit offset
    "early": early_test();

    // a bit error in the frame of the first eye-scan point after a relock
    "scan_biterror": scan_biterror_test();

    // two bad frames at the first eye-scan point after a link reset
    "tracker_off_centre": tracker_off_centre_test();

    // four bad frames at the first two eye-scan points, a lock from a narrow run
    "tracker_narrow_eye": tracker_narrow_eye_test();

    default: fail($sformatf("unknown test %s", name));
  endcase
endtask
