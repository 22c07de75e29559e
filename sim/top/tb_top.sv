// Top-level testbench: model case sets in on the lanes, candidate frames out, checked against the model.
`timescale 1ps/1ps

module tb_top;
  import lane_channel_pkg::*;

  // TIME BASE
  localparam real CROSSING    = 24948.0;   // ps, so that every clock has a whole period
  localparam real UI          = 2079.0;
  localparam real BUNCH_START = 10000.0;
  localparam real TOLERANCE   = 100.0;     // ps allowed between the pairs and on the output grid
  localparam int  ORBIT       = 3564;
  localparam int  FRAME_WORDS = 26;
  localparam int  FRAME_BITS  = 312;
  localparam int  LANES       = 32;
  localparam int  PAIRS       = 4;
  localparam int  LANE_RECORD = 834;
  localparam int  EXPECT_RECORD = 121;
  localparam int  AHEAD       = 8;         // frames appended ahead of the pins
  localparam int  FIRST_FRAME_CROSSING = 40;
  localparam real MARK_BOUND  = 110000.0;  // ps from a stop to the mark at the output side
  localparam real SWITCH_GAP  = 24.0e6;    // ps without a valid frame across a gearing restart
  localparam longint HOST_RETRY = 100_000_000;   // ps before the host sends a request again
  localparam int  BC0_MARGIN  = 200;       // crossings from the BC0_BX write to the first BC0
  localparam real OUTPUT_DELAY = 31.0;     // crossings, release to output register
  localparam real T_IN        = 2.5;       // crossings, last bit of a word to the deskew buffer
  localparam real T_OUT       = 1.33;      // crossings, output register to the first bit
  localparam real CRYSTAL_LATENCY_MAX = 11.87; // crossings, after a start on the crystal
  localparam real CRYSTAL_DRIFT_EXTRA = 0.09;  // crossings above that with senders off the crystal

  // Event classes for the disturbance scenarios
  localparam int CLEAN = 0;
  localparam int NEAR  = 1;
  localparam int HIT   = 2;

  function automatic real crossing_time(longint crossing);
    return BUNCH_START + real'(crossing) * CROSSING;
  endfunction

  task automatic wait_until(input real when);
    if (when > $realtime) #(when - $realtime);
  endtask

  // LOOP BOUNDS
  // The testbench loops run to these variables rather than to constants, so
  // that Verilator does not unroll them. Unrolled, the checks would copy
  // their messages hundreds of times and the model would take far longer to
  // compile.
  int lane_count = LANES;
  int pair_total = PAIRS;
  int word_count = FRAME_WORDS;
  int candidate_count = 12;

  // RESULTS
  int    errors;
  string first_error;
  string scenario;
  int    max_messages;

  function automatic void fail(input string message);
    if (errors == 0) first_error = message;
    errors++;
    if (errors <= max_messages) $display("ERROR %0.3f us: %s", $realtime / 1.0e6, message);
    else if (errors == max_messages + 1) $display("ERROR further errors are counted but not printed");
  endfunction

  // CRC-12 OF THE LANE AND OUTPUT FRAMES
  logic [11:0] crc_table [4096];

  function automatic logic [11:0] crc12_step(input logic [11:0] value);
    logic [11:0] crc;
    crc = value;
    for (int bit_index = 0; bit_index < 12; bit_index++)
      crc = crc[11] ? {crc[10:0], 1'b0} ^ 12'h80F : {crc[10:0], 1'b0};
    return crc;
  endfunction

  initial
    for (int value = 0; value < 4096; value++) crc_table[value] = crc12_step(12'(value));

  function automatic logic [11:0] crc12_bits(input logic [311:0] frame);
    logic [11:0] crc;
    crc = 12'hFFF;
    for (int word = 0; word < word_count - 1; word++)
      crc = crc_table[crc ^ frame[311 - 12 * word -: 12]];
    return crc;
  endfunction

  // DEVICE UNDER TEST
  logic [31:0] lane_in = '0;
  logic        bunch_clk = 1'b0;
  logic        crystal_clk = 1'b0;
  logic        eth_osc_clk = 1'b0;
  logic        bc0 = 1'b0;
  logic        l1a = 1'b0;
  logic [3:0]  cand_out;
  logic        rgmii_rxc;
  logic [3:0]  rgmii_rxd;
  logic        rgmii_rx_ctl;
  logic        rgmii_txc;
  logic [3:0]  rgmii_txd;
  logic        rgmii_tx_ctl;
  logic        phy_mdc;
  wire         phy_mdio;
  logic        phy_reset_n;
  wire         i2c_scl;
  wire         i2c_sda;
  logic        flash_cs_n;
  logic        flash_mosi;
  logic        flash_miso;
  logic        board_reset_n = 1'b0;
  logic        busy;
  wire         reboot_n;
  logic [3:0]  led;
  logic [4:0]  slot_id = 5'd7;

  trigger_top dut (.*);

  // INTERNAL PROBES
  // The synthesized netlist keeps the nets of the top level under their own
  // names, with packed arrays flattened, and a net of a lower unit under its
  // full path as one escaped name. A net that synthesis merges into logic
  // has no name there (gear_ready_l, the output side's marks,
  // link_pll_reset, the deskew input), so the checks that read one are left
  // out on the netlist and the settings that need one are refused
  // (netlist_refusal).
`ifdef NETLIST
  bit [31:0] lane_presented = '0;        // shown missing in its hold registers
`endif

  // FLASH, SENSOR AND PHY
  // The flash clock leaves through the USRMCLK model. The open-drain lines
  // and PROGRAMN have their pull-ups on the board.
  localparam logic [23:0] FLASH_JEDEC_ID = 24'hEF_4016;
  localparam logic [6:0]  SENSOR_DEVICE  = 7'h48;
  localparam logic [4:0]  PHY_ADDRESS    = 5'd1;

  wire  flash_clock = dut.u_flash_clock.pin;
  logic sensor_scl_low;
  logic sensor_sda_low;
  logic phy_drive;
  logic phy_value;

  spi_flash_model #(
    .ERASE_PS   (100_000_000),
    .PROGRAM_PS (5_000_000),
    .JEDEC_ID   (FLASH_JEDEC_ID)
  ) flash_model (
    .cs_n (flash_cs_n),
    .sck  (flash_clock),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

  i2c_slave_model #(.ADDRESS(SENSOR_DEVICE)) sensor_model (
    .scl     (i2c_scl),
    .sda     (i2c_sda),
    .scl_low (sensor_scl_low),
    .sda_low (sensor_sda_low)
  );

  mdio_phy_model #(.ADDRESS(PHY_ADDRESS)) phy_model (
    .mdc   (phy_mdc),
    .mdio  (phy_mdio),
    .drive (phy_drive),
    .value (phy_value)
  );

  assign i2c_scl  = sensor_scl_low ? 1'b0 : 1'bz;
  assign i2c_sda  = sensor_sda_low ? 1'b0 : 1'bz;
  assign phy_mdio = phy_drive ? phy_value : 1'bz;
  pullup (i2c_scl);
  pullup (i2c_sda);
  pullup (phy_mdio);
  pullup (reboot_n);

  // CLOCKS
  // The bunch clock keeps its grid through a stop, so BC0 and the lanes stay
  // in step with it when it comes back. A slow or noisy bunch clock never
  // comes back in a run. The lanes and BC0 keep the nominal grid throughout.
  localparam int BUNCH_NOMINAL = 0;
  localparam int BUNCH_SLOW    = 1;        // 20 MHz
  localparam int BUNCH_NOISE   = 2;        // levels of 2 to 30 ns

  bit  bunch_running = 1'b1;
  int  bunch_mode = BUNCH_NOMINAL;
  real bunch_last_rise;
  real bunch_period = CROSSING;           // +bunch_ppm moves it off the crystal
  bit  no_timing;                         // no bunch clock and no BC0 at all
  real halt_phase = -1.0;                 // ps into the period where a halt freezes the level
  real outputs_stopped = 1.0e30;          // right gearing stopped after a halt
  bit  never_cleared = 1'b1;              // a wait for its clearing blocks for good

  initial begin
    real ppm;
    if (!$value$plusargs("bunch_ppm=%f", ppm)) ppm = 0.0;
    bunch_period = CROSSING * (1.0 + ppm * 1.0e-6);
    no_timing = $test$plusargs("no_timing");
    if (no_timing) bunch_running = 1'b0;
    #(BUNCH_START);
    forever begin
      case (bunch_mode)
        BUNCH_SLOW: begin
          bunch_clk = 1'b1;
          bunch_last_rise = $realtime;
          #25000;
          bunch_clk = 1'b0;
          #25000;
        end
        BUNCH_NOISE: begin
          bunch_clk = !bunch_clk;
          if (bunch_clk) bunch_last_rise = $realtime;
          #(2000 + $urandom % 28000);
        end
        default: begin
          bunch_clk = bunch_running;
          if (bunch_running) bunch_last_rise = $realtime;
          // a halt freezes the level at its point of the period
          if (halt_phase >= 0.0 && bunch_running) begin
            if (halt_phase >= bunch_period / 2.0) begin
              #(bunch_period / 2.0);
              bunch_clk = 1'b0;
              #(halt_phase - bunch_period / 2.0);
            end else begin
              #(halt_phase);
            end
            bunch_running = 1'b0;
            wait (!never_cleared);
          end
          #(bunch_period / 2.0);
          bunch_clk = 1'b0;
          #(bunch_period / 2.0);
        end
      endcase
    end
  end

  initial begin
    #3000;
    forever #(CROSSING / 2.0) crystal_clk = !crystal_clk;
  end

  initial begin
    #1700;
    forever #20000 eth_osc_clk = !eth_osc_clk;
  end

  // HOST
  // The board is configured and read only through its RGMII pins, by the
  // host model. The board's own address follows slot 7.
  localparam logic [31:0] BOARD_IP = 32'hC0A8_016B;

  eth_host #(
    .BOARD_IP   (BOARD_IP),
    .RETRY_TIME (HOST_RETRY)
  ) host (
    .phy_reset_n,
    .rgmii_rxc,
    .rgmii_rxd,
    .rgmii_rx_ctl,
    .rgmii_txc,
    .rgmii_txd,
    .rgmii_tx_ctl
  );

  // SCENARIO SETTINGS
  string set_dir;
  string expect_file;
  string actions;
  string spread;
  int    latency_setting;
  int    event_limit;
  int    warmup_frames;
  int    tail_frames;
  int    skew_left;
  int    skew_right;
  real   phase_ps;
  real   eye_low_ps;
  real   eye_high_ps;
  real   jitter_ps;
  int    clkdiv_start;
  int    seed;
  real   latency_limit;
  int    shift_event;
  int unsigned force_lanes;
  int    drain;
  bit    show_frames;
  real   drift_ppm;
  int    drop_event;
  int    shift_output_event;
  int unsigned dark_flags;
  bit    trace_resets;
  int    require_event;
  int    require_after;
  int    l1a_every;
  int    l1a_latency;
  bit    playback;
  bit    lane_counters;
  bit    bad_tower;
  bit    bad_count;
  bit    playback_unloaded;
  real   switch_bound_ns;
  bit    board_start;
  bit [31:0] clock_control;              // CLOCK_CONTROL left by the host
  bit    crystal_held;
  bit    crystal_exact;
  bit    crystal_limit;
  real   crystal_floor;                  // crossings, no crystal event below it when positive
  bit    bad_crystal_window;
  bit    bad_window_count;
  bit    bad_stop_time;
  int    late_lane;                      // +late_lane=L:crossings, one lane behind the others
  real   late_crossings;
  int    skewed_lane;                    // +lane_skew=L:crossings, one lane moved alone
  real   skewed_crossings;
  bit [31:0] untimed_lanes;              // lanes left out of every event's first and last bit
  int    require_reference_changes;      // changes of the deskew reference lane the events must meet
  int    max_restarts;                   // restarts for a lost reference lane allowed during the events
  real   sender_ppm;                     // every sender's unit interval that much longer
  bit    crystal_move_loss;              // one event may go at each move of the count by a crossing
  int    require_moves;                  // moves of one crossing the events must meet
  bit    bad_move_drop;
  bit    bad_crystal_band;
  int    label_lane;                     // +label_offset=L:crossings, one lane's crossing numbers moved
  int    label_offset;
  int    window_lane;                    // the late or relabelled lane, whose frames all miss the window
  int    first_lane;                     // +first_lane=L:frames, one lane sends alone at first
  int    first_lane_frames;
  int    grid_shift_event;               // +grid_shift=E:crossings, the senders' train moves at event E
  int    grid_shift_crossings;
  int    shift_exact;                    // events after the move that must equal the model
  bit    follow_bc0;                     // the grid and the latency follow a BC0 that moves the count
  int    bc0_phase;                      // crossings from the first event's crossing to the first BC0, modulo 26

  // Splits a setting of the form first:second
  function automatic void split_setting(input string text, output int first, output real second);
    int colon;
    colon = 0;
    while (colon < text.len() && text[colon] != ":") colon++;
    first = text.substr(0, colon - 1).atoi();
    second = colon < text.len() ? text.substr(colon + 1, text.len() - 1).atoreal() : 0.0;
  endfunction

  initial begin
    max_messages = 30;
    if (!$value$plusargs("name=%s", scenario)) scenario = "unnamed";
    if (!$value$plusargs("set=%s", set_dir)) set_dir = "";
    if (!$value$plusargs("expect=%s", expect_file)) expect_file = {set_dir, "/expect.hex"};
    if (!$value$plusargs("actions=%s", actions)) actions = "";
    if (!$value$plusargs("spread=%s", spread)) spread = "random";
    if (!$value$plusargs("latency=%d", latency_setting)) latency_setting = -1;
    if (!$value$plusargs("events=%d", event_limit)) event_limit = -1;
    if (!$value$plusargs("warmup=%d", warmup_frames)) warmup_frames = 430;
    if (!$value$plusargs("tail=%d", tail_frames)) tail_frames = 6;
    if (!$value$plusargs("skew_left=%d", skew_left)) skew_left = 0;
    if (!$value$plusargs("skew_right=%d", skew_right)) skew_right = 0;
    if (!$value$plusargs("phase=%f", phase_ps)) phase_ps = 700.0;
    if (!$value$plusargs("eye_low=%f", eye_low_ps)) eye_low_ps = 1300.0;
    if (!$value$plusargs("eye_high=%f", eye_high_ps)) eye_high_ps = 1700.0;
    if (!$value$plusargs("jitter=%f", jitter_ps)) jitter_ps = 25.0;
    if (!$value$plusargs("clkdiv_start=%d", clkdiv_start)) clkdiv_start = -1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("latency_limit=%f", latency_limit)) latency_limit = 12.0;
    if (!$value$plusargs("shift_event=%d", shift_event)) shift_event = -1;
    if (!$value$plusargs("max_messages=%d", max_messages)) max_messages = 30;
    if (!$value$plusargs("force_lanes=%h", force_lanes)) force_lanes = 32'hFFFF_FFFF;
    if (!$value$plusargs("drain=%d", drain)) drain = 40;
    show_frames = $test$plusargs("show_frames");
    trace_resets = $test$plusargs("trace_resets");
    if (!$value$plusargs("drift_ppm=%f", drift_ppm)) drift_ppm = 0.0;
    if (!$value$plusargs("drop_event=%d", drop_event)) drop_event = -1;
    if (!$value$plusargs("shift_output_event=%d", shift_output_event)) shift_output_event = -1;
    if (!$value$plusargs("dark_flags=%h", dark_flags)) dark_flags = 32'h011;
    if (!$value$plusargs("require_event=%d", require_event)) require_event = -1;
    if (!$value$plusargs("require_after=%d", require_after)) require_after = -1;
    if (!$value$plusargs("l1a_every=%d", l1a_every)) l1a_every = 0;
    if (!$value$plusargs("l1a_latency=%d", l1a_latency)) l1a_latency = 160;
    playback = $test$plusargs("playback");
    lane_counters = $test$plusargs("lane_counters");
    if (lane_counters && !$test$plusargs("tail=")) tail_frames = 100;
    bad_tower = $test$plusargs("bad_tower");
    bad_count = $test$plusargs("bad_count");
    playback_unloaded = $test$plusargs("playback_unloaded");
    if (!$value$plusargs("switch_bound=%f", switch_bound_ns)) switch_bound_ns = -1.0;
    board_start = $test$plusargs("board_start");
    if (!$value$plusargs("clock_control=%d", clock_control)) clock_control = 32'd1;
    crystal_held = clock_control[1];
    crystal_exact = $test$plusargs("crystal_exact");
    crystal_limit = $test$plusargs("crystal_limit");
    if (!$value$plusargs("crystal_floor=%f", crystal_floor)) crystal_floor = 0.0;
    bad_crystal_window = $test$plusargs("bad_crystal_window");
    bad_window_count = $test$plusargs("bad_window_count");
    bad_stop_time = $test$plusargs("bad_stop_time");
    if (!$value$plusargs("sender_ppm=%f", sender_ppm)) sender_ppm = 0.0;
    crystal_move_loss = $test$plusargs("crystal_move_loss");
    if (!$value$plusargs("require_moves=%d", require_moves)) require_moves = 0;
    bad_move_drop = $test$plusargs("bad_move_drop");
    bad_crystal_band = $test$plusargs("bad_crystal_band");
    late_lane = -1;
    late_crossings = 0.0;
    skewed_lane = -1;
    skewed_crossings = 0.0;
    label_lane = -1;
    label_offset = 0;
    first_lane = -1;
    first_lane_frames = 0;
    grid_shift_event = -1;
    grid_shift_crossings = 0;
    begin
      string text;
      real   value;
      if ($value$plusargs("late_lane=%s", text)) split_setting(text, late_lane, late_crossings);
      if ($value$plusargs("lane_skew=%s", text)) split_setting(text, skewed_lane, skewed_crossings);
      if ($value$plusargs("label_offset=%s", text)) begin
        split_setting(text, label_lane, value);
        label_offset = int'(value);
      end
      if ($value$plusargs("first_lane=%s", text)) begin
        split_setting(text, first_lane, value);
        first_lane_frames = int'(value);
      end
      if ($value$plusargs("grid_shift=%s", text)) begin
        split_setting(text, grid_shift_event, value);
        grid_shift_crossings = int'(value);
      end
    end
    window_lane = late_lane >= 0 ? late_lane : label_lane;
    first_lane_done = first_lane < 0;
    if (!$value$plusargs("shift_exact=%d", shift_exact)) shift_exact = 1;
    if (!$value$plusargs("untimed_lanes=%h", untimed_lanes)) untimed_lanes = '0;
    if (!$value$plusargs("require_reference_changes=%d", require_reference_changes)) require_reference_changes = 0;
    if (!$value$plusargs("max_restarts=%d", max_restarts)) max_restarts = -1;
    follow_bc0 = $test$plusargs("follow_bc0");
    if (!$value$plusargs("bc0_phase=%d", bc0_phase)) bc0_phase = -1;
    host.verbose = $test$plusargs("host_verbose");
  end

  // CASE SET
  int          events;
  int          frames_total;
  int unsigned config_value [6];
  int unsigned gain [768];
  int unsigned expect_value [];
  int          event_crossing [];
  int unsigned event_missing [];
  int          lanes_fd;
  logic [11:0] event_tower [];           // raw towers of an event, 32 r + p, for the readout check
  bit          event_exact [];           // left on the pairs equal to the model
  bit          record_seen [];
  logic [31:0] event_output [];          // its 12 candidates and flags word as sent on the pairs

  function automatic int open_hex(input string path);
    int    fd;
    string line;
    int    status;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    status = $fgets(line, fd);
    if (status == 0 || line.len() < 2 || line.substr(0, 1) != "//") begin
      fail($sformatf("%s does not start with a // comment line", path));
      $fclose(fd);
      return 0;
    end
    return fd;
  endfunction

  function automatic bit read_hex(input int fd, input string path, output int unsigned value);
    int code;
    code = $fscanf(fd, "%h", value);
    if (code != 1) begin
      fail($sformatf("%s is short or has a line that is not hexadecimal", path));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_set(output bit ok);
    int fd;
    int unsigned lane_events;
    int unsigned expect_events;
    ok = 1'b0;

    fd = open_hex({set_dir, "/config.hex"});
    if (fd == 0) return;
    for (int index = 0; index < 6; index++)
      if (!read_hex(fd, "config.hex", config_value[index])) return;
    $fclose(fd);

    fd = open_hex({set_dir, "/gains.hex"});
    if (fd == 0) return;
    for (int index = 0; index < 768; index++) begin
      if (!read_hex(fd, "gains.hex", gain[index])) return;
      if (gain[index] > 511) begin
        fail($sformatf("gains.hex: gain %0d of tower %0d does not fit 9 bits", gain[index], index));
        return;
      end
    end
    $fclose(fd);

    fd = open_hex(expect_file);
    if (fd == 0) return;
    if (!read_hex(fd, expect_file, expect_events)) return;

    lanes_fd = open_hex({set_dir, "/lanes.hex"});
    if (lanes_fd == 0) return;
    if (!read_hex(lanes_fd, "lanes.hex", lane_events)) return;

    events = int'(lane_events);
    if (event_limit >= 0 && event_limit < events) events = event_limit;
    if (int'(expect_events) < events) begin
      fail($sformatf("%s holds %0d events, the lanes %0d", expect_file, expect_events, events));
      return;
    end
    if (events < 1) begin
      fail("the case set holds no event");
      return;
    end

    expect_value = new[events * EXPECT_RECORD];
    event_crossing = new[events];
    event_missing = new[events];
    for (int index = 0; index < events * EXPECT_RECORD; index++)
      if (!read_hex(fd, expect_file, expect_value[index])) return;
    $fclose(fd);
    for (int event_index = 0; event_index < events; event_index++)
      event_crossing[event_index] = int'(expect_value[event_index * EXPECT_RECORD]);
    ok = 1'b1;
  endtask

  // MOVED TRAIN
  // With +grid_shift=E:C every sender puts C idle words (zeros) before the
  // frame of event E, so from there on its frames come C crossings later and
  // carry the crossing numbers of their new place. The set is written for
  // one train, so the crossing numbers of those events, word 8 of their
  // output frames and the frames' CRCs are moved here.
  function automatic int moved_by(longint frame);
    if (grid_shift_event < 0 || frame < longint'(warmup_frames + grid_shift_event)) return 0;
    return grid_shift_crossings;
  endfunction

  function automatic int orbit_sum(int crossing, int added);
    int value;
    value = (crossing + added) % ORBIT;
    return value < 0 ? value + ORBIT : value;
  endfunction

  real grid_shift_time = -1.0;           // first idle word at the pins
  bit  grid_moved = 1'b0;                // the output grid has followed the move
  int  moved_first_event = -1;           // first event found on the moved grid
  int  moved_exact = 0;                  // events after the move equal to the model

  function automatic void move_set_labels();
    for (int event_index = grid_shift_event; event_index < events; event_index++) begin
      int          base;
      logic [11:0] crc;
      base = event_index * EXPECT_RECORD;
      event_crossing[event_index] = orbit_sum(event_crossing[event_index], grid_shift_crossings);
      expect_value[base] = event_crossing[event_index];
      for (int pair = 0; pair < pair_total; pair++) begin
        expect_value[base + 17 + 26 * pair + 8] = event_crossing[event_index];
        crc = 12'hFFF;
        for (int word = 0; word < word_count - 1; word++)
          crc = crc_table[crc ^ 12'(expect_value[base + 17 + 26 * pair + word])];
        expect_value[base + 17 + 26 * pair + 25] = {20'd0, crc};
      end
    end
  endfunction

  // LANE TIMING
  // Lane p sends the frame of crossing N from local crossing N + D_p. The
  // whole crossings of D_p come from the side skew, the rest from the spread
  // (whole unit intervals and fractions) and a common static phase.
  real lane_offset [LANES];
  real lane_eye [LANES];

  function automatic void set_lane_timing();
    int unsigned state;
    state = 32'(seed) * 32'd2654435761 + 32'd12345;
    for (int lane = 0; lane < lane_count; lane++) begin
      real fraction;
      int  bits;
      state = state * 32'd1664525 + 32'd1013904223;
      fraction = real'(state[31:16]) / 65536.0;
      state = state * 32'd1664525 + 32'd1013904223;
      bits = int'(state[31:16] % 6);
      case (spread)
        "ramp":  lane_offset[lane] = real'(lane) * CROSSING / 32.0;
        "zero":  lane_offset[lane] = 0.0;
        default: lane_offset[lane] = real'(bits) * UI + fraction * UI;
      endcase
      lane_offset[lane] += phase_ps + real'(lane < 16 ? skew_left : skew_right) * CROSSING;
      if (lane == late_lane) lane_offset[lane] += late_crossings * CROSSING;
      if (lane == skewed_lane) lane_offset[lane] += skewed_crossings * CROSSING;
      // Drifting lanes start half their wander over the run away from
      // their place, so that they pass it in the middle of the run.
      lane_offset[lane] += (lane % 2 == 0 ? 0.5 : -0.5) * drift_ppm * 1.0e-6 *
                           real'(frames_total) * 26.0 * CROSSING;
      state = state * 32'd1664525 + 32'd1013904223;
      lane_eye[lane] = eye_low_ps + (eye_high_ps - eye_low_ps) * real'(state[31:16]) / 65536.0;
    end
  endfunction

  // Timing segments of each lane in global bit numbers (bit 0 is the first
  // bit of warm-up frame 0), mirroring the rate changes given to the channel.
  real    segment_start_ps [LANES][$];
  longint segment_start_bit [LANES][$];
  real    segment_ui [LANES][$];

  function automatic real bit_time(int lane, longint global_bit);
    int segment;
    segment = segment_start_bit[lane].size() - 1;
    while (segment > 0 && segment_start_bit[lane][segment] > global_bit) segment--;
    return segment_start_ps[lane][segment] +
           real'(global_bit - segment_start_bit[lane][segment]) * segment_ui[lane][segment];
  endfunction

  function automatic real nominal_bit_time(int lane, longint global_bit);
    return crossing_time(FIRST_FRAME_CROSSING) + lane_offset[lane] + real'(global_bit) * UI +
           real'(moved_by(global_bit / FRAME_BITS)) * CROSSING;
  endfunction

  // EVENT TIMING
  real event_first [];                   // earliest first bit of the event, any lane
  real event_last [];                    // latest last bit of word 25, any lane
  real event_wander [];                  // how far that bit is from its nominal time
  real lane_first [];                    // per event and lane
  real lane_last [];
  bit  event_disturbed [];               // frames not sent as recorded
  bit  event_drifting [];                // frames sent while the senders drift

  // DISTURBANCE RECORDS
  real unlocked_start [LANES][$];
  real unlocked_end [LANES][$];
  real proc_reset_start [$];
  real proc_reset_end [$];
  bit  proc_reset_relock [$];
  real proc_aligned [$];                 // first BC0 after the reset
  real out_reset_start [$];
  real out_reset_end [$];
  real bc0_times [$];
  bit  relock_pending;

  localparam real OPEN = 1.0e30;

  function automatic bit overlaps(real first_start, real first_end, real second_start, real second_end);
    return first_start <= second_end && second_start <= first_end;
  endfunction

  // LOCK MONITOR
  // A lane counts as locked while both of its hold register words carry
  // the lane-locked bit. Sampled once per crossing.
  bit  lane_locked [LANES];
  bit  all_locked = 1'b0;
  int  locked_lanes;
  real all_locked_times [$];

  function automatic bit hold_locked(int lane);
`ifdef NETLIST
    // a lane presented as missing keeps its lock at the receiver
    if (lane_presented[lane]) return 1'b1;
    if (lane < 16) return dut.hold_a_l[18 * lane + 16] && dut.hold_b_l[18 * lane + 16];
    return dut.hold_a_r[18 * (lane - 16) + 16] && dut.hold_b_r[18 * (lane - 16) + 16];
`else
    if (lane < 16) return dut.hold_a_l[lane][16] && dut.hold_b_l[lane][16];
    return dut.hold_a_r[lane - 16][16] && dut.hold_b_r[lane - 16][16];
`endif
  endfunction

  initial begin
    #(BUNCH_START + CROSSING / 2.0);
    for (int lane = 0; lane < lane_count; lane++) begin
      lane_locked[lane] = 1'b0;
      unlocked_start[lane].push_back(0.0);
      unlocked_end[lane].push_back(OPEN);
    end
    forever begin
      for (int lane = 0; lane < lane_count; lane++) begin
        bit locked;
        locked = hold_locked(lane);
        if (trace_resets && locked != lane_locked[lane])
          $display("TRACE %0.3f us: lane %0d %s", $realtime / 1.0e6, lane, locked ? "locked" : "unlocked");
        if (locked && !lane_locked[lane])
          unlocked_end[lane][unlocked_end[lane].size() - 1] = $realtime;
        else if (!locked && lane_locked[lane]) begin
          unlocked_start[lane].push_back($realtime - CROSSING);
          unlocked_end[lane].push_back(OPEN);
        end
        lane_locked[lane] = locked;
      end
      locked_lanes = 0;
      for (int lane = 0; lane < lane_count; lane++) locked_lanes += lane_locked[lane];
      if (locked_lanes == LANES && !all_locked) begin
        all_locked_times.push_back($realtime);
        $display("TAPS %0.3f us, all lanes locked:%s", $realtime / 1.0e6, tap_report());
        report_solutions();
      end
      all_locked = locked_lanes == LANES;
      #(CROSSING);
    end
  end

  // RESET ORDER
  // A side in a link reset holds tick_aligned low, and the processing domain
  // leaves reset only once both gearing starts are done.
  always @(negedge dut.sclk_l)
    if (dut.rst_sclk_l === 1'b1 && dut.tick_aligned_l === 1'b1)
      fail("the left side holds tick_aligned high in its link reset");

  always @(negedge dut.sclk_r)
    if (dut.rst_sclk_r === 1'b1 && dut.tick_aligned_r === 1'b1)
      fail("the right side holds tick_aligned high in its link reset");

  always @(negedge dut.rst_proc)
`ifdef NETLIST
    if (board_reset_n && !dut.gear_ready_r)
`else
    if (board_reset_n && !(dut.gear_ready_l && dut.gear_ready_r))
`endif
      fail("rst_proc was released before both gearing starts were done");

  // RESET MONITORS
  always @(posedge dut.rst_proc) begin
    proc_reset_start.push_back($realtime);
    proc_reset_end.push_back(OPEN);
    proc_reset_relock.push_back(relock_pending);
    proc_aligned.push_back(OPEN);
  end

  always @(negedge dut.rst_proc)
    if (proc_reset_end.size() > 0) proc_reset_end[proc_reset_end.size() - 1] = $realtime;

  always @(posedge dut.rst_out_r) begin
    out_reset_start.push_back($realtime);
    out_reset_end.push_back(OPEN);
  end

  always @(negedge dut.rst_out_r)
    if (out_reset_end.size() > 0) out_reset_end[out_reset_end.size() - 1] = $realtime;

  // CLOCK SUPERVISION
  // After the start, every rise of crystal_flag opens a crystal interval. The
  // switch and the arrival of the mark at the output side are timed from the
  // fault, which is the last rising edge of a stopped bunch clock or the
  // start of a slow or noisy one.
  real crystal_start [$];
  real crystal_end [$];
  real fault_time = -1.0;
  bit  started_on_bunch = 1'b0;
  real switch_time;

  always @(negedge dut.crystal_flag)
    if (board_reset_n) begin
      started_on_bunch = 1'b1;
      if (crystal_end.size() > 0) crystal_end[crystal_end.size() - 1] = $realtime;
    end

  always @(posedge dut.crystal_flag)
    if (started_on_bunch) begin
      crystal_start.push_back($realtime);
      crystal_end.push_back(OPEN);
    end

  always @(posedge dut.select_crystal)
    if (started_on_bunch) begin
      real delay;
      switch_time = $realtime;
      delay = fault_time < 0.0 ? -1.0 : switch_time - fault_time;
      $display("SWITCH %0.3f us: crystal selected %0.1f ns after the fault", $realtime / 1.0e6, delay / 1000.0);
      if (switch_bound_ns >= 0.0 && (fault_time < 0.0 || delay > switch_bound_ns * 1000.0))
        fail($sformatf("the switch to the crystal came %0.1f ns after the fault, the bound is %0.1f ns",
                       delay / 1000.0, switch_bound_ns));
    end

  // A frame that was in flight when a mark reached the output side, with a
  // mark position already sent unmarked, is sent with a broken CRC, so its
  // slot may stay empty.
  real mark_times [$];

`ifndef NETLIST
  always @(posedge dut.u_output_side.mark_any) mark_times.push_back($realtime);

  // Only a mark within 2 us of the fault is timed. A later rise comes after
  // the output side has been reset with the gearing.
  always @(posedge dut.u_output_side.mark)
    if (started_on_bunch && fault_time >= 0.0) begin
      $display("MARK %0.3f us: clock loss mark at the output side %0.1f ns after the fault", $realtime / 1.0e6,
               ($realtime - fault_time) / 1000.0);
      if (switch_bound_ns >= 0.0 && $realtime - fault_time < 2.0e6 &&
          $realtime - fault_time > switch_bound_ns * 1000.0 + MARK_BOUND - 80000.0)
        fail($sformatf("the clock loss mark reached the output side %0.1f ns after the fault",
                       ($realtime - fault_time) / 1000.0));
    end

  // With +block_mark neither the processing domain nor the output side sees
  // crystal_flag, which the flag checks must catch.
  initial
    if ($test$plusargs("block_mark")) begin
      force dut.crystal_sync_proc = 2'b00;
      force dut.u_output_side.mark_sync = 2'b00;
    end

  always @(posedge dut.link_pll_reset)
    if (started_on_bunch)
      $display("PLLRESET %0.3f us: link PLL reset, %0.1f ns after the switch", $realtime / 1.0e6,
               ($realtime - switch_time) / 1000.0);
`endif

  // DIVIDER PHASE
  // Every gearing start must leave each side clock on the same edge-clock
  // edge of the reference crossing. With +block_gear_retry every start is
  // the last try and runs in whatever phase it has, which the check must
  // catch.
  real divider_phase_first [2][2] = '{'{-1.0, -1.0}, '{-1.0, -1.0}};   // side, reference
  bit  block_gear_retry;

  initial begin
    block_gear_retry = $test$plusargs("block_gear_retry");
`ifndef NETLIST
    if (block_gear_retry) begin
      force dut.u_clock_gen.g_side[0].last_try = 1'b1;
      force dut.u_clock_gen.g_side[1].last_try = 1'b1;
    end
`endif
  end

  // The phase is taken against the reference in use. The crystal's rising
  // edges lie 3,000 ps after each whole crossing.
  task automatic check_divider_phase(input int side);
    real phase;
    int  reference;
    if (side == 0) @(posedge dut.sclk_l);
    else           @(posedge dut.sclk_r);
    reference = dut.select_crystal ? 1 : 0;
    phase = $realtime - (reference == 1 ? 3000.0 : BUNCH_START);
    phase = phase - $floor(phase / (CROSSING / 3.0)) * (CROSSING / 3.0);
    $display("DIVIDER %0.3f us: %s side clock %0.1f ps into its period of the %s, status %05h", $realtime / 1.0e6,
             side == 0 ? "left" : "right", phase, reference == 1 ? "crystal" : "bunch clock",
             side == 0 ? dut.gear_status_l : dut.gear_status_r);
    if (divider_phase_first[side][reference] < 0.0)
      divider_phase_first[side][reference] = phase;
    else if (magnitude(phase - divider_phase_first[side][reference]) > TOLERANCE) begin
      // also shown past the message limit, because a bad start floods the log
      $display("DIVIDER the %s side clock started %0.1f ps into its period, at the first start %0.1f ps",
               side == 0 ? "left" : "right", phase, divider_phase_first[side][reference]);
      fail($sformatf("the %s side clock started %0.1f ps into its period, at the first start %0.1f ps",
                     side == 0 ? "left" : "right", phase, divider_phase_first[side][reference]));
    end
  endtask

`ifndef NETLIST
  always @(posedge dut.gear_ready_l) check_divider_phase(0);
`endif
  always @(posedge dut.gear_ready_r) check_divider_phase(1);

  // RESET TRACE
  // With +trace_resets every domain reset, side tick, BC0 and lane lock
  // change is logged.
`ifndef NETLIST
  always @(dut.rst_proc or dut.rst_sclk_l or dut.rst_sclk_r or dut.rst_out_r or dut.tick_aligned_l or
           dut.tick_aligned_r or dut.tick_aligned_out or dut.link_pll_locked or bc0)
    if (trace_resets)
      $display("TRACE %0.3f us: rst_proc %b rst_sclk_l %b rst_sclk_r %b rst_out_r %b tick_aligned %b%b%b link_pll_locked %b bc0 %b",
               $realtime / 1.0e6, dut.rst_proc, dut.rst_sclk_l, dut.rst_sclk_r, dut.rst_out_r, dut.tick_aligned_l,
               dut.tick_aligned_r, dut.tick_aligned_out, dut.link_pll_locked, bc0);
`endif

  // BC0
  // Driven a quarter crossing before the bunch clock edge of its crossing,
  // high for one crossing once per orbit. The first one comes bc0_delay
  // crossings after the processing domain first leaves reset, and its
  // crossing number is chosen so that the lane frames count into the first
  // event.
  longint first_event_crossing;          // local crossing of event 0
  int     bc0_bx_setting = -1;
  longint bc0_first_crossing;
  int     bc0_delay;

  function automatic int local_number(longint crossing);
    longint value;
    value = (longint'(event_crossing[0]) - (first_event_crossing - crossing)) % ORBIT;
    return int'(value < 0 ? value + ORBIT : value);
  endfunction

  // +bc0_offsets gives the arrival of successive BC0s in ps from the bunch
  // clock edge of their crossing, the last one repeating.
  real bc0_offsets [$];
  bit  bc0_with_clock;                   // BC0 stops with the bunch clock

  function automatic void parse_bc0_offsets();
    string text;
    string field;
    bc0_offsets.delete();
    if (!$value$plusargs("bc0_offsets=%s", text)) text = "";
    field = "";
    for (int index = 0; index <= text.len(); index++)
      if (index == text.len() || text[index] == ",") begin
        if (field != "") bc0_offsets.push_back(field.atoreal());
        field = "";
      end else begin
        field = {field, text.substr(index, index)};
      end
    if (bc0_offsets.size() == 0) bc0_offsets.push_back(-CROSSING / 4.0);
  endfunction

  initial begin
    longint crossing;
    int     bc0_count;
    real    offset;
    parse_bc0_offsets();
    bc0_count = 0;
    if (!$value$plusargs("bc0_delay=%d", bc0_delay)) bc0_delay = 2;
    bc0_with_clock = $test$plusargs("bc0_with_clock");
    wait (bc0_planned);
    if (no_timing) begin
      $display("BC0 held low, no timing system");
      wait (!never_cleared);
    end
    crossing = bc0_first_crossing;
    $display("BC0 first at local crossing %0d, numbered %0d", crossing, bc0_bx_setting);
    forever begin
      offset = bc0_offsets[bc0_count < bc0_offsets.size() ? bc0_count : bc0_offsets.size() - 1];
      bc0_count++;
      // BC0 keeps the grid of the bunch clock, which +bunch_ppm moves
      wait_until(BUNCH_START + real'(crossing) * bunch_period + offset);
      if (bc0_with_clock && !bunch_running) begin
        crossing += ORBIT;
        continue;
      end
      if (bc0_offsets.size() > 1)
        $display("BC0 %0.3f us: %0.1f ps from the bunch clock edge of crossing %0d", $realtime / 1.0e6, offset,
                 crossing);
      bc0 = 1'b1;
      bc0_times.push_back($realtime - offset - CROSSING / 4.0);
      for (int index = 0; index < proc_aligned.size(); index++)
        if (proc_aligned[index] == OPEN && proc_reset_end[index] != OPEN) proc_aligned[index] = $realtime;
      #(CROSSING);
      bc0 = 1'b0;
      crossing += ORBIT;
    end
  end

  // Offset of the crossing counter of the processing domain against the
  // local crossing, measured at the first BC0.
  real counter_offset = -1.0;

  always @(dut.bx)
    if (counter_offset < 0.0 && dut.bx == 12'(bc0_bx_setting) && !dut.rst_proc && bc0_times.size() > 0)
      counter_offset = $realtime - (bc0_times[0] + CROSSING / 4.0);

  // HOST ACCESS
  // One process talks to the board at a time, through client 0 of the host.
  localparam logic [31:0] RESET_REQUEST     = 32'h0000_0006;
  localparam logic [31:0] CLOCK_CONTROL     = 32'h0000_0008;
  localparam logic [31:0] PROC_BASE         = 32'h0001_0000;
  localparam logic [31:0] GAIN_BASE         = 32'h0001_1000;
  localparam logic [31:0] SUPERVISOR_STATUS = 32'h0008_0000;
  localparam logic [31:0] LOCK_STATUS       = 32'h0008_0003;

  bit host_busy = 1'b0;

  task automatic host_claim();
    wait (!host_busy);
    host_busy = 1'b1;
  endtask

  task automatic host_release();
    host_busy = 1'b0;
  endtask

  // Every request goes through this one process, because Verilator copies a
  // task into every place that calls it, and the host's request tasks are
  // large.
  localparam int HOST_EXECUTE = 1;
  localparam int HOST_BATCH   = 2;
  localparam int HOST_SESSION = 3;

  int host_command = 0;
  int host_outcome;

  initial begin : host_server
    bit opened;
    forever begin
      wait (host_command != 0);
      case (host_command)
        HOST_EXECUTE: host.execute(0, host_outcome);
        HOST_BATCH:   host.write_batch(0, host_outcome);
        default: begin
          host.open_session(0, opened);
          host_outcome = opened ? host.HOST_DONE : host.HOST_REJECTED;
        end
      endcase
      host_command = 0;
    end
  end

  task automatic host_call(input int command, output int outcome);
    host_command = command;
    wait (host_command == 0);
    outcome = host_outcome;
  endtask

  // Runs the operation list of client 0. done is set when every operation
  // was carried out without a bus error.
  task automatic host_execute(output bit done);
    int outcome;
    host_call(HOST_EXECUTE, outcome);
    done = outcome == host.HOST_DONE;
    for (int index = 0; index < host.operation_count[0]; index++)
      if (host.result_code[0][index] != host.HOST_DONE) done = 1'b0;
  endtask

  // A domain in reset answers with a bus error, so the list is sent again
  // a microsecond later, up to tries times.
  task automatic host_execute_until_done(input string what, input int tries, output bit done);
    done = 1'b0;
    for (int attempt = 0; attempt < tries && !done; attempt++) begin
      if (attempt > 0) #1000000;
      host_execute(done);
    end
    if (!done) fail($sformatf("host: %s not done after %0d requests", what, tries));
  endtask

  task automatic host_write_batch(input string what, input int tries);
    int outcome;
    outcome = host.HOST_REJECTED;
    for (int attempt = 0; attempt < tries && outcome != host.HOST_DONE; attempt++) begin
      if (attempt > 0) #1000000;
      host_call(HOST_BATCH, outcome);
    end
    if (outcome != host.HOST_DONE)
      fail($sformatf("host: %s not written after %0d batches, %0d writes of the last one done", what, tries,
                     host.batch_done));
  endtask

  task automatic host_write(input logic [31:0] address, input logic [31:0] data, input string what);
    bit done;
    host.clear_operations(0);
    host.add_write(0, address, data);
    host_execute_until_done(what, 1, done);
  endtask

  // CONFIGURATION
  // What a host does after power-up. The supervisor starts on the crystal
  // and takes the bunch clock only after 10.5 ms of good windows, so unless
  // +board_start is given the host clears CLOCK_CONTROL bit 0, which
  // selects the bunch clock at once, and sets it again once the link PLLs
  // are steady. Then come the processing registers, the gains, a processing
  // reset that takes LATENCY into the release logic, and BC0_BX for the
  // first BC0.
  bit  bc0_planned = 1'b0;
  real config_done = -1.0;

  task automatic host_configure();
    bit          done;
    bit          steady;
    int          outcome;
    logic [31:0] status;
    longint      crossing;
    int          number;
    real         started;
    real         stage [5];

    // The PHY drops frames until it leaves reset with the bus domain.
    wait (phy_reset_n === 1'b1);
    #1000000;
    started = $realtime;
    host_claim();
    host_call(HOST_SESSION, outcome);
    if (outcome != host.HOST_DONE) begin
      fail("host: the board opened no control session");
      host_release();
      return;
    end

    // A held crystal is written at once and the PLLs are awaited on it.
    if (crystal_held) host_write(CLOCK_CONTROL, 32'(clock_control), "CLOCK_CONTROL");
    else if (!board_start) host_write(CLOCK_CONTROL, 32'h0, "CLOCK_CONTROL 0");
    steady = 1'b0;
    for (int attempt = 0; attempt < 400 && !steady; attempt++) begin
      if (attempt > 0) #1000000;
      host.clear_operations(0);
      host.add_read(0, SUPERVISOR_STATUS);
      host.add_read(0, LOCK_STATUS);
      host_execute(done);
      status = host.result_data[0][0];
      steady = done && status[2:0] == 3'd0 && host.result_data[0][1][2] &&
               (crystal_held ? status[4] : (board_start || !status[4]));
    end
    if (!steady)
      fail($sformatf("host: the link PLLs were not steady on the %s after 400 us",
                     crystal_held ? "crystal" : "bunch clock"));
    stage[0] = $realtime;
    if (!board_start && !crystal_held && clock_control != 0)
      host_write(CLOCK_CONTROL, 32'(clock_control), "CLOCK_CONTROL");

    host.clear_operations(0);
    host.add_write(0, PROC_BASE + 0, 32'(latency_setting));
    host.add_write(0, PROC_BASE + 1, config_value[1]);
    host.add_write(0, PROC_BASE + 2, config_value[2]);
    host.add_write(0, PROC_BASE + 3, {16'd0, 8'(config_value[4]), 8'(config_value[3])});
    host_execute_until_done("processing registers", 100, done);
    stage[1] = $realtime;

    // The table powers up with every gain at 256, and only the others are
    // written.
    host.batch_count = 0;
    for (int index = 0; index < 768; index++)
      if (gain[index] != 256) begin
        host.batch_address[host.batch_count] = GAIN_BASE + 32'(index);
        host.batch_data[host.batch_count] = gain[index];
        host.batch_count++;
      end
    host_write_batch("gain table", 10);
    stage[2] = $realtime;
    if (playback) host_load_playback();
    if (l1a_every > 0) host_enable_readout();

    // The lane counters start from zero for the run, because the lanes
    // count CRC errors while they search for lock.
    host.clear_operations(0);
    host.add_write(0, 32'h0002_000F, 32'h1);
    host.add_write(0, 32'h0003_000F, 32'h1);
    host_execute_until_done("lane counter clear", 5, done);

    host_write(RESET_REQUEST, 32'h4, "processing reset request");
    host.clear_operations(0);
    host.add_read(0, PROC_BASE + 5);
    host_execute_until_done("PROC_STATUS read after the processing reset", 100, done);
    stage[3] = $realtime;

    // BC0_BX holds the number of every BC0 on the grid, so the first one
    // is placed far enough ahead for the write to land before it.
    crossing = longint'($ceil(($realtime - BUNCH_START) / CROSSING)) + BC0_MARGIN + bc0_delay;
    // With +bc0_phase the BC0s keep one place against the event frames
    // however long the configuration took.
    if (bc0_phase >= 0)
      while (((crossing - first_event_crossing) % 26 + 26) % 26 != longint'(bc0_phase)) crossing++;
    number = local_number(crossing);
    host.clear_operations(0);
    host.add_write(0, PROC_BASE + 4, 32'(number));
    host.add_read(0, PROC_BASE + 0);
    host.add_read(0, PROC_BASE + 1);
    host.add_read(0, PROC_BASE + 2);
    host.add_read(0, PROC_BASE + 3);
    host.add_read(0, PROC_BASE + 4);
    host_execute_until_done("BC0_BX", 1, done);
    if ($realtime > crossing_time(crossing) - CROSSING)
      fail("host: BC0_BX was written after its BC0");
    if (done && (host.result_data[0][1] != 32'(latency_setting) || host.result_data[0][2] != config_value[1] ||
                 host.result_data[0][3] != config_value[2] ||
                 host.result_data[0][4] != {16'd0, 8'(config_value[4]), 8'(config_value[3])} ||
                 host.result_data[0][5] != 32'(number)))
      fail($sformatf("host: processing registers read back as %0h %0h %0h %0h %0h", host.result_data[0][1],
                     host.result_data[0][2], host.result_data[0][3], host.result_data[0][4],
                     host.result_data[0][5]));
    host_release();

    bc0_first_crossing = crossing;
    bc0_bx_setting = number;
    bc0_planned = 1'b1;
    config_done = $realtime;
    $display("CONFIG %0.3f us: board configured over Ethernet in %0.1f us, first BC0 at crossing %0d numbered %0d",
             $realtime / 1.0e6, ($realtime - started) / 1.0e6, crossing, number);
    $display("CONFIG clock steady %0.1f us, registers %0.1f us, gains %0.1f us, processing reset %0.1f us",
             (stage[0] - started) / 1.0e6, (stage[1] - stage[0]) / 1.0e6, (stage[2] - stage[1]) / 1.0e6,
             (stage[3] - stage[2]) / 1.0e6);
  endtask

  // Host takeover of the bunch clock after a switch to the crystal: the
  // write of CLOCK_CONTROL 0 takes effect once the supervisor has finished
  // its PLL reset, and bit 0 is set again three fine windows later, once no
  // window still holds the fault.
  task automatic host_take_bunch();
    host_claim();
    host_write(CLOCK_CONTROL, 32'h0, "CLOCK_CONTROL 0");
    host_release();
    wait (!dut.select_crystal);
    fork
      begin
        #(100_000_000);
        host_claim();
        host_write(CLOCK_CONTROL, 32'h1, "CLOCK_CONTROL 1");
        host_release();
      end
    join_none
  endtask

  // READOUT
  // With +l1a_every=K the timing system sends an L1A for every K-th event,
  // l1a_latency crossings after the event's crossing, unless BUSY is high.
  // The host enables the readout with itself as the destination and
  // compares every record with the event as it left the pairs and, for an
  // event equal to the model, with the towers sent on the lanes.
  localparam logic [31:0] READOUT_PROC = 32'h0006_0000;
  localparam logic [31:0] READOUT_BUS  = 32'h0006_1000;

  int  l1a_sent [$];                     // event of every L1A sent
  real l1a_time [$];
  real excused_from [$];                 // L1As in these intervals may bring no record
  real excused_to [$];
  int l1a_held = 0;                      // L1As not sent because of BUSY
  int records_checked = 0;

  task automatic host_enable_readout();
    bit done;
    host.clear_operations(0);
    host.add_write(0, READOUT_PROC + 1, 32'(l1a_latency));
    host.add_write(0, READOUT_PROC + 0, 32'h1);
    host.add_write(0, READOUT_BUS + 1, {16'd0, host.HOST_MAC[47:32]});
    host.add_write(0, READOUT_BUS + 2, host.HOST_MAC[31:0]);
    host.add_write(0, READOUT_BUS + 3, host.HOST_IP);
    host.add_write(0, READOUT_BUS + 4, {host.READOUT_PORT, host.READOUT_PORT});
    host.add_write(0, READOUT_BUS + 0, 32'($test$plusargs("hold_records") == 0));
    host_execute_until_done("readout set-up", 20, done);
  endtask

  initial begin : l1a_driver
    wait (bc0_planned);
    if (l1a_every > 0)
      for (int event_index = 0; event_index < events; event_index += l1a_every) begin
        wait_until(crossing_time(first_event_crossing + 26 * event_index + l1a_latency) - CROSSING / 4.0);
        if (busy === 1'b1) begin
          l1a_held++;
          continue;
        end
        l1a = 1'b1;
        l1a_sent.push_back(event_index);
        l1a_time.push_back($realtime);
        #(CROSSING);
        l1a = 1'b0;
      end
  end

  function automatic void check_record(input logic [32*308-1:0] record);
    int          crossing;
    int          event_index;
    logic [9215:0] towers;
    bit          differs;
    crossing = int'(record[32*2 + 16 +: 12]);
    // Crossing numbers repeat every 1,782 events, and records arrive in the
    // order of their L1As, so a record belongs to the oldest event with its
    // crossing number that has no record yet.
    event_index = -1;
    foreach (l1a_sent[index])
      if (event_index < 0 && event_crossing[l1a_sent[index]] == crossing && !record_seen[l1a_sent[index]])
        event_index = l1a_sent[index];
    if (event_index < 0) begin
      fail($sformatf("readout record of crossing %0d, for which no L1A without a record was sent", crossing));
      return;
    end
    records_checked++;
    record_seen[event_index] = 1'b1;
    differs = 1'b0;
    for (int candidate = 0; candidate < 12; candidate++)
      if (record[32 * (295 + candidate) +: 32] != event_output[event_index * 13 + candidate]) differs = 1'b1;
    if (record[32*3 +: 32] != event_output[event_index * 13 + 12]) differs = 1'b1;
    if (event_exact[event_index]) begin
      if (record[32*4 +: 32] != expected(event_index, 14) || record[32*5 +: 32] != expected(event_index, 15) ||
          record[32*6 +: 32] != expected(event_index, 16))
        differs = 1'b1;
      // words 7 to 294 hold the towers concatenated, ring 0 phi 0 in the top bits of word 7
      for (int word_index = 0; word_index < 288; word_index++)
        towers[32 * (287 - word_index) +: 32] = record[32 * (7 + word_index) +: 32];
      for (int tower = 0; tower < 768; tower++)
        if (towers[9216 - 12 * (tower + 1) +: 12] != event_tower[event_index * 768 + tower]) differs = 1'b1;
    end
    if (differs) begin
      fail($sformatf("readout record of event %0d (crossing %0d) differs from the event as sent", event_index,
                     crossing));
      for (int candidate = 0; candidate < 12; candidate++)
        $display("RECORD event %0d candidate %0d %08h, on the pairs %08h", event_index, candidate,
                 record[32 * (295 + candidate) +: 32], event_output[event_index * 13 + candidate]);
      $display("RECORD event %0d words 3 to 6 %08h %08h %08h %08h", event_index, record[32*3 +: 32],
               record[32*4 +: 32], record[32*5 +: 32], record[32*6 +: 32]);
    end
  endfunction

  // At the end of the run every L1A must have brought its record, and the
  // readout counters must say the same.
  task automatic finish_readout();
    logic [32*308-1:0] record;
    bit                found;
    bit                done;
    real               deadline;
    if (l1a_every <= 0) return;
    deadline = $realtime + 150.0e6;
    while (host.records.size() < l1a_sent.size() - records_checked && $realtime < deadline)
      #(CROSSING * 26.0);
    while (host.records.size() != 0) begin
      host.wait_record(0, record, found);
      check_held_record(record);
      check_record(record);
    end
    host_claim();
    host.clear_operations(0);
    host.add_read(0, READOUT_PROC + 2);
    host.add_read(0, READOUT_PROC + 3);
    host.add_read(0, READOUT_PROC + 4);
    host.add_read(0, READOUT_PROC + 5);
    host.add_read(0, READOUT_BUS + 5);
    host_execute_until_done("readout counters", 5, done);
    host_release();
    $display("READOUT %0d L1As sent, %0d held by BUSY, %0d records checked; accepted %0d, missed %0d, overflow %0d, other %0d, sent %0d",
             l1a_sent.size(), l1a_held, records_checked, host.result_data[0][0], host.result_data[0][1],
             host.result_data[0][2], host.result_data[0][3], host.result_data[0][4]);
    foreach (l1a_sent[index]) begin
      bit excused;
      excused = 1'b0;
      foreach (excused_from[window])
        if (l1a_time[index] >= excused_from[window] && l1a_time[index] <= excused_to[window]) excused = 1'b1;
      if (!excused && !record_seen[l1a_sent[index]])
        fail($sformatf("no readout record arrived for the L1A of event %0d", l1a_sent[index]));
    end
    if (done && actions == "" && (host.result_data[0][0] != 32'(l1a_sent.size()) ||
                                  host.result_data[0][4] != 32'(l1a_sent.size())))
      fail($sformatf("the readout counted %0d accepted events and %0d records sent for %0d L1As",
                     host.result_data[0][0], host.result_data[0][4], l1a_sent.size()));
    if (host.event_counter_jumps > excused_from.size())
      fail($sformatf("the event counter of the records jumped %0d times, %0d resets reached the readout",
                     host.event_counter_jumps, excused_from.size()));
    if (done && actions == "" && (host.result_data[0][1] != 0 || host.result_data[0][2] != 0 ||
                                  host.result_data[0][3] != 0))
      fail("an undisturbed run counted L1As as missed, overflow or other");
  endtask

  // PLAYBACK
  // With +playback the host loads the towers of every event of the set into
  // the playback buffers, word 24 k + r of lane p for ring r of event k, and
  // starts a single playback in the middle of the last warm-up frame. The
  // lanes send the events with zero towers, so every candidate that equals
  // the model was played. Afterwards the host reads the buffers back.
  localparam logic [31:0] SPY_BASE    = 32'h0004_0000;
  localparam logic [31:0] SPY_COMMAND = 32'h0004_8000;
  localparam logic [31:0] SPY_EVENTS  = 32'h0004_8002;
  localparam logic [31:0] SPY_PLAYING = 32'h0004_8005;
  localparam real         SPY_LEAD    = 1150000.0;  // ps from the host's start to the command at the region

  logic [11:0] played_tower [];          // 768 k + 32 r + p

  task automatic host_load_playback();
    int          fd;
    int unsigned value;
    bit          done;
    if (events > 42) begin
      fail($sformatf("a playback holds at most 42 events, the set has %0d", events));
      return;
    end
    played_tower = new[events * 768];
    fd = open_hex({set_dir, "/lanes.hex"});
    if (fd == 0) return;
    if (!read_hex(fd, "lanes.hex", value)) return;
    for (int event_index = 0; event_index < events; event_index++) begin
      if (!read_hex(fd, "lanes.hex", value) || !read_hex(fd, "lanes.hex", value)) return;
      for (int lane = 0; lane < lane_count; lane++)
        for (int word = 0; word < word_count; word++) begin
          if (!read_hex(fd, "lanes.hex", value)) return;
          if (word < 24) played_tower[event_index * 768 + 32 * word + lane] = 12'(value);
        end
      if (expected(event_index, 14) != 0)
        fail($sformatf("event %0d of the set has CRC errors, which a playback cannot bring", event_index));
    end
    $fclose(fd);

    host.batch_count = 0;
    for (int lane = 0; lane < lane_count; lane++)
      for (int word = 0; word < 24 * events; word++) begin
        host.batch_address[host.batch_count] = SPY_BASE + 32'(1024 * lane + word);
        host.batch_data[host.batch_count] = 32'(played_tower[(word / 24) * 768 + 32 * (word % 24) + lane]);
        host.batch_count++;
        if (host.batch_count == host.BATCH_LIMIT) begin
          if (!playback_unloaded) host_write_batch("playback buffers", 3);
          host.batch_count = 0;
        end
      end
    // bad input for the playback check: the buffers stay as they are
    if (playback_unloaded) host.batch_count = 0;
    if (host.batch_count != 0) host_write_batch("playback buffers", 3);
  endtask

  initial begin : playback_start
    real when;
    bit  done;
    wait (bc0_planned);
    if (playback) begin
      when = crossing_time(first_event_crossing - 13) - SPY_LEAD;
      if ($realtime > when) fail("the playback could not be started before the first event");
      wait_until(when);
`ifndef NETLIST
      fork
        begin
          wait (dut.spy_valid && dut.spy_write && dut.spy_address[15:0] == 16'h8000);
          $display("PLAYBACK %0.3f us: command at the spy region, %0.1f crossings before the first event",
                   $realtime / 1.0e6, (crossing_time(first_event_crossing) - $realtime) / CROSSING);
        end
      join_none
`endif
      // A processing reset restores SPY_EVENTS, so it is written with the command.
      host_claim();
      host.clear_operations(0);
      host.add_write(0, SPY_EVENTS, 32'(events));
      host.add_write(0, SPY_COMMAND, 32'd3);
      host_execute_until_done("playback start", 1, done);
      host_release();
    end
  end

  // Reads back ring 0 to 23 of the first event of every lane once the
  // playback is over.
  task automatic finish_playback();
    bit done;
    int differing;
    if (!playback) return;
    differing = 0;
    host_claim();
    host.clear_operations(0);
    host.add_read(0, SPY_PLAYING);
    host_execute_until_done("SPY_PLAYING", 3, done);
    if (done && host.result_data[0][0] != 0)
      fail($sformatf("lanes %08h still play at the end of the run", host.result_data[0][0]));
    for (int lane = 0; lane < lane_count; lane += 2) begin
      host.clear_operations(0);
      for (int ring = 0; ring < 24; ring++) begin
        host.add_read(0, SPY_BASE + 32'(1024 * lane + ring));
        host.add_read(0, SPY_BASE + 32'(1024 * (lane + 1) + ring));
      end
      host_execute_until_done("playback read-back", 3, done);
      for (int ring = 0; ring < 24; ring++)
        for (int side = 0; side < 2; side++)
          if (host.result_data[0][2 * ring + side][11:0] != played_tower[32 * ring + lane + side]) differing++;
    end
    host_release();
    $display("PLAYBACK read back ring 0 to 23 of event 0 on every lane, %0d words differ", differing);
    if (differing != 0) fail($sformatf("%0d playback buffer words read back differ from those written", differing));
  endtask

  // LANE COUNTERS
  // With +lane_counters the host reads LANE_STATUS and CRC_ERRORS of every
  // lane one frame after the last event, while the tail frames still run,
  // because a silent lane counts an error in every frame. Each count must
  // equal the number of events whose frame on that lane has a CRC error in
  // the model.
  bit lane_counters_read = 1'b0;

  initial begin : lane_counter_read
    bit done;
    int expected_count;
    wait (bc0_planned);
    if (lane_counters) begin
      wait_until(crossing_time(first_event_crossing + 26 * (events + 1)) + 4.0 * CROSSING);
      host_claim();
      for (int side = 0; side < 2; side++) begin
        host.clear_operations(0);
        for (int lane = 0; lane < 16; lane++) begin
          host.add_read(0, (side == 0 ? 32'h0002_0000 : 32'h0003_0000) + 32'(16 * lane));
          host.add_read(0, (side == 0 ? 32'h0002_0000 : 32'h0003_0000) + 32'(16 * lane + 1));
        end
        host_execute_until_done("lane counters", 3, done);
        for (int lane = 0; lane < 16; lane++) begin
          expected_count = 0;
          for (int event_index = 0; event_index < events; event_index++)
            if (expected(event_index, 14) & (32'd1 << (16 * side + lane))) expected_count++;
        // bad input for the counter check: one more error expected on lane 0
        if (bad_count && side == 0 && lane == 0) expected_count++;
          if (expected_count > 65535) expected_count = 65535;
          if (host.result_data[0][2 * lane + 1] != 32'(expected_count))
            fail($sformatf("lane %0d counted %0d CRC errors, the model has %0d", 16 * side + lane,
                           host.result_data[0][2 * lane + 1], expected_count));
        end
        $display("LANES side %0d: status %02h, CRC errors %0d on lane %0d", side, host.result_data[0][0],
                 host.result_data[0][1], 16 * side);
      end
      host_release();
      lane_counters_read = 1'b1;
    end
  end

  task automatic finish_lane_counters();
    if (lane_counters && !lane_counters_read) fail("the lane counters were not read before the end of the run");
  endtask

  // REGISTER CHECKS
  // Each check names what it reads and compares it with the value that the
  // interface note gives. +bad_check=NAME expects the wrong answer for the
  // check NAME, which must then fail the run.
  localparam logic [31:0] FLASH_REGION  = 32'h0007_0000;
  localparam logic [31:0] SENSOR_REGION = 32'h0008_0000;
  localparam logic [31:0] SPY_START_BX  = 32'h0004_8001;
  localparam logic [31:0] SPY_LANES     = 32'h0004_8003;
  localparam logic [31:0] SPY_RECORDING = 32'h0004_8004;
  localparam logic [31:0] SPY_STATUS    = 32'h0004_8020;

  bit    flash_test;
  bit    sensor_test;
  bit    register_test;
  bit    spy_test;
  bit    hold_records;
  bit    latency_change;
  string bad_check;
  int    checks_passed = 0;
  bit    checks_done = 1'b1;

  initial begin
    flash_test = $test$plusargs("flash_test");
    sensor_test = $test$plusargs("sensor_test");
    register_test = $test$plusargs("register_test");
    spy_test = $test$plusargs("spy_test");
    hold_records = $test$plusargs("hold_records");
    latency_change = $test$plusargs("latency_change");
    if (!$value$plusargs("bad_check=%s", bad_check)) bad_check = "";
    checks_done = !(flash_test || sensor_test || register_test || spy_test || hold_records);
  end

  // One process carries out every check access, because Verilator copies a
  // task into every place that calls it. The tasks below only hand over.
  localparam int CHECK_SINGLE     = 1;
  localparam int CHECK_READ       = 2;
  localparam int CHECK_ACCESS     = 3;
  localparam int CHECK_WRITE_READ = 4;

  int          check_kind = 0;
  string       check_name;
  bit          check_write;
  bit          check_refuse;
  logic [31:0] check_address;
  logic [31:0] check_data;
  logic [31:0] check_mask;
  logic [31:0] check_want;
  logic [31:0] check_restore;
  logic [31:0] check_value_read;
  int          check_code;

  function automatic void check_value(input string what, input logic [31:0] value, input logic [31:0] mask,
                                      input logic [31:0] want);
    if (what == bad_check) want = ~want;
    if ((value & mask) != (want & mask))
      fail($sformatf("check %s: read %08h, the interface note gives %08h (bits %08h)", what, value & mask,
                     want & mask, mask));
    else
      checks_passed++;
  endfunction

  task automatic serve_single(input bit write, input logic [31:0] address, input logic [31:0] data);
    int outcome;
    host.clear_operations(0);
    if (write) host.add_write(0, address, data);
    else host.add_read(0, address);
    host_call(HOST_EXECUTE, outcome);
    check_code = outcome == host.HOST_DONE ? host.result_code[0][0] : 10 + outcome;
    check_value_read = host.result_data[0][0];
  endtask

  task automatic serve_read(input string what, input logic [31:0] address, input logic [31:0] mask,
                            input logic [31:0] want);
    serve_single(1'b0, address, 32'h0);
    if (check_code != host.HOST_DONE)
      fail($sformatf("check %s: the read of %08h answered with result %0d", what, address, check_code));
    else
      check_value(what, check_value_read, mask, want);
  endtask

  task automatic serve_access(input string what, input bit write, input logic [31:0] address,
                              input logic [31:0] data, input bit refuse);
    serve_single(write, address, data);
    if (what == bad_check) refuse = !refuse;
    if (refuse && check_code != host.HOST_BUS_ERROR)
      fail($sformatf("check %s: the %s of %08h answered with result %0d, the interface note gives an error", what,
                     write ? "write" : "read", address, check_code));
    else if (!refuse && check_code != host.HOST_DONE)
      fail($sformatf("check %s: the %s of %08h answered with result %0d, the interface note gives no error",
                     what, write ? "write" : "read", address, check_code));
    else
      checks_passed++;
  endtask

  initial begin : check_server
    forever begin
      wait (check_kind != 0);
      case (check_kind)
        CHECK_SINGLE: serve_single(check_write, check_address, check_data);
        CHECK_READ:   serve_read(check_name, check_address, check_mask, check_want);
        CHECK_ACCESS: serve_access(check_name, check_write, check_address, check_data, check_refuse);
        default: begin
          serve_access({check_name, "_WRITE"}, 1'b1, check_address, check_data, 1'b0);
          serve_read(check_name, check_address, check_mask, check_data);
          serve_access({check_name, "_RESTORE"}, 1'b1, check_address, check_restore, 1'b0);
        end
      endcase
      check_kind = 0;
    end
  end

  task automatic check_call(input int kind);
    check_kind = kind;
    wait (check_kind == 0);
  endtask

  task automatic host_single(input bit write, input logic [31:0] address, input logic [31:0] data, output int code,
                             output logic [31:0] value);
    check_write = write;
    check_address = address;
    check_data = data;
    check_call(CHECK_SINGLE);
    code = check_code;
    value = check_value_read;
  endtask

  task automatic check_read(input string what, input logic [31:0] address, input logic [31:0] mask,
                            input logic [31:0] want, output logic [31:0] value);
    check_name = what;
    check_address = address;
    check_mask = mask;
    check_want = want;
    check_call(CHECK_READ);
    value = check_value_read;
  endtask

  // An access that must be carried out (refuse 0) or answered with an error (refuse 1)
  task automatic check_access(input string what, input bit write, input logic [31:0] address,
                              input logic [31:0] data, input bit refuse);
    check_name = what;
    check_write = write;
    check_address = address;
    check_data = data;
    check_refuse = refuse;
    check_call(CHECK_ACCESS);
  endtask

  // Writes a value, reads it back and writes the old value again
  task automatic check_write_read(input string what, input logic [31:0] address, input logic [31:0] mask,
                                  input logic [31:0] data, input logic [31:0] restore);
    check_name = what;
    check_address = address;
    check_mask = mask;
    check_data = data;
    check_restore = restore;
    check_call(CHECK_WRITE_READ);
  endtask

  // FLASH UPDATE
  // The flash model erases in 100 us and programs a page in 5 us, so an
  // erase is long enough to meet the refusals of a running command.
  task automatic flash_poll(input string what, output bit busy_seen, output logic [31:0] status);
    int code;
    busy_seen = 1'b0;
    status = '0;
    for (int attempt = 0; attempt < 500; attempt++) begin
      host_single(1'b0, FLASH_REGION + 2, 32'h0, code, status);
      if (code != host.HOST_DONE) begin
        fail($sformatf("check %s: FLASH_STATUS answered with result %0d", what, code));
        return;
      end
      if (!status[0]) return;
      busy_seen = 1'b1;
      #1000000;
    end
    fail($sformatf("check %s: FLASH_STATUS still busy after 500 polls", what));
  endtask

  task automatic flash_page_buffer(input logic [31:0] first, input logic [31:0] step);
    bit done;
    for (int half = 0; half < 2; half++) begin
      host.clear_operations(0);
      for (int word = 32 * half; word < 32 * half + 32; word++)
        host.add_write(0, FLASH_REGION + 32'h100 + 32'(word), first + step * 32'(word));
      host_execute(done);
      if (!done) fail("check PAGE_BUFFER_WRITE: the page buffer writes were not carried out");
    end
  endtask

  task automatic flash_check_buffer(input string what, input logic [31:0] first, input logic [31:0] step);
    bit done;
    int differing;
    differing = 0;
    for (int half = 0; half < 2; half++) begin
      host.clear_operations(0);
      for (int word = 32 * half; word < 32 * half + 32; word++)
        host.add_read(0, FLASH_REGION + 32'h100 + 32'(word));
      host_execute(done);
      if (!done) fail($sformatf("check %s: the page buffer reads were not carried out", what));
      for (int word = 0; word < 32; word++)
        if (host.result_data[0][word] != first + step * 32'(32 * half + word)) begin
          if (differing == 0)
            $display("CHECKS %s: page buffer word %0d is %08h, expected %08h", what, 32 * half + word,
                     host.result_data[0][word], first + step * 32'(32 * half + word));
          differing++;
        end
    end
    check_value(what, 32'(differing), '1, 32'd0);
  endtask

  task automatic flash_checks();
    logic [31:0] value;
    logic [31:0] status;
    bit          busy_seen;
    int          commands;
    int          erases;
    int          programs;

    check_read("FLASH_LAYOUT", FLASH_REGION + 5, '1, 32'h0000_4020, value);
    check_read("FLASH_STATUS_IDLE", FLASH_REGION + 2, 32'hFFFF_0003, 32'h0, value);

    // identification
    check_access("FLASH_COMMAND_ID", 1'b1, FLASH_REGION + 1, 32'd4, 1'b0);
    flash_poll("FLASH_ID_POLL", busy_seen, status);
    check_read("FLASH_ID", FLASH_REGION + 3, '1, {8'h00, FLASH_JEDEC_ID}, value);
    check_value("FLASH_COMMANDS_DONE", status, 32'hFFFF_0003, {16'd1, 16'd0});
    commands = 1;

    // page buffer
    flash_page_buffer(32'h1357_9BDF, 32'h0102_0304);
    flash_check_buffer("PAGE_BUFFER", 32'h1357_9BDF, 32'h0102_0304);

    // erase of a user sector, with the refusals of a running command
    check_write_read("FLASH_ADDRESS", FLASH_REGION + 0, 32'h00FF_FFFF, 32'h0021_8000, 32'h0021_8000);
    check_access("FLASH_COMMAND_ERASE", 1'b1, FLASH_REGION + 1, 32'd1, 1'b0);
    check_read("FLASH_STATUS_ERASING", FLASH_REGION + 2, 32'h3, 32'h1, value);
    check_access("FLASH_ADDRESS_WHILE_BUSY", 1'b1, FLASH_REGION + 0, 32'h0021_0000, 1'b1);
    check_access("FLASH_COMMAND_WHILE_BUSY", 1'b1, FLASH_REGION + 1, 32'd3, 1'b1);
    check_access("PAGE_BUFFER_READ_WHILE_BUSY", 1'b0, FLASH_REGION + 32'h100, 32'h0, 1'b1);
    check_access("PAGE_BUFFER_WRITE_WHILE_BUSY", 1'b1, FLASH_REGION + 32'h101, 32'h0, 1'b1);
    check_access("REBOOT_WHILE_BUSY", 1'b1, FLASH_REGION + 4, 32'h5245_424F, 1'b1);
    check_read("FLASH_ADDRESS_KEPT", FLASH_REGION + 0, 32'h00FF_FFFF, 32'h0021_8000, value);
    flash_poll("FLASH_ERASE_POLL", busy_seen, status);
    commands++;
    check_value("FLASH_ERASE_BUSY_SEEN", 32'(busy_seen), '1, 32'd1);
    check_value("FLASH_STATUS_AFTER_ERASE", status, 32'hFFFF_FF03, {16'(commands), 8'h00, 8'h00});
    check_value("FLASH_MODEL_ERASES", 32'(flash_model.erases), '1, 32'd1);

    // program one page from the buffer, then read it back over a cleared buffer
    check_access("FLASH_ADDRESS_PROGRAM", 1'b1, FLASH_REGION + 0, 32'h0021_0140, 1'b0);
    check_access("FLASH_COMMAND_PROGRAM", 1'b1, FLASH_REGION + 1, 32'd2, 1'b0);
    flash_poll("FLASH_PROGRAM_POLL", busy_seen, status);
    commands++;
    check_value("FLASH_STATUS_AFTER_PROGRAM", status, 32'hFFFF_FF03, {16'(commands), 8'h00, 8'h00});
    check_value("FLASH_MODEL_PROGRAMS", 32'(flash_model.programs), '1, 32'd1);
    flash_page_buffer(32'h0, 32'h0);
    check_access("FLASH_ADDRESS_READ", 1'b1, FLASH_REGION + 0, 32'h0021_01C4, 1'b0);
    check_access("FLASH_COMMAND_READ", 1'b1, FLASH_REGION + 1, 32'd3, 1'b0);
    flash_poll("FLASH_READ_POLL", busy_seen, status);
    commands++;
    flash_check_buffer("FLASH_PAGE_READ", 32'h1357_9BDF, 32'h0102_0304);

    // an erased page reads as ones
    check_access("FLASH_ADDRESS_ERASED", 1'b1, FLASH_REGION + 0, 32'h0021_FF00, 1'b0);
    check_access("FLASH_COMMAND_READ_ERASED", 1'b1, FLASH_REGION + 1, 32'd3, 1'b0);
    flash_poll("FLASH_READ_ERASED_POLL", busy_seen, status);
    commands++;
    flash_check_buffer("FLASH_ERASED_PAGE", 32'hFFFF_FFFF, 32'h0);

    // refused outside the user slot, and the refused bit
    erases = flash_model.erases;
    programs = flash_model.programs;
    check_access("FLASH_ADDRESS_GOLDEN", 1'b1, FLASH_REGION + 0, 32'h001F_FF00, 1'b0);
    check_access("FLASH_PROGRAM_GOLDEN", 1'b1, FLASH_REGION + 1, 32'd2, 1'b1);
    check_read("FLASH_REFUSED_PROGRAM", FLASH_REGION + 2, 32'hFFFF_0003, {16'(commands), 16'h2}, value);
    check_access("FLASH_ERASE_GOLDEN", 1'b1, FLASH_REGION + 1, 32'd1, 1'b1);
    check_access("FLASH_ADDRESS_ABOVE", 1'b1, FLASH_REGION + 0, 32'h0040_0000, 1'b0);
    check_access("FLASH_ERASE_ABOVE", 1'b1, FLASH_REGION + 1, 32'd1, 1'b1);
    check_access("FLASH_COMMAND_UNKNOWN", 1'b1, FLASH_REGION + 1, 32'd6, 1'b1);
    check_access("FLASH_COMMAND_WIDE", 1'b1, FLASH_REGION + 1, 32'h0000_0104, 1'b1);
    check_access("FLASH_COMMAND_ID_AFTER_REFUSAL", 1'b1, FLASH_REGION + 1, 32'd4, 1'b0);
    flash_poll("FLASH_ID_AFTER_REFUSAL_POLL", busy_seen, status);
    commands++;
    check_value("FLASH_REFUSED_KEPT", status, 32'hFFFF_0003, {16'(commands), 16'h2});
    check_value("FLASH_MODEL_UNTOUCHED", 32'(flash_model.erases - erases + flash_model.programs - programs), '1,
                32'd0);
    check_access("FLASH_ADDRESS_LAST_SECTOR", 1'b1, FLASH_REGION + 0, 32'h003F_FFFF, 1'b0);
    check_access("FLASH_ERASE_LAST_SECTOR", 1'b1, FLASH_REGION + 1, 32'd1, 1'b0);
    flash_poll("FLASH_ERASE_LAST_POLL", busy_seen, status);
    commands++;
    check_value("FLASH_REFUSED_CLEARED", status, 32'hFFFF_0003, {16'(commands), 16'h0});
    check_value("FLASH_GOLDEN_UNTOUCHED", 32'(flash_model.golden_hits), '1, 32'd0);

    // register modes
    check_access("FLASH_STATUS_WRITE", 1'b1, FLASH_REGION + 2, 32'h0, 1'b1);
    check_access("FLASH_ID_WRITE", 1'b1, FLASH_REGION + 3, 32'h0, 1'b1);
    check_access("FLASH_LAYOUT_WRITE", 1'b1, FLASH_REGION + 5, 32'h0, 1'b1);
    check_access("FLASH_COMMAND_READ_BACK", 1'b0, FLASH_REGION + 1, 32'h0, 1'b1);
    check_access("REBOOT_READ_BACK", 1'b0, FLASH_REGION + 4, 32'h0, 1'b1);
    check_access("FLASH_UNKNOWN_OFFSET", 1'b0, FLASH_REGION + 6, 32'h0, 1'b1);

    // reboot: a wrong key is refused, the right one pulls reboot_n for 1 us
    check_access("REBOOT_WRONG_KEY", 1'b1, FLASH_REGION + 4, 32'h5245_424E, 1'b1);
    check_value("REBOOT_RELEASED", 32'(reboot_pulses), '1, 32'd0);
    check_access("REBOOT", 1'b1, FLASH_REGION + 4, 32'h5245_424F, 1'b0);
    #5000000;
    check_value("REBOOT_PULSES", 32'(reboot_pulses), '1, 32'd1);
    check_value("REBOOT_WIDTH_NS", 32'(int'(reboot_width / 1000.0)), 32'hFFFF_FFF0, 32'd1000);
    check_value("REBOOT_LEVEL", 32'(reboot_n), '1, 32'd1);
  endtask

  int  reboot_pulses = 0;
  real reboot_width = 0.0;

  initial begin : reboot_watch
    real fell;
    forever begin
      @(negedge reboot_n);
      fell = $realtime;
      @(posedge reboot_n);
      reboot_pulses++;
      reboot_width = $realtime - fell;
      $display("CHECKS reboot_n low for %0.1f ns", reboot_width / 1000.0);
    end
  end

  // SENSOR BUS AND PHY
  // The sensor model holds 7 r + 3 in register r and stretches SCL for 3 us
  // after every acknowledge. The PHY model holds 0x1000 + r, with the
  // identifier 0x0022 0x1622 in registers 2 and 3.
  task automatic i2c_run(input string what, input logic [31:0] command, input bit no_ack, input bit read_back,
                         input logic [31:0] data);
    int          code;
    logic [31:0] status;
    bit          busy_seen;
    check_access({what, "_COMMAND"}, 1'b1, SENSOR_REGION + 32'h20, command, 1'b0);
    busy_seen = 1'b0;
    for (int attempt = 0; attempt < 200; attempt++) begin
      host_single(1'b0, SENSOR_REGION + 32'h22, 32'h0, code, status);
      if (code != host.HOST_DONE || !status[0]) break;
      if (!busy_seen) begin
        check_access({what, "_COMMAND_WHILE_BUSY"}, 1'b1, SENSOR_REGION + 32'h20, command, 1'b1);
        check_access({what, "_DATA_WHILE_BUSY"}, 1'b1, SENSOR_REGION + 32'h21, 32'h0000_FFFF, 1'b1);
      end
      busy_seen = 1'b1;
      #20000000;
    end
    check_value({what, "_BUSY_SEEN"}, 32'(busy_seen), '1, 32'd1);
    check_value({what, "_STATUS"}, status, 32'h3, {30'd0, no_ack, 1'b0});
    if (read_back) check_read({what, "_DATA"}, SENSOR_REGION + 32'h21, '1, data, status);
  endtask

  function automatic logic [31:0] i2c_command(input logic [6:0] device, input bit read, input bit two,
                                              input logic [7:0] register);
    return {8'h00, register, 6'd0, two, read, 1'b0, device};
  endfunction

  task automatic mdio_run(input string what, input logic [31:0] command, input logic [15:0] want);
    int          code;
    logic [31:0] status;
    bit          busy_seen;
    check_access({what, "_COMMAND"}, 1'b1, SENSOR_REGION + 32'h24, command, 1'b0);
    busy_seen = 1'b0;
    for (int attempt = 0; attempt < 100; attempt++) begin
      host_single(1'b0, SENSOR_REGION + 32'h25, 32'h0, code, status);
      if (code != host.HOST_DONE || !status[0]) break;
      if (!busy_seen)
        check_access({what, "_COMMAND_WHILE_BUSY"}, 1'b1, SENSOR_REGION + 32'h24, command, 1'b1);
      busy_seen = 1'b1;
      #2000000;
    end
    check_value({what, "_BUSY_SEEN"}, 32'(busy_seen), '1, 32'd1);
    if (!command[10]) want = status[31:16];
    check_value(what, status, 32'hFFFF_0001, {want, 16'h0000});
  endtask

  function automatic logic [31:0] mdio_command(input logic [4:0] address, input logic [4:0] register,
                                               input bit read, input logic [15:0] data);
    return {data, 5'd0, read, register, address};
  endfunction

  task automatic sensor_checks();
    logic [31:0] value;

    // I2C reads and writes of one and two bytes
    i2c_run("I2C_READ_ONE", i2c_command(SENSOR_DEVICE, 1'b1, 1'b0, 8'h10), 1'b0, 1'b1, 32'h0000_0073);
    i2c_run("I2C_READ_TWO", i2c_command(SENSOR_DEVICE, 1'b1, 1'b1, 8'h20), 1'b0, 1'b1, 32'h0000_E3EA);
    check_access("I2C_DATA_WRITE_ONE", 1'b1, SENSOR_REGION + 32'h21, 32'h0000_005A, 1'b0);
    i2c_run("I2C_WRITE_ONE", i2c_command(SENSOR_DEVICE, 1'b0, 1'b0, 8'h30), 1'b0, 1'b0, 32'h0);
    check_value("I2C_SENSOR_BYTE", 32'(sensor_model.registers[8'h30]), '1, 32'h5A);
    check_access("I2C_DATA_WRITE_TWO", 1'b1, SENSOR_REGION + 32'h21, 32'h0000_1234, 1'b0);
    i2c_run("I2C_WRITE_TWO", i2c_command(SENSOR_DEVICE, 1'b0, 1'b1, 8'h40), 1'b0, 1'b0, 32'h0);
    i2c_run("I2C_READ_BACK", i2c_command(SENSOR_DEVICE, 1'b1, 1'b1, 8'h40), 1'b0, 1'b1, 32'h0000_1234);

    // a device that does not answer
    i2c_run("I2C_NO_DEVICE", i2c_command(7'h50, 1'b1, 1'b0, 8'h00), 1'b1, 1'b0, 32'h0);
    check_access("I2C_COMMAND_READ", 1'b0, SENSOR_REGION + 32'h20, 32'h0, 1'b1);
    check_access("I2C_STATUS_WRITE", 1'b1, SENSOR_REGION + 32'h22, 32'h0, 1'b1);

    // MDIO reads and a write read back
    mdio_run("MDIO_PHY_STATUS", mdio_command(PHY_ADDRESS, 5'd1, 1'b1, 16'h0), 16'h1001);
    mdio_run("MDIO_PHY_ID", mdio_command(PHY_ADDRESS, 5'd2, 1'b1, 16'h0), 16'h0022);
    mdio_run("MDIO_WRITE", mdio_command(PHY_ADDRESS, 5'd16, 1'b0, 16'hBEEF), 16'h0);
    check_value("MDIO_PHY_REGISTER", 32'(phy_model.registers[16]), '1, 32'h0000_BEEF);
    mdio_run("MDIO_READ_BACK", mdio_command(PHY_ADDRESS, 5'd16, 1'b1, 16'h0), 16'hBEEF);
    mdio_run("MDIO_NO_PHY", mdio_command(5'd5, 5'd1, 1'b1, 16'h0), 16'hFFFF);
    check_access("MDIO_COMMAND_READ", 1'b0, SENSOR_REGION + 32'h24, 32'h0, 1'b1);
    check_access("MDIO_STATUS_WRITE", 1'b1, SENSOR_REGION + 32'h25, 32'h0, 1'b1);

    // monitor registers
    check_read("LOCK_STATUS", SENSOR_REGION + 3, 32'hF, 32'hF, value);
    check_read("SUPERVISOR_STATE", SENSOR_REGION + 0, 32'h0000_0057, 32'h0000_0040, value);
    for (int offset = 4; offset < 7; offset++) begin
      check_access($sformatf("LOCK_LOSSES_CLEAR_%0d", offset), 1'b1, SENSOR_REGION + 32'(offset), 32'h0, 1'b0);
      check_read($sformatf("LOCK_LOSSES_%0d", offset), SENSOR_REGION + 32'(offset), '1, 32'h0, value);
    end
    check_read("SOFT_ERRORS", SENSOR_REGION + 7, '1, 32'h0, value);
    check_access("SUPERVISOR_STATUS_WRITE", 1'b1, SENSOR_REGION + 0, 32'h0, 1'b1);
    check_access("SENSOR_UNKNOWN_OFFSET", 1'b0, SENSOR_REGION + 32'h30, 32'h0, 1'b1);
  endtask

  // BOARD, PROCESSING AND READOUT REGISTERS
  // Run while the lanes still send warm-up frames with zero towers, so that
  // the changed settings meet no event.
  task automatic register_checks();
    logic [31:0] value;
    logic [31:0] switches;
    bit          ok;
    logic [8*1600-1:0] payload;

    // board region
    check_read("BOARD_ID", 32'h0, '1, 32'h4547_5452, value);
    check_access("FIRMWARE_VERSION", 1'b0, 32'h1, 32'h0, 1'b0);
    check_read("SCRATCH_RESET", 32'h3, '1, 32'h0, value);
    check_write_read("SCRATCH", 32'h3, '1, 32'hA5C3_0F96, 32'h0);
    check_read("SLOT_ID", 32'h4, '1, 32'h7, value);
    check_read("BOARD_STATUS", 32'h5, 32'h1F, 32'h17, value);
    check_read("RESET_REQUEST", 32'h6, '1, 32'h0, value);
    check_access("RESET_REQUEST_NONE", 1'b1, 32'h6, 32'h0, 1'b0);
    check_read("CLOCK_CONTROL", 32'h8, '1, 32'h1, value);
    check_read("SUPERVISOR_SWITCHES", SENSOR_REGION + 0, 32'h0, 32'h0, switches);
    check_read("CLOCK_STATUS", 32'h9, 32'h0000_FF01, {16'd0, switches[31:24], 8'd0}, value);
    check_read("MAC_ADDRESS_HIGH", 32'hA, '1, 32'h0000_0200, value);
    check_read("MAC_ADDRESS_LOW", 32'hB, '1, 32'h0045_5007, value);
    check_read("IP_ADDRESS", 32'hC, '1, BOARD_IP, value);
    check_access("MAC_ADDRESS_HIGH_WRITE", 1'b1, 32'hA, 32'h0000_0200, 1'b0);
    check_access("MAC_ADDRESS_LOW_WRITE", 1'b1, 32'hB, 32'h0045_5007, 1'b0);
    check_access("IP_ADDRESS_WRITE", 1'b1, 32'hC, BOARD_IP, 1'b0);
    check_read("CONTROL_DROPPED", 32'hD, '1, 32'h0, value);
    check_read("CONTROL_SHORT", 32'hE, '1, 32'h0, value);
    check_access("BOARD_ID_WRITE", 1'b1, 32'h0, 32'h0, 1'b1);
    check_access("FIRMWARE_VERSION_WRITE", 1'b1, 32'h1, 32'h0, 1'b1);
    check_access("SLOT_ID_WRITE", 1'b1, 32'h4, 32'h0, 1'b1);
    check_access("BOARD_STATUS_WRITE", 1'b1, 32'h5, 32'h0, 1'b1);
    check_access("CLOCK_STATUS_WRITE", 1'b1, 32'h9, 32'h0, 1'b1);
    check_access("CONTROL_DROPPED_WRITE", 1'b1, 32'hD, 32'h0, 1'b1);
    check_access("CONTROL_SHORT_WRITE", 1'b1, 32'hE, 32'h0, 1'b1);
    check_access("BOARD_UNKNOWN_READ", 1'b0, 32'h2, 32'h0, 1'b1);
    check_access("BOARD_UNKNOWN_WRITE", 1'b1, 32'h7, 32'h0, 1'b1);
    check_access("BOARD_UNKNOWN_HIGH", 1'b0, 32'hF, 32'h0, 1'b1);
    check_read("BOARD_ID_KEPT", 32'h0, '1, 32'h4547_5452, value);

    // MAC counters and an echo request
    check_read("MAC_STATUS", 32'h108, 32'h1, 32'h1, value);
    check_access("DROP_FCS_CLEAR", 1'b1, 32'h101, 32'h0, 1'b0);
    check_read("DROP_FCS", 32'h101, '1, 32'h0, value);
    payload = '0;
    payload[511:0] = {8{64'h0123_4567_89AB_CDEF}};
    host.icmp_echo(BOARD_IP, payload, 64, ok);
    check_value("ICMP_ECHO", 32'(ok), '1, 32'h1);

    // processing region
    check_read("LATENCY", PROC_BASE + 0, '1, 32'(latency_setting), value);
    check_read("SEED_THRESHOLD", PROC_BASE + 1, '1, config_value[1], value);
    check_read("PU_TOWER_CAP", PROC_BASE + 2, '1, config_value[2], value);
    check_read("ISO_FRACTION", PROC_BASE + 3, '1, {16'd0, 8'(config_value[4]), 8'(config_value[3])}, value);
    check_read("BC0_BX", PROC_BASE + 4, '1, 32'(bc0_bx_setting), value);
    check_read("PROC_STATUS", PROC_BASE + 5, 32'hF000_FFFF, 32'h1, value);
    check_value("PROC_STATUS_COUNTER", 32'(value[27:16] < 12'd3564), '1, 32'd1);
    check_read("BC0_ERRORS", PROC_BASE + 6, '1, 32'h0, value);
    check_read("LATE_ERRORS", PROC_BASE + 7, '1, 32'h0, value);
    // LATENCY reaches the release logic only through a processing reset, so
    // a change in running traffic must leave the events where they are.
    if (latency_change)
      check_write_read("LATENCY_SET", PROC_BASE + 0, '1, 32'h0000_0ABC, 32'(latency_setting));
    else
      check_write_read("LATENCY_SET", PROC_BASE + 0, '1, 32'(latency_setting), 32'(latency_setting));
    check_write_read("SEED_THRESHOLD_SET", PROC_BASE + 1, '1, 32'h0000_0123, config_value[1]);
    check_write_read("PU_TOWER_CAP_SET", PROC_BASE + 2, '1, 32'h0000_0456, config_value[2]);
    check_write_read("ISO_FRACTION_SET", PROC_BASE + 3, '1, 32'h0000_7F21,
                     {16'd0, 8'(config_value[4]), 8'(config_value[3])});
    check_access("BC0_BX_SAME", 1'b1, PROC_BASE + 4, 32'(bc0_bx_setting), 1'b0);
    check_access("BC0_ERRORS_CLEAR", 1'b1, PROC_BASE + 6, 32'h0, 1'b0);
    check_access("LATE_ERRORS_CLEAR", 1'b1, PROC_BASE + 7, 32'h0, 1'b0);
    check_access("PROC_STATUS_WRITE", 1'b1, PROC_BASE + 5, 32'h0, 1'b1);
    check_access("PROC_UNKNOWN_READ", 1'b0, PROC_BASE + 8, 32'h0, 1'b1);
    check_access("PROC_UNKNOWN_WRITE", 1'b1, PROC_BASE + 32'hFF, 32'h0, 1'b1);
    check_read("GAIN_0", GAIN_BASE + 0, '1, 32'(gain[0]), value);
    check_read("GAIN_400", GAIN_BASE + 400, '1, 32'(gain[400]), value);
    check_write_read("GAIN_767", GAIN_BASE + 767, '1, 32'h0000_01A5, 32'(gain[767]));
    check_access("GAIN_ABOVE_TABLE_READ", 1'b0, GAIN_BASE + 768, 32'h0, 1'b1);
    check_access("GAIN_ABOVE_TABLE_WRITE", 1'b1, GAIN_BASE + 1023, 32'h100, 1'b1);

    // readout region, processing side
    check_read("RO_ENABLE", READOUT_PROC + 0, '1, 32'h0, value);
    check_write_read("RO_ENABLE_SET", READOUT_PROC + 0, '1, 32'h1, 32'h0);
    check_read("L1A_LATENCY", READOUT_PROC + 1, '1, 32'd160, value);
    check_write_read("L1A_LATENCY_SET", READOUT_PROC + 1, '1, 32'd517, 32'd160);
    for (int offset = 2; offset < 6; offset++)
      check_read($sformatf("RO_COUNTER_%0d", offset), READOUT_PROC + 32'(offset), '1, 32'h0, value);

    // The processing reset of the configuration holds BUSY for a few crossings.
    check_read("RO_BUSY_TIME", READOUT_PROC + 6, 32'h0, 32'h0, value);
    $display("CHECKS RO_BUSY_TIME %0d crossings after the configuration", value);
    for (int offset = 3; offset < 7; offset++)
      check_access($sformatf("RO_COUNTER_CLEAR_%0d", offset), 1'b1, READOUT_PROC + 32'(offset), 32'h0, 1'b0);
    check_read("RO_BUSY_TIME_CLEARED", READOUT_PROC + 6, '1, 32'h0, value);
    check_read("RO_STATUS", READOUT_PROC + 7, '1, 32'h20, value);
    check_access("RO_ACCEPTED_WRITE", 1'b1, READOUT_PROC + 2, 32'h0, 1'b1);
    check_access("RO_STATUS_WRITE", 1'b1, READOUT_PROC + 7, 32'h0, 1'b1);
    check_access("READOUT_PROC_UNKNOWN", 1'b0, READOUT_PROC + 8, 32'h0, 1'b1);

    // readout region, bus side
    check_read("RO_SEND_ENABLE", READOUT_BUS + 0, '1, 32'h0, value);
    check_read("RO_DEST_MAC_HIGH", READOUT_BUS + 1, '1, 32'h0, value);
    check_read("RO_DEST_MAC_LOW", READOUT_BUS + 2, '1, 32'h0, value);
    check_read("RO_DEST_IP", READOUT_BUS + 3, '1, 32'h0, value);
    check_read("RO_PORTS", READOUT_BUS + 4, '1, {16'd50001, 16'd50001}, value);
    check_read("RO_SENT", READOUT_BUS + 5, '1, 32'h0, value);
    check_read("RO_SEND_STATUS", READOUT_BUS + 6, 32'h3F0, 32'h200, value);
    check_write_read("RO_SEND_ENABLE_SET", READOUT_BUS + 0, '1, 32'h1, 32'h0);
    check_write_read("RO_DEST_MAC_HIGH_SET", READOUT_BUS + 1, '1, 32'h0000_0A0B, 32'h0);
    check_write_read("RO_DEST_MAC_LOW_SET", READOUT_BUS + 2, '1, 32'h0C0D_0E0F, 32'h0);
    check_write_read("RO_DEST_IP_SET", READOUT_BUS + 3, '1, 32'hC0A8_0A63, 32'h0);
    check_write_read("RO_PORTS_SET", READOUT_BUS + 4, '1, 32'hC000_C001, {16'd50001, 16'd50001});
    check_access("RO_SENT_CLEAR", 1'b1, READOUT_BUS + 5, 32'h0, 1'b0);
    check_access("RO_SEND_STATUS_WRITE", 1'b1, READOUT_BUS + 6, 32'h0, 1'b1);
    check_access("READOUT_BUS_UNKNOWN", 1'b0, READOUT_BUS + 7, 32'h0, 1'b1);
    check_access("RO_RECORD_EMPTY", 1'b0, READOUT_BUS + 32'h1000, 32'h0, 1'b1);
    check_access("RO_RECORD_WRITE", 1'b1, READOUT_BUS + 32'h1000, 32'h0, 1'b1);
  endtask

  // SPY AND PLAYBACK
  // Lanes 0 and 31 record the warm-up frames free-running and play them back
  // in a loop, which leaves the zero towers as they are. Then every lane
  // records events 2 to 4 from their crossing number.
  task automatic spy_compare(input string what, input int lane, input int first_event, input int count);
    bit          done;
    int          differing;
    logic [17:0] want;
    logic [17:0] word;
    int          crossing;
    differing = 0;
    for (int event_slot = 0; event_slot < count; event_slot++) begin
      host.clear_operations(0);
      for (int ring = 0; ring < 24; ring++)
        host.add_read(0, SPY_BASE + 32'(1024 * lane + 24 * event_slot + ring));
      host_execute(done);
      if (!done) fail($sformatf("check %s: the buffer reads of lane %0d were not carried out", what, lane));
      crossing = event_crossing[first_event + event_slot];
      for (int ring = 0; ring < 24; ring++) begin
        want = {6'd0, event_tower[(first_event + event_slot) * 768 + 32 * ring + lane]};
        case (ring)
          0: want[17:12] = 6'(crossing >> 6);
          1: want[17:12] = 6'(crossing);
          2: want[17:12] = {3'd0, 1'b1, 1'(expected(first_event + event_slot, 14) >> lane), 1'b1};
          default: ;
        endcase
        if (what == bad_check && event_slot == 0 && ring == 0) want ^= 18'h1;
        word = host.result_data[0][ring][17:0];
        if (word != want || host.result_data[0][ring][31:18] != 0) begin
          if (differing < 5)
            $display("CHECKS %s: lane %0d word %0d is %05h, the record format gives %05h", what, lane,
                     24 * event_slot + ring, host.result_data[0][ring], want);
          differing++;
        end
      end
    end
    if (differing != 0) fail($sformatf("check %s: %0d buffer words of lane %0d differ", what, differing, lane));
    else checks_passed++;
  endtask

  task automatic spy_checks();
    logic [31:0] value;
    logic [31:0] status;
    int          slot;
    int          newest;
    int          oldest;
    bit          done;

    check_read("SPY_RECORDING_IDLE", SPY_RECORDING, '1, 32'h0, value);
    check_read("SPY_PLAYING_IDLE", SPY_PLAYING, '1, 32'h0, value);
    check_read("SPY_LANES", SPY_LANES, '1, 32'hFFFF_FFFF, value);
    check_read("SPY_EVENTS", SPY_EVENTS, '1, 32'd42, value);
    check_read("SPY_START_BX", SPY_START_BX, '1, 32'd0, value);
    check_write_read("SPY_LANES_SET", SPY_LANES, '1, 32'h8000_0001, 32'h8000_0001);

    // free-running record over more than 42 frames
    check_access("SPY_RECORD_FREE", 1'b1, SPY_COMMAND, 32'd1, 1'b0);
    check_read("SPY_RECORDING_FREE", SPY_RECORDING, '1, 32'h8000_0001, value);
    host_release();
    #(CROSSING * 26.0 * 46.0);
    host_claim();
    check_read("SPY_LANE_STATUS_WRAPPED", SPY_STATUS + 0, 32'h700, 32'h300, value);
    check_read("SPY_LANE_STATUS_IDLE", SPY_STATUS + 1, 32'h7FF, 32'h0, value);
    check_access("SPY_READ_WHILE_RECORDING", 1'b0, SPY_BASE + 0, 32'h0, 1'b1);
    check_access("SPY_WRITE_WHILE_RECORDING", 1'b1, SPY_BASE + 32'(1024 * 31), 32'h0, 1'b1);
    check_access("SPY_EVENTS_WHILE_BUSY", 1'b1, SPY_EVENTS, 32'd10, 1'b1);
    check_access("SPY_LANES_WHILE_BUSY", 1'b1, SPY_LANES, 32'h1, 1'b1);
    check_access("SPY_START_WHILE_BUSY", 1'b1, SPY_COMMAND, 32'd1, 1'b1);
    check_access("SPY_READ_IDLE_LANE", 1'b0, SPY_BASE + 32'(1024 * 1), 32'h0, 1'b0);
    check_access("SPY_STOP", 1'b1, SPY_COMMAND, 32'd5, 1'b0);
    host_release();
    #(CROSSING * 26.0 * 2.0);
    host_claim();
    check_read("SPY_RECORDING_STOPPED", SPY_RECORDING, '1, 32'h0, value);
    for (int lane = 0; lane < 32; lane += 31) begin
      check_read($sformatf("SPY_LANE_STATUS_%0d_STOPPED", lane), SPY_STATUS + 32'(lane), 32'h700, 32'h100, status);
      slot = int'(status[5:0]);
      check_value($sformatf("SPY_SLOT_%0d", lane), 32'(slot < 42), '1, 32'd1);
      host.clear_operations(0);
      for (int ring = 0; ring < 24; ring++) host.add_read(0, SPY_BASE + 32'(1024 * lane + 24 * slot + ring));
      for (int ring = 0; ring < 3; ring++)
        host.add_read(0, SPY_BASE + 32'(1024 * lane + 24 * ((slot + 1) % 42) + ring));
      host_execute(done);
      if (!done) fail("check SPY_WARMUP_RECORD: the buffer reads were not carried out");
      newest = int'({host.result_data[0][0][17:12], host.result_data[0][1][17:12]});
      oldest = int'({host.result_data[0][24][17:12], host.result_data[0][25][17:12]});
      check_value($sformatf("SPY_WARMUP_WORD2_%0d", lane), host.result_data[0][2], '1, 32'h0_5000);
      for (int ring = 3; ring < 24; ring++)
        check_value($sformatf("SPY_WARMUP_RING_%0d_%0d", lane, ring), host.result_data[0][ring], '1, 32'h0);
      check_value($sformatf("SPY_WARMUP_SPAN_%0d", lane), 32'((newest - oldest + ORBIT) % ORBIT), '1,
                  32'((41 * 26) % ORBIT));
    end

    // playback of the recorded warm-up frames in a loop
    check_access("SPY_PLAY_LOOP", 1'b1, SPY_COMMAND, 32'd4, 1'b0);
    check_read("SPY_PLAYING_LOOP", SPY_PLAYING, '1, 32'h8000_0001, value);
    host_release();
    #(CROSSING * 26.0 * 3.0);
    host_claim();
    check_read("SPY_LANE_STATUS_PLAYING", SPY_STATUS + 31, 32'h600, 32'h400, value);
    check_read("SPY_READ_WHILE_PLAYING", SPY_BASE + 32'(1024 * 31 + 5), '1, 32'h0, value);
    check_access("SPY_WRITE_WHILE_PLAYING", 1'b1, SPY_BASE + 32'(1024 * 31 + 5), 32'h0, 1'b1);
    check_access("SPY_PLAY_STOP", 1'b1, SPY_COMMAND, 32'd5, 1'b0);
    host_release();
    #(CROSSING * 26.0 * 2.0);
    host_claim();
    check_read("SPY_PLAYING_STOPPED", SPY_PLAYING, '1, 32'h0, value);

    // counted record from the crossing number of event 2
    check_access("SPY_COMMAND_WIDE", 1'b1, SPY_COMMAND, 32'h0000_0105, 1'b1);
    check_access("SPY_EVENTS_ABOVE", 1'b1, SPY_EVENTS, 32'd43, 1'b1);
    check_access("SPY_START_BX_ABOVE", 1'b1, SPY_START_BX, 32'd3564, 1'b1);
    check_write_read("SPY_LANES_ALL", SPY_LANES, '1, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    check_write_read("SPY_EVENTS_SET", SPY_EVENTS, '1, 32'd3, 32'd3);
    check_write_read("SPY_START_BX_SET", SPY_START_BX, '1, 32'(event_crossing[2]), 32'(event_crossing[2]));

    // Frame numbers wrap at the orbit, so the warm-up frame 137 frames
    // before event 2 also falls into its window. The record is armed after it.
    host_release();
    wait_until(crossing_time(first_event_crossing + 26 * (2 - 100)));
    host_claim();
    check_access("SPY_RECORD_FROM_BX", 1'b1, SPY_COMMAND, 32'd2, 1'b0);
    check_read("SPY_RECORDING_ARMED", SPY_RECORDING, '1, 32'hFFFF_FFFF, value);
    if ($realtime > crossing_time(first_event_crossing + 26))
      fail("check SPY_ARMED_IN_TIME: the record was armed after event 1 had started");
    host_release();
    wait_until(crossing_time(first_event_crossing + 26 * 6));
    host_claim();
    check_read("SPY_RECORDING_DONE", SPY_RECORDING, '1, 32'h0, value);
    check_read("SPY_LANE_STATUS_COUNTED", SPY_STATUS + 7, 32'h73F, 32'h2, value);
    for (int lane = 0; lane < 32; lane += 5)
      spy_compare("SPY_RECORD_WORDS", lane, 2, 3);
    spy_compare("SPY_RECORD_WORDS", 31, 2, 3);
  endtask

  // HELD RECORDS
  // With +hold_records the readout is set up with RO_SEND_ENABLE clear. Once
  // the L1As are over, the host reads the oldest record through RO_RECORD
  // and then lets the records go, and the first one sent must equal the
  // words read.
  logic [31:0] held_record [308];
  int          held_records_read = 0;

  task automatic held_record_checks();
    logic [31:0] value;
    logic [31:0] status;
    bit          done;
    int          waiting;
    int          oldest;
    wait_until(crossing_time(first_event_crossing + 26 * events + l1a_latency) + 20.0 * CROSSING);
    host_claim();
    check_read("RO_SEND_STATUS_HELD", READOUT_BUS + 6, 32'h300, 32'h200, status);
    waiting = int'(status[7:4]);
    oldest = int'(status[2:0]);
    check_value("RO_RECORDS_WAITING", 32'(waiting), '1, 32'(l1a_sent.size() > 8 ? 8 : l1a_sent.size()));
    check_read("RO_STATUS_HELD", READOUT_PROC + 7, 32'h1F, {27'd0, waiting >= 6, 4'(waiting)}, value);
    check_value("BUSY_PIN", 32'(busy), '1, 32'(waiting >= 6));
    for (int first = 0; first < 308; first += 62) begin
      host.clear_operations(0);
      for (int word = first; word < first + 62 && word < 308; word++)
        host.add_read(0, READOUT_BUS + 32'h1000 + 32'(32'h200 * oldest + word));
      host_execute(done);
      if (!done) fail("check RO_RECORD_READ: the record reads were not carried out");
      for (int word = first; word < first + 62 && word < 308; word++)
        held_record[word] = host.result_data[0][word - first];
    end
    check_access("RO_RECORD_PAST_END", 1'b0, READOUT_BUS + 32'h1000 + 32'(32'h200 * oldest + 308), 32'h0, 1'b1);
    check_access("RO_RECORD_FREE_SLOT", 1'b0, READOUT_BUS + 32'h1000 + 32'(32'h200 * ((oldest + 7) % 8)), 32'h0,
                 1'b1);
    held_records_read = 1;
    check_access("RO_SEND_ENABLE_RELEASE", 1'b1, READOUT_BUS + 0, 32'h1, 1'b0);
    host_release();
  endtask

  function automatic void check_held_record(input logic [32*308-1:0] record);
    int differing;
    if (held_records_read != 1) return;
    held_records_read = 2;
    differing = 0;
    for (int word = 0; word < 308; word++)
      if (record[32 * word +: 32] != (held_record[word] ^ (bad_check == "RO_RECORD_WORDS" && word == 7 ? 32'h1 : 32'h0)))
        differing++;
    if (differing != 0)
      fail($sformatf("check RO_RECORD_WORDS: %0d words read through RO_RECORD differ from the record sent", differing));
    else
      checks_passed++;
  endfunction

  initial begin : register_checks_run
    wait (config_done >= 0.0);
    if (!checks_done) begin
      if (counter_offset < 0.0) wait (counter_offset >= 0.0);
      host_claim();
      if (register_test) register_checks();
      if (flash_test) flash_checks();
      if (sensor_test) sensor_checks();
      if (spy_test) spy_checks();
      host_release();
      if (hold_records) held_record_checks();
      if (hold_records && held_records_read == 0) fail("check RO_RECORD_READ: no record was read");
      $display("CHECKS %0.3f us: %0d register checks passed, first event at %0.3f us", $realtime / 1.0e6,
               checks_passed, crossing_time(first_event_crossing) / 1.0e6);
      checks_done = 1'b1;
    end
  end

  // MISSING LANES
  // A locked receiver keeps its frame position, and losing lock takes three
  // bad frames, so a single event cannot lose a lane at the pins. A lane to
  // be presented as missing therefore shows at the deskew input what a
  // receiver that loses lock at the end of the frame before delivers: the
  // crossing of ring 0 carries that frame's verdict with bit 16 set and no
  // word (type 0), and rings 1 to 23 come with bit 16 low.
  logic [LANES-1:0] lane_held_unlocked = '0;
  logic [LANES-1:0] lane_word_dropped = '0;

`ifdef NETLIST
  // NETLIST: MISSING LANES
  // The netlist has no nets for the lock and type bits of the deskew input,
  // which synthesis folds into the deskew logic, so the same words are made
  // one step earlier in the lane's hold registers. Each register is written
  // every second crossing and read 12.5 to 37.4 ns after its write, so a force
  // set or released at the side-clock edge after a write takes that word
  // only. The register that takes ring 0 has its type cleared, and both
  // registers have the lock bit cleared for rings 1 to 23.
  // tools/netlist_probes.py writes the forces on the driving nets.
  logic [1:0][LANES-1:0] hold_lock_forced = '0;  // register A, B
  logic [1:0][LANES-1:0] hold_type_forced = '0;

  `include "netlist_probes.svh"

  function automatic logic [1:0] hold_type(int lane, int register);
    if (lane < 16)
      return register == 0 ? dut.hold_a_l[18 * lane + 12 +: 2] : dut.hold_b_l[18 * lane + 12 +: 2];
    return register == 0 ? dut.hold_a_r[18 * (lane - 16) + 12 +: 2] : dut.hold_b_r[18 * (lane - 16) + 12 +: 2];
  endfunction

  task automatic side_edge(int lane);
    if (lane < 16) @(negedge dut.sclk_l);
    else           @(negedge dut.sclk_r);
  endtask

  task automatic present_missing(input real word0_end, input int lane, input string what);
    int ring0_register;
    int register;
    ring0_register = -1;
    wait_until(word0_end);
    for (int cycle = 0; cycle < 24 && ring0_register < 0; cycle++) begin
      side_edge(lane);
      if (hold_type(lane, 0) == 2'd2) ring0_register = 0;
      else if (hold_type(lane, 1) == 2'd2) ring0_register = 1;
    end
    if (ring0_register < 0) begin
      fail($sformatf("%s: ring 0 of lane %0d did not reach its hold registers, the lane cannot be presented as missing",
                     what, lane));
      return;
    end
    lane_presented[lane] = 1'b1;
    hold_type_forced[ring0_register][lane] = 1'b1;
    for (int word = 1; word < 26; word++) begin
      repeat (3) side_edge(lane);
      register = (ring0_register + word) % 2;
      // Word 2 shows the type forced on ring 0 until its register is
      // written again, and the CRC slot of word 25 carries no word.
      if (word == 2) hold_type_forced[register][lane] = 1'b0;
      #1;
      if (word != 2 && word != 25 && hold_type(lane, register) != (word < 24 ? 2'd1 : 2'd3))
        fail($sformatf("%s: word %0d of lane %0d is not in hold register %s one crossing after the word before",
                       what, word, lane, register == 0 ? "A" : "B"));
      hold_lock_forced[register][lane] = word < 24;
    end
    lane_presented[lane] = 1'b0;
  endtask
`else
  for (genvar lane = 0; lane < LANES; lane++) begin : g_missing
    if (lane < 16) begin : g_left
      always @(lane_held_unlocked[lane])
        if (lane_held_unlocked[lane]) force dut.u_proc_core.lane_word_l[lane][16] = 1'b0;
        else release dut.u_proc_core.lane_word_l[lane][16];
      always @(lane_word_dropped[lane])
        if (lane_word_dropped[lane]) force dut.u_proc_core.lane_word_l[lane][13:12] = 2'd0;
        else release dut.u_proc_core.lane_word_l[lane][13:12];
    end else begin : g_right
      always @(lane_held_unlocked[lane])
        if (lane_held_unlocked[lane]) force dut.u_proc_core.lane_word_r[lane - 16][16] = 1'b0;
        else release dut.u_proc_core.lane_word_r[lane - 16][16];
      always @(lane_word_dropped[lane])
        if (lane_word_dropped[lane]) force dut.u_proc_core.lane_word_r[lane - 16][13:12] = 2'd0;
        else release dut.u_proc_core.lane_word_r[lane - 16][13:12];
    end
  end

  function automatic logic [17:0] deskew_input(int lane);
    return lane < 16 ? dut.u_proc_core.lane_word_l[lane] : dut.u_proc_core.lane_word_r[lane - 16];
  endfunction

  task automatic present_missing(input real word0_end, input int lane, input string what);
    bit          found;
    int          words;
    logic [17:0] word;
    wait_until(word0_end);
    found = 1'b0;
    for (int cycle = 0; cycle < 16 && !found; cycle++) begin
      @(posedge dut.clk_proc);
      #1;
      word = deskew_input(lane);
      if (dut.u_proc_core.lane_strobe_l && word[13:12] == 2'd2) found = 1'b1;
    end
    if (!found) begin
      fail($sformatf("%s: ring 0 of lane %0d did not reach the deskew input, the lane cannot be presented as missing",
                     what, lane));
      return;
    end
    // ring 0 is taken at the end of this cycle
    lane_word_dropped[lane] = 1'b1;
    @(posedge dut.clk_proc);
    #1;
    lane_word_dropped[lane] = 1'b0;
    lane_held_unlocked[lane] = 1'b1;
    words = 0;
    while (words < 23) begin
      @(posedge dut.clk_proc);
      #1;
      if (dut.u_proc_core.lane_strobe_l) words++;
    end
    @(posedge dut.clk_proc);
    #1;
    lane_held_unlocked[lane] = 1'b0;
  endtask

`endif

  // CRYSTAL HELD
  // Before the first event every lane must report itself locked and the
  // schedule must run. No BC0 may move the crossing counter while the
  // crystal is held, and BC0_ERRORS must read zero at the end. A move within
  // four crossings of a BC0 is taken as the BC0's. Other moves, such as the
  // numbering from the reference lane after a start, are only reported.
  bit crystal_status_read = 1'b0;
  int bx_last = -1;
  int bx_jumps = 0;

  always @(dut.bx)
    if (crystal_held && config_done > 0.0 && dut.rst_proc === 1'b0) begin
      if (bx_last >= 0 && int'(dut.bx) != (bx_last + 1) % ORBIT) begin
        if (bc0_times.size() > 0 && $realtime - bc0_times[bc0_times.size() - 1] < 4.0 * CROSSING) begin
          bx_jumps++;
          fail($sformatf("a BC0 moved the crossing counter from %0d to %0d while the crystal is held", bx_last,
                         dut.bx));
        end else begin
          $display("COUNTER %0.3f us: moved from %0d to %0d on the crystal, no BC0 near", $realtime / 1.0e6, bx_last,
                   dut.bx);
        end
      end
      bx_last = int'(dut.bx);
    end else begin
      bx_last = -1;
    end

  // COUNTER MOVES ON THE CRYSTAL
  // While the crystal is held the count is followed cycle by cycle against
  // a free count of two processing cycles per crossing, started at its first
  // step after the configuration. A change of the difference is a move of
  // the count by that many crossings. A move by one crossing shifts the
  // releases and the output frames with it, and with +crystal_move_loss it
  // may cost the one event that it overruns. With +follow_bc0 the count is
  // followed on the bunch clock as well, where a BC0 moves it.
  real move_time [$];
  int  move_size [$];
  bit  move_applied [$];                 // taken into the output grid
  int  move_event [$];                   // event lost or wrong at the move, or -1
  bit  count_known = 1'b0;
  int  count_base;
  int  count_offset;
  int  count_last = -1;
  longint count_cycle;
  int  move_losses = 0;

  always @(posedge dut.clk_proc) begin
    if (!(crystal_held || follow_bc0) || config_done < 0.0 || dut.rst_proc !== 1'b0) begin
      count_known = 1'b0;
    end else if (!count_known) begin
      if (count_last >= 0 && int'(dut.bx) == (count_last + 1) % ORBIT) begin
        count_known = 1'b1;
        count_cycle = 0;
        count_base = int'(dut.bx);
        count_offset = 0;
      end
    end else begin
      int difference;
      count_cycle++;
      difference = (int'(dut.bx) - count_base - int'(count_cycle / 2)) % ORBIT;
      if (difference < 0) difference += ORBIT;
      if (difference >= ORBIT / 2) difference -= ORBIT;
      if (difference != count_offset) begin
        move_time.push_back($realtime);
        move_size.push_back(difference - count_offset);
        move_applied.push_back(1'b0);
        move_event.push_back(-1);
        $display("COUNTER %0.3f us: the count moved by %0d crossings %s", $realtime / 1.0e6,
                 difference - count_offset, crystal_held ? string'("on the crystal") : string'("at a BC0"));
        count_offset = difference;
      end
    end
    count_last = dut.rst_proc === 1'b0 ? int'(dut.bx) : -1;
  end

  function automatic int moves_in_events();
    int count;
    count = 0;
    for (int index = 0; index < move_time.size(); index++)
      if (move_by_one(index) && move_time[index] > event_first[0] && move_time[index] < event_last[events - 1])
        count++;
    return count;
  endfunction

  // Names a move of the count within two frames of an output slot, for the messages
  function automatic string move_note(real slot_start);
    for (int index = move_time.size() - 1; index >= 0; index--)
      if (magnitude(move_time[index] - slot_start) < 2.0 * 26.0 * CROSSING)
        return $sformatf(", %0.1f crossings from a move of the count by %0d crossings at %0.3f us",
                         magnitude(slot_start - move_time[index]) / CROSSING, move_size[index],
                         move_time[index] / 1.0e6);
    return "";
  endfunction

  function automatic bit move_by_one(int index);
    return move_size[index] == 1 || move_size[index] == -1;
  endfunction

  // The move comes in the crossing after a ring 0 release, so it can
  // overrun the event released before it, that one or the next.
  function automatic bit near_move(int index, real release_time);
    return magnitude(move_time[index] - release_time) < 1.5 * 26.0 * CROSSING;
  endfunction

  // With +crystal_move_loss an event lost or wrong on the held crystal is
  // taken as the one of a nearby move of one crossing, once per move. A
  // second event at the same move fails here, and an event far from any
  // move is left to the other checks.
  function automatic bit move_excuse(int event_index, string where, string what);
    real release_time;
    if (!crystal_move_loss || !crystal_held) return 1'b0;
    release_time = output_estimate(event_index) - (OUTPUT_DELAY + T_OUT) * CROSSING;
    for (int index = 0; index < move_time.size(); index++)
      if (move_by_one(index) && near_move(index, release_time) && move_event[index] < 0) begin
        move_event[index] = event_index;
        move_losses++;
        $display("MOVE %s %s at the move of the count at %0.3f us", where, what, move_time[index] / 1.0e6);
        return 1'b1;
      end
    for (int index = 0; index < move_time.size(); index++)
      if (move_by_one(index) && near_move(index, release_time)) begin
        fail($sformatf("%s %s, a second event lost or wrong at the move of the count at %0.3f us after event %0d",
                       where, what, move_time[index] / 1.0e6, move_event[index]));
        return 1'b1;
      end
    return 1'b0;
  endfunction

  initial begin : crystal_status
    bit done;
    int unlocked;
    wait (bc0_planned);
    if (crystal_held) begin
      wait_until(crossing_time(first_event_crossing) - 200.0 * CROSSING);
      host_claim();
      unlocked = 0;
      for (int side = 0; side < 2; side++) begin
        host.clear_operations(0);
        for (int lane = 0; lane < 16; lane++)
          host.add_read(0, (side == 0 ? 32'h0002_0000 : 32'h0003_0000) + 32'(16 * lane));
        if (side == 0) host.add_read(0, PROC_BASE + 5);
        host_execute_until_done("LANE_STATUS", 3, done);
        for (int lane = 0; lane < 16; lane++)
          if (!host.result_data[0][lane][0]) unlocked++;
        $display("CRYSTAL side %0d: LANE_STATUS of lane %0d %02h%s", side, 16 * side, host.result_data[0][0],
                 side == 0 ? $sformatf(", PROC_STATUS %08h", host.result_data[0][16]) : "");
        if (side == 0 && done && !host.result_data[0][16][0])
          fail($sformatf("the schedule does not run on the crystal before the first event, PROC_STATUS %08h",
                         host.result_data[0][16]));
      end
      host_release();
      if (unlocked != 0) fail($sformatf("%0d lanes do not report lock on the crystal before the first event", unlocked));
      crystal_status_read = 1'b1;
    end
  end

  task automatic finish_crystal();
    bit done;
    if (!crystal_held) return;
    for (int wait_step = 0; wait_step < 200 && !crystal_status_read; wait_step++) #(100000);
    if (!crystal_status_read) fail("LANE_STATUS and PROC_STATUS were not read before the first event");
    host_claim();
    host.clear_operations(0);
    host.add_read(0, PROC_BASE + 6);
    host_execute_until_done("BC0_ERRORS", 3, done);
    host_release();
    $display("CRYSTAL BC0_ERRORS %0d, %0d counter moves at a BC0", host.result_data[0][0], bx_jumps);
    if (done && host.result_data[0][0] != 0)
      fail($sformatf("BC0_ERRORS reads %0d while the crystal is held", host.result_data[0][0]));
  endtask

  // REFERENCE LANE
  // Every change of the deskew's reference lane, every bunch-clock
  // measurement stored with its lane and every restart for a lost reference
  // is reported after the configuration. The changes and restarts during the
  // events are counted for +require_reference_changes and +max_restarts.
  int          reference_changes = 0;
  int          reference_restarts = 0;
  logic [31:0] reference_shown = '0;

  function automatic int lane_of(logic [31:0] one_hot);
    for (int lane = 0; lane < lane_count; lane++)
      if (one_hot[lane]) return lane;
    return -1;
  endfunction

  function automatic bit during_events();
    return $realtime > crossing_time(first_event_crossing) &&
           $realtime < crossing_time(first_event_crossing + 26 * longint'(events));
  endfunction

  // The deskew's own registers have no names in the netlist.
`ifndef NETLIST
  always @(posedge dut.clk_proc)
    if (config_done > 0.0 && dut.rst_proc === 1'b0) begin
      if (dut.u_proc_core.u_deskew.reference !== reference_shown) begin
        $display("REFERENCE %0.3f us: lane %0d, before lane %0d%s", $realtime / 1.0e6,
                 lane_of(dut.u_proc_core.u_deskew.reference), lane_of(reference_shown),
                 dut.select_crystal ? ", on the crystal" : "");
        if (during_events()) reference_changes++;
        reference_shown = dut.u_proc_core.u_deskew.reference;
      end
      if (trace_resets && |(dut.u_proc_core.u_deskew.reference &
                            (dut.u_proc_core.u_deskew.lane_stray | dut.u_proc_core.u_deskew.lane_anchor)))
        $display("TRACE %0.3f us: %s ring 0 of reference lane %0d, schedule %0d, stray count %0d, reference moved %0d",
                 $realtime / 1.0e6, |(dut.u_proc_core.u_deskew.reference & dut.u_proc_core.u_deskew.lane_stray) ?
                 "stray" : "scheduled", lane_of(dut.u_proc_core.u_deskew.reference), dut.u_proc_core.u_deskew.state,
                 dut.u_proc_core.u_deskew.stray_seen,
                 dut.u_proc_core.u_deskew.reference != dut.u_proc_core.u_deskew.reference_last);
      if (dut.u_proc_core.u_deskew.desync === 1'b1 && during_events()) begin
        reference_restarts++;
        $display("RESTART %0.3f us: two stray ring 0s of reference lane %0d restart the pipeline", $realtime / 1.0e6,
                 lane_of(dut.u_proc_core.u_deskew.reference));
      end
    end

  always @(dut.u_proc_core.u_deskew.pair_lane or dut.u_proc_core.u_deskew.pair_lead)
    if (config_done > 0.0)
      $display("MEASURED %0.3f us: lane %0d, lead %0d", $realtime / 1.0e6, lane_of(dut.u_proc_core.u_deskew.pair_lane),
               dut.u_proc_core.u_deskew.pair_lead);
`endif

  // FIRST LANE
  // With +first_lane=L:frames only lane L sends at first and the other lines
  // are idle. Once BC0 has numbered the counter the host waits for lane L to
  // report lock (bits 0 and 7 of LANE_STATUS) and reads PROC_STATUS in the
  // same request. A schedule may run then only when lane L is not the late
  // or relabelled lane. The other lanes start that many frames after the
  // frame in progress, and once all lanes are locked each LANE_STATUS must
  // show lock and PROC_STATUS a running schedule.
  int  others_start = -1;                // frame with which the other lanes start
  bit  others_started = 1'b0;
  real others_locked = -1.0;
  bit  first_lane_done;

  initial begin : first_lane_start
    bit          done;
    bit          locked;
    bit          running;
    logic [31:0] status;
    logic [31:0] proc_status;
    logic [31:0] lane_base;
    int          unlocked;
    wait (bc0_planned);
    if (first_lane >= 0) begin
      wait (counter_offset >= 0.0);
      lane_base = (first_lane < 16 ? 32'h0002_0000 : 32'h0003_0000) + 32'(16 * (first_lane % 16));
      locked = 1'b0;
      for (int attempt = 0; attempt < 200 && !locked; attempt++) begin
        if (attempt > 0) #1000000;
        host_claim();
        host.clear_operations(0);
        host.add_read(0, lane_base);
        host.add_read(0, PROC_BASE + 5);
        host_execute_until_done("LANE_STATUS of the first lane", 3, done);
        status = host.result_data[0][0];
        proc_status = host.result_data[0][1];
        host_release();
        locked = done && status[0] && status[7];
      end
      if (!locked) begin
        fail($sformatf("lane %0d does not report lock 200 us after the first BC0, LANE_STATUS %02h", first_lane,
                       status[7:0]));
      end else begin
        others_start = int'($floor(($realtime - crossing_time(FIRST_FRAME_CROSSING)) / (26.0 * CROSSING))) + 1 +
                       first_lane_frames;
        $display("FIRST %0.3f us: lane %0d reports LANE_STATUS %02h, PROC_STATUS %08h, the other lanes start with frame %0d",
                 $realtime / 1.0e6, first_lane, status[7:0], proc_status, others_start);
        running = first_lane != window_lane;
        if (proc_status[0] != running)
          fail($sformatf("PROC_STATUS %08h while only lane %0d sends, %s", proc_status, first_lane,
                         running ? "the schedule must run" : "which lies outside the deskew window, so no schedule may run"));
        if (others_start + 100 > warmup_frames)
          fail($sformatf("the other lanes start with frame %0d, less than 100 frames before the first event", others_start));

        wait (others_started && all_locked);
        others_locked = $realtime;
        #(2.0 * 26.0 * CROSSING);
        host_claim();
        unlocked = 0;
        for (int side = 0; side < 2; side++) begin
          host.clear_operations(0);
          for (int lane = 0; lane < 16; lane++)
            host.add_read(0, (side == 0 ? 32'h0002_0000 : 32'h0003_0000) + 32'(16 * lane));
          host.add_read(0, PROC_BASE + 5);
          host_execute_until_done("LANE_STATUS", 3, done);
          for (int lane = 0; lane < 16; lane++)
            if (!host.result_data[0][lane][0]) unlocked++;
          proc_status = host.result_data[0][16];
        end
        host_release();
        $display("FIRST %0.3f us: every lane locked since %0.3f us, %0d report no lock, PROC_STATUS %08h",
                 $realtime / 1.0e6, others_locked / 1.0e6, unlocked, proc_status);
        if (unlocked != 0) fail($sformatf("%0d lanes do not report lock in LANE_STATUS", unlocked));
        if (!proc_status[0])
          fail($sformatf("no schedule runs with every lane locked, PROC_STATUS %08h", proc_status));
      end
      first_lane_done = 1'b1;
    end
  end

  // WINDOW COUNTER
  // With +late_lane or +label_offset every frame of one lane misses the
  // deskew window, and that lane is called the late lane here. A counter
  // clear takes effect over a scan of 64 side cycles, and a count may wait
  // as long for its entry, so the host clears the counters of both sides
  // while the late lane is shown as missing for five frames at the deskew
  // input, as present_missing does for one. From the first tail frame
  // on the lane is shown unlocked for good, so that the count stands still,
  // and every lane's WINDOW_ERRORS is then read. The late lane must have
  // counted every frame between the two, the other lanes none. A frame is
  // judged from the latest deadline it can miss (ring 0 due one crossing
  // before N + LATENCY) until its ring 0 is in the deskew buffer (T_in after
  // its last bit) and a crossing more.
  localparam int  WINDOW_HOLD = 5;       // frames shown missing around the clear
  localparam real CLEAR_SPAN  = 64.0 * 8316.0 + 26.0 * CROSSING;   // scan and transfer of a clear
  bit window_read_done = 1'b0;

  function automatic real verdict_start(int frame);
    return crossing_time(FIRST_FRAME_CROSSING + 26 * frame) + (0.5 + real'(latency_setting) - 1.5) * CROSSING;
  endfunction

  function automatic real verdict_end(int frame);
    return bit_time(window_lane, longint'(frame) * FRAME_BITS + 12) + (T_IN + 1.0) * CROSSING;
  endfunction

  // A relock interrupts the count. A frame of the late lane counts for
  // certain only when no lane was unlocked and no processing reset or clock
  // fault came from one frame before its verdict to three frames after, and
  // it can count only when the lane was locked at some point of the verdict.
  // Any other lane may count only frames near such a disturbance, because
  // the schedule restarts there.
  function automatic bit window_clear_of(real from, real to, real first, real last);
    return !overlaps(from - 26.0 * CROSSING, to + 3.0 * 26.0 * CROSSING, first, last);
  endfunction

  function automatic void window_bounds(input int lane, input int first_frame, input int end_frame,
                                        output int low, output int high);
    low = 0;
    high = 0;
    for (int frame = first_frame; frame < end_frame; frame++) begin
      real first;
      real last;
      bit  clear;
      bit  locked;
      first = verdict_start(frame);
      last = bit_time(lane, longint'(frame) * FRAME_BITS + 12) + (T_IN + 1.0) * CROSSING;
      // a relabelled lane is judged when its ring 0 comes, before the deadline
      if (last < first) begin
        real earlier;
        earlier = last;
        last = first;
        first = earlier;
      end
      clear = fault_time < 0.0 || window_clear_of(fault_time, fault_time + 26.0 * CROSSING, first, last);
      for (int index = 0; index < proc_reset_start.size(); index++)
        if (!window_clear_of(proc_reset_start[index], proc_reset_end[index], first, last)) clear = 1'b0;
      for (int other = 0; other < lane_count; other++)
        for (int index = 0; index < unlocked_start[other].size(); index++)
          if (!window_clear_of(unlocked_start[other][index], unlocked_end[other][index], first, last)) clear = 1'b0;
      locked = 1'b1;
      for (int index = 0; index < unlocked_start[lane].size(); index++)
        if (unlocked_start[lane][index] <= first && unlocked_end[lane][index] >= last) locked = 1'b0;
      if (lane == window_lane) begin
        if (clear) low++;
        if (locked) high++;
      end else if (!clear && locked) begin
        high++;
      end
    end
  endfunction

  task automatic hold_missing(input int lane, input int first_frame, input int frames);
    for (int frame = first_frame; frame < first_frame + frames; frame++)
      present_missing(bit_time(lane, longint'(frame) * FRAME_BITS + 12), lane, $sformatf("frame %0d", frame));
  endtask

  initial begin : window_counter
    real         lead;
    real         started;
    real         landed;
    int          frame;
    int          counted_from;
    int          tail_frame;
    int          expected_count;
    int          possible_count;
    bit          done;
    logic [31:0] side_base;
    logic [31:0] other_base;
    wait (bc0_planned);
    if (window_lane >= 0) begin
      // Until the first BC0 no frame can lie in the window, so every lane
      // counts, and the counters are cleared once it has come. Behind a
      // first lane they are cleared once every lane is locked and the host
      // has read their status.
      wait (counter_offset >= 0.0);
      if (first_lane >= 0)
        while (!first_lane_done && $realtime < crossing_time(first_event_crossing)) #(26.0 * CROSSING);
      side_base = window_lane < 16 ? 32'h0002_0000 : 32'h0003_0000;
      other_base = window_lane < 16 ? 32'h0003_0000 : 32'h0002_0000;
      lead = 1.2e6;
      counted_from = -1;
      for (int attempt = 0; attempt < 4 && counted_from < 0; attempt++) begin
        frame = int'($ceil(($realtime + lead - crossing_time(FIRST_FRAME_CROSSING)) / (26.0 * CROSSING))) + 1;
        if (frame + WINDOW_HOLD >= warmup_frames) break;
        fork
          automatic int held = frame;
          hold_missing(window_lane, held, WINDOW_HOLD);
        join_none
        wait_until(crossing_time(FIRST_FRAME_CROSSING + 26 * frame) + real'(13 * WINDOW_HOLD) * CROSSING - lead);
        started = $realtime;
        landed = -1.0;
        fork
          begin
            if (window_lane < 16) @(posedge dut.counter_clear_l);
            else @(posedge dut.counter_clear_r);
            landed = $realtime;
          end
        join_none
        host_claim();
        host.clear_operations(0);
        host.add_write(0, other_base + 32'h000F, 32'h1);
        host.add_write(0, side_base + 32'h000F, 32'h1);
        host_execute_until_done("LANE_CONTROL clear", 1, done);
        host_release();
        wait (landed > 0.0);
        lead = landed - started;
        if (landed > verdict_end(frame - 1) + CLEAR_SPAN && landed + CLEAR_SPAN < verdict_start(frame + WINDOW_HOLD))
          counted_from = frame + WINDOW_HOLD;
        $display("WINDOW %0.3f us: counters cleared %0.3f us after the request, %0.1f crossings into frame %0d, %s",
                 $realtime / 1.0e6, lead / 1.0e6, (landed - crossing_time(FIRST_FRAME_CROSSING + 26 * frame)) / CROSSING,
                 frame, counted_from >= 0 ? $sformatf("lane %0d shown missing in frames %0d to %0d", window_lane, frame,
                                                      frame + WINDOW_HOLD - 1) : "outside the frames shown missing");
        wait_until(crossing_time(FIRST_FRAME_CROSSING + 26 * (frame + WINDOW_HOLD + 1)));
      end
      if (counted_from < 0) begin
        fail("no counter clear landed while the late lane was shown missing before the first event");
        window_read_done = 1'b1;
      end else begin
        tail_frame = warmup_frames + events;
        wait_until(bit_time(window_lane, longint'(tail_frame) * FRAME_BITS + 12));
        freeze_lane(window_lane);
        #(3.0 * 26.0 * CROSSING + CLEAR_SPAN);
        window_bounds(window_lane, counted_from, tail_frame, expected_count, possible_count);
        // bad input for the window counter check: one frame more expected than can have counted
        if (bad_window_count) begin
          expected_count = possible_count + 1;
          possible_count = expected_count;
        end
        host_claim();
        for (int side = 0; side < 2; side++) begin
          host.clear_operations(0);
          for (int lane = 0; lane < 16; lane++)
            host.add_read(0, (side == 0 ? 32'h0002_0000 : 32'h0003_0000) + 32'(16 * lane + 4));
          host_execute_until_done("WINDOW_ERRORS", 3, done);
          for (int lane = 0; lane < 16; lane++) begin
            int low;
            int high;
            if (16 * side + lane == window_lane) begin
              low = expected_count;
              high = possible_count;
            end else begin
              window_bounds(16 * side + lane, counted_from, tail_frame, low, high);
            end
            if (done && low == high && host.result_data[0][lane] != 32'(low))
              fail($sformatf("lane %0d counted %0d frames outside the deskew window, %0d were", 16 * side + lane,
                             host.result_data[0][lane], low));
            else if (done && (host.result_data[0][lane] < 32'(low) || host.result_data[0][lane] > 32'(high)))
              fail($sformatf("lane %0d counted %0d frames outside the deskew window, %0d to %0d were",
                             16 * side + lane, host.result_data[0][lane], low, high));
            if (16 * side + lane == window_lane)
              $display("WINDOW lane %0d counted %0d frames outside the deskew window, %0d to %0d of the frames from %0d to %0d were",
                       window_lane, host.result_data[0][lane], expected_count, possible_count, counted_from,
                       tail_frame - 1);
          end
        end
        host_release();
        window_read_done = 1'b1;
      end
    end
  end

  // The lane loses lock at the deskew input at the end of the frame before,
  // as present_missing shows it, and stays so.
  task automatic freeze_lane(input int lane);
`ifdef NETLIST
    fail("a lane cannot be frozen at the deskew input of the netlist");
`else
    bit          found;
    logic [17:0] word;
    found = 1'b0;
    for (int cycle = 0; cycle < 16 && !found; cycle++) begin
      @(posedge dut.clk_proc);
      #1;
      word = deskew_input(lane);
      if (dut.u_proc_core.lane_strobe_l && word[13:12] == 2'd2) found = 1'b1;
    end
    if (!found) begin
      fail($sformatf("ring 0 of lane %0d did not reach the deskew input, the window count cannot be stopped", lane));
      return;
    end
    lane_word_dropped[lane] = 1'b1;
    @(posedge dut.clk_proc);
    #1;
    lane_word_dropped[lane] = 1'b0;
    lane_held_unlocked[lane] = 1'b1;
`endif
  endtask

  // ACTIONS
  // A comma-separated list of name@event[:argument[:argument]]. The action
  // starts in the middle of the frame of that event.
  string action_name [$];
  int    action_event [$];
  real   action_argument [$];
  real   action_argument2 [$];

  function automatic bit parse_actions();
    int position;
    position = 0;
    while (position < actions.len()) begin
      string token;
      string name;
      string fields [3];
      int    field;
      int    next;
      next = position;
      while (next < actions.len() && actions[next] != ",") next++;
      token = actions.substr(position, next - 1);
      position = next + 1;

      // name@event, then up to two :arguments
      name = "";
      fields[0] = "";
      fields[1] = "0";
      fields[2] = "0";
      field = -1;
      for (int index = 0; index < token.len(); index++) begin
        if (token[index] == "@" && field < 0) begin
          field = 0;
        end else if (token[index] == ":" && field >= 0 && field < 2) begin
          field++;
          fields[field] = "";
        end else if (field < 0) begin
          name = {name, token.substr(index, index)};
        end else begin
          fields[field] = {fields[field], token.substr(index, index)};
        end
      end
      if (name == "" || field < 0 || fields[0] == "") begin
        fail($sformatf("action '%s' is not name@event[:argument[:argument]]", token));
        return 1'b0;
      end
      if (!(name inside {"left_reset", "right_reset", "proc_reset", "relock", "unplug", "fake_unlock", "stop",
                         "stop_after", "halt", "slow", "noise", "left_access", "right_access", "proc_access",
                         "readout_access", "bus_reset", "rx_reset"})) begin
        fail($sformatf("unknown action '%s'", name));
        return 1'b0;
      end
      action_name.push_back(name);
      action_event.push_back(fields[0].atoi());
      action_argument.push_back(fields[1].atoreal());
      action_argument2.push_back(fields[2].atoreal());
    end
    return 1'b1;
  endfunction

  // Phase steps of one side, applied with a fresh channel while its lanes
  // are reset, so that they lock again on another DELAYF and bit-slip
  // solution.
  int  step_frame [$];
  int  step_side [$];
  real step_ps [$];

  // Frames with no lane signal, from an unplug action
  int unplug_first = -1;
  int unplug_frames = 0;

  // The host writes RESET_REQUEST, which holds the request for 16 bus cycles.
  // It starts RESET_LEAD ahead, so that the request reaches the clock
  // generator at the time the action names, as a forced request did.
  localparam real RESET_LEAD = 868000.0;

  // A processing reset longer than the register's pulse stands for a domain
  // held in reset by a relock, which no register write can make, so the
  // request is held at the clock generator for the rest of its length.
  localparam real REQUEST_PULSE = 128000.0;

  task automatic request_reset(input string name, input real length_ps);
    real sent;
    real landed;
    sent = $realtime;
    landed = -1.0;
`ifndef NETLIST
    fork
      begin
        wait (dut.reset_request[2:0] != 3'b000);
        landed = $realtime;
        if (name == "proc_reset" && length_ps > REQUEST_PULSE) begin
          force dut.u_clock_gen.reset_request_proc = 1'b1;
          #(length_ps);
          release dut.u_clock_gen.reset_request_proc;
        end
      end
    join_none
`endif
    host_claim();
    case (name)
      "left_reset":  host_write(RESET_REQUEST, 32'h1, "left reset request");
      "right_reset": host_write(RESET_REQUEST, 32'h2, "right reset request");
      default:       host_write(RESET_REQUEST, 32'h4, "processing reset request");
    endcase
    host_release();
    $display("ACTION %0.3f us: %s written, the request reached the clock generator %0.1f ns after the host started",
             $realtime / 1.0e6, name, (landed - sent) / 1000.0);
  endtask

  // Bunch clock back to the end of the processing reset after a relock. The
  // supervisor has switched to the crystal about 70 ns after the stop and
  // ends its drain and PLL reset 2 us later, so the host takes the bunch
  // clock back about 70 ns after it returns, and the link PLLs are reset for
  // another 1 us. Then come 64
  // reference periods for PLL lock (the PLL model's default), 1,024 bus
  // cycles of steady lock, the gearing start and one confirmed alignment
  // (the clock and reset plan) and the synchronizers. A start that lands in
  // the other phase adds about 0.9 us.
  localparam real RELOCK_TIME = 1070000.0 + 64.0 * CROSSING + 1024.0 * 8000.0 + 4.0 * 128000.0 + 3900000.0 +
                                40000.0;
  real timed_bc0;

  task automatic run_actions();
    for (int index = 0; index < action_name.size(); index++) begin
      case (action_name[index])
        "unplug": begin
          unplug_first = warmup_frames + action_event[index];
          unplug_frames = int'(action_argument[index]);
        end
        "left_reset", "right_reset":
          if (action_argument[index] != 0.0) begin
            step_frame.push_back(warmup_frames + action_event[index] + AHEAD + 1);
            step_side.push_back(action_name[index] == "left_reset" ? 0 : 1);
            step_ps.push_back(action_argument[index]);
          end
        default: ;
      endcase
    end
    for (int index = 0; index < action_name.size(); index++) begin
      real when;
      when = crossing_time(first_event_crossing + 26 * action_event[index] + 13) + 3119.0;
      case (action_name[index])
        "left_reset", "right_reset", "proc_reset": begin
          wait_until(when - RESET_LEAD);
          excused_from.push_back($realtime);
          excused_to.push_back($realtime + 6.0e6);
          $display("ACTION %0.3f us: %s request at event %0d", $realtime / 1.0e6, action_name[index],
                   action_event[index]);
          // a processing reset lasts 200 ns, or the microseconds of its argument
          request_reset(action_name[index], (action_name[index] == "proc_reset" && action_argument[index] > 0.0) ?
                                            action_argument[index] * 1.0e6 : 200000.0);
        end
        "left_access", "right_access", "proc_access", "readout_access":
          reset_with_access(action_name[index], action_event[index]);
        "bus_reset", "rx_reset": begin
          wait_until(when - 3.0e6);
          forced_reset(action_name[index]);
        end
        "fake_unlock": begin
          // Records lane 0 as unlocked during this frame although it is not,
          // to show that an unflagged event there is caught.
          wait_until(when);
          unlocked_start[0].push_back(when - 11.0 * CROSSING);
          unlocked_end[0].push_back(when + 12.0 * CROSSING);
        end
        "relock": begin
          // The bunch clock stops for 2 us and comes back on its own grid,
          // so the link PLLs relock and the gearing starts again. With a
          // second argument of 1 the stop is timed so that the processing
          // domain leaves reset ten crossings before a BC0, as after the
          // board reset.
          if (action_argument2[index] != 0.0) begin
            real    release_at;
            longint crossing;
            // the BC0 grid is known once the processing domain first leaves reset
            wait (bc0_bx_setting >= 0);
            release_at = when + 2.0e6 + RELOCK_TIME;
            crossing = bc0_first_crossing;
            while (crossing_time(crossing) - CROSSING / 4.0 < release_at + 10.0 * CROSSING) crossing += ORBIT;
            when = crossing_time(crossing) - CROSSING / 4.0 - 10.0 * CROSSING - 2.0e6 - RELOCK_TIME;
            timed_bc0 = crossing_time(crossing) - CROSSING / 4.0;
          end else begin
            timed_bc0 = -1.0;
          end
          wait_until(when);
          if (action_argument[index] >= 0.0) clkdiv_force_start(int'(action_argument[index]));
          relock_pending = 1'b1;
          $display("ACTION %0.3f us: bunch clock stopped near event %0d, next CLKDIVF start phase %0d",
                   $realtime / 1.0e6, action_event[index], int'(action_argument[index]));
          bunch_running = 1'b0;
          fault_time = bunch_last_rise;
          // The host writes CLOCK_CONTROL 0 as soon as it sees the switch,
          // and the supervisor takes the bunch clock back when its PLL reset
          // ends, as it would for a host that is quicker than the reset.
          fork
            begin
              wait (dut.select_crystal);
              host_take_bunch();
            end
          join_none
          #2000000;
          bunch_running = 1'b1;
          if (!dut.select_crystal)
            fail("the supervisor did not switch to the crystal while the bunch clock was stopped");
          @(negedge dut.rst_proc);
          relock_pending = 1'b0;
          if (timed_bc0 > 0.0) begin
            $display("ACTION %0.3f us: processing reset ended %0.1f crossings before the BC0", $realtime / 1.0e6,
                     (timed_bc0 - $realtime) / CROSSING);
            if (timed_bc0 < $realtime || timed_bc0 > $realtime + 20.0 * CROSSING)
              fail("the timed relock missed its BC0, the relock time of the clock and reset plan no longer holds");
          end
        end
        "halt": begin
          // The bunch clock freezes for good at the given point of the
          // period of crossing 13 of the frame, high before its falling edge
          // and low after it.
          real edge_time;
          edge_time = BUNCH_START + real'(first_event_crossing + 26 * action_event[index] + 13) * bunch_period;
          wait_until(edge_time - 2000.0);
          halt_phase = action_argument[index];
          relock_pending = 1'b1;
          wait_until(edge_time + action_argument[index] + 1.0);
          fault_time = bunch_last_rise;
          fork
            begin
              // bad input for the check of frames after the stop: the outputs taken as stopped at the fault
              if (bad_stop_time) outputs_stopped = fault_time;
              wait (dut.rst_out_r === 1'b1 || dut.gear_ready_r !== 1'b1);
              if (!bad_stop_time) outputs_stopped = $realtime;
              $display("HALT %0.3f us: the right gearing stops %0.3f us after the last rising edge",
                       $realtime / 1.0e6, ($realtime - fault_time) / 1.0e6);
            end
          join_none
          $display("ACTION %0.3f us: bunch clock halted %0.1f ps into its period, %s, at event %0d, last rising edge at %0.3f us",
                   $realtime / 1.0e6, action_argument[index], bunch_clk ? "high" : "low", action_event[index],
                   fault_time / 1.0e6);
          @(negedge dut.rst_proc);
          relock_pending = 1'b0;
        end
        "stop", "stop_after", "slow", "noise": begin
          // Clock faults that the supervisor must handle alone. A stop with
          // an argument comes back after that many microseconds and the host
          // then takes the bunch clock back; every other fault lasts to the
          // end of the run. stop_after stops the clock just after the last
          // bit of its event on the latest lane.
          if (action_name[index] == "stop_after") begin
            // the argument delays the stop by that many ps after the last bit
            wait_until(crossing_time(first_event_crossing + 26 * action_event[index]));
            wait_until(event_last[action_event[index]] + 1.0 + action_argument[index]);
          end else begin
            wait_until(when);
          end
          relock_pending = 1'b1;
          case (action_name[index])
            "slow": begin
              bunch_mode = BUNCH_SLOW;
              fault_time = $realtime;
            end
            "noise": begin
              bunch_mode = BUNCH_NOISE;
              fault_time = $realtime;
            end
            default: begin
              bunch_running = 1'b0;
              fault_time = bunch_last_rise;
            end
          endcase
          $display("ACTION %0.3f us: bunch clock %s at event %0d, fault at %0.3f us", $realtime / 1.0e6,
                   action_name[index], action_event[index], fault_time / 1.0e6);
          if (action_name[index] == "stop_after")
            $display("ACTION last bunch clock edge %0.3f ns after the last bit of event %0d",
                     (fault_time - event_last[action_event[index]]) / 1000.0, action_event[index]);
          if (action_name[index] == "stop" && action_argument[index] > 0.0) begin
            #(action_argument[index] * 1.0e6);
            bunch_running = 1'b1;
            host_take_bunch();
          end
          @(negedge dut.rst_proc);
          relock_pending = 1'b0;
        end
        default: ;
      endcase
    end
  endtask

  // RESETS WITH AN ACCESS RIGHT AFTER THEM
  // For a domain that the host can reset, one request carries the write of
  // RESET_REQUEST, padding reads of the board region and the access under
  // test. The padding read is moved between the board, MAC and sensor
  // regions, whose answers take one, two and three cycles, and the request
  // is tried again in later events until the access reaches the region in
  // the first bus cycle after the domain reset ends. The outcome of that
  // access and of one made after the bridge has settled are then checked.
  int  bus_edges = 0;
  real domain_reset_end;
  int  domain_reset_edge;
  int  access_edge;
  bit  access_watch = 1'b0;

  always @(posedge dut.clk_bus) bus_edges++;

  // Waits for the end of the domain reset, then for the access at its region.
  task automatic watch_reset_and_access(input string name);
`ifndef NETLIST
    case (name)
      "left_access":  begin wait (dut.rst_sclk_l); wait (!dut.rst_sclk_l); end
      "right_access": begin wait (dut.rst_sclk_r); wait (!dut.rst_sclk_r); end
      "proc_access":  begin wait (dut.rst_proc); wait (!dut.rst_proc); end
      // both halves of the readout
      default: begin
        wait (dut.u_readout.rst_read);
        wait (!dut.u_readout.rst_read && !dut.u_readout.rst_write);
      end
    endcase
    domain_reset_edge = bus_edges;
    domain_reset_end = $realtime;
`endif
  endtask

  task automatic watch_access(input string name);
`ifndef NETLIST
    case (name)
      "left_access":  begin wait (dut.rst_sclk_l); wait (dut.region_valid[3]); end
      "right_access": begin wait (dut.rst_sclk_r); wait (dut.region_valid[4]); end
      "proc_access":  begin wait (dut.rst_proc); wait (dut.region_valid[5]); end
      default:        begin wait (dut.u_readout.rst_read); wait (dut.region_valid[6]); end
    endcase
    access_edge = bus_edges;
`endif
  endtask

  // Counts the clear pulses of the lane registers, which must follow only the
  // access made after the bridge has settled.
  int counter_clears = 0;

  always @(posedge dut.sclk_l) if (dut.counter_clear_l && access_watch) counter_clears++;
  always @(posedge dut.sclk_r) if (dut.counter_clear_r && access_watch) counter_clears++;

  task automatic reset_with_access(input string name, input int event_index);
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] request;
    int          offset;
    int          padding;
    bit          done;
    bit          hit;
    logic [31:0] padding_address [3];

    padding_address = '{32'h0000_0000, 32'h0000_0100, 32'h0008_0003};
    case (name)
      "left_access":  begin request = 32'h1; address = 32'h0002_000F; data = 32'h1; end
      "right_access": begin request = 32'h2; address = 32'h0003_000F; data = 32'h1; end
      "proc_access":  begin request = 32'h4; address = 32'h0004_8001; data = 32'h123; end
      default:        begin request = 32'h8; address = 32'h0006_1006; data = 32'h0; end
    endcase
    hit = 1'b0;
    for (int attempt = 0; attempt < 12 && !hit; attempt++) begin
      padding = attempt % 3;
      wait_until(crossing_time(first_event_crossing + 26 * (event_index + 6 * attempt) + 13));
      excused_from.push_back($realtime);
      excused_to.push_back($realtime + 6.0e6);
      host_claim();
      host.clear_operations(0);
      host.add_write(0, RESET_REQUEST, request);
      host.add_read(0, padding_address[padding]);
      if (name == "readout_access") host.add_read(0, address);
      else host.add_write(0, address, data);
      domain_reset_edge = -1;
      access_edge = -1;
      access_watch = 1'b1;
      counter_clears = 0;
      fork
        watch_reset_and_access(name);
        watch_access(name);
      join_none
      host_execute(done);
      #(20000);
      access_watch = 1'b0;
      offset = access_edge - domain_reset_edge;
      $display("ACTION %0.3f us: %s try %0d, padding in region %0d, the access came %0d bus cycles after the reset ended, result %0d",
               $realtime / 1.0e6, name, attempt, padding, offset, host.result_code[0][2]);
      hit = domain_reset_edge >= 0 && access_edge >= 0 && offset == 1;
      if (hit) begin
        // The bridge has not settled in the first cycle, so the access is
        // refused and has no effect. The readout registers are outside the
        // readout reset and answer at once, with the ready bit of the read
        // side set as soon as it has left reset.
        if (name == "readout_access") begin
          if (host.result_code[0][2] != host.HOST_DONE || !host.result_data[0][2][9])
            fail($sformatf("%s: the status read in the first cycle gave result %0d, data %08h", name,
                           host.result_code[0][2], host.result_data[0][2]));
        end else if (host.result_code[0][2] != host.HOST_BUS_ERROR || counter_clears != 0)
          fail($sformatf("%s: the access in the first cycle gave result %0d and %0d counter clears", name,
                         host.result_code[0][2], counter_clears));
      end
      host_release();
    end
    if (!hit) begin
      fail($sformatf("%s: no try brought the access into the first bus cycle after the reset", name));
      return;
    end

    // A second access after the bridge has settled is carried out.
    #(2000000);
    host_claim();
    access_watch = 1'b1;
    counter_clears = 0;
    host.clear_operations(0);
    if (name == "proc_access") begin
      host.add_read(0, address);
      host.add_write(0, address, data);
      host.add_read(0, address);
    end else if (name == "readout_access") begin
      host.add_read(0, address);
    end else begin
      host.add_write(0, address, data);
    end
    host_execute(done);
    #(20000);
    access_watch = 1'b0;
    host_release();
    case (name)
      "proc_access":
        if (!done || host.result_data[0][0] != 0 || host.result_data[0][2] != data)
          fail($sformatf("%s: SPY_START_BX read %0h before and %0h after the later write", name,
                         host.result_data[0][0], host.result_data[0][2]));
      "readout_access":
        if (!done || !host.result_data[0][0][9])
          fail($sformatf("%s: the readout is not ready 2 us after its reset, status %08h", name,
                         host.result_data[0][0]));
      default:
        if (!done || counter_clears != 1)
          fail($sformatf("%s: the later write gave %0d counter clears", name, counter_clears));
    endcase
  endtask

  // BUS AND RECEIVE RESETS
  // Neither can be requested through the registers. The bus reset stands for
  // a loss of lock of the Ethernet PLL, and the receive side is reset alone
  // here although only a bus reset reaches it on the board. Both come while
  // the host waits for the reply to a write of SPY_START_BX, which must be
  // carried out at most once.
  int spy_start_writes = 0;

  always @(posedge dut.clk_proc)
    if (dut.spy_ready && dut.spy_write && dut.spy_address[15:0] == 16'h8001 && dut.spy_write_data == 32'h2A5)
      spy_start_writes++;

  task automatic forced_reset(input string name);
    bit done;
    excused_from.push_back($realtime);
    excused_to.push_back(OPEN);
    fork
      begin
        host_claim();
        host.clear_operations(0);
        host.add_write(0, 32'h0004_8001, 32'h2A5);
        host_execute(done);
        host_release();
      end
      begin
        // into the request frame on the wire for the receive side, and
        // while the request executes for the bus
        wait (rgmii_rx_ctl === 1'b1);
        if (name == "bus_reset") #(800000);
        else #(300000);
`ifndef NETLIST
        if (name == "bus_reset") begin
          force dut.u_clock_gen.reset_request_bus = 1'b1;
          #(200000);
          force dut.u_clock_gen.reset_request_bus = 1'b0;
        end else begin
          force dut.rst_rx = 1'b1;
          #(200000);
          release dut.rst_rx;
        end
`endif
        $display("ACTION %0.3f us: %s released", $realtime / 1.0e6, name);
      end
    join
    #(1000000);
    host_claim();
    host.clear_operations(0);
    host.add_read(0, 32'h0004_8001);
    host_execute_until_done("SPY_START_BX read after the reset", 3, done);
    host_release();
    // A bus reset clears the readout destination, so the host sets it again
    // once it has opened a new session.
    if (name == "bus_reset" && l1a_every > 0) begin
      host_claim();
      host_enable_readout();
      host_release();
    end
    excused_to[excused_to.size() - 1] = $realtime + 2.0e6;
    $display("ACTION %0.3f us: %s over, the write was carried out %0d times, SPY_START_BX reads %0h", $realtime / 1.0e6,
             name, spy_start_writes, host.result_data[0][0]);
    if (spy_start_writes > 1) fail($sformatf("%s: the write was carried out %0d times", name, spy_start_writes));
    if (done && host.result_data[0][0] != (spy_start_writes == 1 ? 32'h2A5 : 32'h0))
      fail($sformatf("%s: SPY_START_BX reads %0h after %0d writes", name, host.result_data[0][0], spy_start_writes));
  endtask

  // LANE FEEDER
  // Frames are appended AHEAD frames before they reach the pins. Warm-up
  // frames carry zero towers and the crossing numbers leading into the
  // first event, tail frames the numbers after the last.
  int unsigned lane_word [LANES][FRAME_WORDS];
  bit          feeder_done;

  function automatic void build_empty_frames(int crossing);
    logic [11:0] crc;
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int word = 0; word < word_count - 2; word++) lane_word[lane][word] = 0;
      lane_word[lane][24] = crossing;
      crc = 12'hFFF;
      for (int word = 0; word < word_count - 1; word++) crc = crc_table[crc ^ 12'(lane_word[lane][word])];
      lane_word[lane][25] = crc;
    end
  endfunction

  // Adds to the crossing number in word 24 of a lane's frame and keeps the
  // CRC, or the CRC error that the set gave the frame.
  function automatic void relabel(int lane, int added);
    logic [11:0] crc_old;
    logic [11:0] crc_new;
    crc_old = 12'hFFF;
    for (int word = 0; word < word_count - 1; word++) crc_old = crc_table[crc_old ^ 12'(lane_word[lane][word])];
    if (lane_word[lane][24] < ORBIT) lane_word[lane][24] = orbit_sum(int'(lane_word[lane][24]), added);
    else lane_word[lane][24] = 32'(12'(int'(lane_word[lane][24]) + added));
    crc_new = 12'hFFF;
    for (int word = 0; word < word_count - 1; word++) crc_new = crc_table[crc_new ^ 12'(lane_word[lane][word])];
    lane_word[lane][25] ^= 32'(crc_old ^ crc_new);
  endfunction

  task automatic read_event_frames(input int event_index, output bit ok);
    int unsigned value;
    int          moved;
    ok = 1'b0;
    moved = moved_by(longint'(warmup_frames + event_index));
    if (!read_hex(lanes_fd, "lanes.hex", value)) return;
    if (orbit_sum(int'(value), moved) != event_crossing[event_index]) begin
      fail($sformatf("lanes.hex event %0d has crossing %0d, expect file %0d", event_index, value,
                     event_crossing[event_index]));
      return;
    end
    if (!read_hex(lanes_fd, "lanes.hex", event_missing[event_index])) return;
    for (int lane = 0; lane < lane_count; lane++)
      for (int word = 0; word < word_count; word++) begin
        if (!read_hex(lanes_fd, "lanes.hex", value)) return;
        lane_word[lane][word] = value;
        if ((l1a_every > 0 || spy_test) && word < 24)
          event_tower[event_index * 768 + 32 * word + lane] =
            event_missing[event_index][lane] ? 12'd0 : 12'(value);
        // bad input for the record check: one tower of event 0 expected wrong
        if (bad_tower && event_index == 0 && lane == 5 && word == 3)
          event_tower[32 * 3 + 5] ^= 12'h001;
      end
    if (moved != 0)
      for (int lane = 0; lane < lane_count; lane++) relabel(lane, moved);
    // In a playback run the lanes carry the event's crossing number with
    // zero towers, and the playback buffers bring the towers.
    if (playback) build_empty_frames(event_crossing[event_index]);
    ok = 1'b1;
  endtask

  function automatic int frame_crossing(int frame);
    return orbit_sum(event_crossing[0], 26 * (frame - warmup_frames) + moved_by(longint'(frame)));
  endfunction

  function automatic void setup_lane(int lane, int frame, real ui_ps, real step);
    longint first_bit;
    real    start_ps;
    first_bit = longint'(frame) * FRAME_BITS;
    start_ps = step + ((segment_start_bit[lane].size() == 0) ? nominal_bit_time(lane, first_bit) :
                                                               bit_time(lane, first_bit));
    lane_setup(lane, ui_ps, start_ps, 0.0, lane_eye[lane], jitter_ps, JITTER_GAUSSIAN,
               longint'(seed) * 1000 + longint'(lane) + longint'(frame) * 7919);
    segment_start_ps[lane].push_back(start_ps);
    segment_start_bit[lane].push_back(first_bit);
    segment_ui[lane].push_back(ui_ps);
  endfunction

  task automatic run_feeder();
    for (int frame = 0; frame < frames_total; frame++) begin
      int  event_index;
      bit  ok;
      bit  silent;
      logic [LANES-1:0] lanes_idle;
      event_index = frame - warmup_frames;
      wait_until(crossing_time(FIRST_FRAME_CROSSING + 26 * (frame - AHEAD)) + 3119.0);

      // The other lanes start behind a first lane with a fresh channel. Their
      // start may lie a few frames behind the one appended now, so those
      // warm-up frames are appended first.
      if (first_lane >= 0 && !others_started && others_start >= 0 && frame >= others_start) begin
        for (int lane = 0; lane < lane_count; lane++)
          if (lane != first_lane)
            setup_lane(lane, others_start, segment_ui[lane][segment_ui[lane].size() - 1], 0.0);
        for (int early = others_start; early < frame; early++) begin
          build_empty_frames(frame_crossing(early));
          if (label_lane >= 0) relabel(label_lane, label_offset);
          for (int lane = 0; lane < lane_count; lane++)
            if (lane != first_lane)
              for (int word = 0; word < word_count; word++) lane_append(lane, 12'(lane_word[lane][word]));
        end
        others_started = 1'b1;
      end

      // frame content
      if (event_index >= 0 && event_index < events) begin
        read_event_frames(event_index, ok);
        if (!ok) begin
          feeder_done = 1'b1;
          return;
        end
      end else begin
        build_empty_frames(frame_crossing(frame));
      end
      if (label_lane >= 0) relabel(label_lane, label_offset);

      // unplugged lanes send nothing, and come back with a fresh channel
      silent = unplug_first >= 0 && frame >= unplug_first && frame < unplug_first + unplug_frames;
      lanes_idle = silent ? '1 : '0;
      if (silent && frame == unplug_first)
        for (int lane = 0; lane < lane_count; lane++)
          lane_unplug(lane, bit_time(lane, longint'(frame) * FRAME_BITS) + 1.0);
      if (!silent && unplug_first >= 0 && frame == unplug_first + unplug_frames)
        for (int lane = 0; lane < lane_count; lane++)
          setup_lane(lane, frame, segment_ui[lane][segment_ui[lane].size() - 1], 0.0);

      // phase steps: the frames already appended are dropped, so the line
      // is idle until the stepped frame
      for (int index = 0; index < step_frame.size(); index++) begin
        if (frame > step_frame[index] - AHEAD - 1 && frame < step_frame[index]) begin
          silent = 1'b1;
          lanes_idle[16 * step_side[index] +: 16] = '1;
        end
        if (frame == step_frame[index])
          for (int lane = 16 * step_side[index]; lane < 16 * step_side[index] + 16; lane++)
            setup_lane(lane, frame, segment_ui[lane][segment_ui[lane].size() - 1], step_ps[index]);
      end

      // lanes behind a first lane are idle until they start
      if (first_lane >= 0 && !others_started)
        for (int lane = 0; lane < lane_count; lane++)
          if (lane != first_lane) lanes_idle[lane] = 1'b1;

      // moved train: idle words, and the frames from here on that much later
      if (grid_shift_event >= 0 && frame == warmup_frames + grid_shift_event) begin
        grid_shift_time = OPEN;
        for (int lane = 0; lane < lane_count; lane++) begin
          real    start_ps;
          longint first_bit;
          first_bit = longint'(frame) * FRAME_BITS;
          start_ps = bit_time(lane, first_bit);
          if (start_ps < grid_shift_time) grid_shift_time = start_ps;
          segment_start_ps[lane].push_back(start_ps + real'(grid_shift_crossings) * CROSSING);
          segment_start_bit[lane].push_back(first_bit);
          segment_ui[lane].push_back(segment_ui[lane][segment_ui[lane].size() - 1]);
          if (!lanes_idle[lane])
            for (int word = 0; word < grid_shift_crossings; word++) lane_append(lane, 12'd0);
        end
        $display("SHIFT %0.3f us: every sender idle for %0d crossings from %0.3f us, event %0d on moves to crossing %0d",
                 $realtime / 1.0e6, grid_shift_crossings, grid_shift_time / 1.0e6, event_index,
                 event_crossing[event_index]);
      end

      // timing of every lane's frame
      if (event_index >= 0 && event_index < events) begin
        real first;
        real last;
        real wander;
        first = OPEN;
        last = -OPEN;
        wander = 0.0;
        for (int lane = 0; lane < lane_count; lane++) begin
          real lane_start;
          real lane_end;
          lane_start = bit_time(lane, longint'(frame) * FRAME_BITS);
          lane_end = bit_time(lane, longint'(frame + 1) * FRAME_BITS);
          lane_first[event_index * LANES + lane] = lane_start;
          lane_last[event_index * LANES + lane] = lane_end;
          // the late lane misses the window by design and times no event
          if (lane == window_lane || untimed_lanes[lane]) continue;
          if (lane_start < first) first = lane_start;
          if (lane_end > last) begin
            last = lane_end;
            wander = lane_end - nominal_bit_time(lane, longint'(frame + 1) * FRAME_BITS);
          end
        end
        if (shift_event >= 0 && event_index >= shift_event) last += CROSSING;
        event_first[event_index] = first;
        event_last[event_index] = last;
        event_wander[event_index] = wander;
        event_disturbed[event_index] = silent;
        event_drifting[event_index] = drift_ppm != 0.0;
      end

      for (int lane = 0; lane < lane_count; lane++)
        if (!lanes_idle[lane])
          for (int word = 0; word < word_count; word++)
            lane_append(lane, 12'(lane_word[lane][word]));

      if (event_index >= 0 && event_index < events)
        for (int lane = 0; lane < lane_count; lane++)
          if (event_missing[event_index][lane] && force_lanes[lane] && !lanes_idle[lane])
            fork
              automatic int missing_event = event_index;
              automatic int missing_lane = lane;
              present_missing(lane_first[missing_event * LANES + missing_lane] + 12.0 * UI, missing_lane,
                              $sformatf("event %0d", missing_event));
            join_none
    end
    feeder_done = 1'b1;
  endtask

  // OUTPUT PAIRS
  // Every bit of every pair is shifted through a 312-bit window. A frame is
  // found where word 24 is the alignment word and word 25 its CRC.
  logic [311:0] window [PAIRS];
  real          found_start [PAIRS][$];
  logic [311:0] found_bits [PAIRS][$];
  real          last_pop_ps [PAIRS];

  task automatic drain_pairs();
    for (int pair = 0; pair < pair_total; pair++)
      while (pair_count(pair) > 0) begin
        real         first_ps;
        logic [3:0]  bits;
        pair_pop(pair, first_ps, bits);
        last_pop_ps[pair] = first_ps;
        for (int index = 0; index < 4; index++) begin
          window[pair] = {window[pair][310:0], bits[3 - index]};
          if (window[pair][23:12] == 12'hBC5 && crc12_bits(window[pair]) == window[pair][11:0]) begin
            found_start[pair].push_back(first_ps + real'(index - 311) * UI);
            found_bits[pair].push_back(window[pair]);
          end
        end
      end
  endtask

  // EXPECTED RESULTS
  function automatic int unsigned expected(int event_index, int offset);
    return expect_value[event_index * EXPECT_RECORD + offset];
  endfunction

  function automatic logic [11:0] frame_word(logic [311:0] frame, int word);
    return frame[311 - 12 * word -: 12];
  endfunction

  // CRYSTAL EXPECTATION
  // The case sets are written with the crystal flag clear. In the model the
  // flag only sets flag bit 1, which makes the event affected, so bit 31 of
  // every candidate (empty slots too) and flag bit 0 follow, and the output
  // frames carry those words with their own CRC. An event judged on the
  // crystal gets that record once, in place.
  bit crystal_record [];

  function automatic void make_crystal_record(int event_index);
    int          base;
    logic [95:0] packed_words;
    logic [11:0] crc;
    if (crystal_record[event_index]) return;
    crystal_record[event_index] = 1'b1;
    base = event_index * EXPECT_RECORD;
    for (int candidate = 0; candidate < candidate_count; candidate++)
      expect_value[base + 1 + candidate] |= 32'h8000_0000;
    expect_value[base + 13] |= 32'h003;
    for (int pair = 0; pair < pair_total; pair++) begin
      packed_words = {expect_value[base + 1 + pair][31:0], expect_value[base + 5 + pair][31:0],
                      expect_value[base + 9 + pair][31:0]};
      for (int word = 0; word < 8; word++)
        expect_value[base + 17 + 26 * pair + word] = {20'd0, packed_words[95 - 12 * word -: 12]};
      expect_value[base + 17 + 26 * pair + 9] = expect_value[base + 13];
      crc = 12'hFFF;
      for (int word = 0; word < word_count - 1; word++)
        crc = crc_table[crc ^ 12'(expect_value[base + 17 + 26 * pair + word])];
      expect_value[base + 17 + 26 * pair + 25] = {20'd0, crc};
    end
  endfunction

  function automatic logic [31:0] candidate_of(logic [311:0] frames [PAIRS], int candidate);
    logic [95:0] packed_words;
    for (int word = 0; word < 8; word++)
      packed_words[95 - 12 * word -: 12] = frame_word(frames[candidate % 4], word);
    return packed_words[95 - 32 * (candidate / 4) -: 32];
  endfunction

  function automatic logic [31:0] lane_mask_of(logic [311:0] frames [PAIRS], int word);
    logic [31:0] mask;
    for (int pair = 0; pair < pair_total; pair++)
      mask[8 * pair +: 8] = frame_word(frames[pair], word)[7:0];
    return mask;
  endfunction

  // Output frame of an event in which every lane is missing.
  function automatic void dark_frames(int crossing, output logic [311:0] frames [PAIRS]);
    logic [95:0] candidates;
    logic [11:0] crc;
    candidates = {32'h8000_0000, 32'h8000_0000, 32'h8000_0000};
    for (int pair = 0; pair < pair_total; pair++) begin
      frames[pair] = '0;
      for (int word = 0; word < 8; word++)
        frames[pair][311 - 12 * word -: 12] = candidates[95 - 12 * word -: 12];
      frames[pair][311 - 12 * 8 -: 12] = 12'(crossing);
      frames[pair][311 - 12 * 9 -: 12] = 12'(dark_flags);
      frames[pair][311 - 12 * 11 -: 12] = 12'h0FF;
      frames[pair][311 - 12 * 24 -: 12] = 12'hBC5;
      frames[pair][11:0] = crc12_bits(frames[pair]);
    end
  endfunction

  // EVENTS OF THE MOVED TRAIN
  // The first lane to lock on the moved train delivers its next frame with a
  // label that the old schedule does not take. The release after that frame
  // has no lane taken and restarts deskew, sorter and output framer, and the
  // next header inside the window starts the new schedule. With k the last
  // frame before that lane's lock, frame k + 1 is the one outside the window,
  // and its header starts the schedule, or the header of frame k + 2 when the
  // restart ends after it. Every event from frame k + 3 on must come out.
  localparam int MOVE_LOSS = 2;          // frames after the lock that may be lost

  function automatic int moved_lock_frame(output int lane_found, output real locked_at);
    int frame;
    lane_found = -1;
    locked_at = OPEN;
    for (int lane = 0; lane < lane_count; lane++)
      for (int index = 0; index < unlocked_start[lane].size(); index++)
        if (unlocked_start[lane][index] > grid_shift_time && unlocked_end[lane][index] < locked_at) begin
          lane_found = lane;
          locked_at = unlocked_end[lane][index];
        end
    if (lane_found < 0) return -1;
    frame = warmup_frames + grid_shift_event;
    while (bit_time(lane_found, longint'(frame + 2) * FRAME_BITS) <= locked_at) frame++;
    return frame;
  endfunction

  // EVENT CLASSES
  real latency_first;                     // ps, of the first event seen
  bit  latency_known;
  real grid_start;                        // output frame start of event grid_event
  int  grid_event;
  bit  grid_known;

  function automatic real output_estimate(int event_index);
    return event_last[event_index] + (latency_known ? latency_first : 12.0 * CROSSING);
  endfunction

  // PIPELINE RESTART AT A BC0
  // With +follow_bc0 a BC0 that moves the count by one crossing restarts
  // deskew, sorter and output framer while events flow. The frame leaving
  // at that moment must still go out whole. The move must meet it at least
  // two words from either end, because a move at a frame boundary cuts
  // nothing and the scenario would pass whatever the framer does.
  // An event is in flight when its frame had not started at the move and
  // its header reached the deskew no later than about three crossings after
  // it. Such an event may be lost, and its slot must then carry the empty
  // frame.
  real latency_shift = 0.0;               // ps, moves of the count taken into the grid
  int  restart_checked = 0;               // moves placed against the output frames
  int  restart_empty = 0;                 // slots of lost events with the empty frame

  always @(posedge dut.clk_proc)
    if (follow_bc0 && grid_known && restart_checked < move_time.size()) begin
      int index;
      int word;
      index = restart_checked;
      restart_checked++;
      if (move_by_one(index) && move_time[index] > event_first[0]) begin
        word = int'($floor((move_time[index] - grid_start) / CROSSING));
        word = (word % 26 + 26) % 26;
        $display("RESTART %0.3f us: the count moved by %0d crossings while word %0d of an output frame left the pins",
                 move_time[index] / 1.0e6, move_size[index], word);
        if (word < 2 || word > 22)
          fail($sformatf("the move of the count at %0.3f us met word %0d of an output frame, not the middle of one",
                         move_time[index] / 1.0e6, word));
      end
    end

  function automatic bit restart_lost(int event_index);
    if (!follow_bc0) return 1'b0;
    for (int index = 0; index < move_time.size(); index++)
      if (move_by_one(index) && move_time[index] > event_first[0] &&
          output_estimate(event_index) - T_OUT * CROSSING > move_time[index] - CROSSING &&
          event_last[event_index] < move_time[index] + 29.0 * CROSSING)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit empty_frames(logic [311:0] frames [PAIRS]);
    logic [311:0] empty [PAIRS];
    dark_frames(int'(frame_word(frames[0], 8)), empty);
    for (int pair = 0; pair < pair_total; pair++)
      if (frames[pair] != empty[pair]) return 1'b0;
    return 1'b1;
  endfunction

  // End of the settling after processing reset i: two frames after its
  // end, or for a relock two frames after both the next BC0 and the lanes
  // locked again, because the schedule can only restart then.
  function automatic real settle_end(int index);
    real settled;
    settled = proc_reset_end[index];
    if (proc_reset_relock[index]) begin
      real relocked;
      relocked = OPEN;
      for (int entry = all_locked_times.size() - 1; entry >= 0; entry--)
        if (all_locked_times[entry] > proc_reset_end[index]) relocked = all_locked_times[entry];
      // on the crystal the release follows the lanes and waits for no BC0
      if (crystal_exact && on_crystal(proc_reset_end[index])) settled = relocked;
      else settled = proc_aligned[index] > relocked ? proc_aligned[index] : relocked;
    end
    return settled == OPEN ? OPEN : settled + 2.0 * 26.0 * CROSSING;
  endfunction

  // With +crystal_exact an event on the crystal must equal the model with
  // the crystal flag set: every event while the crystal is held, and after a
  // clock loss every event that starts two frames after the last lane has
  // locked again behind the last processing reset of the switch.
  function automatic bit crystal_strict(int event_index);
    if (!crystal_exact) return 1'b0;
    if (crystal_held) return 1'b1;
    for (int index = 0; index < crystal_start.size(); index++) begin
      real reset_end;
      real relocked;
      reset_end = -1.0;
      for (int reset = 0; reset < proc_reset_start.size(); reset++)
        if (proc_reset_start[reset] >= crystal_start[index] && proc_reset_end[reset] != OPEN &&
            proc_reset_end[reset] < event_first[event_index])
          reset_end = proc_reset_end[reset];
      if (reset_end < 0.0) continue;
      relocked = OPEN;
      for (int entry = all_locked_times.size() - 1; entry >= 0; entry--)
        if (all_locked_times[entry] > reset_end) relocked = all_locked_times[entry];
      if (relocked != OPEN && event_first[event_index] > relocked + 2.0 * 26.0 * CROSSING &&
          event_first[event_index] < crystal_end[index])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // An event whose flags word leaves after the clock loss mark has reached
  // the output side must carry flag bit 1, and one whose flags word leaves
  // between the fault and that point may.
  function automatic int event_class(int event_index, output bit dark, output bit crystal);
    int  result;
    real output_time;
    real flags_time;
    result = event_disturbed[event_index] ? HIT : event_drifting[event_index] ? NEAR : CLEAN;
    output_time = output_estimate(event_index);
    flags_time = output_time + 9.0 * CROSSING;
    crystal = crystal_strict(event_index);
    for (int index = 0; index < crystal_start.size() && !crystal; index++) begin
      real from;
      from = (fault_time >= 0.0 && fault_time < crystal_start[index]) ? fault_time : crystal_start[index];
      if (flags_time > from + MARK_BOUND + CROSSING && event_first[event_index] < crystal_end[index]) begin
        result = HIT;
        crystal = 1'b1;
      end else if (overlaps(from - CROSSING, from + MARK_BOUND + CROSSING, event_first[event_index], flags_time)
                   && result == CLEAN)
        result = NEAR;
    end
    dark = 1'b1;
    for (int lane = 0; lane < lane_count; lane++) begin
      real first;
      real last;
      bit  lane_dark;
      first = lane_first[event_index * LANES + lane];
      last = lane_last[event_index * LANES + lane];
      lane_dark = 1'b0;
      for (int index = 0; index < unlocked_start[lane].size(); index++) begin
        real from;
        real to;
        from = unlocked_start[lane][index];
        to = unlocked_end[lane][index];
        if (overlaps(from, to, first + 1.5 * CROSSING, last + 0.5 * CROSSING)) result = HIT;
        else if (overlaps(from, to, first - CROSSING, last + 4.0 * CROSSING) && result == CLEAN) result = NEAR;
        if (from <= first - CROSSING && to >= last + 3.0 * CROSSING) lane_dark = 1'b1;
      end
      if (!lane_dark) dark = 1'b0;
    end
    for (int index = 0; index < proc_reset_start.size(); index++) begin
      real from;
      real to;
      real settled;
      from = proc_reset_start[index];
      to = proc_reset_end[index];
      settled = settle_end(index);
      if (from < event_first[0]) continue;
      if (overlaps(from, to, event_first[event_index] + 2.0 * CROSSING, output_time)) result = HIT;
      else if (overlaps(from - CROSSING, settled, event_first[event_index] - CROSSING,
                        output_time + 27.0 * CROSSING) && result == CLEAN) result = NEAR;
    end
    for (int index = 0; index < out_reset_start.size(); index++)
      if (out_reset_start[index] > event_first[0] &&
          overlaps(out_reset_start[index], out_reset_end[index], output_time - CROSSING,
                   output_time + 27.0 * CROSSING) && result == CLEAN)
        result = NEAR;
    return result;
  endfunction

  // An on-grid frame slot may stay empty while the output side is in reset,
  // and while a processing reset settles, because the output side then sends
  // empty frames from an arbitrary start.
  function automatic bit silence_allowed(real slot_start);
    real slot_end;
    slot_end = slot_start + 26.0 * CROSSING;
    if (moving_grid(slot_start)) return 1'b1;
    if (crystal_move_loss)
      for (int index = 0; index < move_time.size(); index++)
        if (move_by_one(index) && near_move(index, slot_start - (OUTPUT_DELAY + T_OUT) * CROSSING)) return 1'b1;
    // after a relock onto the crystal the old grid holds no slots
    if (!crystal_held && relocked_on_crystal(slot_start) && on_crystal(slot_start) && !bunch_grid_saved)
      return 1'b1;
    for (int index = 0; index < mark_times.size(); index++)
      if (mark_times[index] > slot_start && mark_times[index] < slot_start + 10.0 * CROSSING)
        return 1'b1;
    for (int index = 0; index < out_reset_start.size(); index++)
      if (overlaps(out_reset_start[index] - 2.0 * CROSSING, out_reset_end[index] + 4.0 * CROSSING,
                   slot_start, slot_end))
        return 1'b1;
    for (int index = 0; index < proc_reset_start.size(); index++)
      if (overlaps(proc_reset_start[index] - CROSSING, settle_end(index), slot_start, slot_end))
        return 1'b1;
    return 1'b0;
  endfunction

  // From the move of the train until an event comes out on the moved grid
  // the output frames may leave the old grid, as after a restart.
  function automatic bit moving_grid(real start);
    return grid_shift_event >= 0 && grid_shift_time > 0.0 && start > grid_shift_time && !grid_moved;
  endfunction

  // The pairs may go without any valid frame for longer than two frame
  // periods only across a gearing restart, which stops the right side clock,
  // and then for at most switch_gap (the bound of the clock and reset plan).
  real switch_gap_ps;
  real pll_reset_start [$];

  initial
    if (!$value$plusargs("switch_gap=%f", switch_gap_ps)) switch_gap_ps = SWITCH_GAP;

`ifndef NETLIST
  always @(posedge dut.link_pll_reset) pll_reset_start.push_back($realtime);
`endif

  function automatic bit gap_allowed(real from, real to);
    if (to - from > switch_gap_ps) return 1'b0;
    for (int index = 0; index < out_reset_start.size(); index++)
      if (overlaps(out_reset_start[index] - 2.0 * CROSSING, out_reset_end[index] + 4.0 * CROSSING, from, to))
        return 1'b1;
    for (int index = 0; index < pll_reset_start.size(); index++)
      if (overlaps(pll_reset_start[index] - 2.0 * CROSSING, pll_reset_start[index] + 4.0 * CROSSING, from, to))
        return 1'b1;
    return 1'b0;
  endfunction

  // On the crystal the output word timing follows the crystal, whose phase
  // is not the bunch clock's, so frames there are placed to the nearest
  // crossing only.
  function automatic bit on_crystal(real start);
    for (int index = 0; index < crystal_start.size(); index++)
      if (start >= crystal_start[index] && start <= crystal_end[index] + 2.0 * 26.0 * CROSSING) return 1'b1;
    return 1'b0;
  endfunction

  // Frames off the event grid are allowed while a processing reset settles,
  // as long as the word timing holds.
  function automatic bit off_grid_allowed(real start);
    if (moving_grid(start)) return 1'b1;
    for (int index = 0; index < proc_reset_start.size(); index++)
      if (proc_reset_start[index] > event_first[0] &&
          overlaps(proc_reset_start[index] - CROSSING, settle_end(index), start, start))
        return 1'b1;
    for (int index = 0; index < out_reset_start.size(); index++)
      if (out_reset_start[index] > event_first[0] &&
          overlaps(out_reset_start[index], out_reset_end[index] + 26.0 * CROSSING, start, start))
        return 1'b1;
    return 1'b0;
  endfunction

  // COUNTS
  int  next_event;                        // first event not yet seen or given up
  int  exact_count;
  int  affected_count;
  int  absent_count;
  int  dark_count;
  int  frame_groups;
  int  stray_frames;
  int  off_grid_frames;
  int  silent_slots;
  int  differing_events;
  int  drift_flagged_count = 0;
  int  extra_crc_events;
  string extra_crc_list = "";
  real latency_min;
  real latency_max;
  int  last_slot;
  real last_stray;
  real last_group;

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic void report_difference(int event_index, string where, logic [311:0] frames [PAIRS]);
    logic [31:0] value;
    logic [11:0] word;
    for (int candidate = 0; candidate < candidate_count; candidate++) begin
      value = candidate_of(frames, candidate);
      if (value != expected(event_index, 1 + candidate))
        fail($sformatf("%s candidate %0d is %08h, the model %08h", where, candidate, value,
                       expected(event_index, 1 + candidate)));
    end
    word = frame_word(frames[0], 9);
    if (word != 12'(expected(event_index, 13)))
      fail($sformatf("%s flags are %03h, the model %03h", where, word, expected(event_index, 13)));
    value = lane_mask_of(frames, 10);
    if (value != expected(event_index, 14))
      fail($sformatf("%s CRC-error lanes are %08h, the model %08h", where, value, expected(event_index, 14)));
    value = lane_mask_of(frames, 11);
    if (value != expected(event_index, 16))
      fail($sformatf("%s missing lanes are %08h, the model %08h", where, value, expected(event_index, 16)));
    word = frame_word(frames[0], 9);
    if (word[3] != (expected(event_index, 15) != 0))
      fail($sformatf("%s mismatch flag is %0d, the model's mismatch lanes %08h", where, word[3],
                     expected(event_index, 15)));
    for (int pair = 0; pair < pair_total; pair++)
      for (int position = 0; position < word_count; position++) begin
        word = frame_word(frames[pair], position);
        if (word != 12'(expected(event_index, 17 + 26 * pair + position)))
          fail($sformatf("%s pair %0d word %0d is %03h, the model %03h", where, pair, position, word,
                         expected(event_index, 17 + 26 * pair + position)));
      end
  endfunction

  // CRYSTAL LATENCY
  // After a start on the crystal the release follows the latest ring 0 of
  // the locked lanes by two crossings at the deskew input, or by one when
  // they are early, and the frame is loaded OUTPUT_DELAY crossings after the
  // release, T_out before its first bit. A ring 0 reaches the deskew input
  // after its own last bit, and an early one at least 10 unit intervals
  // after it, so the first output bit leaves at least 8.17 crossings after
  // the last bit of the latest lane that is not missing. The delay to the
  // deskew input depends on each receiver's state as well as on the phase,
  // and the specification gives at most 11.87 crossings, from a sweep of the
  // sender phase, and 0.09 more with senders off the crystal. The value must not change from event to event while the senders
  // keep the crystal's rate. Senders on another oscillator move the count by
  // a crossing at each slip, so then the value must stay within a band of one
  // crossing plus the drift of that lane over the events judged. After
  // events on the bunch clock the latency stays within a crossing of the one
  // measured there from the same lanes, the crystal having another phase.
  // The limit of 12 crossings is applied with +crystal_limit, and
  // +crystal_floor adds a lower bound.
  real crystal_latency_first;
  bit  crystal_latency_known = 1'b0;
  real crystal_latency_min;
  real crystal_latency_max;
  real crystal_wander_min;
  real crystal_wander_max;
  int  crystal_checked = 0;
  real bunch_present_latency;            // first event on the bunch clock, from its latest lane not missing
  bit  bunch_present_known = 1'b0;

  // Last bit of the latest lane that is not missing in the model
  function automatic real present_last(int event_index, output int latest);
    real last;
    latest = -1;
    last = -OPEN;
    for (int lane = 0; lane < lane_count; lane++)
      if (!event_missing[event_index][lane] && lane_last[event_index * LANES + lane] > last) begin
        last = lane_last[event_index * LANES + lane];
        latest = lane;
      end
    return last;
  endfunction

  function automatic void check_crystal_latency(int event_index, real start, string where);
    int  latest;
    real latency;
    real wander;
    real low;
    real high;
    real band;
    bit  drifting;
    latency = start - present_last(event_index, latest);
    if (latest < 0) return;
    wander = lane_last[event_index * LANES + latest] -
             nominal_bit_time(latest, longint'(warmup_frames + event_index + 1) * FRAME_BITS);
    drifting = sender_ppm != 0.0 || drift_ppm != 0.0;
    low = (1.0 + 10.0 / 12.0 + OUTPUT_DELAY + T_OUT - 26.0) * CROSSING - TOLERANCE;
    high = (CRYSTAL_LATENCY_MAX + (drifting ? CRYSTAL_DRIFT_EXTRA : 0.0)) * CROSSING + TOLERANCE;
    // bad input for the crystal latency check: the window of a LATENCY four higher
    if (bad_crystal_window) begin
      low += 4.0 * CROSSING;
      high += 4.0 * CROSSING;
    end
    if (!crystal_latency_known) begin
      crystal_latency_known = 1'b1;
      crystal_latency_first = latency;
      crystal_latency_min = latency;
      crystal_latency_max = latency;
      crystal_wander_min = wander;
      crystal_wander_max = wander;
      $display("LATENCY first crystal event %0d: %0.1f ps (%0.3f crossings) from the last bit of lane %0d, the latest lane not missing",
               event_index, latency, latency / CROSSING, latest);
    end
    if (latency < crystal_latency_min) crystal_latency_min = latency;
    if (latency > crystal_latency_max) crystal_latency_max = latency;
    if (wander < crystal_wander_min) crystal_wander_min = wander;
    if (wander > crystal_wander_max) crystal_wander_max = wander;

    // bad input for the band: no crossing and no drift allowed
    band = (bad_crystal_band ? 0.0 : CROSSING + crystal_wander_max - crystal_wander_min) + TOLERANCE;
    if (!drifting && magnitude(latency - crystal_latency_first) > TOLERANCE)
      fail($sformatf("%s on the crystal leaves %0.1f ps after the last bit of lane %0d, the first crystal event %0.1f ps",
                     where, latency, latest, crystal_latency_first));
    else if (drifting && crystal_latency_max - crystal_latency_min > band)
      fail($sformatf("%s on the crystal leaves %0.3f crossings after the last bit of lane %0d, the events so far span %0.3f to %0.3f, outside the band of %0.3f crossings that the drift allows",
                     where, latency / CROSSING, latest, crystal_latency_min / CROSSING,
                     crystal_latency_max / CROSSING, band / CROSSING));

    if (bunch_present_known) begin
      if (magnitude(latency - bunch_present_latency) > CROSSING)
        fail($sformatf("%s on the crystal has a latency of %0.3f crossings, more than a crossing from %0.3f on the bunch clock",
                       where, latency / CROSSING, bunch_present_latency / CROSSING));
    end else if (latency < low || latency > high) begin
      fail($sformatf("%s on the crystal leaves %0.3f crossings after the last bit of lane %0d, outside %0.2f to %0.2f",
                     where, latency / CROSSING, latest, low / CROSSING, high / CROSSING));
    end
    if (crystal_limit && latency > latency_limit * CROSSING)
      fail($sformatf("%s on the crystal has a latency of %0.3f crossings, above the limit of %0.1f", where,
                     latency / CROSSING, latency_limit));
    if (crystal_floor > 0.0 && latency < crystal_floor * CROSSING)
      fail($sformatf("%s on the crystal has a latency of %0.3f crossings, below the floor of %0.2f", where,
                     latency / CROSSING, crystal_floor));
  endfunction

  // One verdict per event, whether its frame arrived or not. Every rule is
  // reached from this one place, which keeps the compiled model small.
  function automatic void judge_event(int event_index, bit present, real start, logic [311:0] frames [PAIRS]);
    bit           dark;
    bit           crystal;
    int           class_now;
    bit           exact;
    bit           affected;
    bit           show_difference;
    bit           drift_flagged;
    real          latency;
    logic [311:0] dark_expected [PAIRS];
    logic [31:0]  candidate_word;
    logic [11:0]  flags;
    string        where;
    class_now = event_class(event_index, dark, crystal);
    where = $sformatf("event %0d (crossing %0d)", event_index, event_crossing[event_index]);
    if (crystal_strict(event_index)) begin
      make_crystal_record(event_index);
      crystal_checked++;
    end

    // events that a clock scenario needs to see
    if (!present && (event_index == require_event || (require_after >= 0 && event_index >= require_after))) begin
      fail($sformatf("%s is missing from the output, the scenario needs it", where));
      return;
    end

    // An event of the moved train may be lost until the new schedule starts.
    if (!present && grid_shift_event >= 0 && event_index >= grid_shift_event) begin
      int  lane;
      int  lock_frame;
      real locked_at;
      lock_frame = moved_lock_frame(lane, locked_at);
      if (lock_frame >= 0 && warmup_frames + event_index > lock_frame + MOVE_LOSS)
        fail($sformatf("%s is missing from the output, %0d frames after lane %0d locked on the moved train at %0.3f us",
                       where, warmup_frames + event_index - lock_frame, lane, locked_at / 1.0e6));
      else
        absent_count++;
      return;
    end

    // No frame can leave while the processing domain is in reset or its
    // schedule restarts, so a dark event there may be absent like any other.
    // After a halt with the automatic switch-over off the outputs stop for
    // good, and an event that could not leave before that is absent.
    if (!present && output_estimate(event_index) + 26.0 * CROSSING > outputs_stopped) begin
      absent_count++;
      return;
    end

    if (!present && restart_lost(event_index)) begin
      absent_count++;
      return;
    end

    if (!present && move_excuse(event_index, where, "is missing")) begin
      absent_count++;
      return;
    end

    // an event compared on the crystal must come out like any clean one
    if (!present && crystal_strict(event_index)) begin
      fail($sformatf("%s is missing from the output on the crystal", where));
      return;
    end

    if (!present) begin
      if (class_now == CLEAN)
        fail($sformatf("%s is missing from the output", where));
      else if (dark && !silence_allowed(output_estimate(event_index)))
        fail($sformatf("%s is missing from the output while every lane was unlocked, frames must continue", where));
      else
        absent_count++;
      return;
    end

    // every output word, and the fields decoded from them
    exact = 1'b1;
    for (int pair = 0; pair < pair_total; pair++)
      for (int word = 0; word < word_count; word++)
        if (frame_word(frames[pair], word) != 12'(expected(event_index, 17 + 26 * pair + word))) exact = 1'b0;
    for (int candidate = 0; candidate < candidate_count; candidate++)
      if (candidate_of(frames, candidate) != expected(event_index, 1 + candidate)) exact = 1'b0;
    flags = frame_word(frames[0], 9);
    if (flags != 12'(expected(event_index, 13)) || lane_mask_of(frames, 10) != expected(event_index, 14) ||
        lane_mask_of(frames, 11) != expected(event_index, 16) ||
        flags[3] != (expected(event_index, 15) != 0) ||
        frame_word(frames[0], 8) != 12'(expected(event_index, 0)))
      exact = 1'b0;
    affected = flags[0];
    for (int candidate = 0; candidate < candidate_count; candidate++) begin
      candidate_word = candidate_of(frames, candidate);
      if (!candidate_word[31]) affected = 1'b0;
    end

    // in flight at a restart: out whole or as the empty frame
    if (restart_lost(event_index) && !exact) begin
      if (empty_frames(frames))
        restart_empty++;
      else
        fail($sformatf("%s, in flight at a move of the count, left neither equal to the model nor as the empty frame, flags %03h",
                       where, flags));
      return;
    end

    // Untouched events must equal the model. An event that overlaps a
    // disturbance must carry the affected bit, and one close to it may do
    // either. A drifting sender loses or gains a sample at each wrap of
    // its receiver, and that frame must be flagged as a CRC error, with no
    // lane out of lock.
    // A sender off the local clock costs its lane a frame at some moves of
    // the receiver by a unit interval, which the link receiver flags as a CRC
    // error. With +sender_ppm such an event may differ from the model when it
    // carries flag bit 2 and no lane is missing.
    drift_flagged = sender_ppm != 0.0 && !exact && affected && flags[2] && !flags[4];
    if (drift_flagged) drift_flagged_count++;

    show_difference = 1'b0;
    if (crystal && !flags[1])
      fail($sformatf("%s left after the clock loss mark without flag bit 1, flags %03h", where, flags));
    if (!exact && !drift_flagged && class_now == CLEAN &&
        move_excuse(event_index, where, $sformatf("differs from the model, flags %03h", flags))) begin
      affected_count++;
      return;
    end
    if (class_now == HIT && !affected)
      fail($sformatf("%s overlaps a disturbance but does not carry the affected bit", where));
    else if (class_now == NEAR && !exact && !affected) begin
      fail($sformatf("%s is close to a disturbance, neither equal to the model nor flagged", where));
      show_difference = 1'b1;
    end else if (event_drifting[event_index] && !exact && !(affected && flags[2] && !flags[4])) begin
      fail($sformatf("%s was sent during the drift and differs from the model with flags %03h", where, flags));
      show_difference = 1'b1;
    end else if (class_now == CLEAN && !exact && !drift_flagged)
      show_difference = 1'b1;

    if (show_difference) begin
      differing_events++;
      if ((lane_mask_of(frames, 10) & ~expected(event_index, 14)) != 0) begin
        extra_crc_events++;
        if (extra_crc_events <= 40)
          extra_crc_list = {extra_crc_list, $sformatf(" %0d:%08h", event_index,
                                                      lane_mask_of(frames, 10) & ~expected(event_index, 14))};
      end
      // field by field, then word by word
      for (int candidate = 0; candidate < candidate_count; candidate++) begin
        candidate_word = candidate_of(frames, candidate);
        if (candidate_word != expected(event_index, 1 + candidate))
          fail($sformatf("%s candidate %0d is %08h, the model %08h", where, candidate, candidate_word,
                         expected(event_index, 1 + candidate)));
      end
      if (flags != 12'(expected(event_index, 13)))
        fail($sformatf("%s flags are %03h, the model %03h", where, flags, expected(event_index, 13)));
      if (lane_mask_of(frames, 10) != expected(event_index, 14))
        fail($sformatf("%s CRC-error lanes are %08h, the model %08h", where, lane_mask_of(frames, 10),
                       expected(event_index, 14)));
      if (lane_mask_of(frames, 11) != expected(event_index, 16))
        fail($sformatf("%s missing lanes are %08h, the model %08h", where, lane_mask_of(frames, 11),
                       expected(event_index, 16)));
      if (flags[3] != (expected(event_index, 15) != 0))
        fail($sformatf("%s mismatch flag is %0d, the model's mismatch lanes %08h", where, flags[3],
                       expected(event_index, 15)));
      for (int pair = 0; pair < pair_total; pair++)
        for (int position = 0; position < word_count; position++)
          if (frame_word(frames[pair], position) != 12'(expected(event_index, 17 + 26 * pair + position)))
            fail($sformatf("%s pair %0d word %0d is %03h, the model %03h", where, pair, position,
                           frame_word(frames[pair], position), expected(event_index, 17 + 26 * pair + position)));
    end
    if ((class_now == HIT && !affected) || show_difference) return;

    if (dark) begin
      dark_frames(event_crossing[event_index], dark_expected);
      for (int pair = 0; pair < pair_total; pair++)
        if (frames[pair] != dark_expected[pair])
          fail($sformatf("%s arrived with every lane unlocked, pair %0d frame %078h instead of %078h", where,
                         pair, frames[pair], dark_expected[pair]));
      dark_count++;
    end

    if (exact) exact_count++;
    else affected_count++;
    if (exact && grid_shift_event >= 0 && event_index >= grid_shift_event) moved_exact++;
    event_exact[event_index] = exact && class_now != HIT;
    for (int candidate = 0; candidate < candidate_count; candidate++)
      event_output[event_index * 13 + candidate] = candidate_of(frames, candidate);
    event_output[event_index * 13 + 12] = {20'd0, flags};

    // Latency from the last bit on the latest lane, on every event that
    // passed through untouched. On the crystal lanes missing in the model
    // do not count.
    if (exact && class_now != HIT && crystal_strict(event_index)) begin
      check_crystal_latency(event_index, start, where);
    end else if (exact && class_now != HIT) begin
      latency = start - event_last[event_index] - latency_shift;
      if (!latency_known) begin
        int latest;
        bunch_present_latency = start - present_last(event_index, latest);
        bunch_present_known = latest >= 0;
        latency_first = latency;
        latency_known = 1'b1;
        latency_min = latency;
        latency_max = latency;
        $display("LATENCY first event %0d: %0.1f ps, %0.3f crossings", event_index, latency, latency / CROSSING);
      end
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      if (magnitude(latency - latency_first) > TOLERANCE + magnitude(event_wander[event_index]))
        fail($sformatf("%s latency is %0.1f ps (%0.3f crossings), the first event's %0.1f ps", where, latency,
                       latency / CROSSING, latency_first));
      if (latency > latency_limit * CROSSING)
        fail($sformatf("%s latency is %0.3f crossings, above the limit of %0.1f", where, latency / CROSSING,
                       latency_limit));
    end
  endfunction

  // GRID ON THE CRYSTAL
  real grid_set_time;
  bit  crystal_unmatched = 1'b0;          // a compared event found no frame on the crystal
  bit  crystal_grid = 1'b0;               // taken once in a run that compares the crystal events
  bit  bunch_grid_saved = 1'b0;
  real bunch_grid_start;
  int  bunch_grid_event;

  // A processing reset that started after the switch to the crystal has
  // ended before this time.
  function automatic bit relocked_on_crystal(real when);
    if (crystal_start.size() == 0) return 1'b0;
    for (int reset = 0; reset < proc_reset_start.size(); reset++)
      if (proc_reset_start[reset] >= crystal_start[crystal_start.size() - 1] && proc_reset_end[reset] < when)
        return 1'b1;
    return 1'b0;
  endfunction

  // FRAME GROUPS
  // A group is the four pairs' frames with one start time. The group of the
  // first event sets the event grid, and every later event is looked for
  // in its own slot of that grid. With last set, every event still waiting
  // is judged as absent.
  function automatic void take_group(real start, logic [311:0] frames [PAIRS], bit last);
    int          crossing;
    int          event_index;
    int          judged_until;
    int          slot;
    bit          on_grid;
    bit          matched;
    logic [11:0] flags;
    real         offset;

    matched = 1'b0;
    judged_until = next_event;
    event_index = -1;
    crossing = 0;
    // bad inputs for the checks: frames thrown away, or moved by one bit
    if (!last && grid_known && drop_event >= 0 && start >= grid_start + real'(drop_event - grid_event) * 26.0 * CROSSING
        && start < grid_start + real'(drop_event - grid_event + 3) * 26.0 * CROSSING)
      return;
    if (!last && grid_known && shift_output_event >= 0 &&
        start >= grid_start + real'(shift_output_event - grid_event) * 26.0 * CROSSING)
      start += UI;
    // bad input for the move allowance: the frames of the events near the first move thrown away
    if (!last && grid_known && bad_move_drop)
      for (int index = 0; index < move_time.size(); index++)
        if (move_by_one(index) && move_time[index] > grid_set_time) begin
          for (int candidate = next_event; candidate < events && candidate < next_event + 4; candidate++)
            if (event_crossing[candidate] == int'(frame_word(frames[0], 8)) &&
                near_move(index, output_estimate(candidate) - (OUTPUT_DELAY + T_OUT) * CROSSING)) begin
              $display("MOVE %0.3f us: bad input, the frame of event %0d thrown away", $realtime / 1.0e6, candidate);
              return;
            end
          break;
        end

    if (last) judged_until = events;
    else begin
      frame_groups++;
      crossing = int'(frame_word(frames[0], 8));
      flags = frame_word(frames[0], 9);
      if (start > outputs_stopped)
        fail($sformatf("output frame with crossing %0d and flags %03h at %0.1f ps, after the outputs stopped at %0.1f ps",
                       crossing, flags, start, outputs_stopped));
      if (show_frames)
        $display("FRAME %0.1f ps crossing %0d flags %03h candidate 0 %08h", start, crossing, flags,
                 candidate_of(frames, 0));
      for (int pair = 1; pair < pair_total; pair++)
        if (frame_word(frames[pair], 8) != frame_word(frames[0], 8) ||
            frame_word(frames[pair], 9) != frame_word(frames[0], 9))
          fail($sformatf("output frame at %0.1f ps: pair %0d has crossing %03h flags %03h, pair 0 %03h %03h", start,
                         pair, frame_word(frames[pair], 8), frame_word(frames[pair], 9), crossing, flags));

      if (!grid_known) begin
        // the first event frame sets the grid
        for (int candidate = next_event; candidate < events && candidate < next_event + 4 && !matched; candidate++)
          if (event_crossing[candidate] == crossing && event_last[candidate] > 0.0 && start > event_last[candidate]) begin
            grid_known = 1'b1;
            grid_set_time = start;
            for (int index = 0; index < move_time.size(); index++)
              if (move_time[index] < start - 40.0 * CROSSING) move_applied[index] = 1'b1;
            grid_start = start;
            grid_event = candidate;
            last_slot = 0;
            last_group = start;
            event_index = candidate;
            matched = 1'b1;
          end
      end else begin
        if (start - last_group > 2.0 * 26.0 * CROSSING + TOLERANCE) begin
          $display("GAP %0.3f us: no valid frame for %0.3f us", $realtime / 1.0e6, (start - last_group) / 1.0e6);
          if (!gap_allowed(last_group, start))
            fail($sformatf("the pairs sent no valid frame from %0.1f ps to %0.1f ps", last_group, start));
        end
        last_group = start;

        // The first event of the moved train in its place on the moved grid
        // takes the grid with it.
        if (grid_shift_event >= 0 && !grid_moved)
          for (int candidate = next_event; candidate < events && !grid_moved; candidate++)
            if (candidate >= grid_shift_event && event_crossing[candidate] == crossing &&
                magnitude(start - grid_start - real'(candidate - grid_event) * 26.0 * CROSSING -
                          real'(grid_shift_crossings) * CROSSING) <= TOLERANCE) begin
              grid_moved = 1'b1;
              moved_first_event = candidate;
              grid_start += real'(grid_shift_crossings) * CROSSING;
              last_slot = candidate - grid_event - 1;
              $display("GRID %0.3f us: event %0d is the first on the grid moved by %0d crossings", $realtime / 1.0e6,
                       candidate, grid_shift_crossings);
            end

        // On the crystal the release follows the reference lane, and it
        // moves while the lanes lock one by one after a relock, so an event
        // frame there, within half a frame of its time, sets the grid again.
        // A run that compares the crystal events with the model takes the
        // grid once, from the first event it judges there, and the latency
        // must then hold. Back on the bunch clock the grid of the crossing
        // numbers returns.
        if (!crystal_held && relocked_on_crystal(start) && on_crystal(start)) begin
          if (!(crystal_exact && crystal_grid)) begin
            slot = int'($floor((start - grid_start) / (26.0 * CROSSING) + 0.5));
            for (int candidate = next_event; candidate < events; candidate++)
              if (event_crossing[candidate] == crossing && (!crystal_exact || crystal_strict(candidate)) &&
                  magnitude(start - output_estimate(candidate)) < 13.0 * CROSSING) begin
                if (candidate != grid_event + slot ||
                    magnitude(start - grid_start - real'(slot) * 26.0 * CROSSING) > 0.75 * CROSSING) begin
                  if (!bunch_grid_saved) begin
                    bunch_grid_saved = 1'b1;
                    bunch_grid_start = grid_start;
                    bunch_grid_event = grid_event;
                  end
                  $display("GRID %0.3f us: event %0d sets the output grid on the crystal, %0.1f ps after its slot",
                           $realtime / 1.0e6, candidate,
                           start - grid_start - real'(candidate - grid_event) * 26.0 * CROSSING);
                  grid_start = start;
                  grid_event = candidate;
                  last_slot = 0;
                end
                if (crystal_exact) crystal_grid = 1'b1;
                break;
              end
          end
        end else if (bunch_grid_saved && !on_crystal(start)) begin
          bunch_grid_saved = 1'b0;
          crystal_grid = 1'b0;
          grid_start = bunch_grid_start;
          grid_event = bunch_grid_event;
          last_slot = int'($floor((start - grid_start) / (26.0 * CROSSING) + 0.5)) - 1;
          $display("GRID %0.3f us: back on the grid of the bunch clock", $realtime / 1.0e6);
        end

        // A move of the count by one crossing on the held crystal, or at a
        // BC0 with +follow_bc0, shifts the releases, so the first frame that
        // shows the shift takes the grid with it.
        if (crystal_held || follow_bc0) begin
          real shift;
          shift = 0.0;
          for (int index = 0; index < move_time.size(); index++)
            if (!move_applied[index] && move_by_one(index) && move_time[index] < start)
              shift -= real'(move_size[index]) * CROSSING;
          slot = int'($floor((start - grid_start) / (26.0 * CROSSING) + 0.5));
          if (shift != 0.0 && magnitude(start - grid_start - real'(slot) * 26.0 * CROSSING - shift) <= TOLERANCE) begin
            for (int index = 0; index < move_time.size(); index++)
              if (!move_applied[index] && move_by_one(index) && move_time[index] < start) move_applied[index] = 1'b1;
            grid_start += shift;
            if (!crystal_held) latency_shift += shift;
            $display("GRID %0.3f us: the output grid moves by %0.0f ps with the count", $realtime / 1.0e6, shift);
          end
        end

        slot = int'($floor((start - grid_start) / (26.0 * CROSSING) + 0.5));
        on_grid = magnitude(start - grid_start - real'(slot) * 26.0 * CROSSING) <=
                  (on_crystal(start) ? 0.75 * CROSSING : TOLERANCE);
        event_index = grid_event + slot;

        // word timing holds everywhere on one reference
        offset = start - grid_start;
        offset = offset - $floor(offset / CROSSING + 0.5) * CROSSING;
        if (magnitude(offset) > TOLERANCE && !on_crystal(start))
          fail($sformatf("output frame at %0.1f ps is %0.1f ps off the word timing", start, offset));

        if (!on_grid) begin
          if (off_grid_allowed(start)) begin
            // empty frames of the output side while the schedule restarts
            off_grid_frames++;
            if (!flags[0] || !flags[4])
              fail($sformatf("output frame at %0.1f ps, sent while a processing reset settled, has flags %03h", start,
                             flags));
          end else if (!crystal_held && relocked_on_crystal(start) && on_crystal(start) &&
                       !(crystal_exact && crystal_grid)) begin
            // frames on the crystal before one of them carries an event
            off_grid_frames++;
            if (off_grid_frames <= 3 || show_frames)
              $display("GRID %0.3f us: frame on the crystal with crossing %0d and flags %03h matches no event yet",
                       $realtime / 1.0e6, crossing, flags);
            // Reported once, when a compared event is a frame overdue,
            // because the events are only judged when a frame carries one.
            for (int candidate = next_event; candidate < events && crystal_exact && !crystal_unmatched; candidate++)
              if (crystal_strict(candidate) && start > output_estimate(candidate) + 26.0 * CROSSING) begin
                crystal_unmatched = 1'b1;
                fail($sformatf("event %0d (crossing %0d) is overdue on the crystal, the frame at %0.1f ps carries crossing %0d, flags %03h and missing lanes %08h",
                               candidate, event_crossing[candidate], start, crossing, flags, lane_mask_of(frames, 11)));
              end
          end else begin
            if (event_index >= next_event && event_index < events && event_crossing[event_index] == crossing)
              fail($sformatf("event %0d (crossing %0d) left %0.1f ps away from its slot, the latency changed",
                             event_index, crossing, start - grid_start - real'(slot) * 26.0 * CROSSING));
            stray_frames++;
            if (last_stray > 0.0 && magnitude(start - last_stray - 26.0 * CROSSING) <= TOLERANCE)
              fail($sformatf("output frames at %0.1f ps and %0.1f ps are off the event grid, the output timing moved",
                             last_stray, start));
            last_stray = start;
          end
        end else begin
          // empty slots before this one
          for (int empty = last_slot + 1; empty < slot; empty++) begin
            real slot_start;
            slot_start = grid_start + real'(empty) * 26.0 * CROSSING;
            silent_slots++;
            if (!silence_allowed(slot_start))
              fail($sformatf("no output frame at %0.1f ps, the pairs stopped sending%s", slot_start,
                             move_note(slot_start)));
          end
          if (slot > last_slot) last_slot = slot;

          if (event_index >= 0 && event_index < events && event_crossing[event_index] == crossing) begin
            if (event_index < next_event)
              fail($sformatf("event %0d (crossing %0d) is sent twice or after it was given up", event_index, crossing));
            else
              matched = 1'b1;
          end else if (event_index >= 0 && event_index < events && restart_lost(event_index)) begin
            if (empty_frames(frames))
              restart_empty++;
            else
              fail($sformatf("output frame with crossing %0d and flags %03h at %0.1f ps, in the slot of event %0d in flight at a move of the count, is not the empty frame",
                             crossing, flags, start, event_index));
          end else if (event_index >= 0 && event_index < events && !flags[0])
            fail($sformatf("output frame with crossing %0d at %0.1f ps stands where event %0d (crossing %0d) belongs and is not flagged",
                           crossing, start, event_index, event_crossing[event_index]));
        end
      end
      if (matched) judged_until = event_index + 1;
    end

    for (int index = next_event; index < judged_until; index++)
      judge_event(index, matched && index == event_index, start, frames);
    if (judged_until > next_event) next_event = judged_until;
  endfunction

  task automatic group_frames(input bit flush);
    forever begin
      real          earliest;
      int           present;
      logic [311:0] frames [PAIRS];
      bit           complete;
      bit           waiting;
      earliest = OPEN;
      present = 0;
      complete = 1'b0;
      for (int pair = 0; pair < pair_total; pair++) begin
        frames[pair] = '0;
        if (found_start[pair].size() > 0) begin
          present++;
          if (found_start[pair][0] < earliest) earliest = found_start[pair][0];
        end
      end

      // wait for the other pairs unless they have moved on
      waiting = present == 0;
      if (present > 0 && present < PAIRS && !flush)
        for (int pair = 0; pair < pair_total; pair++)
          if (found_start[pair].size() == 0 && last_pop_ps[pair] < earliest + 2.0 * 26.0 * CROSSING) waiting = 1'b1;
      if (waiting && !flush) return;

      if (present > 0) begin
        complete = 1'b1;
        for (int pair = 0; pair < pair_total; pair++)
          if (found_start[pair].size() > 0 && magnitude(found_start[pair][0] - earliest) <= TOLERANCE) begin
            frames[pair] = found_bits[pair][0];
            void'(found_start[pair].pop_front());
            void'(found_bits[pair].pop_front());
          end else begin
            complete = 1'b0;
          end
        if (!complete && grid_known) stray_frames++;
      end
      if (complete || present == 0) take_group(earliest, frames, present == 0);
      if (present == 0) return;
    end
  endtask

`ifdef NETLIST
  // Scenario settings whose actions or checks read or force nets that
  // synthesis merges into logic
  function automatic string netlist_refusal();
    if (actions != "") return $sformatf("+actions=%s", actions);
    if (playback) return "+playback";
    if ($test$plusargs("block_mark")) return "+block_mark";
    if (block_gear_retry) return "+block_gear_retry";
    if (trace_resets) return "+trace_resets";
    if (late_lane >= 0) return "+late_lane";
    if (label_lane >= 0) return "+label_offset";
    return "";
  endfunction
`endif

  // MAIN SEQUENCE
  bit   set_ok;
  bit   finishing;
  real  end_time;

  initial begin
    errors = 0;
    first_error = "";
    feeder_done = 1'b0;
    relock_pending = 1'b0;
    next_event = 0;
    last_slot = 0;
    last_stray = -1.0;
    for (int pair = 0; pair < pair_total; pair++) begin
      window[pair] = '0;
      last_pop_ps[pair] = 0.0;
    end
    #1;
    load_set(set_ok);
    if (set_ok && latency_setting < 0) begin
      fail("no LATENCY given for the scenario");
      set_ok = 1'b0;
    end
    if (set_ok) set_ok = parse_actions();
    if (set_ok && grid_shift_event >= 0) begin
      if (grid_shift_event < 1 || grid_shift_event >= events || grid_shift_crossings < 1) begin
        fail($sformatf("+grid_shift needs an event from 1 to %0d and at least one crossing", events - 1));
        set_ok = 1'b0;
      end else begin
        move_set_labels();
      end
    end
`ifdef NETLIST
    if (set_ok && netlist_refusal() != "") begin
      fail($sformatf("%s needs internal nets that the netlist does not keep", netlist_refusal()));
      set_ok = 1'b0;
    end
`endif
    if (!set_ok) begin
      $display("RESULT FAIL %s: %s", scenario, first_error);
      $fatal(1, "the scenario could not run");
    end

    frames_total = warmup_frames + events + tail_frames;
    first_event_crossing = FIRST_FRAME_CROSSING + 26 * warmup_frames;
    event_first = new[events];
    event_last = new[events];
    event_wander = new[events];
    lane_first = new[events * LANES];
    lane_last = new[events * LANES];
    event_disturbed = new[events];
    event_drifting = new[events];
    event_exact = new[events];
    crystal_record = new[events];
    record_seen = new[events];
    event_output = new[events * 13];
    if (l1a_every > 0 || spy_test) event_tower = new[events * 768];

    clkdiv_seed(longint'(seed));
    if (clkdiv_start >= 0) clkdiv_force_start(clkdiv_start);

    set_lane_timing();
    // With drift_ppm the even lanes run fast and the odd lanes slow from
    // their first bit on, as senders on their own clocks would. sender_ppm
    // moves every sender alike, as one oscillator off the crystal.
    for (int lane = 0; lane < lane_count; lane++)
      setup_lane(lane, 0, UI * (1.0 + (sender_ppm + (lane % 2 == 0 ? -drift_ppm : drift_ppm)) * 1.0e-6), 0.0);
    $display("SCENARIO %s: %0d events from %s, LATENCY %0d, skews %0d and %0d crossings, spread %s",
             scenario, events, set_dir, latency_setting, skew_left, skew_right, spread);
    begin
      real latest;
      real earliest;
      latest = -OPEN;
      earliest = OPEN;
      for (int lane = 0; lane < lane_count; lane++) begin
        if (lane_offset[lane] > latest) latest = lane_offset[lane];
        if (lane_offset[lane] < earliest) earliest = lane_offset[lane];
      end
      $display("LANES frame start after the local crossing: %0.3f to %0.3f crossings", earliest / CROSSING,
               latest / CROSSING);
    end

    #200000;
    board_reset_n = 1'b1;

    fork
      run_feeder();
      run_actions();
      host_configure();
      begin
        // every lane locked and the counter aligned before the first event
        wait_until(crossing_time(first_event_crossing) - CROSSING);
        for (int lane = 0; lane < lane_count; lane++)
          if (!lane_locked[lane])
            fail($sformatf("lane %0d is not locked when the first event arrives, the warm-up is too short", lane));
        if (crystal_held)
          $display("COUNTER crystal held, the local orbit stands in for BC0");
        else if (counter_offset < 0.0)
          fail("the crossing counter was not aligned to BC0 before the first event");
        else
          $display("COUNTER crossing %0d starts %0.1f ps after the local crossing", bc0_bx_setting, counter_offset);
      end
    join_none

    // output monitor, until the last event has had time to leave
    end_time = crossing_time(first_event_crossing + 26 * (events + 2)) + real'(drain) * CROSSING;
    finishing = 1'b0;
    while (!finishing) begin
      #(CROSSING);
      finishing = $realtime >= end_time && feeder_done && (!lane_counters || lane_counters_read) &&
                  (window_lane < 0 || window_read_done) && checks_done;
      drain_pairs();
      group_frames(finishing);
    end
    for (int pair = 0; pair < pair_total; pair++)
      if (pair_dropped(pair) != 0) fail($sformatf("pair %0d lost %0d entries of its queue", pair, pair_dropped(pair)));
    if (!grid_known) fail("no output frame of any event was found");
    finish_readout();
    finish_playback();
    finish_lane_counters();
    finish_crystal();
    if (crystal_exact && crystal_checked == 0) fail("no event was judged on the crystal");
    if (require_reference_changes > 0 && reference_changes < require_reference_changes)
      fail($sformatf("the reference lane changed %0d times during the events, the scenario needs %0d",
                     reference_changes, require_reference_changes));
    if (max_restarts >= 0 && reference_restarts > max_restarts)
      fail($sformatf("the deskew restarted the pipeline %0d times for a lost reference lane during the events, the scenario allows %0d",
                     reference_restarts, max_restarts));
    if (first_lane >= 0 && !first_lane_done)
      fail($sformatf("the lanes behind lane %0d were not all locked and read before the end of the run", first_lane));
    if (grid_shift_event >= 0) begin
      int  lane;
      real locked_at;
      int  lock_frame;
      lock_frame = moved_lock_frame(lane, locked_at);
      if (!grid_moved)
        fail($sformatf("no event came out on the grid moved by %0d crossings", grid_shift_crossings));
      else if (moved_exact < shift_exact)
        fail($sformatf("%0d events after the move equal the model, the scenario needs %0d", moved_exact, shift_exact));
      $display("SUMMARY %s: train moved by %0d crossings at event %0d, lane %0d locked first on it at %0.3f us after the frame of event %0d, first event on the moved grid %0d, %0d events after the move equal to the model",
               scenario, grid_shift_crossings, grid_shift_event, lane, locked_at / 1.0e6,
               lock_frame - warmup_frames, moved_first_event, moved_exact);
    end
    if (require_moves > 0 && moves_in_events() < require_moves)
      fail($sformatf("the count moved by one crossing %0d times during the events, the scenario needs %0d",
                     moves_in_events(), require_moves));
    host.report();
    if (host.errors != 0) fail($sformatf("the host found %0d errors in the board's Ethernet traffic", host.errors));
    if (config_done < 0.0) fail("the configuration over Ethernet did not finish");

    $display("TAPS %0.3f us, end of run:%s", $realtime / 1.0e6, tap_report());
    $display("SUMMARY %s: %0d events, %0d equal to the model, %0d flagged, %0d absent, %0d with every lane unlocked",
             scenario, events, exact_count, affected_count, absent_count, dark_count);
    $display("SUMMARY %s: %0d frame groups, %0d empty slots, %0d off-grid frames while a reset settled, %0d stray frames",
             scenario, frame_groups, silent_slots, off_grid_frames, stray_frames);
    if (differing_events > 0)
      $display("SUMMARY %s: %0d events differ from the model, %0d of them with CRC-error lanes the model does not have (event:lanes%s)",
               scenario, differing_events, extra_crc_events, extra_crc_list);
    if (latency_known)
      $display("LATENCY %s: %0.1f to %0.1f ps, %0.3f to %0.3f crossings", scenario, latency_min, latency_max,
               latency_min / CROSSING, latency_max / CROSSING);
    if (crystal_exact)
      $display("SUMMARY %s: %0d events judged on the crystal", scenario, crystal_checked);
    if (crystal_exact || max_restarts >= 0 || require_reference_changes > 0)
      $display("SUMMARY %s: %0d changes of the reference lane during the events, %0d restarts for a lost reference",
               scenario, reference_changes, reference_restarts);
    if (sender_ppm != 0.0)
      $display("SUMMARY %s: %0d events differ from the model with a CRC error from the senders off the crystal",
               scenario, drift_flagged_count);
    if (crystal_latency_known)
      $display("LATENCY %s on the crystal: %0.3f to %0.3f crossings after the last bit of the latest lane not missing, which drifted by %0.3f crossings",
               scenario, crystal_latency_min / CROSSING, crystal_latency_max / CROSSING,
               (crystal_wander_max - crystal_wander_min) / CROSSING);
    if (follow_bc0)
      $display("SUMMARY %s: %0d moves of the count by one crossing during the events, %0d slots with the empty frame after them, latency judged less %0.3f crossings of moves",
               scenario, moves_in_events(), restart_empty, latency_shift / CROSSING);
    if (crystal_held && move_time.size() > 0)
      $display("SUMMARY %s: %0d moves of the count on the crystal after the configuration, %0d of one crossing during the events, %0d events lost or wrong at them",
               scenario, move_time.size(), moves_in_events(), move_losses);
    $display("SIMULATED %0.3f us", $realtime / 1.0e6);
    // A failed run finishes normally too, so that Verilator writes its
    // coverage. run.sh takes the verdict from this line.
    if (errors == 0) $display("RESULT PASS %s", scenario);
    else $display("RESULT FAIL %s: %0d errors, first: %s", scenario, errors, first_error);
    $finish;
  end

  // The DELAYF and bit-slip solution of a lane is the bit, counted modulo
  // 12 on the fixed grid of sampling instants, whose middle the delayed
  // sample lands on. Two solutions of one eye differ by one bit and 83 taps.
  int solution_last [LANES];
  bit solution_known = 1'b0;

  function automatic void report_solutions();
    string text;
    int    changed;
    text = "";
    changed = 0;
    for (int lane = 0; lane < lane_count; lane++) begin
      int  last;
      real bit_zero;
      real position;
      int  solution;
      last = segment_start_bit[lane].size() - 1;
      bit_zero = segment_start_ps[lane][last] - real'(segment_start_bit[lane][last]) * segment_ui[lane][last];
      position = (-TAP_PS * real'(lane_tap(lane)) - bit_zero) / UI - 0.5;
      solution = int'($floor(position + 0.5)) % 12;
      if (solution < 0) solution += 12;
      if (solution_known && solution != solution_last[lane]) changed++;
      solution_last[lane] = solution;
      text = {text, $sformatf(" %0d", solution)};
    end
    if (solution_known)
      $display("SOLUTIONS %0.3f us:%s, %0d lanes on another solution than at the previous lock", $realtime / 1.0e6,
               text, changed);
    else
      $display("SOLUTIONS %0.3f us:%s", $realtime / 1.0e6, text);
    solution_known = 1'b1;
  endfunction

  function automatic string tap_report();
    string text;
    text = "";
    for (int lane = 0; lane < lane_count; lane++)
      text = {text, $sformatf(" %0d", lane_tap(lane))};
    return text;
  endfunction

endmodule
