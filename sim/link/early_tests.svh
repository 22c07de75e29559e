// EARLY BIT OF RING 0

// The wait of a ring 0 is taken from the last bit at the IDDRX2F input to
// the hold write, less the shortest wait of the twelve reference lanes. Those
// lanes sit on every bit offset, so the shortest of them waits 0 unit
// intervals and the waits of all twelve are 0 to 11.
localparam int EARLY_REFERENCE = 12;    // lanes 0 to 11, one per bit offset

bit  early_watch = 1'b0;                // ring 0 words judged from lock on
int  early_ring0 [16];
int  early_set [16];
real early_wait_min [16];
real early_wait_max [16];
int  early_unmatched [16];
int  early_stray = 0;                   // bit 17 on a word that is not a ring 0
logic early_parity = 1'b0;

function automatic void early_clear();
  for (int l = 0; l < 16; l++) begin
    early_ring0[l] = 0;
    early_set[l] = 0;
    early_wait_min[l] = 1.0e30;
    early_wait_max[l] = -1.0e30;
    early_unmatched[l] = 0;
  end
endfunction

// wait of the ring 0 written at write_time, or -1 when neither of the last
// two frames sent that ring 0 before the write
function automatic real ring0_wait(int l, logic [11:0] data, real write_time);
  longint frame;
  frame = longint'($floor((write_time - lane[l].t0) / lane[l].ui / 312.0));
  for (longint f = frame; f >= frame - 1 && f >= 0; f--) begin
    longint index = f * 26;
    if (!lane[l].last_bit_time.exists(index)) continue;
    if (lane[l].last_bit_time[index] >= write_time) continue;
    if (lane[l].reference(int'(f), 0) != data) continue;
    return write_time - lane[l].last_bit_time[index];
  end
  return -1.0;
endfunction

always @(posedge clk) begin
  if (tick_aligned && hold_parity != early_parity)
    for (int l = 0; l < 16; l++) begin
      logic [17:0] word;
      real         wait_time;
      word = hold_parity ? hold_b[l] : hold_a[l];
      if (word[13:12] != 2'd2 || !word[16]) begin
        if (word[17]) begin
          early_stray++;
          if (early_stray <= 10)
            fail($sformatf("lane %0d bit 17 set on a word of type %0d, locked %0d", l, word[13:12], word[16]));
        end
      end else if (early_watch) begin
        wait_time = ring0_wait(l, word[11:0], $realtime - SIDE_CYCLE);
        if (wait_time < 0.0) begin
          early_unmatched[l]++;
        end else begin
          early_ring0[l]++;
          early_set[l] += word[17];
          if (wait_time < early_wait_min[l]) early_wait_min[l] = wait_time;
          if (wait_time > early_wait_max[l]) early_wait_max[l] = wait_time;
        end
      end
    end
  early_parity <= hold_parity;
end

// A ring 0 that waits 10 or 11 unit intervals must carry bit 17 in every
// frame, every other ring 0 in none.
function automatic void early_judge();
  real reference_min = 1.0e30;
  int  waits [16];
  bit  offset_seen [12];
  bit  placed = 1'b1;
  for (int l = 0; l < EARLY_REFERENCE; l++)
    if (early_wait_min[l] < reference_min) reference_min = early_wait_min[l];
  for (int l = 0; l < 16; l++) begin
    if (early_ring0[l] < 20 || early_unmatched[l] != 0) begin
      fail($sformatf("lane %0d: %0d ring 0 words placed, %0d not matched to a frame", l, early_ring0[l],
                     early_unmatched[l]));
      placed = 1'b0;
      continue;
    end
    if (early_wait_max[l] - early_wait_min[l] > 0.25 * UI)
      fail($sformatf("lane %0d: ring 0 waits %.0f to %.0f ps, not one wait", l, early_wait_min[l],
                     early_wait_max[l]));
    waits[l] = int'((early_wait_min[l] - reference_min) / UI);
    $display("lane %2d offset %5.2f UI: ring 0 waits %2d UI (%.0f ps), bit 17 in %0d of %0d", l,
             (lane[l].t0 - FIRST_BIT) / UI, waits[l], early_wait_min[l], early_set[l], early_ring0[l]);
  end
  if (!placed) return;

  for (int l = 0; l < EARLY_REFERENCE; l++)
    if (waits[l] >= 0 && waits[l] < 12) offset_seen[waits[l]] = 1'b1;
  for (int w = 0; w < 12; w++)
    if (!offset_seen[w]) fail($sformatf("no reference lane waits %0d unit intervals", w));

  for (int l = 0; l < 16; l++) begin
    bit early;
    early = waits[l] == 10 || waits[l] == 11;
    if (early && early_set[l] != early_ring0[l])
      fail($sformatf("lane %0d waits %0d UI and carries bit 17 on %0d of %0d ring 0 words", l, waits[l],
                     early_set[l], early_ring0[l]));
    if (!early && early_set[l] != 0)
      fail($sformatf("lane %0d waits %0d UI and carries bit 17 on %0d ring 0 words", l, waits[l], early_set[l]));
  end
  $display("%0d words other than ring 0 with bit 17 set", early_stray);
endfunction

task automatic early_test();
  for (int l = 0; l < EARLY_REFERENCE; l++) place(l, l, 0.3);
  // the edges of the early bins at another phase within the unit interval
  for (int l = EARLY_REFERENCE; l < 16; l++) place(l, l - 6, 0.8);
  early_clear();
  start_gearing();
  require_all_locked(4000);
  wait_crossings(26);
  early_watch = 1'b1;
  wait_crossings(26 * 60);
  early_watch = 1'b0;
  report_lanes();
  for (int l = 0; l < 16; l++) require_clean(l);
  early_judge();
endtask
