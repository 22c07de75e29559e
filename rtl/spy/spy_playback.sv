// Spy and playback buffers of the 32 lanes between the input handoffs and the deskew.
module spy_playback (
  input  logic              clk,
  input  logic              rst,

  input  logic [31:0][17:0] lane_word_in,
  input  logic              lane_strobe_in,
  output logic [31:0][17:0] lane_word_out,
  output logic              lane_strobe_out,

  // register bus slave, region 0x0004_0000
  input  logic              bus_valid,
  input  logic              bus_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       bus_address,         // the decoder has matched bits 31-16
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]       bus_write_data,
  output logic              bus_ready,
  output logic              bus_error,
  output logic [31:0]       bus_read_data
);

  localparam int EVENTS = 42;
  localparam int ORBIT  = 3564;

  // REGISTER OFFSETS
  localparam logic [15:0] SPY_COMMAND   = 16'h8000;
  localparam logic [15:0] SPY_START_BX  = 16'h8001;
  localparam logic [15:0] SPY_EVENTS    = 16'h8002;
  localparam logic [15:0] SPY_LANES     = 16'h8003;
  localparam logic [15:0] SPY_RECORDING = 16'h8004;
  localparam logic [15:0] SPY_PLAYING   = 16'h8005;
  localparam logic [15:0] SPY_LANE_BASE = 16'h8020;   // one status word per lane

  localparam logic [3:0] COMMAND_RECORD    = 4'd1;
  localparam logic [3:0] COMMAND_RECORD_AT = 4'd2;
  localparam logic [3:0] COMMAND_PLAY      = 4'd3;
  localparam logic [3:0] COMMAND_PLAY_LOOP = 4'd4;
  localparam logic [3:0] COMMAND_STOP      = 4'd5;

  logic [11:0] start_bx;
  logic [12:0] window_start;           // start_bx less 26, may be negative
  logic [5:0]  event_count;
  logic [31:0] lanes;

  // SHARED MODE
  // A start is refused while a selected lane is busy, and SPY_LANES cannot
  // change while any lane is busy, so every busy lane runs the mode of the
  // last accepted start and the lanes can share it.
  logic        record_mode, armed_mode, count_events, stopping;
  logic        start, stop, phase1;
  logic [6:0]  last_base;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      phase1 <= 1'b0;
    else
      phase1 <= lane_strobe_in;
  end

  // START WINDOW
  // The next frame is expected at a header plus 26, so a header h starts a
  // record from SPY_START_BX when it lies in SPY_START_BX - 26 to
  // SPY_START_BX - 1, modulo the orbit, and a header above 3563 counts as
  // its value less 3564. Taken from window_start = SPY_START_BX - 26 as a
  // signed number, that is a distance h - window_start of 0 to 25 or 3564 to
  // 3589. A start below 26 gives the window that wraps past the orbit end,
  // and a start below 558 the one of the headers above 3563. The range tests
  // are written as decodes on the upper seven bits and constant masks on the
  // lower five, because compares map to carry chains.
  localparam logic [31:0] LOW_UP_TO_5   = 32'h0000_003F;
  localparam logic [31:0] LOW_FROM_12   = 32'hFFFF_F000;
  localparam logic [31:0] LOW_UP_TO_25  = 32'h03FF_FFFF;

  function automatic logic in_start_window(logic [12:0] distance);
    logic [6:0] high;
    logic [4:0] low;
    high = distance[11:5];
    low  = distance[4:0];
    return !distance[12] && ((high == 7'd0 && LOW_UP_TO_25[low])
                          || (high == 7'd111 && LOW_FROM_12[low]) || (high == 7'd112 && LOW_UP_TO_5[low]));
  endfunction

  // The even lane of a pair is judged in the strobe cycle, the odd lane in
  // the cycle after against the window of the strobe cycle. This needs
  // strobes at most every second cycle, as the handoff gives them.
  logic [12:0]       window_held, window_now;
  logic [31:0][11:0] header_value;
  logic [15:0]       pair_in_window;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      window_held <= -13'sd26;
    else
      window_held <= window_start;
  end

  assign window_now = phase1 ? window_held : window_start;

  for (genvar p = 0; p < 16; p++) begin : g_pair
    logic [12:0] distance;

    assign distance = {1'b0, phase1 ? header_value[2 * p + 1] : header_value[2 * p]} - window_now;
    assign pair_in_window[p] = in_start_window(distance);
  end

  // LANES
  logic [31:0]       busy, wrapped, recording, playing;
  logic [31:0][6:0]  base;
  logic [9:0]        host_address;
  logic [31:0]       host_write, host_clear;
  logic [17:0]       host_write_data;
  logic [31:0][17:0] host_read_data;

  for (genvar l = 0; l < 32; l++) begin : g_lane
    spy_lane #(.LATE (l % 2 == 1)) u_lane (
      .clk, .rst,
      .word_in (lane_word_in[l]), .strobe (lane_strobe_in), .phase1, .word_out (lane_word_out[l]),
      .start (start && lanes[l]), .stop, .stopping,
      .record_mode, .armed_mode, .count_events, .last_base,
      .header_value (header_value[l]), .in_window (pair_in_window[l / 2]),
      .busy (busy[l]), .base (base[l]), .wrapped (wrapped[l]),
      .host_address, .host_write (host_write[l]), .host_write_data, .host_clear (host_clear[l]),
      .host_read_data (host_read_data[l])
    );
  end

  assign recording = record_mode ? busy : '0;
  assign playing   = record_mode ? '0 : busy;

  assign lane_strobe_out = lane_strobe_in;

  // BUS SLAVE
  // An access is taken in one cycle, and the state of its lane is gathered
  // from the 32 lanes and registered in the next, because that lookup and the
  // decision on it do not fit one cycle. The access is executed in the third
  // cycle and answered in the fourth, after the block has delivered its read
  // word. A lane that ends its record in the gather cycle still counts as
  // busy. The slave takes no new access in the cycle of its answer, so the
  // held request of the ended access is never taken twice.
  typedef enum logic [1:0] {BUS_IDLE, BUS_GATHER, BUS_EXECUTE, BUS_ANSWER} bus_state_t;

  bus_state_t  bus_state;
  logic        access_write;
  logic [15:0] access_offset;
  logic [31:0] access_data;
  logic        access_error;
  logic [31:0] lane_select;            // one-hot lane of a buffer or status access
  logic        memory_read;
  logic [17:0] memory_word;
  logic [31:0] register_data, register_answer;

  logic        in_memory, lane_busy, lane_wrapped, selected_busy, any_busy, known_register;
  logic [3:0]  command;
  logic        command_high, start_bx_high, events_high;  // written word above the field

  assign in_memory = access_offset[15] == 1'b0;

  // GATHER
  logic [6:0] lane_base, gathered_base;

  always_comb begin
    gathered_base = '0;
    for (int l = 0; l < 32; l++)
      gathered_base |= base[l] & {7{lane_select[l]}};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lane_busy     <= 1'b0;
      lane_wrapped  <= 1'b0;
      lane_base     <= '0;
      selected_busy <= 1'b0;
      any_busy      <= 1'b0;
    end else begin
      lane_busy     <= |(busy & lane_select);
      lane_wrapped  <= |(wrapped & lane_select);
      selected_busy <= |(busy & lanes);
      any_busy      <= |busy;
      lane_base     <= gathered_base;
    end
  end

  assign command        = access_data[3:0];

  assign host_address    = access_offset[9:0];
  assign host_write_data = access_data[17:0];

  always_comb begin
    host_write = '0;
    if (bus_state == BUS_EXECUTE && access_write && in_memory && !lane_busy)
      host_write = lane_select;
  end

  // Commands are decoded when the access is taken, so that the stop pulse
  // that every lane sees in the execute cycle comes straight from a register.
  logic start_access, stop_access, start_request;

  assign start = start_request && !selected_busy;

  // The base of the last slot is 3 (SPY_EVENTS - 1), in units of 8 words.
  logic [6:0] last_counted;

  assign last_counted = {1'b0, event_count - 6'd1} + {event_count - 6'd1, 1'b0};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      record_mode  <= 1'b0;
      armed_mode   <= 1'b0;
      count_events <= 1'b0;
      stopping     <= 1'b0;
      last_base    <= '0;
    end else if (start) begin
      record_mode  <= command != COMMAND_PLAY && command != COMMAND_PLAY_LOOP;
      armed_mode   <= command == COMMAND_RECORD_AT;
      count_events <= command == COMMAND_RECORD_AT || command == COMMAND_PLAY;
      stopping     <= 1'b0;
      last_base    <= command == COMMAND_RECORD ? 7'(3 * (EVENTS - 1)) : last_counted;
    end else if (stop) begin
      stopping <= 1'b1;
    end
  end

  // Lane status, with the event slot taken from the slot base. Since 43 is
  // the inverse of 3 modulo 128, the product is the slot of every base of
  // slots 0 to 41, and above 41 for every other base, which reads as slot 0.
  logic [6:0] base_slot;
  logic [5:0] lane_event;

  assign base_slot  = lane_base + {lane_base[5:0], 1'b0} + {lane_base[3:0], 3'd0} + {lane_base[1:0], 5'd0};
  assign lane_event = base_slot < 7'(EVENTS) ? base_slot[5:0] : 6'd0;

  always_comb begin
    known_register = 1'b1;
    register_data  = '0;
    case (access_offset)
      SPY_COMMAND:   register_data = '0;
      SPY_START_BX:  register_data = {20'd0, start_bx};
      SPY_EVENTS:    register_data = {26'd0, event_count};
      SPY_LANES:     register_data = lanes;
      SPY_RECORDING: register_data = recording;
      SPY_PLAYING:   register_data = playing;
      default: begin
        if (access_offset[15:5] == SPY_LANE_BASE[15:5])
          register_data = {21'd0, lane_busy && !record_mode, lane_busy && record_mode,
                           lane_wrapped, 2'd0, lane_event};
        else
          known_register = 1'b0;
      end
    endcase
  end

  // Outcome of an access, decided in its execute cycle.
  always_comb begin
    access_error = 1'b0;
    if (in_memory)
      access_error = lane_busy && (access_write || record_mode);
    else if (!known_register)
      access_error = 1'b1;
    else if (access_write)
      case (access_offset)
        SPY_COMMAND:  access_error = command_high ? 1'b1
                                   : (command == COMMAND_STOP) ? 1'b0
                                   : (command < COMMAND_RECORD || command > COMMAND_PLAY_LOOP) ? 1'b1
                                   : selected_busy;
        SPY_START_BX: access_error = start_bx_high || access_data[11:0] > 12'(ORBIT - 1);
        SPY_EVENTS:   access_error = events_high || access_data[5:0] == 6'd0 || access_data[5:0] > 6'(EVENTS)
                                     || any_busy;
        SPY_LANES:    access_error = any_busy;
        default:      access_error = 1'b1;
      endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bus_state     <= BUS_IDLE;
      access_write  <= 1'b0;
      access_offset <= '0;
      access_data   <= '0;
      command_high  <= 1'b0;
      start_bx_high <= 1'b0;
      events_high   <= 1'b0;
      lane_select   <= '0;
      host_clear    <= '1;
      memory_read   <= 1'b0;
      start_access  <= 1'b0;
      stop_access   <= 1'b0;
      start_request <= 1'b0;
      stop          <= 1'b0;
      bus_ready     <= 1'b0;
      bus_error     <= 1'b0;
      register_answer <= '0;
      start_bx      <= '0;
      window_start  <= -13'sd26;
      event_count   <= 6'(EVENTS);
      lanes         <= '1;
    end else begin
      bus_ready     <= 1'b0;
      bus_error     <= 1'b0;
      memory_read   <= 1'b0;
      start_request <= 1'b0;
      stop          <= 1'b0;
      case (bus_state)
        BUS_IDLE: begin
          if (bus_valid) begin
            bus_state     <= BUS_GATHER;
            access_write  <= bus_write;
            access_offset <= bus_address[15:0];
            access_data   <= bus_write_data;
            command_high  <= bus_write_data[31:4] != '0;
            start_bx_high <= bus_write_data[31:12] != '0;
            events_high   <= bus_write_data[31:6] != '0;
            lane_select   <= '0;
            lane_select[bus_address[15] ? bus_address[4:0] : bus_address[14:10]] <= 1'b1;
            host_clear    <= '1;
            host_clear[bus_address[15] ? bus_address[4:0] : bus_address[14:10]] <= 1'b0;
            start_access  <= bus_write && bus_address[15:0] == SPY_COMMAND
                          && bus_write_data[3:0] >= COMMAND_RECORD && bus_write_data[3:0] <= COMMAND_PLAY_LOOP;
            stop_access   <= bus_write && bus_address[15:0] == SPY_COMMAND
                          && bus_write_data[3:0] == COMMAND_STOP;
          end
        end

        BUS_GATHER: begin
          bus_state     <= BUS_EXECUTE;
          start_request <= start_access && !command_high;
          stop          <= stop_access && !command_high;
        end

        BUS_EXECUTE: begin
          bus_state     <= BUS_ANSWER;
          bus_ready     <= 1'b1;
          bus_error     <= access_error;
          memory_read   <= in_memory && !access_write && !access_error;
          register_answer <= (in_memory || access_write || access_error) ? 32'd0 : register_data;
          if (access_write && !access_error)
            case (access_offset)
              SPY_START_BX: begin
                start_bx   <= access_data[11:0];
                window_start <= {1'b0, access_data[11:0]} - 13'd26;
              end
              SPY_EVENTS:   event_count <= access_data[5:0];
              SPY_LANES:    lanes       <= access_data;
              default: ;
            endcase
        end

        default: bus_state <= BUS_IDLE;
      endcase
    end
  end

  // The block word of a memory read arrives in the answer cycle, so it is
  // put on the read data there. Every block but that of the selected lane
  // holds its read port cleared, so an OR of the 32 words picks the lane.
  always_comb begin
    memory_word = '0;
    for (int l = 0; l < 32; l++)
      memory_word |= host_read_data[l];
  end

  assign bus_read_data = memory_read ? {14'd0, memory_word} : register_answer;

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk)
    if (!rst)
      assert (!(lane_strobe_in && phase1))
        else $error("spy_playback: lane strobes in consecutive cycles");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
