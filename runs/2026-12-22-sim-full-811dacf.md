# Full top-level run on commit 811dacf

`make sim-full` (Verilator 5.046 with line coverage, six scenarios at a time)
ran on the final RTL, commit 811dacf. It runs the 20,000-event scenario
`full` first and then every other scenario of `tests/cases/top/`, merges the
coverage of all of them, and judges the log with `tools/check_misses.py`.

## The 20,000-event scenario

```
SCENARIO full: 20000 events from .../sets/full_20000_9, LATENCY 5, skews 0 and 0 crossings, spread random
LATENCY first event 0: 282551.4 ps, 11.326 crossings
READOUT 1000 L1As sent, 0 held by BUSY, 1000 records checked; accepted 1000, missed 0, overflow 0, other 0, sent 1000
tb_top.host.report: 1000 readout records, 1000 good, 0 counter jumps
SUMMARY full: 20000 events, 20000 equal to the model, 0 flagged, 0 absent, 0 with every lane unlocked
SUMMARY full: 20482 frame groups, 0 empty slots, 0 off-grid frames while a reset settled, 0 stray frames
LATENCY full: 282551.4 to 282551.4 ps, 11.326 to 11.326 crossings
PASS full (1009 s, 13315.076 us simulated)
```

Every one of the 20,000 events equals the model, the latency is 282,551.4 ps
(11.326 crossings) on every event against the limit of 12, and the 1,000
readout records received over UDP equal their events.

## Every other scenario and the coverage

```
86 passed, 5 failed
COVERAGE 5295 of 5487 RTL lines hit, 96.5 %
scenarios: 86 passed, 5 failed
```

The five failures are the listed misses, each with its listed first
failure (`tests/known_misses.txt`): `relock_bc0`, `bad_divider_phase`,
`crystal_skew_power_up`, `crystal_slip_slow` and `crystal_slip_fast`.
`coverage_bad_input` fails as it must. The line coverage of the whole
testbench is 96.5 % of the RTL lines against 90 %.

The run took about 24 minutes while the place-and-route runs of the same
commit shared the machine.
