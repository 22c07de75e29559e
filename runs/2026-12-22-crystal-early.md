# Crystal-mode release by the phase of the latest ring 0 (commits 5f653f6 to ba44964)

On the crystal the release followed the latest ring 0 by two whole
crossings after it reached the deskew input, so the latency from the last
bit of the latest lane spanned 11.04 to 12.04 crossings over the sender
phase and was above 12 for about 4 % of the phases
(`runs/2026-12-21-crystal-811dacf.md`). The jump sits where the latest
lane's ring-0 word moves from the last sample before a hold-register write
to the first sample after it. The deskew window already takes a ring 0 that
arrives in the crossing of `release_bx` itself, so one crossing less is
legal for the buffer; the second crossing was there only so that a lane
drifting later stays in the window until the count moves.

The fix:

- Hold word bit 17 (early) marks a ring 0 that became ready in side phase 1
  on sample 0 or 1, so it waits 10 or 11 unit intervals for its hold write.
- The numbering makes the release follow the latest ring 0s by one crossing
  when all of them are early, and by two otherwise, plus E as before.
- With slower senders the bit drops at a wait of 9, long before the word
  can leave its crossing, so the count moves by +1 and no event is lost;
  with faster ones it is gained at a wait of 10 (a move of -1, one event
  lost as before), and the step from crossing c to c-1 keeps the release.

## Latency over the sender phase

`crystal_skew_power_up` with its phase set to each value (copies of the
scenario in the build folder), commit ba44964:

| Phase (ps) | Latency | Phase (ps) | Latency |
|---|---|---|---|
| 0 | 11.053 | 3,000 | 10.932 |
| 300 | 11.041 | 4,000 | 10.892 |
| 400 | 11.037 | 4,500 | 10.872 |
| 700 | 11.025 (the scenario) | 4,525 | 11.871 |
| 1,000 | 11.013 | 5,000 | 11.852 |
| 1,400 | 10.997 | 8,000 | 11.732 |
| 2,000 | 10.973 | 12,500 | 11.552 |
| 2,500 | 10.953 | 24,000 | 11.091 |

The range is 10.87 to 11.87 crossings (11.04 to 12.04 before), with the
step between 4,500 and 4,525 ps where the latest word stops being early.

## Scenarios

| Scenario | 811dacf | ba44964 |
|---|---|---|
| `crystal_skew_power_up` | 12.025 (listed miss) | passes, 11.025 |
| `crystal_slip_slow` | 11.041 to 12.005 (listed miss) | passes, 10.876 to 11.837, 0 events lost, 1 move |
| `crystal_slip_fast` | 11.064 to 12.057 (listed miss) | passes, 10.908 to 11.895, 1 event lost at its move |
| `crystal_lost_late_lane` | 11.072 bunch clock, 11.291 crystal | the same |

With drifting senders the latency goes up to 11.895, past the 11.87 of the
sweep: the tracker moves a word end only at the ends of its tap range, so a
lane may sit up to one unit interval from where a fresh lock would put it,
and the count moves up to two events after the early bit changes. The
testbench allows 0.09 crossings more when the senders drift (at most 11.96);
that figure is worked out from the tap range, not measured, and leaves 0.04
crossings to the limit.

The short run on ba44964: 82 of 84 scenarios pass, the two failures are the
listed `relock_bc0` and `bad_divider_phase` (`scenarios: 82 passed, 2
failed`). The link, deskew, spy and gear unit testbenches pass; the link
test checks that every early ring 0 waits longer than every other one and
fails when the bit is taken from side phase 2 (`ERROR an early ring 0 waits
2.824 side cycles, not longer than another at 4.122`), and the deskew test
catches a planted lead of two after early ring 0s (`early_check`).

## Out of context

`sim/deskew/ooc.sh` at 107 MHz on ba44964: seed 1 101.26 MHz (102.84
before), seed 2 110.77 MHz (103.39 before). The worst path of seed 1 is the
lane acceptance into the frame-parity enable, not the numbering; the deskew
still misses 107 MHz on seed 1.
