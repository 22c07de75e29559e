// Latency buffer, L1A match and event builder on the processing clock.
module readout_write (
  input  logic              clk,
  input  logic              rst,
  input  logic              peer_ready,     // read side out of reset, synchronized

  // released rings
  input  logic              ring_strobe,
  input  logic              ring_valid,
  input  logic [4:0]        ring_index,
  input  logic [11:0]       ring_event,
  input  logic [31:0][11:0] ring_tower,

  // event verdicts and final lists
  input  logic              event_flags_valid,
  input  logic [11:0]       event_flags_bx,
  input  logic [31:0]       event_mismatch_mask,
  input  logic              list_strobe,
  input  logic [11:0]       list_event,
  input  logic [11:0][31:0] list_cand,
  input  logic [11:0]       list_flags,
  input  logic [31:0]       list_crc_mask,
  input  logic [31:0]       list_missing_mask,

  input  logic [11:0]       bx,
  input  logic              l1a_sampled,

  input  logic              enable,
  input  logic [9:0]        l1a_latency,

  // derandomizer write port, lane 0 in bits 191-160
  output logic              record_write_first,   // lane 0
  output logic              record_write_rest,    // lanes 1 to 5
  output logic [8:0]        record_address,
  output logic [191:0]      record_data,
  output logic [3:0]        commit_gray,
  input  logic [3:0]        free_gray,            // synchronized

  output logic              busy,
  output logic              ready,
  output logic [3:0]        occupancy,
  output logic [23:0]       event_count,
  output logic              accept_pulse,
  output logic [1:0]        missed_pulse,     // at the match and at the decision
  output logic              overflow_pulse,
  output logic              other_pulse,
  output logic              crossing_tick
);

  localparam int SLOTS        = 32;
  localparam int ROWS         = 48;              // two rows of 16 towers per ring
  localparam int LAST_RING    = 23;
  localparam int RECORD_SLOTS = 8;
  localparam int BUSY_LEVEL   = 6;
  localparam logic [31:0] WORD0 = 32'hE601_0134;
  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;

  // CRC-32 of Ethernet, bytes most significant first, each byte LSB first.
  function automatic logic [31:0] crc_row(input logic [31:0] state, input logic [191:0] data);
    logic [31:0] c;
    logic        feedback;
    c = state;
    for (int b = 0; b < 24; b++)
      for (int i = 0; i < 8; i++) begin
        feedback = c[0] ^ data[184 - 8*b + i];
        c = {1'b0, c[31:1]} ^ (feedback ? CRC_POLY : 32'd0);
      end
    return c;
  endfunction

  function automatic logic [31:0] crc_word(input logic [31:0] state, input logic [31:0] data);
    logic [31:0] c;
    logic        feedback;
    c = state;
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 8; i++) begin
        feedback = c[0] ^ data[24 - 8*b + i];
        c = {1'b0, c[31:1]} ^ (feedback ? CRC_POLY : 32'd0);
      end
    return c;
  endfunction

  // Word 0 never changes, so the CRC starts from its value after it.
  localparam logic [31:0] CRC_START = crc_word(32'hFFFF_FFFF, WORD0);

  // The row step is linear, so each CRC bit is the parity of fixed data and
  // state bits. Writing it as masks keeps synthesis from building the
  // bit-serial chain. The masks are flat vectors, one 192-bit or 32-bit field
  // per CRC bit, because Icarus takes no packed-array parameters.
  function automatic logic [32*192-1:0] data_masks();
    logic [32*192-1:0] masks;
    logic [31:0]       column;
    for (int j = 0; j < 192; j++) begin
      column = crc_row(32'd0, 192'd1 << j);
      for (int i = 0; i < 32; i++)
        masks[192*i + j] = column[i];
    end
    return masks;
  endfunction

  function automatic logic [32*32-1:0] state_masks();
    logic [32*32-1:0] masks;
    logic [31:0]      column;
    for (int j = 0; j < 32; j++) begin
      column = crc_row(32'd1 << j, 192'd0);
      for (int i = 0; i < 32; i++)
        masks[32*i + j] = column[i];
    end
    return masks;
  endfunction

  localparam logic [32*192-1:0] DATA_MASK  = data_masks();
  localparam logic [32*32-1:0]  STATE_MASK = state_masks();

  function automatic logic [31:0] crc_data_part(input logic [191:0] data);
    logic [31:0] part;
    for (int i = 0; i < 32; i++)
      part[i] = ^(data & DATA_MASK[192*i +: 192]);
    return part;
  endfunction

  function automatic logic [31:0] crc_state_part(input logic [31:0] state);
    logic [31:0] part;
    for (int i = 0; i < 32; i++)
      part[i] = ^(state & STATE_MASK[32*i +: 32]);
    return part;
  endfunction

  function automatic logic [10:0] row_address(input logic [4:0] slot, input logic [5:0] row);
    return 11'({slot, 5'd0}) + 11'({slot, 4'd0}) + 11'(row);
  endfunction

  // ring towers, phi 0 in the top bits
  function automatic logic [191:0] ring_half(input logic [31:0][11:0] towers, input int first);
    logic [191:0] half;
    for (int p = 0; p < 16; p++)
      half[191 - 12*p -: 12] = towers[first + p];
    return half;
  endfunction

  // SLOT TABLE
  logic [11:0]            slot_event [SLOTS];   // read only where slot_complete is set
  logic [SLOTS-1:0]       slot_complete;        // list written
  logic [4:0]             newest_slot;
  logic [11:0]            newest_event;
  logic                   any_event;
  logic                   filling;
  logic [4:0]             fill_ring;

  logic       ring_new, ring_take;
  logic [4:0] new_slot;                  // newest_slot + 1, kept in a register

  assign ring_new  = ring_strobe && ring_valid && ring_index == 5'd0;
  assign ring_take = ring_new || (ring_strobe && ring_valid && filling &&
                                  ring_index == fill_ring && ring_event == newest_event);

  // LIST CAPTURE
  logic [3:0]  list_hit;
  logic [4:0]  list_hit_slot;
  logic        list_writing;
  logic [4:0]  list_slot;
  logic [3:0]  list_word;
  logic [15:0] list_select;             // list_word, one-hot
  logic [15:0][31:0] list_words;
  logic [11:0] mismatch_event;
  logic [31:0] mismatch_mask;

  // Lists are searched among the four newest events only. The search runs
  // one cycle after the strobe, against the slot table as it stood in the
  // strobe's cycle. The four newest slots are kept in shift registers beside
  // the table (latest_*, newest first), so that the search needs no lookup.
  logic             list_pending;
  logic [11:0]      list_event_held;
  logic [3:0][11:0] latest_event, recent_event;
  logic [3:0]       latest_rings;         // all 24 rings written
  logic [3:0]       latest_complete;      // list written too
  logic [3:0]       recent_open;          // all rings in, no list yet
  logic [4:0]       recent_newest;
  logic [4:0]       list_offset;          // list_slot counted back from the newest

  always_ff @(posedge clk) begin
    list_event_held <= list_event;
    recent_newest   <= newest_slot;
    recent_event    <= latest_event;
    recent_open     <= latest_rings & ~latest_complete;
  end

  assign list_offset = newest_slot - list_slot;

  logic [1:0] list_hit_back;           // newest hit, counted back

  always_comb begin
    list_hit_back = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      list_hit[k] = recent_open[k] && recent_event[k] == list_event_held;
      if (list_hit[k])
        list_hit_back = 2'(k);
    end
  end

  assign list_hit_slot = recent_newest - 5'(list_hit_back);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mismatch_event <= '0;
      mismatch_mask  <= '0;
    end else if (event_flags_valid) begin
      mismatch_event <= event_flags_bx;
      mismatch_mask  <= event_mismatch_mask;
    end
  end

  // slot table and list writer share one block
  logic [3:0] header_read_word;
  logic [4:0] header_read_slot;
  logic       header_read;
  logic [31:0] header_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slot_complete   <= '0;
      latest_event    <= '0;
      latest_rings    <= '0;
      latest_complete <= '0;
      newest_slot     <= 5'(SLOTS - 1);
      new_slot        <= '0;
      newest_event    <= '0;
      any_event       <= 1'b0;
      filling         <= 1'b0;
      fill_ring       <= '0;
      list_writing    <= 1'b0;
      list_pending    <= 1'b0;
      list_slot       <= '0;
      list_word       <= '0;
      list_select     <= '0;
    end else begin
      list_pending <= list_strobe && !list_writing;
      if (list_writing) begin
        list_word   <= list_word + 4'd1;
        list_select <= list_select << 1;
        if (list_word == 4'd15) begin
          list_writing             <= 1'b0;
          slot_complete[list_slot] <= 1'b1;
          if (list_offset < 5'd4)
            latest_complete[list_offset[1:0]] <= 1'b1;
        end
      end else if (list_pending && |list_hit) begin
        list_writing <= 1'b1;
        list_slot    <= list_hit_slot;
        list_word    <= '0;
        list_select  <= 16'd1;
      end

      if (ring_take) begin
        fill_ring <= ring_index + 5'd1;
        if (ring_index == 5'(LAST_RING)) begin
          filling         <= 1'b0;
          latest_rings[0] <= 1'b1;
        end
      end
      if (ring_new) begin
        slot_complete[new_slot] <= 1'b0;
        newest_slot             <= new_slot;
        new_slot                <= new_slot + 5'd1;
        newest_event            <= ring_event;
        any_event               <= 1'b1;
        filling                 <= 1'b1;
        latest_event            <= {latest_event[2:0], ring_event};
        latest_rings            <= {latest_rings[2:0], 1'b0};
        latest_complete         <= {latest_complete[2:0], 1'b0};

        // A list finished in this cycle belongs one place further back.
        if (list_writing && list_word == 4'd15 && list_offset < 5'd3)
          latest_complete[list_offset[1:0] + 2'd1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk)
    if (ring_new)
      slot_event[new_slot] <= ring_event;

  // Held without reset. The candidates come one cycle after the strobe.
  always_ff @(posedge clk) begin
    if (list_strobe && !list_writing) begin
      list_words[0] <= {4'd0, list_event, 4'd0, list_flags};
      list_words[1] <= list_crc_mask;
      list_words[2] <= (list_flags[3] && mismatch_event == list_event) ? mismatch_mask : 32'd0;
      list_words[3] <= list_missing_mask;
    end
    if (list_pending)
      for (int c = 0; c < 12; c++)
        list_words[4 + c] <= list_cand[c];
  end

  // The word to write is an AND-OR on the one-hot select, which maps into
  // fewer LUTs than an indexed read.
  logic [31:0] list_data;

  always_comb begin
    list_data = '0;
    for (int k = 0; k < 16; k++)
      list_data = list_data | (list_words[k] & {32{list_select[k]}});
  end

  readout_ram #(.WIDTH (32), .DEPTH (SLOTS * 16)) header_block (
    .write_clk     (clk),
    .write_enable  (list_writing),
    .write_address ({list_slot, list_word}),
    .write_data    (list_data),
    .read_clk      (clk),
    .read_enable   (header_read),
    .read_address  ({header_read_slot, header_read_word}),
    .read_data     (header_data)
  );

  // LATENCY BUFFER
  // The lower half of a ring is written with its strobe and the upper half
  // one cycle later from a register.
  logic         upper_pending;
  logic [10:0]  upper_address;
  logic [191:0] upper_row;
  logic [10:0]  newest_base, new_base, take_base, lower_address;

  logic         latency_read;
  logic [10:0]  latency_read_address;
  logic [191:0] latency_data;

  // The first rows of the newest slot and of the next one are kept in
  // registers, so that the write address is a single add after the strobe.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      newest_base <= row_address(5'(SLOTS - 1), 6'd0);
      new_base    <= '0;
    end else if (ring_new) begin
      newest_base <= new_base;
      new_base    <= (new_base == 11'(SLOTS * ROWS - ROWS)) ? 11'd0 : new_base + 11'(ROWS);
    end

  // Slot bases are multiples of 48, so the upper row only sets bit 0.
  assign take_base     = ring_new ? new_base : newest_base;
  assign lower_address = take_base + 11'({ring_index, 1'b0});

  always_ff @(posedge clk or posedge rst)
    if (rst)
      upper_pending <= 1'b0;
    else
      upper_pending <= ring_take;

  always_ff @(posedge clk)
    if (ring_take) begin
      upper_row     <= ring_half(ring_tower, 16);
      upper_address <= {lower_address[10:1], 1'b1};
    end

  readout_ram #(.WIDTH (192), .DEPTH (SLOTS * ROWS), .ADDRESS_BITS (11), .OUTPUT_REGISTER (1'b1)) latency_buffer (
    .write_clk     (clk),
    .write_enable  (ring_take || upper_pending),
    .write_address (ring_take ? lower_address : upper_address),
    .write_data    (ring_take ? ring_half(ring_tower, 0) : upper_row),
    .read_clk      (clk),
    .read_enable   (latency_read),
    .read_address  (latency_read_address),
    .read_data     (latency_data)
  );

  // ORBIT AND CROSSING
  // The orbit register counts a wrap one cycle late, so the matcher adds the
  // wrap itself in the first cycle of crossing 0. Without it an L1A sampled
  // there names its event one orbit early.
  logic [11:0] bx_last;
  logic [15:0] orbit;
  logic        orbit_wrap;

  assign orbit_wrap = bx < bx_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bx_last <= '0;
      orbit   <= '0;
    end else begin
      bx_last <= bx;
      if (orbit_wrap)
        orbit <= orbit + 16'd1;
    end
  end

  assign crossing_tick = bx != bx_last;

  // L1A
  // A sample in the cycle after the start of an L1A belongs to that L1A,
  // whichever crossing it falls in, so a pulse of one crossing counts once
  // and names the crossing of its first sample. A level held longer gives
  // one L1A per two cycles.
  logic l1a_start, l1a_started;

  assign l1a_start = l1a_sampled && !l1a_started;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      l1a_started <= 1'b0;
    else
      l1a_started <= l1a_start;

  logic        match_valid, match_found, match_missed;
  logic [11:0] match_event;
  logic [15:0] match_orbit;
  logic [4:0]  match_slot;

  readout_l1a l1a_match (
    .clk, .rst,
    .l1a           (l1a_start && enable),
    .bx, .orbit, .orbit_wrap, .l1a_latency, .any_event,
    .newest_event, .newest_slot,
    .result_valid  (match_valid),
    .result_found  (match_found),
    .result_missed (match_missed),
    .result_event  (match_event),
    .result_orbit  (match_orbit),
    .result_slot   (match_slot)
  );

  // PREFETCH
  // Header words 0 to 3 of the slot are read in the five cycles before the
  // builder decides. The builder must then be at its last step or idle.
  logic        building;
  logic [5:0]  step;
  logic        prefetching;
  logic [2:0]  prefetch_cycle;
  logic [4:0]  prefetch_slot;
  logic [11:0] prefetch_event;
  logic [15:0] prefetch_orbit;
  logic [3:0][31:0] header_word;
  logic        can_prefetch, decide;

  assign can_prefetch = !prefetching && (!building || step >= 6'd46);
  assign decide       = prefetching && prefetch_cycle == 3'd5;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      prefetching    <= 1'b0;
      prefetch_cycle <= '0;
      prefetch_slot  <= '0;
      prefetch_event <= '0;
      prefetch_orbit <= '0;
    end else begin
      if (prefetching)
        prefetch_cycle <= prefetch_cycle + 3'd1;
      if (decide)
        prefetching <= 1'b0;
      else if (match_valid && match_found && can_prefetch) begin
        prefetching    <= 1'b1;
        prefetch_cycle <= '0;
        prefetch_slot  <= match_slot;
        prefetch_event <= match_event;
        prefetch_orbit <= match_orbit;
      end
    end
  end

  always_ff @(posedge clk)
    if (prefetching && prefetch_cycle >= 3'd1 && prefetch_cycle <= 3'd4)
      header_word[prefetch_cycle - 3'd1] <= header_data;

  // DECISION
  logic [3:0] alloc_pointer, commit_pointer, free_pointer;
  logic [2:0] build_record;
  logic [4:0] build_slot;
  logic       slot_intact, room;
  logic       missed_flag, overflow_flag;
  logic [191:0] header_row;
  logic       start;

  assign free_pointer = {free_gray[3], ^free_gray[3:2], ^free_gray[3:1], ^free_gray};

  // The slot and room checks are registered in the cycle before the
  // decision, because the 32-way slot lookup and the pointer arithmetic do
  // not fit in one cycle together with the fan-out of the start. Only a
  // ring 0 can change the slot in between, and it is checked again at the
  // decision. A record freed in that cycle counts from the next decision.
  logic slot_checked, room_checked;

  assign occupancy = alloc_pointer - free_pointer;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_checked <= 1'b0;
      room_checked <= 1'b0;
    end else begin
      slot_checked <= slot_event[prefetch_slot] == prefetch_event && slot_complete[prefetch_slot]
                      && header_word[0][27:16] == prefetch_event
                      && !(ring_new && new_slot == prefetch_slot);
      room_checked <= ready && occupancy < 4'(RECORD_SLOTS);
    end

  assign room        = room_checked;
  assign slot_intact = slot_checked && !(ring_new && new_slot == prefetch_slot);
  assign start       = decide && room && slot_intact;

  assign accept_pulse   = start;
  assign overflow_pulse = decide && !room;
  assign missed_pulse[0] = match_valid && (match_missed || (match_found && !can_prefetch));
  assign missed_pulse[1] = decide && room && !slot_intact;
  assign other_pulse    = match_valid && !match_found && !match_missed;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ready         <= 1'b0;
      busy          <= 1'b1;
      missed_flag   <= 1'b0;
      overflow_flag <= 1'b0;
      event_count   <= '0;
      alloc_pointer <= '0;
    end else begin
      ready <= peer_ready;
      busy  <= !ready || occupancy >= 4'(BUSY_LEVEL);
      if (start) begin
        event_count   <= event_count + 24'd1;
        alloc_pointer <= alloc_pointer + 4'd1;
      end
      missed_flag   <= (missed_flag && !start) || |missed_pulse;
      overflow_flag <= (overflow_flag && !start) || overflow_pulse;
    end
  end

  // Loaded at every decision, which comes no earlier than the last step of
  // the record before, where the old row is taken in the same edge.
  always_ff @(posedge clk)
    if (decide)
      header_row <= {event_count + 24'd1, 8'd0,
                     4'd0, prefetch_event, prefetch_orbit,
                     18'd0, overflow_flag, missed_flag, header_word[0][11:0],
                     header_word[1], header_word[2], header_word[3]};

  // BUILDER
  // Step 0 is the decision. Latency row r is read in step r - 1 (row 0 in
  // the cycle before the decision) and reaches the emission register in step
  // r + 2. Candidates are read in steps 2 to 13. The header row is emitted
  // twice: in step 1 for the CRC only, and in step 52 for the block only, so
  // that the writes of one record fill the cycles 3 to 54 after its decision
  // and never meet those of the next one.
  logic [191:0] tower_row;
  logic [5:0][31:0] candidates_low, candidates_high;   // candidate 0 and 6 in the top lane

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      building     <= 1'b0;
      step         <= '0;
      build_slot   <= '0;
      build_record <= '0;
    end else if (start) begin
      building     <= 1'b1;
      step         <= 6'd1;
      build_slot   <= prefetch_slot;
      build_record <= alloc_pointer[2:0];
    end else if (building) begin
      step <= step + 6'd1;
      if (step == 6'd52)
        building <= 1'b0;
    end
  end

  // The buffer is read through the block output register, two cycles ahead
  // of its data, so rows 0 and 1 are read in the last two prefetch cycles,
  // taken or not, which keeps the start logic off the enables of the blocks.
  // Prefetching starts after step 46, so the builder never needs the port
  // in those cycles. Both read addresses leave registers, so that no adder
  // sits between the step counter and the 18 blocks. A slot is 48 rows, a
  // multiple of 16, so rows 0 to 2 are set in the low bits.
  logic        prefetch_row;
  logic [6:0]  prefetch_base;          // in units of 16 rows
  logic [10:0] build_address;

  always_ff @(posedge clk)
    prefetch_base <= 7'({prefetch_slot, 1'b0}) + 7'(prefetch_slot);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      build_address <= '0;
    else if (start)
      build_address <= {prefetch_base, 4'd2};
    else if (building)
      build_address <= build_address + 11'd1;

  assign prefetch_row         = prefetching && prefetch_cycle >= 3'd4;
  assign latency_read         = prefetch_row || (building && step <= 6'(ROWS - 2));
  assign latency_read_address = prefetch_row ? {prefetch_base, 3'd0, decide} : build_address;

  assign header_read      = (prefetching && prefetch_cycle <= 3'd3)
                            || (building && step >= 6'd2 && step <= 6'd13);
  assign header_read_slot = prefetching ? prefetch_slot : build_slot;
  assign header_read_word = prefetching ? {1'b0, prefetch_cycle} : 4'(step + 6'd2);

  // The emission register ORs its sources, each of them gated by a select
  // that is registered one step ahead. The tower row needs no gate, because
  // it is cleared in the steps before the other rows go out.
  logic select_header, select_low, select_high, clear_tower;

  assign clear_tower = start || (building && step >= 6'd49 && step <= 6'd51);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      select_header <= 1'b0;
      select_low    <= 1'b0;
      select_high   <= 1'b0;
    end else begin
      select_header <= start || (building && step == 6'd51);
      select_low    <= building && step == 6'd49;
      select_high   <= building && step == 6'd50;
    end

  always_ff @(posedge clk) begin
    tower_row <= clear_tower ? 192'd0 : latency_data;
    if (building && step >= 6'd3 && step <= 6'd8)
      candidates_low[6'd8 - step] <= header_data;
    if (building && step >= 6'd9 && step <= 6'd14)
      candidates_high[6'd14 - step] <= header_data;
  end

  // EMISSION
  logic         emit_valid, emit_block, emit_crc, emit_first, emit_last;
  logic [5:0]   emit_row;
  logic [2:0]   emit_record;
  logic [191:0] emit_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      emit_valid  <= 1'b0;
      emit_block  <= 1'b0;
      emit_crc    <= 1'b0;
      emit_first  <= 1'b0;
      emit_last   <= 1'b0;
      emit_row    <= '0;
      emit_record <= '0;
    end else begin
      emit_valid  <= building && step >= 6'd1;
      emit_block  <= building && step >= 6'd2;
      emit_crc    <= building && step <= 6'd51;
      emit_first  <= step == 6'd1;
      emit_last   <= step == 6'd51;
      emit_record <= build_record;
      if (step == 6'd52 || step == 6'd1)
        emit_row <= 6'd0;
      else
        emit_row <= step - 6'd1;
    end
  end

  always_ff @(posedge clk)
    emit_data <= (header_row & {192{select_header}}) | (candidates_low & {192{select_low}})
                 | (candidates_high & {192{select_high}}) | tower_row;

  // CRC
  logic        part_valid, part_first, part_last;
  logic [2:0]  part_record;
  logic [31:0] part, crc_state;
  logic        crc_due;
  logic [2:0]  crc_record;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      part_valid  <= 1'b0;
      part_first  <= 1'b0;
      part_last   <= 1'b0;
      part_record <= '0;
      part        <= '0;
      crc_state   <= '0;
      crc_due     <= 1'b0;
      crc_record  <= '0;
    end else begin
      part_valid  <= emit_valid && emit_crc;
      part_first  <= emit_first;
      part_last   <= emit_last;
      part_record <= emit_record;
      part        <= crc_data_part(emit_data);
      if (part_valid)
        crc_state <= crc_state_part(part_first ? CRC_START : crc_state) ^ part;
      crc_due    <= part_valid && part_last;
      crc_record <= part_record;
    end
  end

  // DERANDOMIZER WRITE
  assign record_write_rest  = emit_valid && emit_block;
  assign record_write_first = record_write_rest || crc_due;
  assign record_address     = crc_due ? {crc_record, 6'd51} : {emit_record, emit_row};
  assign record_data        = {crc_due ? ~crc_state : emit_data[191:160], emit_data[159:0]};

  // The Gray pointer leaves from a register, so that the synchronizer on the
  // bus side never samples a glitch of the conversion.
  logic [3:0] commit_next;

  assign commit_next = commit_pointer + 4'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      commit_pointer <= '0;
      commit_gray    <= '0;
    end else if (crc_due) begin
      commit_pointer <= commit_next;
      commit_gray    <= commit_next ^ (commit_next >> 1);
    end

endmodule
