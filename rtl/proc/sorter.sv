// Top-12 candidate list of an event: each ring is sorted alone and merged into the running list.
module sorter (
  input  logic              clk,
  input  logic              rst,

  input  logic              seed_strobe,
  input  logic              seed_valid,
  input  logic [4:0]        seed_ring,
  input  logic [11:0]       seed_event,
  input  logic [31:0]       seed_mask,
  input  logic [31:0][13:0] seed_et,
  input  logic [31:0][1:0]  seed_iso,
  input  logic [31:0]       seed_sat,

  input  logic              event_flags_valid,
  input  logic [11:0]       event_flags_bx,
  input  logic [31:0]       event_crc_mask,
  input  logic [31:0]       event_mismatch_mask,
  input  logic [31:0]       event_missing_mask,
  input  logic              crystal_flag,

  output logic              list_strobe,
  output logic [11:0]       list_event,
  output logic [11:0][31:0] list_cand,      // valid in the cycle after list_strobe
  output logic [11:0]       list_flags,
  output logic [31:0]       list_crc_mask,
  output logic [31:0]       list_missing_mask
);

  localparam int PAIRS = 16;   // two phi neighbours are never both seeds
  localparam int SLOTS = 12;
  localparam int LAST_RING = 23;

  // index of the n-th entry other than entry j
  function automatic int other_entry(input int j, input int n);
    return (n < j) ? n : n + 1;
  endfunction

  // seeds of a ring, counted in groups of four entries
  function automatic logic [4:0] count_live(input logic [PAIRS-1:0] live);
    logic [4:0] total;
    total = '0;
    for (int q = 0; q < PAIRS / 4; q++) begin
      logic [2:0] group;
      group = 3'(live[4*q]) + 3'(live[4*q+1]) + 3'(live[4*q+2]) + 3'(live[4*q+3]);
      total = total + 5'(group);
    end
    return total;
  endfunction

  // EVENT TRACKING
  logic        event_open;
  logic        event_whole;   // the event started with ring 0
  logic [11:0] open_event;
  logic        take_ring;
  logic        first_ring;
  logic        whole_ring;

  assign take_ring  = seed_strobe & seed_valid;
  assign first_ring = (seed_ring == 5'd0) | ~event_open | (seed_event != open_event);
  assign whole_ring = first_ring ? (seed_ring == 5'd0) : event_whole;

  // An event first seen after its ring 0, as after a reset, gives no list.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      event_open  <= 1'b0;
      event_whole <= 1'b0;
      open_event  <= '0;
    end else if (take_ring) begin
      event_open  <= (seed_ring != 5'(LAST_RING));
      event_whole <= whole_ring;
      open_event  <= seed_event;
    end
  end

  // PAIR COMPRESSION
  // Phi 2j and 2j+1 are neighbours, so at most one of them is a seed and the
  // ring fits in 16 entries. Should both be set, the even one is kept.
  logic [PAIRS-1:0] pair_live;
  logic        pair_odd  [PAIRS];
  logic [13:0] pair_et   [PAIRS];
  logic [1:0]  pair_iso  [PAIRS];
  logic        pair_sat  [PAIRS];

  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      pair_live[j] = seed_mask[2*j] | seed_mask[2*j+1];
      pair_odd[j]  = ~seed_mask[2*j] & seed_mask[2*j+1];
      if (seed_mask[2*j]) begin
        pair_et[j]  = seed_et[2*j];
        pair_iso[j] = seed_iso[2*j];
        pair_sat[j] = seed_sat[2*j];
      end else if (seed_mask[2*j+1]) begin
        pair_et[j]  = seed_et[2*j+1];
        pair_iso[j] = seed_iso[2*j+1];
        pair_sat[j] = seed_sat[2*j+1];
      end else begin
        pair_et[j]  = '0;
        pair_iso[j] = '0;
        pair_sat[j] = 1'b0;
      end
    end
  end

  // STAGE A: COMPARE WITHIN THE RING
  // Entry k is ahead of entry j when its Et is higher, or equal with k < j.
  // Compares are written as < and >= only, which map onto the carry chain
  // alone, while > and <= cost an equality term of twelve more LUTs each.
  // The 15 ahead bits of an entry are counted here in five groups of
  // three, one LUT level behind the carry chain. An entry that is not a
  // live seed of this cycle gets all groups at 3, so its rank of 15 is
  // dropped below without a separate live bit.
  logic [PAIRS-1:0] ahead [PAIRS];

  always_comb begin
    for (int j = 0; j < PAIRS; j++)
      for (int k = 0; k < PAIRS; k++)
        if (k < j)
          ahead[j][k] = pair_et[k] >= pair_et[j];
        else if (k > j)
          ahead[j][k] = pair_et[j] < pair_et[k];
        else
          ahead[j][k] = 1'b0;
  end

  logic        a_valid, a_last;
  logic [4:0]  a_ring;
  logic [11:0] a_event;
  logic [4:0][1:0] a_ahead [PAIRS];   // five counts of 0 to 3
  logic [4:0]  a_count;
  logic        a_first;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
      a_last  <= 1'b0;
      a_ring  <= '0;
      a_event <= '0;
      a_count <= '0;
      for (int j = 0; j < PAIRS; j++)
        a_ahead[j] <= '1;
    end else begin
      a_valid <= take_ring;
      for (int j = 0; j < PAIRS; j++)
        for (int g = 0; g < 5; g++)
          if (take_ring && pair_live[j])
            a_ahead[j][g] <= 2'(ahead[j][other_entry(j, 3*g)]) + 2'(ahead[j][other_entry(j, 3*g + 1)])
                           + 2'(ahead[j][other_entry(j, 3*g + 2)]);
          else
            a_ahead[j][g] <= 2'd3;
      if (take_ring) begin
        a_first <= first_ring;
        a_last  <= (seed_ring == 5'(LAST_RING)) && whole_ring;
        a_ring  <= seed_ring;
        a_event <= seed_event;
        a_count <= count_live(pair_live);
      end
    end
  end

  // Entry data wait here for stage C. They load only with a ring, and rings
  // come at most every second cycle, so stage C still reads the same ring.
  logic        entry_odd [PAIRS];
  logic [13:0] entry_et  [PAIRS];
  logic [1:0]  entry_iso [PAIRS];
  logic        entry_sat [PAIRS];

  always_ff @(posedge clk)
    if (take_ring)
      for (int j = 0; j < PAIRS; j++) begin
        entry_odd[j] <= pair_odd[j];
        entry_et[j]  <= pair_et[j];
        entry_iso[j] <= pair_iso[j];
        entry_sat[j] <= pair_sat[j];
      end

  // STAGE B: RANK IN THE RING
  // pick[m][j] is set when entry j has rank m. Ranks from 12 on are dropped.
  // Without a ring every pick bit is zero.
  logic [PAIRS-1:0] pick [SLOTS];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int m = 0; m < SLOTS; m++)
        pick[m] <= '0;
    end else begin
      for (int j = 0; j < PAIRS; j++) begin
        logic [3:0] rank;
        rank = 4'(a_ahead[j][0]) + 4'(a_ahead[j][1]) + 4'(a_ahead[j][2]) + 4'(a_ahead[j][3])
             + 4'(a_ahead[j][4]);
        for (int m = 0; m < SLOTS; m++)
          pick[m][j] <= rank == 4'(m);
      end
    end
  end

  logic [3:0]  seed_total;    // saturates at 13

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      seed_total <= '0;
    end else if (a_valid) begin
      logic [5:0] total;
      total = (a_first ? 6'd0 : 6'(seed_total)) + 6'(a_count);
      seed_total <= (total >= 6'd13) ? 4'd13 : total[3:0];
    end
  end

  // The ring number stays until the merge has read it, one cycle after the
  // ring registers load. It takes no reset, because an asynchronous one
  // would change the candidates when a reset rises in the merge cycle.
  logic [4:0]  ring_number;

  always_ff @(posedge clk)
    if (a_valid)
      ring_number <= a_ring;

  // RUNNING LIST
  // Slots are kept in candidate order. An empty slot is all zero.
  logic        list_live [SLOTS];
  logic        list_sat  [SLOTS];
  logic [13:0] list_et   [SLOTS];
  logic [4:0]  list_phi  [SLOTS];
  logic [4:0]  list_ring [SLOTS];
  logic [1:0]  list_iso  [SLOTS];
  logic        verdict_lost;   // the list being announced has no verdicts

  // STAGE C: SORTED RING, COMPARE WITH THE LIST
  // The ring's seeds are put in rank order, and each one is compared with
  // every list slot. holds[i][m] is set when list slot i stays ahead of
  // ring seed m. The slot holds a seed of an earlier ring, so it stays ahead
  // on equal Et. Both lists are sorted, so holds is a thermometer along i
  // and along m. An empty ring seed has zero Et and every slot holds
  // against it.
  logic        sorted_live [SLOTS];
  logic        sorted_sat  [SLOTS];
  logic [13:0] sorted_et   [SLOTS];
  logic [4:0]  sorted_phi  [SLOTS];
  logic [1:0]  sorted_iso  [SLOTS];
  logic [SLOTS-1:0] holds_now [SLOTS];

  always_comb begin
    for (int m = 0; m < SLOTS; m++) begin
      sorted_live[m] = |pick[m];
      sorted_sat[m]  = 1'b0;
      sorted_et[m]   = '0;
      sorted_phi[m]  = '0;
      sorted_iso[m]  = '0;
      for (int j = 0; j < PAIRS; j++)
        if (pick[m][j]) begin
          sorted_sat[m] = sorted_sat[m] | entry_sat[j];
          sorted_et[m]  = sorted_et[m]  | entry_et[j];
          sorted_phi[m] = sorted_phi[m] | {4'(j), entry_odd[j]};
          sorted_iso[m] = sorted_iso[m] | entry_iso[j];
        end
    end
    for (int i = 0; i < SLOTS; i++)
      for (int m = 0; m < SLOTS; m++)
        holds_now[i][m] = list_et[i] >= sorted_et[m];
  end

  logic        ring_live [SLOTS];
  logic        ring_sat  [SLOTS];
  logic [13:0] ring_et   [SLOTS];
  logic [4:0]  ring_phi  [SLOTS];
  logic [1:0]  ring_iso  [SLOTS];
  logic [SLOTS-1:0] holds [SLOTS];

  // Without a ring every pick bit is zero, so the ring registers load zero,
  // every slot holds, and the merge below passes the list through.
  // The registers that feed list_cand take the reset at the clock edge only.
  // A reset that rises in the cycle after list_strobe then leaves the
  // candidates of that cycle intact, so a list once announced is always
  // followed by its candidates.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (rst || verdict_lost) begin
      for (int m = 0; m < SLOTS; m++) begin
        ring_live[m] <= 1'b0;
        ring_sat[m]  <= 1'b0;
        ring_et[m]   <= '0;
        ring_phi[m]  <= '0;
        ring_iso[m]  <= '0;
        holds[m]     <= '1;
      end
    end else begin
      for (int m = 0; m < SLOTS; m++) begin
        ring_live[m] <= sorted_live[m];
        ring_sat[m]  <= sorted_sat[m];
        ring_et[m]   <= sorted_et[m];
        ring_phi[m]  <= sorted_phi[m];
        ring_iso[m]  <= sorted_iso[m];
        holds[m]     <= holds_now[m];
      end
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // STAGE D: MERGE
  // List slot i moves down by the number of ring seeds it does not hold
  // against, and ring seed m moves down by the number of list slots that
  // hold against it. Both counts are thermometers, so each move is one
  // edge, and slot k chooses among list slots 0 to k and ring seeds 0 to k
  // with two-input selects.
  (* keep *) logic [SLOTS-1:0] keep_slot [SLOTS];   // keep_slot[k][i]: list slot i moves to k
  (* keep *) logic [SLOTS-1:0] take_seed [SLOTS];   // take_seed[k][m]: ring seed m goes to k
  logic        merged_live [SLOTS];
  logic        merged_sat  [SLOTS];
  logic [13:0] merged_et   [SLOTS];
  logic [4:0]  merged_phi  [SLOTS];
  logic [4:0]  merged_ring [SLOTS];
  logic [1:0]  merged_iso  [SLOTS];
  logic        seed_live   [SLOTS];   // slot k takes a live ring seed

  for (genvar k = 0; k < SLOTS; k++) begin : g_select
    for (genvar n = 0; n < SLOTS; n++) begin : g_source
      if (n > k) begin : g_none
        assign keep_slot[k][n] = 1'b0;
        assign take_seed[k][n] = 1'b0;
      end else if (n == k) begin : g_first
        assign keep_slot[k][n] = holds[n][0];
        assign take_seed[k][n] = !holds[0][n];
      end else begin : g_edge
        assign keep_slot[k][n] = !holds[n][k-n-1] && holds[n][k-n];
        assign take_seed[k][n] = holds[k-n-1][n] && !holds[k-n][n];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      merged_live[k] = 1'b0;
      merged_sat[k]  = 1'b0;
      merged_et[k]   = '0;
      merged_phi[k]  = '0;
      merged_ring[k] = '0;
      merged_iso[k]  = '0;
      seed_live[k]   = 1'b0;
      for (int n = 0; n < SLOTS; n++) begin
        if (keep_slot[k][n]) begin
          merged_live[k] = merged_live[k] | list_live[n];
          merged_sat[k]  = merged_sat[k]  | list_sat[n];
          merged_et[k]   = merged_et[k]   | list_et[n];
          merged_phi[k]  = merged_phi[k]  | list_phi[n];
          merged_ring[k] = merged_ring[k] | list_ring[n];
          merged_iso[k]  = merged_iso[k]  | list_iso[n];
        end
        if (take_seed[k][n]) begin
          seed_live[k]   = seed_live[k]   | ring_live[n];
          merged_sat[k]  = merged_sat[k]  | ring_sat[n];
          merged_et[k]   = merged_et[k]   | ring_et[n];
          merged_phi[k]  = merged_phi[k]  | ring_phi[n];
          merged_iso[k]  = merged_iso[k]  | ring_iso[n];
        end
      end
      merged_live[k] = merged_live[k] | seed_live[k];
      if (seed_live[k])
        merged_ring[k] = merged_ring[k] | ring_number;
    end
  end

  // The list is cleared while ring 0 is in stage B, after the merge of the
  // event before it and before ring 0 reaches the compare. An event that
  // starts without ring 0 merges into whatever is left, which is harmless
  // because it gives no list.
  logic clear_list;

  assign clear_list = a_valid && (a_ring == 5'd0);

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (rst || clear_list || verdict_lost) begin
      for (int k = 0; k < SLOTS; k++) begin
        list_live[k] <= 1'b0;
        list_sat[k]  <= 1'b0;
        list_et[k]   <= '0;
        list_phi[k]  <= '0;
        list_ring[k] <= '0;
        list_iso[k]  <= '0;
      end
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        list_live[k] <= merged_live[k];
        list_sat[k]  <= merged_sat[k];
        list_et[k]   <= merged_et[k];
        list_phi[k]  <= merged_phi[k];
        list_ring[k] <= merged_ring[k];
        list_iso[k]  <= merged_iso[k];
      end
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // EVENT FLAGS
  logic        flags_stored;
  logic [11:0] flags_event;
  logic        flags_crc, flags_mismatch, flags_missing;
  logic [31:0] flags_crc_mask, flags_missing_mask;
  logic        crystal_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      flags_stored       <= 1'b0;
      flags_event        <= '0;
      flags_crc          <= 1'b0;
      flags_mismatch     <= 1'b0;
      flags_missing      <= 1'b0;
      flags_crc_mask     <= '0;
      flags_missing_mask <= '0;
    end else if (event_flags_valid) begin
      flags_stored       <= 1'b1;
      flags_event        <= event_flags_bx;
      flags_crc          <= |event_crc_mask;
      flags_mismatch     <= |event_mismatch_mask;
      flags_missing      <= |event_missing_mask;
      flags_crc_mask     <= event_crc_mask;
      flags_missing_mask <= event_missing_mask;
    end
  end

  // crystal_flag is sampled with every ring of the event
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      crystal_seen <= 1'b0;
    else if (take_ring)
      crystal_seen <= crystal_flag | (crystal_seen & ~first_ring);
  end

  // LIST OUTPUT
  // The list is announced in the cycle after ring 23 leaves stage A, and
  // its candidates follow from the merge one cycle later. The decisions are
  // taken from stage A and registered, so the announcement leaves from
  // flip-flops.
  // An event whose verdicts are not stored by then goes out with every lane
  // missing, as the model reads such an event. The list and ring registers
  // are cleared at the end of the announcement cycle, so the merge gives
  // twelve empty slots.
  logic        merge_next;
  logic        flags_match;
  logic        event_missing;
  logic        affected;
  logic        cand_affected;
  logic [4:0]  flags_out;

  assign merge_next    = a_valid & a_last;
  assign flags_match   = flags_stored && (flags_event == a_event);
  assign event_missing = flags_match ? flags_missing : 1'b1;
  assign affected      = crystal_seen | event_missing |
                         (flags_match & (flags_crc | flags_mismatch));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      list_strobe       <= 1'b0;
      list_event        <= '0;
      flags_out         <= '0;
      list_crc_mask     <= '0;
      list_missing_mask <= '0;
      verdict_lost      <= 1'b0;
    end else begin
      list_strobe       <= merge_next;
      list_event        <= a_event;
      list_crc_mask     <= flags_match ? flags_crc_mask : 32'd0;
      list_missing_mask <= flags_match ? flags_missing_mask : 32'hFFFF_FFFF;
      flags_out         <= {event_missing, flags_match & flags_mismatch,
                            flags_match & flags_crc, crystal_seen, affected};
      verdict_lost      <= merge_next & ~flags_match;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk)
    if (rst)
      cand_affected <= 1'b0;
    else
      cand_affected <= flags_out[0];
  /* verilator lint_on SYNCASYNCNET */

  // The seed count of the event stays in seed_total until ring 0 of the
  // next event leaves stage A, which is after the announcement.
  assign list_flags = {6'd0, (seed_total == 4'd13) & ~verdict_lost, flags_out};

  always_comb begin
    for (int k = 0; k < SLOTS; k++)
      list_cand[k] = {cand_affected, 3'b000, merged_live[k], merged_sat[k], merged_iso[k],
                      merged_ring[k], merged_phi[k], merged_et[k]};
  end

endmodule
