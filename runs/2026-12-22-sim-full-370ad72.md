# Full top-level run on commit 370ad72

`make sim-full` (Verilator 5.046 with line coverage, four scenarios at a
time) ran on the tree of commit 8b12725, whose RTL is the final RTL of
commit 370ad72 (the later testbench change of 7f2c4a9 touches only the
netlist build). It runs the 20,000-event scenario `full` first, then every
other scenario of `tests/cases/top/`, merges the coverage and judges the log
with `tools/check_misses.py`.

## The 20,000-event scenario

```
SCENARIO full: 20000 events from .../sets/full_20000_9, LATENCY 5, skews 0 and 0 crossings, spread random
LATENCY first event 0: 282551.4 ps, 11.326 crossings
READOUT 1000 L1As sent, 0 held by BUSY, 1000 records checked; accepted 1000, missed 0, overflow 0, other 0, sent 1000
tb_top.host.report: 1000 readout records, 1000 good, 0 counter jumps
PASS full (725 s, 13315.076 us simulated)
      SUMMARY full: 20000 events, 20000 equal to the model, 0 flagged, 0 absent, 0 with every lane unlocked
      LATENCY full: 282551.4 to 282551.4 ps, 11.326 to 11.326 crossings
```

## Every other scenario and the coverage

```
COVERAGE 5311 of 5503 RTL lines hit, 96.5 %
100 passed, 3 failed
KNOWN MISS bad_divider_phase: ...
KNOWN MISS crystal_stray_restart: ...
KNOWN MISS relock_bc0: ...
scenarios: 100 passed, 3 failed
```

The three failures are the listed misses with their listed first failures.
Latency on the crystal of the crystal-mode scenarios:

| Scenario | Crossings |
|---|---|
| `crystal_skew_power_up`, `crystal_reference_move`, `crystal_lowest_apart` | 11.025 |
| `crystal_slip_slow` | 10.876 to 11.837 |
| `crystal_slip_fast` | 10.908 to 11.895 |
| `crystal_phase_early` | 10.997 |
| `crystal_phase_edge` | 10.882 |
| `crystal_phase_late` | 11.862 |
| `crystal_phase_mixed` | 11.528 |
| `crystal_lost_late_lane`, `crystal_lost_relocked`, `crystal_lost_in_relock`, `crystal_lost_skew_7` | 11.291 (11.072 on the bunch clock) |

`coverage_bad_input` fails as it must. The line coverage of the whole
testbench is 96.5 % of the RTL lines against 90 %. The run took about 27
minutes while eight place-and-route runs shared the machine. An earlier run
on commit dc6d382, before the fix of review rows X4 and X5, gave the same
20,000-event figures and 94 of 96 scenarios with the two listed misses of
that time.
