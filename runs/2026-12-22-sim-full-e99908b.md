# Full top-level run on the RTL of e99908b

`make sim-full` (Verilator 5.046 with line coverage, four scenarios at a
time) ran on the tree of commit a7f6168, whose RTL is that of e99908b: the
bunch-clock schedule starts only from a header inside the deskew window, an
empty schedule with lanes outside restarts, and a failing eye-scan point is
judged twice. Four place-and-route runs and the CI run shared the machine.

```
PASS full (551 s, 13315.076 us simulated)
      SUMMARY full: 20000 events, 20000 equal to the model, 0 flagged, 0 absent, 0 with every lane unlocked
      SUMMARY full: 20484 frame groups, 0 empty slots, 0 off-grid frames while a reset settled, 0 stray frames
      LATENCY full: 282551.4 to 282551.4 ps, 11.326 to 11.326 crossings
READOUT 1000 L1As sent, 0 held by BUSY, 1000 records checked; accepted 1000, missed 0, overflow 0, other 0, sent 1000
...
COVERAGE 5363 of 5555 RTL lines hit, 96.5 %
102 passed, 4 failed
scenarios: 102 passed, 4 failed
```

The four failures are the listed misses `bad_divider_phase`,
`crystal_stray_restart`, `relock_bc0` and, new with the eye-scan retry,
`clock_stop_event`, each with its listed failure, and
`tools/check_misses.py` passed. The three schedule scenarios pass
(`misnumbered_first_lane` and `train_phase_jump` at 11.326 crossings,
`misnumbered_lane_reset` at 11.805).

Crystal-mode latencies after the last bit of the latest lane, against the
run on 5d69e6c:

| Scenario | Crossings | 5d69e6c |
|---|---|---|
| crystal_skew_power_up, crystal_reference_move, crystal_lowest_apart | 11.025 | 11.025 |
| crystal_slip_slow | 10.873 to 11.826 | 10.876 to 11.837 |
| crystal_slip_fast | 10.906 to 11.895 | 10.908 to 11.895 |
| crystal_phase_early, _edge, _late, _mixed | 10.997, 10.882, 11.862, 11.528 | the same |
| after a clock loss (bunch clock before) | 11.291 (11.072) | the same |

The slip figures moved because the lanes lock two frames later, which
shifts where the drifting senders stand when the events start.

The CI script `.ci/run` passed from a clean clone of a7f6168 with an empty
HOME in 738 s: 95 of 99 short scenarios, the four listed misses failing as
listed, 9 of 9 planted bugs caught (the deskew rows follow the moved lines).

## Four-state run

`make xcheck` (Icarus 13) on the same tree passed in 226 s:

```
CHECKED cand_out oddr_data rgmii_txc rgmii_txd rgmii_tx_ctl phy_mdc phy_mdio phy_reset_n i2c_scl i2c_sda flash_cs_n flash_mosi busy reboot_n led, 205842 samples from 0.201 us to 200.200 us
RESULT PASS xcheck
PASS xcheck_bad_input (failed as it must)
```
