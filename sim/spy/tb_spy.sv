// Unit testbench of the spy and playback buffers.
`timescale 1ps / 1ps

module tb_spy;

  localparam int ORBIT      = 3564;
  localparam int FIRST_N    = 3300;             // frames cross the orbit wrap during the run
  localparam int SPY_BASE   = 32'h0004_0000;
  localparam int COMMAND    = SPY_BASE + 32'h8000;
  localparam int START_BX   = SPY_BASE + 32'h8001;
  localparam int EVENTS     = SPY_BASE + 32'h8002;
  localparam int LANES      = SPY_BASE + 32'h8003;
  localparam int RECORDING  = SPY_BASE + 32'h8004;
  localparam int PLAYING    = SPY_BASE + 32'h8005;
  localparam int LANE_STATE = SPY_BASE + 32'h8020;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6250 clk = ~clk;

  // DUT
  logic [31:0][17:0] lane_word_in, lane_word_out;
  logic              lane_strobe_in, lane_strobe_out;
  logic              bus_valid = 1'b0, bus_write = 1'b0;
  logic [31:0]       bus_address = '0, bus_write_data = '0;
  logic              bus_ready, bus_error;
  logic [31:0]       bus_read_data;

  spy_playback dut (
    .clk, .rst,
    .lane_word_in, .lane_strobe_in, .lane_word_out, .lane_strobe_out,
    .bus_valid, .bus_write, .bus_address, .bus_write_data,
    .bus_ready, .bus_error, .bus_read_data
  );

  int failures = 0;
  int cycle = 0;
  bit bad_expect;

  task automatic fail(string text);
    failures++;
    if (failures <= 20)
      $display("ERROR: %s", text);
  endtask

  // LANE FRAMES
  // Lane l starts its frames skew(l) crossings late. Word 25 carries the CRC
  // verdict, except on every third lane, where it comes with the next ring 0.
  int crossing = 0;

  function automatic int skew(int lane);
    return (lane * 7) % 13;
  endfunction

  function automatic int frame_n(int frame);
    return (FIRST_N + 26 * frame) % ORBIT;
  endfunction

  function automatic logic [11:0] tower(int lane, int frame, int ring);
    return 12'((lane * 389 + frame * 97 + ring * 13 + (frame * ring) % 7) % 4096);
  endfunction

  function automatic bit crc_bad(int lane, int frame);
    return (lane + frame) % 5 == 0;
  endfunction

  function automatic logic [17:0] live_word(int lane, int at);
    int position, frame;
    logic [17:0] word;
    word = 18'h1_0000;
    if (at < skew(lane))
      return word;
    position = (at - skew(lane)) % 26;
    frame    = (at - skew(lane)) / 26;
    if (position < 24)
      word[13:0] = {position == 0 ? 2'd2 : 2'd1, tower(lane, frame, position)};
    if (position == 0 && lane % 2 == 1)
      word[17] = 1'b1;
    else if (position == 24)
      word[13:0] = {2'd3, 12'(frame_n(frame))};
    if (lane % 3 != 0 && position == 25)
      word[15:14] = {crc_bad(lane, frame), 1'b1};
    if (lane % 3 == 0 && position == 0 && frame > 0)
      word[15:14] = {crc_bad(lane, frame - 1), 1'b1};
    return word;
  endfunction

  logic phase = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    phase <= ~phase;
    lane_strobe_in <= ~phase;
    if (!phase) begin
      for (int l = 0; l < 32; l++)
        lane_word_in[l] <= live_word(l, crossing);
      crossing <= crossing + 1;
    end
  end

  // BUS MASTER
  task automatic access(input bit write, input int address, input int data,
                        output bit error, output int read_data);
    int waited = 0;
    @(posedge clk);
    bus_valid      <= 1'b1;
    bus_write      <= write;
    bus_address    <= address;
    bus_write_data <= data;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 1024) begin
        fail($sformatf("no answer to an access of 0x%08x", address));
        break;
      end
    end while (!bus_ready);
    error     = bus_error;
    read_data = bus_read_data;
    bus_valid <= 1'b0;
  endtask

  task automatic write_ok(int address, int data);
    bit error;
    int unused;
    access(1'b1, address, data, error, unused);
    if (error)
      fail($sformatf("write of 0x%08x to 0x%08x answered an error", data, address));
  endtask

  task automatic read_ok(int address, output int data);
    bit error;
    access(1'b0, address, 0, error, data);
    if (error)
      fail($sformatf("read of 0x%08x answered an error", address));
  endtask

  task automatic expect_error(bit write, int address, int data, string what);
    bit error;
    int unused;
    access(write, address, data, error, unused);
    if (!error)
      fail($sformatf("%s was not answered with an error", what));
  endtask

  task automatic wait_idle();
    int busy;
    do begin
      read_ok(RECORDING, busy);
      if (busy == 0) begin
        int also;
        read_ok(PLAYING, also);
        busy = also;
      end
      repeat (40) @(posedge clk);
    end while (busy != 0 && failures < 20);
  endtask

  // A refused write leaves the register at its old value
  task automatic bad_setting(int address, int data, int old_value, string name);
    int value;
    write_ok(address, old_value);
    expect_error(1'b1, address, data, $sformatf("a write of 0x%0x to %s", data, name));
    read_ok(address, value);
    if (value != old_value)
      fail($sformatf("%s reads %0d after a refused write of 0x%0x, expected %0d", name, value, data, old_value));
  endtask

  // A refused command leaves every lane as it was, idle or recording, for
  // more than one event
  task automatic bad_command(int data, bit recording_lanes);
    int value, expected;
    expected = recording_lanes ? 32'hFFFF_FFFF : 0;
    expect_error(1'b1, COMMAND, data, $sformatf("a write of 0x%0x to SPY_COMMAND", data));
    repeat (2 * 26 * 2) @(posedge clk);
    read_ok(RECORDING, value);
    if (value != expected)
      fail($sformatf("SPY_RECORDING reads 0x%08x after a refused command 0x%0x, expected 0x%08x",
                     value, data, expected));
    read_ok(PLAYING, value);
    if (value != 0)
      fail($sformatf("SPY_PLAYING reads 0x%08x after a refused command 0x%0x", value, data));
  endtask

  // RECORD CHECK
  function automatic logic [17:0] recorded(int lane, int frame, int ring);
    logic [17:0] word;
    int n;
    n = frame_n(frame);
    word = {6'd0, tower(lane, frame, ring)};
    if (ring == 0) word[17:12] = 6'(n >> 6);
    if (ring == 1) word[17:12] = 6'(n & 63);
    if (ring == 2) word[17:12] = {3'd0, 1'b1, crc_bad(lane, frame), 1'b1};
    return word;
  endfunction

  task automatic check_record(int lane, int slot, int frame);
    int data;
    logic [17:0] expected;
    for (int ring = 0; ring < 24; ring++) begin
      read_ok(SPY_BASE + 1024 * lane + 24 * slot + ring, data);
      expected = recorded(lane, frame, ring);
      if (bad_expect && lane == 5 && slot == 3 && ring == 7)
        expected[0] = ~expected[0];
      if (data != 32'(expected))
        fail($sformatf("lane %0d event %0d ring %0d: read 0x%05x, expected 0x%05x (frame %0d)",
                       lane, slot, ring, data, expected, frame));
    end
  endtask

  // PLAYBACK MONITOR
  // From the cycle in which a play command executes, each lane must replace
  // the towers of its next frames with the loaded words and change nothing
  // else, then pass the live words again.
  int play_from = -1;
  int stop_from = -1;
  int play_events;
  int play_frames_total;
  int frames_seen [32];
  int ring_seen [32];
  bit playing_lane [32];
  int replaced_words = 0;

  function automatic logic [11:0] loaded(int lane, int word);
    return 12'((lane * 1237 + word * 31 + 5) % 4096);
  endfunction

  // Each strobe is judged at the next one, by when the testbench has seen the
  // answer to a command that executed in the strobe cycle.
  logic [31:0][17:0] held_in, held_out;
  int                held_cycle = -1;

  int execute_cycle;

  always @(posedge clk) begin
    if (dut.bus_state == dut.BUS_EXECUTE)
      execute_cycle = cycle;
    if (lane_strobe_in && !rst) begin
      if (held_cycle >= 0)
        judge(held_cycle, held_in, held_out);
      held_cycle = cycle;
      held_in    = lane_word_in;
      held_out   = lane_word_out;
      if (lane_strobe_out !== 1'b1)
        fail("lane_strobe_out does not follow lane_strobe_in");
    end
  end

  task automatic judge(int at, logic [31:0][17:0] word_in, logic [31:0][17:0] word_out);
    for (int l = 0; l < 32; l++) begin
      logic [17:0] want;
      want = word_in[l];
      if (play_from >= 0 && at >= play_from && word_in[l][13:12] == 2'd2) begin
        if (!playing_lane[l] && frames_seen[l] == 0) begin
          playing_lane[l] = 1'b1;
        end else if (playing_lane[l] && stop_from >= 0 && at >= stop_from) begin
          playing_lane[l] = 1'b0;
        end else if (playing_lane[l]) begin
          frames_seen[l]++;
          if (frames_seen[l] == play_frames_total)
            playing_lane[l] = 1'b0;
        end
        ring_seen[l] = 0;
      end else if (word_in[l][13:12] == 2'd1) begin
        ring_seen[l]++;
      end
      if (playing_lane[l] && word_in[l][13:12] inside {2'd1, 2'd2}) begin
        want[11:0] = loaded(l, 24 * (frames_seen[l] % play_events) + ring_seen[l]);
        replaced_words++;
      end
      if (word_out[l] !== want)
        fail($sformatf("lane %0d cycle %0d: out 0x%05x, expected 0x%05x (frame %0d of the playback, ring %0d)",
                       l, at, word_out[l], want, frames_seen[l], ring_seen[l]));
    end
  endtask

  task automatic start_play(int events, int frames, bit looped);
    play_from = -1;
    foreach (frames_seen[l]) begin
      frames_seen[l]  = 0;
      playing_lane[l] = 1'b0;
    end
    play_events       = events;
    play_frames_total = frames;
    write_ok(COMMAND, looped ? 4 : 3);
    play_from = execute_cycle + 1;
    stop_from = -1;
  endtask

  // SCENARIO
  initial begin
    int data, status, slot, last, first;
    bad_expect = $test$plusargs("bad_expect");

    repeat (5) @(posedge clk);
    rst <= 1'b0;

    // first cycle after reset
    read_ok(EVENTS, data);
    if (data != 42) fail($sformatf("SPY_EVENTS after reset is %0d", data));
    read_ok(LANES, data);
    if (data != 32'hFFFF_FFFF) fail($sformatf("SPY_LANES after reset is 0x%08x", data));

    // RECORD FROM A CROSSING NUMBER
    repeat (60) @(posedge clk);
    write_ok(START_BX, frame_n(3));
    write_ok(COMMAND, 2);
    expect_error(1'b0, SPY_BASE + 1024 * 4 + 10, 0, "a read while armed");
    expect_error(1'b1, SPY_BASE + 1024 * 4 + 10, 1, "a write while armed");
    expect_error(1'b1, EVENTS, 10, "a change of SPY_EVENTS while busy");
    expect_error(1'b1, COMMAND, 1, "a start while busy");
    repeat (2 * 26 * 8) @(posedge clk);
    expect_error(1'b0, SPY_BASE + 1024 * 9 + 100, 0, "a read while recording");
    wait_idle();
    read_ok(LANE_STATE + 9, status);
    if (status != 41) fail($sformatf("lane 9 status after a counted record is 0x%x", status));
    for (int l = 0; l < 32; l++)
      for (int e = 0; e < 42; e++)
        check_record(l, e, 3 + e);
    $display("record from crossing: 32 lanes x 42 events read back");

    // FREE-RUNNING RECORD, STOPPED BY THE HOST
    write_ok(COMMAND, 1);
    repeat (2 * 26 * 50) @(posedge clk);
    write_ok(COMMAND, 5);
    wait_idle();
    for (int l = 0; l < 32; l += 5) begin
      read_ok(LANE_STATE + l, status);
      if (!status[8]) fail($sformatf("lane %0d did not wrap after 50 events", l));
      slot = status[5:0];
      // the newest event sits at the slot of the status, the oldest after it
      read_ok(SPY_BASE + 1024 * l + 24 * slot, data);
      last = -1;
      for (int f = 0; f < crossing / 26 + 2; f++)
        if (data[11:0] == tower(l, f, 0) && data[17:12] == 6'(frame_n(f) >> 6)) last = f;
      if (last < 0) begin
        fail($sformatf("lane %0d: newest recorded event not found", l));
      end else begin
        for (int k = 0; k < 42; k++)
          check_record(l, (slot + 1 + k) % 42, last - 41 + k);
      end
    end
    $display("free-running record: wrap and order checked on 7 lanes");

    // LOAD AND PLAY ONCE
    for (int l = 0; l < 32; l++)
      for (int w = 0; w < 5 * 24; w++)
        write_ok(SPY_BASE + 1024 * l + w, {14'h2A5A, 6'h3F, loaded(l, w)} & 32'h3FFFF);
    for (int l = 0; l < 32; l += 7)
      for (int w = 0; w < 5 * 24; w += 11) begin
        read_ok(SPY_BASE + 1024 * l + w, data);
        if (data[11:0] != loaded(l, w)) fail($sformatf("lane %0d word %0d read back 0x%x", l, w, data));
      end
    write_ok(EVENTS, 5);
    start_play(5, 5, 1'b0);
    wait_idle();
    if (replaced_words != 32 * 5 * 24)
      fail($sformatf("played %0d words, expected %0d", replaced_words, 32 * 5 * 24));
    $display("playback once: %0d words replaced", replaced_words);

    // PLAY IN A LOOP, STOPPED BY THE HOST
    replaced_words = 0;
    write_ok(EVENTS, 3);
    start_play(3, 1000, 1'b1);
    repeat (2 * 26 * 8 + 30) @(posedge clk);
    write_ok(COMMAND, 5);
    stop_from = execute_cycle;
    wait_idle();
    foreach (frames_seen[l]) begin
      if (frames_seen[l] < 7)
        fail($sformatf("lane %0d played only %0d frames in a loop", l, frames_seen[l]));
      playing_lane[l] = 1'b0;
    end
    if (replaced_words % 24 != 0)
      fail($sformatf("a looped playback stopped inside an event (%0d words)", replaced_words));
    $display("playback loop: %0d words replaced, stopped at an event boundary", replaced_words);
    play_from = -1;

    // RESET IN MID-RECORD
    write_ok(EVENTS, 42);
    write_ok(COMMAND, 1);
    repeat (2 * 26 * 3 + 17) @(posedge clk);
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    read_ok(RECORDING, data);
    if (data != 0) fail($sformatf("lanes 0x%08x still record after a reset", data));
    read_ok(EVENTS, data);
    if (data != 42) fail("SPY_EVENTS lost its reset value");
    first = crossing / 26 + 3;
    write_ok(START_BX, frame_n(first));
    write_ok(COMMAND, 2);
    wait_idle();
    for (int l = 0; l < 32; l += 3)
      for (int e = 0; e < 42; e += 13)
        check_record(l, e, first + e);
    $display("reset in mid-record: control cleared, record restarted");

    // RECORD FROM A CROSSING NUMBER NEAR THE ORBIT START
    // With SPY_START_BX below 26 the window of previous headers runs from
    // the end of the orbit into its start. The target frame is labelled 26
    // to 50, so the header before it lies at the start of the orbit, and no
    // frame a lane can still take before it may fall in the window.
    begin
      int now, target;
      bit clear;
      now    = crossing / 26;
      target = now + 3;
      forever begin
        clear = frame_n(target) >= 26 && frame_n(target) <= 50;
        for (int f = now - 1; f < target && clear; f++)
          if (frame_n(f) >= frame_n(target) - 25 && frame_n(f) <= frame_n(target)) clear = 1'b0;
        if (clear) break;
        target++;
      end
      write_ok(START_BX, frame_n(target) - 25);
      write_ok(EVENTS, 2);
      write_ok(COMMAND, 2);
      wait_idle();
      for (int l = 0; l < 32; l++)
        for (int e = 0; e < 2; e++)
          check_record(l, e, target + e);
      $display("record near the orbit start: SPY_START_BX %0d, frames %0d and %0d on 32 lanes",
               frame_n(target) - 25, target, target + 1);
    end

    // REGISTER RANGES
    // Every bit of the written word counts. Values that match a legal one in
    // their low bits must answer with an error, change no register and start
    // or stop nothing. The lanes are idle for the register writes and
    // recording for the commands, so that a stop would show.
    begin
      int recording_before, failures_before;
      int stop_like [2];
      stop_like       = '{32'h105, 32'h8000_0005};
      failures_before = failures;
      bad_setting(START_BX, 4101, 1234, "SPY_START_BX");
      bad_setting(START_BX, 65536, 1234, "SPY_START_BX");
      bad_setting(START_BX, 3564, 1234, "SPY_START_BX");
      bad_setting(EVENTS, 261, 17, "SPY_EVENTS");
      bad_setting(EVENTS, 32'h8000_0001, 17, "SPY_EVENTS");
      bad_setting(EVENTS, 43, 17, "SPY_EVENTS");
      bad_setting(EVENTS, 0, 17, "SPY_EVENTS");
      foreach (stop_like[k])
        bad_command(stop_like[k], 1'b0);
      write_ok(START_BX, 3563);
      write_ok(EVENTS, 42);
      read_ok(START_BX, data);
      if (data != 3563) fail($sformatf("SPY_START_BX reads %0d after a write of 3563", data));
      read_ok(EVENTS, data);
      if (data != 42) fail($sformatf("SPY_EVENTS reads %0d after a write of 42", data));

      foreach (stop_like[k]) begin
        write_ok(COMMAND, 1);
        repeat (2 * 26 * 2) @(posedge clk);
        read_ok(RECORDING, recording_before);
        if (recording_before != 32'hFFFF_FFFF)
          fail($sformatf("free-running record not started, SPY_RECORDING 0x%08x", recording_before));
        bad_command(stop_like[k], 1'b1);
        write_ok(COMMAND, 5);
        wait_idle();
      end
      if (failures == failures_before)
        $display("register ranges: SPY_START_BX 4101, 65536, 3564, SPY_EVENTS 261, 0x80000001, 43, 0, SPY_COMMAND 0x105, 0x80000005 refused");
    end

    if (failures == 0)
      $display("PASS spy and playback");
    else
      $display("FAIL spy and playback: %0d errors", failures);
    $finish;
  end

endmodule
