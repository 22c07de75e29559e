// Spy and playback buffer of one lane: records its frames or replaces their ring words.
module spy_lane #(
  parameter bit LATE = 1'b0            // header judged in the cycle after its strobe
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [17:0] word_in,
  input  logic        strobe,
  input  logic        phase1,          // cycle after the strobe
  output logic [17:0] word_out,        // valid with strobe, same cycle

  // shared control
  input  logic        start,           // one-cycle pulse, this lane selected
  input  logic        stop,            // one-cycle pulse
  input  logic        stopping,        // a stop since the last start
  input  logic        record_mode,     // else playback
  input  logic        armed_mode,      // record from a crossing number
  input  logic        count_events,    // counted record or playback once
  input  logic [6:0]  last_base,       // base of the last event slot, in units of 8 words

  // start window, judged in spy_playback
  output logic [11:0] header_value,
  input  logic        in_window,

  output logic        busy,
  output logic [6:0]  base,            // slot of the last frame taken, times 3
  output logic        wrapped,

  input  logic [9:0]  host_address,
  input  logic        host_write,
  input  logic [17:0] host_write_data,
  input  logic        host_clear,      // another lane is selected
  output logic [17:0] host_read_data
);

  // The ring counter is incremented with gates, because they merge with the
  // multiplexer in front of it, which a carry chain cannot.
  function automatic logic [4:0] increment(logic [4:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 5; i++) begin
      increment[i] = value[i] ^ carry;
      carry = value[i] & carry;
    end
  endfunction

  // LANE WORD FIELDS
  logic [11:0] data;
  logic        ring0, ring_word, header, verdict, crc_error, locked;

  assign data      = word_in[11:0];
  assign ring0     = strobe && word_in[13:12] == 2'd2;
  assign ring_word = strobe && word_in[13:12] == 2'd1;
  assign header    = strobe && word_in[13:12] == 2'd3;
  assign verdict   = strobe && word_in[14];
  assign crc_error = word_in[15];
  assign locked    = word_in[16];

  // START WINDOW
  // Two lanes share one window test. The first lane of a pair is judged in
  // the strobe cycle and the second, from a copy of its header, in the cycle
  // after. The arm bit is read only with a strobe, and strobes never come in
  // consecutive cycles, so the late update is never seen.
  logic arm;

  if (LATE) begin : g_late
    logic [11:0] held_header;
    logic        header_seen, unlocked_seen;

    always_ff @(posedge clk) begin
      if (strobe)
        held_header <= data;
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        header_seen   <= 1'b0;
        unlocked_seen <= 1'b0;
        arm           <= 1'b0;
      end else begin
        header_seen   <= header;
        unlocked_seen <= strobe && !locked;
        if (unlocked_seen)
          arm <= 1'b0;
        else if (header_seen)
          arm <= in_window;
      end
    end

    assign header_value = held_header;
  end else begin : g_early
    always_ff @(posedge clk or posedge rst) begin
      if (rst)
        arm <= 1'b0;
      else if (strobe && !locked)
        arm <= 1'b0;
      else if (header)
        arm <= in_window;
    end

    assign header_value = data;
  end

  // CONTROL
  // A stop ends a record or a playback at the end of the event in progress,
  // or at once when the lane is not locked, because its next ring 0 may
  // never come.
  logic        open;                   // an event has been started
  logic [4:0]  next_word;              // ring of the next word, 24 after ring 23
  logic        last_slot, ending, lost, frame_allowed, start_frame, take_word, replace, recording;
  logic [6:0]  next_base;
  logic        header_due, ring0_due, restart;   // cycle after a header or a record's ring 0

  assign recording   = busy && record_mode;
  assign next_base   = (!open || last_slot) ? 7'd0 : base + 7'd3;
  assign ending      = stop || stopping;
  assign lost        = strobe && !locked && ending && busy;
  assign frame_allowed = recording && !stopping && (open ? !(count_events && last_slot) : !armed_mode || arm);
  assign start_frame   = ring0 && !stop && frame_allowed;
  assign take_word   = recording && open && ring_word && next_word != 5'd24 && !lost;

  // The slot compare is registered and so lags a change of base by a cycle.
  // It is used only while an event is open, never within a cycle of the base
  // changing, and last_base changes only with a start, which closes the event.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      last_slot <= 1'b0;
    else
      last_slot <= base == last_base;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy      <= 1'b0;
      open      <= 1'b0;
      base      <= '0;
      next_word <= '0;
      wrapped   <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy      <= 1'b1;
        base      <= '0;
        next_word <= '0;
        if (record_mode)
          wrapped <= 1'b0;
      end
    end else if (lost || (!open && ending)) begin
      busy <= 1'b0;
      open <= 1'b0;
    end else if (ring0 && (record_mode ? start_frame : replace)) begin
      open      <= 1'b1;
      next_word <= 5'd1;
      if (!record_mode)
        base <= next_base;
      if (open && last_slot && record_mode)
        wrapped <= 1'b1;
    end else if (ring0 && open) begin
      busy <= 1'b0;
      open <= 1'b0;
    end else if (ring_word && open && next_word != 5'd24 && (take_word || !record_mode)) begin
      next_word <= increment(next_word);
    end else if (ring0_due) begin
      base <= restart ? 7'd0 : base + 7'd3;
    end
  end

  // RECORD WRITES
  // Word 2 waits for the CRC verdict of its frame, which can come with the
  // next ring 0, so it is written in the cycle after that ring 0 and the
  // record keeps the old slot until then. Rings 0 to 2 and the header pass
  // through a three-stage shift register. Its oldest stage holds ring 0 for
  // the header write, ring 1 in the cycle after and ring 2 from then on, and
  // its newest stage holds the header for the write of word 1.
  logic        header_write, word2_write;
  logic [11:0] held_rings [3];
  logic        frame_locked, pending, pending_locked, verdict_seen, verdict_error;

  // Ring 0 does not move the oldest stage, which still holds ring 2 of the
  // event before for word 2.
  always_ff @(posedge clk) begin
    if (start_frame || (take_word && next_word <= 5'd2) || header_write || header_due) begin
      held_rings[2] <= data;
      held_rings[1] <= held_rings[2];
    end
    if ((take_word && next_word <= 5'd2) || header_write || header_due)
      held_rings[0] <= held_rings[1];
  end

  assign header_write = header && recording && open;
  assign word2_write  = phase1 && pending && !header_due && (verdict_seen || ring0_due || !busy);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_locked   <= 1'b0;
      pending        <= 1'b0;
      pending_locked <= 1'b0;
      verdict_seen   <= 1'b0;
      verdict_error  <= 1'b0;
      header_due     <= 1'b0;
      ring0_due      <= 1'b0;
      restart        <= 1'b0;
    end else begin
      header_due <= header_write;
      ring0_due  <= start_frame;
      restart    <= !open || last_slot;

      if (start_frame)
        frame_locked <= locked;
      else if (strobe && recording && open)
        frame_locked <= frame_locked && locked;

      if (header_write) begin
        pending        <= 1'b1;
        pending_locked <= frame_locked && locked;
        verdict_seen   <= 1'b0;
        verdict_error  <= 1'b0;
      end else if (word2_write) begin
        pending <= 1'b0;
      end else if (pending && verdict) begin
        verdict_seen  <= 1'b1;
        verdict_error <= crc_error;
      end
    end
  end

  // RAM PORT A
  // While idle and before the first ring 0 of a playback the port reads
  // word 0, so the first played word is ready when a ring 0 arrives in the
  // first cycle after a play command.
  logic        to_zero, port_write;
  logic [9:0]  port_address;
  logic [17:0] port_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] port_q;                 // upper bits of a played word are not used
  /* verilator lint_on UNUSEDSIGNAL */

  assign to_zero = !open || (!record_mode && next_word == 5'd24 && last_slot);

  // Every address is the slot base plus a step of 0 to 3 slots of 8 words,
  // or zero, so one adder serves all writes and reads. Only the type of the
  // lane word enters the adder, not the longer decision to write, so a ring
  // 0 in record mode sets the address of the ring 0 write even when the word
  // is not taken. That read is never used, because a recording lane cannot
  // start a playback before it is idle, and idle it reads word 0.
  logic [1:0] step;
  logic       zero;
  logic [2:0] word;

  always_comb begin
    step = next_word[4:3];
    zero = to_zero;
    word = to_zero ? 3'd0 : next_word[2:0];
    if (strobe && record_mode && word_in[13:12] == 2'd2) begin
      step = 2'd3;
      zero = !open || last_slot;
      word = 3'd0;
    end else if (strobe && record_mode && word_in[13:12] == 2'd3) begin
      step = 2'd0;
      zero = !open;
      word = 3'd0;
    end else if (header_due || word2_write) begin
      step = 2'd0;
      zero = 1'b0;
      word = header_due ? 3'd1 : 3'd2;
    end
  end

  assign port_address = {zero ? 7'd0 : base + 7'(step), word};

  // The header and ring writes come with a strobe, the writes of words 1
  // and 2 in the cycle after one, so the strobe and the word type pick the
  // write data.
  always_comb begin
    if (strobe)
      port_data = word_in[13:12] == 2'd3 ? {data[11:6], held_rings[0]} : {6'd0, data};
    else
      port_data = {header_due ? held_rings[2][5:0] : {3'd0, pending_locked, verdict_error, verdict_seen},
                   held_rings[0]};
  end

  assign port_write = header_write || start_frame || take_word || header_due || word2_write;

  spy_ram u_ram (
    .clk,
    .address_a (port_address), .write_a (port_write), .write_data_a (port_data), .read_data_a (port_q),
    .address_b (host_address), .write_b (host_write), .write_data_b (host_write_data),
    .clear_b (host_clear), .read_data_b (host_read_data)
  );

  // PLAYBACK
  // Only the tower data of ring words are replaced. Type, verdict, lock and
  // early bit stay those of the live frame, so the deskew labels a played
  // event with the crossing number of the live frame it replaces.
  assign replace = busy && !record_mode && !lost
                && ((ring0 && !ending && (!open || !count_events || !last_slot)) || (ring_word && open));

  always_comb begin
    word_out = word_in;
    if (replace)
      word_out[11:0] = port_q[11:0];
  end

endmodule
