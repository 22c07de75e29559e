# Crystal mode with skewed lanes, a late lane and slipping senders (commits cd37f03 and 811dacf)

Three cases of crystal mode lost the towers of whole lanes or whole events.
The crossing count on the crystal was numbered from the lowest-numbered
locked lane with an offset of `LATENCY - 2`, or the offset that lane had
shown on the bunch clock, so lanes arriving later than that lane missed the
window, a lane outside the window on the bunch clock became the reference
after a clock loss, and every slip of the senders against the crystal moved
the count and restarted deskew, sorter and output framer.

Commit 2f63bce added four top-level scenarios for these cases, commit
cd37f03 changed the numbering, and commit 811dacf took it off the timing
paths of the deskew and the counter:

- The release follows by two crossings the latest ring 0 of any locked lane
  in the 13 crossings after the reference lane's (`K`), plus the lead `E`
  measured on the bunch clock when the reference is that lane.
- The reference is the lowest lane taken in the window for the last event on
  the bunch clock, and on the crystal that lane while it is locked.
- A numbering one crossing off the count moves the count after ring 8 of a
  release without a restart. The output framer keeps the old count for 26
  crossings and alternates its hold registers on its own toggle.
- The output side marks only in the first 127 crossings of a clock loss mark
  (own frames whole). With its marks on a moved grid it had dropped the
  framer's position at the first move and sent its own frames for two
  frames, which lost two events even with slow senders.

## Scenarios before and after

Short run (`make sim-smoke`), first failure or summary:

| Scenario | f7d7dd6 | cd37f03 |
|---|---|---|
| `crystal_skew_power_up` | every frame flags 0x013, missing lanes 0xFFFF0000 | 40 of 40 events equal to the model, latency 12.025 crossings (above 12, listed) |
| `crystal_lost_late_lane` | event 164 overdue, every crystal frame missing lanes 0xFFFFFFFE | passes: latency 11.072 on the bunch clock, 11.291 on the crystal, lane 0 counted 200 frames outside the window |
| `crystal_slip_slow` | event 68 lost, event 69 an empty frame | 424 events, 0 lost, 1 move of one crossing, latency 11.041 to 12.005 (listed) |
| `crystal_slip_fast` | events 277 to 282 lost or wrong | 1 event lost at the move, latency 11.064 to 12.057 (listed) |

```
SUMMARY crystal_slip_slow: 3 moves of the count on the crystal after the configuration, 1 of one crossing during the events, 0 events lost or wrong at them
LATENCY crystal_slip_slow on the crystal: 11.041 to 12.005 crossings after the last bit of the latest lane not missing, which drifted by 1.084 crossings
SUMMARY crystal_slip_fast: 2 moves of the count on the crystal after the configuration, 1 of one crossing during the events, 1 events lost or wrong at them
```

The whole short run on cd37f03: 79 of 84 scenarios pass and the five
failures are the listed ones (`tools/check_misses.py`: "scenarios: 79
passed, 5 failed"). On 811dacf the four scenarios, every other crystal
scenario, `bc0_sweep`, `bc0_late`, `relock_bc0_swap`, `clock_stop`,
`skew_14` and `smoke` were run again with the same results; the whole set
ran in the full run (`runs/2026-12-22-sim-full-811dacf.md`).

In both slip scenarios most events differ from the model only by a CRC
error that the link receivers flag (317 of 424 with slow senders, 214 of
424 with fast ones): a sender off the local clock damages about two frames
in 32 per lane at the receiver's unit-interval moves, so most events carry
one such lane.

## Latency over the sender phase

The release is placed in whole crossings after a ring 0 reaches the deskew
input. `crystal_skew_power_up` was run on cd37f03 with its `phase` line set
to each value below (a copy of the tree with one scenario file per phase).
811dacf names the count a crossing later but places the release the same
way, and gives the same 12.025 crossings at the scenario's phase of 700 ps.

| Phase (ps) | Latency from the last bit of lane 16 (crossings) |
|---|---|
| 0 | 11.053 |
| 200 | 11.045 |
| 300 | 11.041 |
| 400 | 12.037 |
| 600 | 12.029 |
| 700 | 12.025 (the scenario itself) |
| 1,000 | 12.013 |
| 1,400 | 11.997 |
| 3,000 | 11.932 |
| 8,000 | 11.732 |
| 12,500 | 11.552 |
| 18,000 | 11.331 |
| 24,000 | 11.091 |

The arrival of ring 0 at the deskew input moves to the next crossing
between 300 and 400 ps, where the latency jumps from 11.04 to 12.04
crossings. It stays above 12 from 400 ps to about 1,300 ps, about 4 % of the
phases (the crossing is 24,950 ps). The range over the phase is 11.04 to
12.04 crossings, which the specification now gives.

## Timing out of context

`sim/deskew/ooc.sh` at 107 MHz:

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| d4c2e9c (before) | 111.82 | 108.37 | 111.71 | 111.27 |
| cd37f03 | 82.41 | 81.63 | | |
| 811dacf | 102.84 | 103.39 | 103.87 | 104.41 |

On cd37f03 the worst paths ran through the sum of the latest gap and the
bunch-clock lead into the numbering adder and through the counter's compare
with bx plus or minus one. On 811dacf they are registered, and the worst
path is again the lane acceptance into the block RAM enable, now 4 MHz
short of 107 on every seed.

## Not covered

- Review fault X4 (a measurement taken while a lower lane relocks) was
  worked by hand and has no scenario.
- After power-up on the crystal a lowest-numbered lane far from the others
  is the reference and takes them out of the window; no scenario.
- The latency above 12 crossings needs the sub-crossing phase of the latest
  lane (its word alignment) in the numbering, which is not built.
