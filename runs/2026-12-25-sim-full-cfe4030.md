# Full top-level run and four-state run on the RTL of cfe4030

`make sim-full` (Verilator 5.046 with line coverage, four scenarios at a
time) ran on the tree of 781dc90 with the scenario file of
`restart_earlier_count` already in place (committed in 61cb0b8). The RTL is
that of cfe4030: the deskew start window on one carry chain per lane, the
eye-scan first-point rule and the tracker exception after a narrow scan,
and the output framer that finishes its frame across a pipeline restart.
Eight place-and-route runs shared the machine.

```
PASS full (455 s, 13315.076 us simulated)
      SUMMARY full: 20000 events, 20000 equal to the model, 0 flagged, 0 absent, 0 with every lane unlocked
      SUMMARY full: 20484 frame groups, 0 empty slots, 0 off-grid frames while a reset settled, 0 stray frames
      LATENCY full: 282551.4 to 282551.4 ps, 11.326 to 11.326 crossings
COVERAGE 5358 of 5550 RTL lines hit, 96.5 %
105 passed, 4 failed
```

The four failures are the listed misses `bad_divider_phase`,
`crystal_stray_restart`, `relock_bc0` and the new `restart_earlier_count`,
each with its listed failure, and `tools/check_misses.py` passed.
`clock_stop_event`, a listed miss on e99908b, now passes and is off the
list.

| Scenario | e99908b | cfe4030 |
|---|---|---|
| clock_stop_event | fails, two slots without a frame | pass |
| restart_mid_frame | fails, both restarts cut a frame | pass, 11.326 crossings less the moves |
| restart_earlier_count | not run | fails (listed), one slot short at the grid move |
| misnumbered_first_lane, train_phase_jump | pass, 11.326 | pass, 11.326 |
| misnumbered_lane_reset | pass, 11.805 | pass, 11.805 |
| crystal_slip_slow | 10.873 to 11.826 | 10.873 to 11.826 |

## Four-state run

`bash sim/top/run.sh icarus` (the recipe of `make xcheck`, Icarus 13) on the
same RTL passed in 306 s:

```
CHECKED cand_out oddr_data rgmii_txc rgmii_txd rgmii_tx_ctl phy_mdc phy_mdio phy_reset_n i2c_scl i2c_sda flash_cs_n flash_mosi busy reboot_n led, 205854 samples from 0.201 us to 200.200 us
CHECKED domain resets released: rst_proc 0, rst_sclk_l 0, rst_sclk_r 0, rst_out_r 0, all lanes locked 1, crystal selected 1
RESULT PASS xcheck
PASS xcheck_bad_input (failed as it must)
```
