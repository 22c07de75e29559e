# Full top-level run on commit dc6d382

`make sim-full` (Verilator 5.046 with line coverage, four scenarios at a
time) ran on commit dc6d382, the crystal release by the phase of the latest
ring 0 with its tests and the crossing changes of b4f4729. It runs the
20,000-event scenario `full` first, then every other scenario of
`tests/cases/top/`, merges the coverage and judges the log with
`tools/check_misses.py`. The RTL of the final commit differs from dc6d382
only in the form of the lane-lock expression in `trigger_top`, which the
four-state run needed (see the layout record).

## The 20,000-event scenario

```
SCENARIO full: 20000 events from .../sets/full_20000_9, LATENCY 5, skews 0 and 0 crossings, spread random
LATENCY first event 0: 282551.4 ps, 11.326 crossings
READOUT 1000 L1As sent, 0 held by BUSY, 1000 records checked; accepted 1000, missed 0, overflow 0, other 0, sent 1000
tb_top.host.report: 1000 readout records, 1000 good, 0 counter jumps
PASS full (941 s, 13315.076 us simulated)
      SUMMARY full: 20000 events, 20000 equal to the model, 0 flagged, 0 absent, 0 with every lane unlocked
      LATENCY full: 282551.4 to 282551.4 ps, 11.326 to 11.326 crossings
```

## Every other scenario and the coverage

```
COVERAGE 5311 of 5503 RTL lines hit, 96.5 %
94 passed, 2 failed
KNOWN MISS bad_divider_phase: ...
KNOWN MISS relock_bc0: ...
scenarios: 94 passed, 2 failed
```

The two failures are the listed misses with their listed first failures.
The crystal scenarios that were listed misses on 811dacf pass, and the new
phase scenarios pass:

| Scenario | Latency on the crystal (crossings) |
|---|---|
| `crystal_skew_power_up` | 11.025 |
| `crystal_slip_slow` | 10.876 to 11.837 |
| `crystal_slip_fast` | 10.908 to 11.895 |
| `crystal_phase_early` | 10.997 |
| `crystal_phase_edge` | 10.882 |
| `crystal_phase_late` | 11.862 |
| `crystal_phase_mixed` | 11.528 |

`coverage_bad_input` fails as it must. The line coverage of the whole
testbench is 96.5 % of the RTL lines against 90 %. The run took about 25
minutes while eight place-and-route runs shared the machine.
