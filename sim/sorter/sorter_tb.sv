// Sorter, output framer and output side driven with seed bundles and real 3:2 clocks.
`timescale 1ps/1ps

module sorter_tb;

  localparam int PROC_PERIOD  = 12474;
  localparam int EDGE_PERIOD  = 4158;
  localparam int SIDE_PERIOD  = 8316;
  localparam int CROSSING     = 24948;
  localparam int FIRST_EDGE   = 100000;          // first processing edge, crossing 0 phase 0
  localparam int PIN_DELAY    = 3 * SIDE_PERIOD; // out_io register, then ODDRX2F: D0 two side cycles later
  localparam int ORBIT        = 3564;
  localparam int RINGS        = 24;

  // RUN OPTIONS
  string dir;
  int    phase_ps_run;       // edge-clock rising edges this long after processing edges
  int    start_phase;        // CLKDIVF start edge, 0 or 1
  int    gear_at_ps;         // CLKDIVF reset release
  int    side_reset_at;      // crossing of a side reset, 0 for none
  int    restart_at;         // crossing of a gearing restart with the other start phase, 0 for none
  int    mark_from;          // clock loss mark set in the middle of this crossing, -1 for none
  int    mark_to;            // and cleared in the middle of this one, -1 for never
  bit    trace;
  bit    pipe_tied;          // bad input: the output side never sees the processing reset
  bit    mark_unseen;        // bad input: the model leaves out the clock loss mark

  initial begin
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir");
    if (!$value$plusargs("phase=%d", phase_ps_run)) phase_ps_run = 1000;
    if (!$value$plusargs("start=%d", start_phase)) start_phase = 0;
    if (!$value$plusargs("gear_at=%d", gear_at_ps)) gear_at_ps = 20000;
    if (!$value$plusargs("side_reset=%d", side_reset_at)) side_reset_at = 0;
    if (!$value$plusargs("restart=%d", restart_at)) restart_at = 0;
    if (!$value$plusargs("mark=%d", mark_from)) mark_from = -1;
    if (!$value$plusargs("mark_end=%d", mark_to)) mark_to = -1;
    trace = $test$plusargs("trace");
    pipe_tied = $test$plusargs("pipe_tied");
    mark_unseen = $test$plusargs("mark_unseen");
    if (phase_ps_run <= 0 || phase_ps_run >= EDGE_PERIOD)
      $fatal(1, "phase %0d outside 1..%0d", phase_ps_run, EDGE_PERIOD - 1);
  end

  // VECTORS
  int latency, bx_start, reset_release, last_crossing, late_expected, reset_count;
  int schedule_first;
  int reset_start[], reset_end[], reset_schedule[];
  bit pipe_bad[];            // per cycle: rst_proc high or the schedule stopped
  int event_count;
  int ev_base[], ev_delay[], ev_flags_at[], ev_crystal[];
  logic [31:0] ev_crc[], ev_mismatch[], ev_missing[];
  logic [11:0] ev_number[];
  logic [31:0]  ring_mask[];
  logic [447:0] ring_et[];
  logic [63:0]  ring_iso[];
  logic [31:0]  ring_sat[];
  int ring_owner[];          // per crossing: event * 32 + ring, -1 for none
  int flags_owner[];         // per cycle: event, -1 for none
  int crystal_owner[];
  int list_count;
  int list_strobe_at[];
  logic [11:0] list_number[], list_flag_word[];
  logic [31:0] list_crc[], list_missing[];
  logic [31:0] list_word[][];
  int   stream_valid[];
  logic [11:0] stream_word[][];

  function automatic int read_or_fail(int fd, string what);
    if (fd == 0) $fatal(1, "cannot open %s", what);
    return fd;
  endfunction

  initial begin
    int fd, got, count;
    int base, number, delay, flags_at, crc, mismatch, missing, crystal;
    fd = read_or_fail($fopen({dir, "/run.hex"}, "r"), "run.hex");
    got = $fscanf(fd, "%h %h %h %h %h %h %h", latency, bx_start, reset_release, last_crossing,
                  late_expected, reset_count, schedule_first);
    if (got != 7) $fatal(1, "run.hex: header not read");
    reset_start = new[reset_count];
    reset_end = new[reset_count];
    reset_schedule = new[reset_count];
    for (int r = 0; r < reset_count; r++)
      if ($fscanf(fd, "%h %h %h", reset_start[r], reset_end[r], reset_schedule[r]) != 3)
        $fatal(1, "run.hex: reset line");
    $fclose(fd);
    pipe_bad = new[2 * (last_crossing + 64)];
    foreach (pipe_bad[k])
      pipe_bad[k] = 1'b1;

    ring_owner = new[last_crossing + 64];
    flags_owner = new[2 * (last_crossing + 64)];
    crystal_owner = new[last_crossing + 64];
    foreach (ring_owner[c]) begin
      ring_owner[c] = -1;
      crystal_owner[c] = 0;
    end
    foreach (flags_owner[c])
      flags_owner[c] = -1;

    fd = read_or_fail($fopen({dir, "/stimulus.hex"}, "r"), "stimulus.hex");
    if ($fscanf(fd, "%h", event_count) != 1) $fatal(1, "stimulus.hex: count");
    ev_base = new[event_count];   ev_number = new[event_count];
    ev_delay = new[event_count];  ev_flags_at = new[event_count];
    ev_crc = new[event_count];    ev_mismatch = new[event_count];
    ev_missing = new[event_count]; ev_crystal = new[event_count];
    ring_mask = new[event_count * RINGS]; ring_et = new[event_count * RINGS];
    ring_iso = new[event_count * RINGS];  ring_sat = new[event_count * RINGS];
    for (int e = 0; e < event_count; e++) begin
      got = $fscanf(fd, "%h %h %h %h %h %h %h %h", base, number, delay, flags_at, crc,
                    mismatch, missing, crystal);
      if (got != 8) $fatal(1, "stimulus.hex: event %0d header", e);
      ev_base[e] = base; ev_number[e] = 12'(number); ev_delay[e] = delay;
      ev_flags_at[e] = flags_at; ev_crc[e] = crc; ev_mismatch[e] = mismatch;
      ev_missing[e] = missing; ev_crystal[e] = crystal;
      for (int r = 0; r < RINGS; r++) begin
        got = $fscanf(fd, "%h %h %h %h", ring_mask[e*RINGS+r], ring_et[e*RINGS+r],
                      ring_iso[e*RINGS+r], ring_sat[e*RINGS+r]);
        if (got != 4) $fatal(1, "stimulus.hex: event %0d ring %0d", e, r);
        if (ring_owner[base + latency + delay + r] != -1)
          $fatal(1, "stimulus.hex: rings of two events in crossing %0d", base + latency + delay + r);
        ring_owner[base + latency + delay + r] = e * 32 + r;
        if (crystal != 0)
          crystal_owner[base + latency + delay + r] = 1;
      end
      // flags_at counts cycles, two per crossing
      if (flags_at != 'hFFF)
        flags_owner[2 * (base + latency) + flags_at] = e;
    end
    $fclose(fd);

    fd = read_or_fail($fopen({dir, "/lists.hex"}, "r"), "lists.hex");
    if ($fscanf(fd, "%h", list_count) != 1) $fatal(1, "lists.hex: count");
    list_strobe_at = new[list_count]; list_number = new[list_count];
    list_flag_word = new[list_count]; list_crc = new[list_count];
    list_missing = new[list_count];   list_word = new[list_count];
    for (int l = 0; l < list_count; l++) begin
      int strobe_at, flags;
      got = $fscanf(fd, "%h %h %h %h %h", strobe_at, number, flags, crc, missing);
      if (got != 5) $fatal(1, "lists.hex: list %0d", l);
      list_strobe_at[l] = strobe_at; list_number[l] = 12'(number);
      list_flag_word[l] = 12'(flags); list_crc[l] = crc; list_missing[l] = missing;
      list_word[l] = new[12];
      for (int k = 0; k < 12; k++)
        if ($fscanf(fd, "%h", list_word[l][k]) != 1) $fatal(1, "lists.hex: list %0d word %0d", l, k);
    end
    $fclose(fd);

    fd = read_or_fail($fopen({dir, "/stream.hex"}, "r"), "stream.hex");
    if ($fscanf(fd, "%h", count) != 1 || count != last_crossing) $fatal(1, "stream.hex: length");
    stream_valid = new[count];
    stream_word = new[count];
    for (int c = 0; c < count; c++) begin
      int valid, w0, w1, w2, w3;
      if ($fscanf(fd, "%h %h %h %h %h", valid, w0, w1, w2, w3) != 5)
        $fatal(1, "stream.hex: crossing %0d", c);
      stream_valid[c] = valid;
      stream_word[c] = new[4];
      stream_word[c][0] = 12'(w0); stream_word[c][1] = 12'(w1);
      stream_word[c][2] = 12'(w2); stream_word[c][3] = 12'(w3);
    end
    $fclose(fd);
  end

  // CLOCKS
  logic clk_proc = 1'b0;
  logic eclk = 1'b0;
  logic sclk = 1'b0;
  logic bus_clk = 1'b0;

  always #4000 bus_clk = !bus_clk;

  initial begin
    #(FIRST_EDGE);
    forever begin
      clk_proc = 1'b1;
      #(PROC_PERIOD / 2);
      clk_proc = 1'b0;
      #(PROC_PERIOD / 2);
    end
  end

  // Processing edges fall on one edge-clock phase every crossing, so the
  // edge clock is started that phase plus phase_ps_run.
  initial begin
    #(FIRST_EDGE % EDGE_PERIOD + phase_ps_run);
    forever begin
      eclk = 1'b1;
      #(EDGE_PERIOD / 2);
      eclk = 1'b0;
      #(EDGE_PERIOD / 2);
    end
  end

  // CLKDIVF
  // Divide by two: after reset the output first rises on edge-clock edge
  // 2 + start phase, and an ALIGNWD pulse holds it for one more input cycle.
  logic div_rst = 1'b1;
  logic alignwd;
  int   div_count;
  bit   div_started, div_hold, align_seen;
  int   div_start;

  always @(posedge eclk or posedge div_rst) begin
    if (div_rst) begin
      sclk <= 1'b0;
      div_count = 0;
      div_started = 1'b0;
      div_hold = 1'b0;
      align_seen = 1'b0;
    end else begin
      if (!div_started) begin
        div_count++;
        if (div_count == 2 + div_start) begin
          div_started = 1'b1;
          sclk <= 1'b1;
        end
      end else if (div_hold)
        div_hold = 1'b0;
      else
        sclk <= !sclk;
      if (alignwd === 1'b1 && !align_seen && div_started)
        div_hold = 1'b1;
      align_seen = (alignwd === 1'b1);
    end
  end

  // GEARING START AND DIVIDER PHASE
  // As clock_gen does after every start, ALIGNWD slips the divider until its
  // rising edges fall within half an edge-clock period of a processing
  // crossing edge, and only then is gear_ready raised. The tick is high in
  // the side cycle that starts on that edge, side phase 0.
  logic gear_ready = 1'b0;
  logic crossing_tick = 1'b0;
  logic clock_loss = 1'b0;
  int   sclk_edges = 0;
  int   alignwd_pulses = 0;

  function automatic longint edge_offset(longint period);
    longint since;
    since = longint'($time) - FIRST_EDGE + EDGE_PERIOD / 2 + 1000 * longint'(CROSSING);
    return since % period;
  endfunction

  initial alignwd = 1'b0;

  always @(posedge sclk) begin
    crossing_tick <= edge_offset(CROSSING) < EDGE_PERIOD;
    alignwd <= 1'b0;
    if (!gear_ready) begin
      sclk_edges <= sclk_edges + 1;
      if (sclk_edges == 8) begin
        sclk_edges <= 0;
        if (edge_offset(SIDE_PERIOD) < EDGE_PERIOD)
          gear_ready <= 1'b1;
        else begin
          alignwd <= 1'b1;
          alignwd_pulses <= alignwd_pulses + 1;
        end
      end
    end
  end

  initial begin
    div_start = start_phase;
    #(gear_at_ps);
    div_rst = 1'b0;
  end

  // PROCESSING DOMAIN
  logic              rst_proc = 1'b1;
  logic              rst_count = 1'b1;      // the crossing count, released once
  logic [11:0]       bx = '0;
  logic              bx_strobe = 1'b0;
  logic              seed_strobe = 1'b0, seed_valid = 1'b0;
  logic [4:0]        seed_ring = '0;
  logic [11:0]       seed_event = '0;
  logic [31:0]       seed_mask = '0, seed_sat = '0;
  logic [31:0][13:0] seed_et = '0;
  logic [31:0][1:0]  seed_iso = '0;
  logic              event_flags_valid = 1'b0;
  logic [11:0]       event_flags_bx = '0;
  logic [31:0]       event_crc_mask = '0, event_mismatch_mask = '0, event_missing_mask = '0;
  logic              crystal_flag = 1'b0;
  logic              pipe_running = 1'b0;   // schedule_running of a deskew

  int proc_edges = 0;
  int crossing_now = -1;     // crossing of the cycle after the current edge
  int phase_now = 1;

  always @(posedge clk_proc) begin
    int crossing, phase, owner;
    logic reset_next, running_next;
    crossing = proc_edges / 2;
    phase = proc_edges % 2;
    proc_edges <= proc_edges + 1;
    crossing_now <= crossing;
    phase_now <= phase;

    bx        <= 12'((crossing + bx_start) % ORBIT);
    bx_strobe <= (phase == 0);

    // resets are given in cycles, schedule starts in crossings
    reset_next = rst_proc;
    running_next = pipe_running;
    if (phase == 0 && crossing == reset_release) begin
      reset_next = 1'b0;
      rst_count <= 1'b0;
    end
    if (phase == 0 && crossing == schedule_first)
      running_next = 1'b1;
    for (int r = 0; r < reset_count; r++) begin
      if (2 * crossing + phase == reset_start[r]) begin
        reset_next = 1'b1;
        running_next = 1'b0;
      end
      if (2 * crossing + phase == reset_end[r]) reset_next = 1'b0;
      if (phase == 0 && crossing == reset_schedule[r]) running_next = 1'b1;
    end
    rst_proc <= reset_next;
    pipe_running <= running_next && !reset_next;
    if (2 * crossing + phase < pipe_bad.size())
      pipe_bad[2 * crossing + phase] = reset_next || !running_next;

    seed_strobe <= (phase == 0);
    seed_valid  <= 1'b0;
    seed_mask   <= '0;
    seed_et     <= '0;
    seed_iso    <= '0;
    seed_sat    <= '0;
    owner = (crossing < ring_owner.size()) ? ring_owner[crossing] : -1;
    if (phase == 0 && owner >= 0) begin
      int e, r;
      e = owner / 32;
      r = owner % 32;
      seed_valid <= 1'b1;
      seed_ring  <= 5'(r);
      seed_event <= ev_number[e];
      seed_mask  <= ring_mask[e*RINGS+r];
      seed_et    <= ring_et[e*RINGS+r];
      seed_iso   <= ring_iso[e*RINGS+r];
      seed_sat   <= ring_sat[e*RINGS+r];
    end

    owner = (2 * crossing + phase < flags_owner.size()) ? flags_owner[2 * crossing + phase] : -1;
    event_flags_valid <= (owner >= 0);
    if (owner >= 0) begin
      event_flags_bx      <= ev_number[owner];
      event_crc_mask      <= ev_crc[owner];
      event_mismatch_mask <= ev_mismatch[owner];
      event_missing_mask  <= ev_missing[owner];
    end
    if (phase == 0)
      crystal_flag <= (crossing < crystal_owner.size()) && crystal_owner[crossing] != 0;
  end

  // UNITS
  logic              list_strobe;
  logic [11:0]       list_event;
  logic [11:0][31:0] list_cand;
  logic [11:0]       list_flags;
  logic [31:0]       list_crc_mask, list_missing_mask;
  logic [47:0]       out_hold_a, out_hold_b;
  logic              out_parity, late_error;
  logic              rst_side = 1'b1;
  logic [3:0][3:0]   oddr_data;
  logic              tick_aligned;

  sorter u_sorter (
    .clk (clk_proc), .rst (rst_proc),
    .seed_strobe, .seed_valid, .seed_ring, .seed_event,
    .seed_mask, .seed_et, .seed_iso, .seed_sat,
    .event_flags_valid, .event_flags_bx,
    .event_crc_mask, .event_mismatch_mask, .event_missing_mask,
    .crystal_flag,
    .list_strobe, .list_event, .list_cand, .list_flags,
    .list_crc_mask, .list_missing_mask
  );

  output_framer u_output_framer (
    .clk (clk_proc), .rst (rst_proc), .rst_grid (rst_count), .rst_intake (rst_proc),
    .list_strobe, .list_event, .list_cand, .list_flags,
    .list_crc_mask, .list_missing_mask,
    .bx, .bx_strobe, .latency (12'(latency)),
    .out_hold_a, .out_hold_b, .out_parity, .late_error
  );

  output_side u_output_side (
    .clk (sclk), .rst (rst_side),
    .out_hold_a, .out_hold_b, .out_parity,
    .crossing_tick, .gear_ready, .bus_clk, .clock_loss,
    .gear_unconfirmed (1'b0),
    .pipe_reset (rst_proc && !pipe_tied), .pipe_running (pipe_running || pipe_tied),
    .oddr_data, .tick_aligned
  );

  // CLOCK LOSS MARK
  initial begin
    if (mark_from >= 0) begin
      #(FIRST_EDGE + longint'(mark_from) * CROSSING + CROSSING / 2);
      clock_loss = 1'b1;
      if (mark_to > mark_from) begin
        #(longint'(mark_to - mark_from) * CROSSING);
        clock_loss = 1'b0;
      end
    end
  end

  // SIDE RESET AND GEARING RESTART
  initial begin
    @(posedge gear_ready);
    repeat (3) @(posedge sclk);
    rst_side <= 1'b0;
  end

  initial begin
    if (side_reset_at > 0) begin
      wait (crossing_now == side_reset_at);
      #(3000);
      rst_side = 1'b1;
      repeat (5) @(posedge sclk);
      rst_side <= 1'b0;
    end
  end

  initial begin
    if (restart_at > 0) begin
      wait (crossing_now == restart_at);
      #(1234);
      div_rst = 1'b1;
      gear_ready = 1'b0;
      sclk_edges = 0;
      div_start = 1 - start_phase;
      paused = 1'b1;
      #(40000);
      div_rst = 1'b0;
    end
  end

  // LIST CHECK
  int errors = 0;

  function automatic void report(string message);
    if (errors < 40)
      $display("ERROR %0t: %s", $time, message);
  endfunction

  int lists_seen = 0;
  int late_seen = 0;
  int cand_list = -1;        // list whose candidates are due in this cycle

  always @(posedge clk_proc) begin
    if (late_error) late_seen++;
    if (cand_list >= 0)
      for (int k = 0; k < 12; k++)
        if (list_cand[k] != list_word[cand_list][k]) begin
          errors++;
          report($sformatf("event %0d candidate %0d: %08x, expected %08x",
                 list_number[cand_list], k, list_cand[k], list_word[cand_list][k]));
        end
    cand_list = -1;
    if (list_strobe) begin
      if (lists_seen >= list_count) begin
        errors++;
        report($sformatf("list of event %0d is not expected", list_event));
      end else begin
        int l;
        l = lists_seen;
        if (2 * crossing_now + phase_now != list_strobe_at[l]) begin
          errors++;
          report($sformatf("list of event %0d in crossing %0d phase %0d, expected crossing %0d phase %0d",
                 list_event, crossing_now, phase_now, list_strobe_at[l] / 2, list_strobe_at[l] % 2));
        end
        if (list_event != list_number[l] || list_flags != list_flag_word[l] ||
            list_crc_mask != list_crc[l] || list_missing_mask != list_missing[l]) begin
          errors++;
          report($sformatf("event %0d: event %0d flags %03x crc %08x missing %08x, expected %0d %03x %08x %08x",
                 list_number[l], list_event, list_flags, list_crc_mask, list_missing_mask,
                 list_number[l], list_flag_word[l], list_crc[l], list_missing[l]));
        end
        cand_list = l;
      end
      lists_seen++;
    end
  end

  // OUTPUT SIDE MODEL
  // The pairs carry the framer's words while the processing domain is
  // trusted and the empty frames of the output side otherwise, as the clock
  // and reset plan gives them. The model steps once per crossing, after the
  // word of that crossing. The side sees the processing reset and the
  // schedule in phase 0 of each crossing, and trusts the framer once they
  // have been clear for PIPE_SETTLE crossings. A clock loss mark set in the
  // middle of a crossing marks the words from the next crossing on, and
  // sends the side to its own frames while the framer's position is not
  // known.
  localparam int PIPE_SETTLE = 8;
  localparam int SETTLE_CROSSINGS = 5;   // crossings from the first tick to the read choice

  int          model_start = -1;     // first crossing after the side's tick
  bit          side_was_reset = 1'b1;
  int          framer_position, alignment_gap, own_position;
  bit          framer_known, own, own_started, fill;
  int          frame_number;
  bit          number_known;
  bit          frame_started, frame_marked, frame_marked_first, frame_partial, crc_known;
  logic [3:0][11:0] frame_crc;
  logic [3:0][11:0] model_sent;
  bit          model_sent_known;

  function automatic bit framer_word_known(int crossing);
    return crossing >= 0 && crossing < last_crossing && stream_valid[crossing] != 0;
  endfunction

  function automatic bit untrusted(int crossing);
    if (crossing < model_start + SETTLE_CROSSINGS)
      return 1'b1;
    for (int k = 2 * (crossing - PIPE_SETTLE); k <= 2 * crossing; k++)
      if (k < 0 || k >= pipe_bad.size() || pipe_bad[k])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit marked_crossing(int crossing);
    return !mark_unseen && mark_from >= 0 && crossing > mark_from && (mark_to < 0 || crossing <= mark_to);
  endfunction

  // A gearing restart without a side reset keeps the number of the last
  // frame sent.
  function automatic void model_reset(int crossing, bit side_reset);
    model_start = crossing;
    framer_position = 0;
    alignment_gap = 31;
    framer_known = 1'b0;
    own = 1'b0;
    own_started = 1'b0;
    fill = 1'b0;
    own_position = 0;
    frame_started = 1'b0;
    if (side_reset) begin
      frame_number = 0;
      number_known = 1'b1;
      frame_marked = 1'b0;
      frame_marked_first = 1'b0;
      frame_partial = 1'b0;
    end
  endfunction

  function automatic bit sending_now(int crossing);
    return (crossing > model_start + SETTLE_CROSSINGS || own) && (own || framer_known) && !fill;
  endfunction

  // Expected words of the four pairs, into model_sent. model_sent_known is
  // clear when the pairs repeat a framer word that the vectors leave open.
  function automatic void model_word(int crossing);
    int position;
    bit mark_now;
    logic [11:0] mask;
    position = own ? own_position : framer_position;
    mark_now = marked_crossing(crossing) && sending_now(crossing);
    model_sent_known = 1'b1;
    model_sent = '0;
    if (fill || (!own && crossing <= model_start + SETTLE_CROSSINGS) || (own && !own_started))
      return;
    for (int k = 0; k < 4; k++)
      if (!own)
        model_sent[k] = framer_word_known(crossing) ? stream_word[crossing][k] : 12'h000;
      else
        case (position)
          0:       model_sent[k] = 12'h800;
          2:       model_sent[k] = 12'h008;
          5:       model_sent[k] = 12'h080;
          8:       model_sent[k] = 12'((frame_number + 26) % ORBIT);
          9:       model_sent[k] = 12'h011;
          11:      model_sent[k] = 12'h0FF;
          24:      model_sent[k] = 12'hBC5;
          default: model_sent[k] = 12'h000;
        endcase
    if (!own && !framer_word_known(crossing))
      model_sent_known = 1'b0;
    if (own && position == 8 && !number_known)
      model_sent_known = 1'b0;
    case (position)
      0:       mask = 12'h800;
      2:       mask = 12'h008;
      5:       mask = 12'h080;
      9:       mask = 12'h003;
      default: mask = 12'h000;
    endcase
    if (mark_now)
      for (int k = 0; k < 4; k++)
        model_sent[k] |= mask;
    if (sending_now(crossing) && position == 25 && frame_started && (frame_marked || own)) begin
      model_sent_known = crc_known;
      for (int k = 0; k < 4; k++)
        model_sent[k] = frame_crc[k] ^ {12{frame_partial}};
    end
  endfunction

  function automatic void model_step(int crossing);
    bit word_valid, seen, distrust, sending, mark_now;
    int position;
    word_valid = crossing > model_start + SETTLE_CROSSINGS;
    position = own ? own_position : framer_position;
    sending = sending_now(crossing);
    mark_now = marked_crossing(crossing) && sending;

    // frame number and CRC of the words sent, before a sighting
    if (sending && position == 8) begin
      if (own) begin
        frame_number = (frame_number + 26) % ORBIT;
      end else begin
        number_known = framer_word_known(crossing);
        frame_number = number_known ? int'(stream_word[crossing][0]) : 0;
      end
    end
    if (!sending) begin
      frame_started = 1'b0;
    end else if (position != 25) begin
      if (position == 0) begin
        frame_started = 1'b1;
        frame_marked_first = mark_now;
        frame_partial = 1'b0;
        frame_crc = {4{12'hFFF}};
        crc_known = 1'b1;
      end else if (mark_now && position inside {2, 5, 9} && !frame_marked_first) begin
        frame_partial = 1'b1;
      end
      frame_marked = (position == 0) ? mark_now : frame_marked || mark_now;
      for (int k = 0; k < 4; k++)
        frame_crc[k] = crc12_pkg::crc12_word(frame_crc[k], model_sent[k]);
      if (!model_sent_known)
        crc_known = 1'b0;
    end

    // alignment word
    if (!word_valid) begin
      alignment_gap = 31;
      framer_known = 1'b0;
    end else begin
      seen = framer_word_known(crossing);
      for (int k = 0; k < 4; k++)
        if (seen && stream_word[crossing][k] != 12'hBC5) seen = 1'b0;
      if (seen) begin
        if (alignment_gap == 25) begin
          framer_position = 24;
          framer_known = 1'b1;
        end
        alignment_gap = 0;
      end else begin
        if (alignment_gap != 31) alignment_gap++;
        if (framer_position == 24) framer_known = 1'b0;
      end
    end
    if (!own) position = framer_position;

    // own frames and the fill up to the framer's word 0
    distrust = untrusted(crossing);
    own_position = (position == 25) ? 0 : position + 1;
    if (own && position == 25) begin
      own_started = 1'b1;
      fill = framer_known && framer_position != 25;
      own = !fill && (distrust || !framer_known);
    end else if (!own && (distrust || (marked_crossing(crossing) && !framer_known))) begin
      own = 1'b1;
      own_started = framer_position == 25;
      fill = 1'b0;
    end else if (fill && framer_position == 25) begin
      fill = 1'b0;
    end
    framer_position = (framer_position == 25) ? 0 : framer_position + 1;
  endfunction

  // OUTPUT CHECK
  // out_io takes oddr_data on a side-clock edge. Side phase 0 starts within
  // half an edge-clock period of the crossing edge, so nibble n of a word is
  // taken n + 1 side cycles after its crossing starts, and the crossing and
  // nibble follow from the edge time alone.
  logic [3:0][11:0] received;
  int   received_crossing = -1;
  int   received_nibbles = 0;
  int   phase_ps = -1;       // nibble 0 taken this long after its crossing starts
  int   checked = 0;
  int   own_checked = 0;
  int   ready_since = -1;
  bit   paused = 1'b0;       // gearing restarted, wait until the side drops its tick

  always @(posedge sclk) begin
    longint since_phase;
    int crossing, offset, nibble;
    since_phase = longint'($time) - FIRST_EDGE - SIDE_PERIOD + EDGE_PERIOD / 2;
    if (!tick_aligned)
      paused = 1'b0;
    if (since_phase >= 0 && (paused || rst_side || !tick_aligned)) begin
      ready_since = -1;
      received_crossing = -1;
      model_start = -1;
      if (rst_side) side_was_reset = 1'b1;
    end else if (since_phase >= 0) begin
      crossing = int'(since_phase / CROSSING);
      offset = int'(since_phase % CROSSING);
      nibble = offset / SIDE_PERIOD;
      offset = offset + SIDE_PERIOD - EDGE_PERIOD / 2;
      // The output side settles for four crossings after its first tick
      // before it chooses its read register.
      if (ready_since < 0)
        ready_since = crossing + 6;
      if (model_start < 0) begin
        model_reset(crossing, side_was_reset);
        side_was_reset = 1'b0;
      end
      if (crossing != received_crossing) begin
        received_crossing = crossing;
        received_nibbles = 0;
        received = '0;
      end
      for (int k = 0; k < 4; k++)
        received[k][11 - 4*nibble -: 4] = {oddr_data[k][0], oddr_data[k][1], oddr_data[k][2], oddr_data[k][3]};
      received_nibbles |= 1 << nibble;
      if (nibble == 0 && crossing >= ready_since) begin
        if (phase_ps < 0)
          phase_ps = offset;
        else if (offset != phase_ps) begin
          errors++;
          report($sformatf("crossing %0d: first nibble taken %0d ps into the crossing, earlier %0d ps",
                 crossing, offset, phase_ps));
        end
      end
      if (nibble == 2 && trace)
        $display("crossing %0d: %03x %03x %03x %03x nibbles %b own %0d/%0d fill %0d framer %0d/%0d",
                 crossing, received[0], received[1], received[2], received[3], received_nibbles[2:0],
                 own, own_position, fill, framer_known, framer_position);
      if (nibble == 2 && crossing > model_start && crossing < last_crossing) begin
        model_word(crossing);
        if (model_sent_known) begin
          if (received_nibbles != 7) begin
            errors++;
            report($sformatf("crossing %0d: nibbles %b taken", crossing, received_nibbles[2:0]));
          end
          for (int k = 0; k < 4; k++)
            if (received[k] != model_sent[k]) begin
              errors++;
              report($sformatf("crossing %0d pair %0d: word %03x, expected %03x%s",
                       crossing, k, received[k], model_sent[k], own ? " (own frame)" : fill ? " (fill)" : ""));
            end
          checked++;
          if (own && own_started) own_checked++;
        end
      end
      if (nibble == 2 && crossing >= model_start) begin
        if (crossing == model_start || crossing >= last_crossing)
          model_word(crossing);
        model_step(crossing);
      end
    end
  end

  // END OF RUN
  initial begin
    wait (last_crossing > 0);
    wait (crossing_now == last_crossing - 1);
    repeat (4) @(posedge clk_proc);
    if (lists_seen != list_count) begin
      errors++;
      report($sformatf("%0d lists seen, %0d expected", lists_seen, list_count));
    end
    if (late_seen != late_expected) begin
      errors++;
      report($sformatf("%0d late lists flagged, %0d expected", late_seen, late_expected));
    end
    // With the divider in its target phase, nibble 0 is taken one side
    // cycle after its crossing starts, give or take half an edge-clock
    // period, and the first bit leaves at most 4/3 of a crossing and that
    // half period after the start of the crossing of its word.
    if (phase_ps < SIDE_PERIOD - EDGE_PERIOD / 2 || phase_ps >= SIDE_PERIOD + EDGE_PERIOD / 2) begin
      errors++;
      report($sformatf("first nibble taken %0d ps into its crossing, outside %0d..%0d",
             phase_ps, SIDE_PERIOD - EDGE_PERIOD / 2, SIDE_PERIOD + EDGE_PERIOD / 2 - 1));
    end
    if (phase_ps + PIN_DELAY >= CROSSING + SIDE_PERIOD + EDGE_PERIOD / 2) begin
      errors++;
      report($sformatf("first bit leaves %0d ps after its crossing starts, above %0d ps",
             phase_ps + PIN_DELAY, CROSSING + SIDE_PERIOD + EDGE_PERIOD / 2));
    end
    if (checked < last_crossing / 2) begin
      errors++;
      report($sformatf("only %0d crossings of output checked", checked));
    end
    $display("phase %0d start %0d: %0d lists, %0d crossings of output, %0d ALIGNWD pulses",
             phase_ps_run, start_phase, lists_seen, checked, alignwd_pulses);
    $display("first bit of a word %0d ps after its crossing starts (nibble taken at %0d ps)",
             phase_ps + PIN_DELAY, phase_ps);
    if (errors != 0)
      $fatal(1, "%0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
