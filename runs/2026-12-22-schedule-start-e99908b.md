# Schedule start, empty-schedule restart and eye-scan retry: tests before and after e99908b

Three top-level scenarios test the start and restart rules of the deskew
schedule (specification, Deskew window), and the link unit test
`scan_biterror` tests the eye-scan retry (link receiver note, Acquisition).
Each was run on the RTL before the change (5d69e6c for the scenarios, the
same link controller for the unit test) and on e99908b.

## Before

| Test | First failure |
|---|---|
| misnumbered_first_lane | `PROC_STATUS 02af0001 while only lane 20 sends, which lies outside the deskew window, so no schedule may run`; every output frame 0x011 with candidate 0x8000_0000, numbered 20 crossings above its event, no event found; lanes 0 to 19 and 21 to 31 count 112 to 118 window errors |
| misnumbered_lane_reset | `output frames at 412396282.0 ps and 413044930.0 ps are off the event grid`; events 0 to 28 equal, then lane 20's numbers with flags 0x011 and 46 events missing |
| train_phase_jump | `event 82 (crossing 3349) is missing from the output, 3 frames after lane 14 locked on the moved train at 332.255 us`, then `no event came out on the grid moved by 13 crossings` |
| scan_biterror, ram_scan_biterror | first scan point at tap 17 served by the flipped frame, lock at tap 25 against 15, late probe and retry fail 5 frames later, rate -4, sweep at centre 3, 7 frames failing |

With a processing reset of 200 ns, which ends five crossings before lane
20's header, `misnumbered_lane_reset` passed on the old RTL, because the
restart took the other lanes' header, so the scenario's reset lasts 0.5 us.
Lane 0 sends alone first, because with all lanes starting together the old
RTL already started from lane 20 at the first BC0.

Two runs outside the committed scenarios checked the new checks on the old
RTL: `misnumbered_first_lane` with lane 20 on true numbers passes (40 of 40
equal), and `train_phase_jump` with a processing reset at event 81 standing
in for the restart passes (event 82 first on the moved grid, 44 equal), while
a reset at event 85 fails on events 82 to 85.

## After (e99908b)

| Test | Result |
|---|---|
| misnumbered_first_lane | pass, 40 of 40 events equal with lane 20 missing, lane 20 counted 98 of 98 frames outside the window |
| misnumbered_lane_reset | pass, 77 of 80 equal, 2 flagged, 1 absent (the reset), 11.805 crossings |
| train_phase_jump | pass, first event on the moved grid 87 (lane 7 locked first after event 84), 79 events after the move equal |
| scan_biterror, ram_scan_biterror | pass, lock at tap 15 with and without the flipped frame, rate 0 in 600 reports |

The deskew unit tests (`sim/deskew/run.sh`) pass with the reference model's
start rule and idle window count. The short top-level run of e99908b with the
earlier testbench gave 92 passed and 4 failed: the three listed misses and
`clock_stop_event`, which fails with the controller change alone and passes
with the deskew change alone (two runs on copies of 5d69e6c). It is listed:
the lanes lock two frames later, the crystal reference moves through lanes
26, 5, 3 and 0 instead of 26, 5 and 0, lane 0's stray ring 0s restart the
pipeline and two output slots leave without a frame.

## Deskew out of context

The start first built in phase 0, with the window compare on the start path,
met 76.17 to 85.85 MHz against 107 (four seeds). Judging the window in phase 0
and starting in phase 1, while the lane words hold, gave:

| Seed | 1 | 2 | 3 | 4 | 5d69e6c |
|---|---|---|---|---|---|
| MHz | 108.90 | 103.50 | 102.73 | 103.51 | 107 met on 3 of 4 |

The critical path of seed 2 is the lanes' acceptance path (lane header
register to the block RAM enable, seven LUT levels), not the start.
