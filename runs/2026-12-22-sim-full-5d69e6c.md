# Full top-level run on commit 5d69e6c

`make sim-full` (Verilator 5.046 with line coverage, four scenarios at a
time) ran on the tree of commit 6398d67, whose RTL is that of 5d69e6c: the
register bridges take the bus reset into a synchronizer of their own before
it is joined with the domain reset. Four place-and-route runs and the
four-state run shared the machine.

```
PASS full (500 s, 13315.076 us simulated)
      SUMMARY full: 20000 events, 20000 equal to the model, 0 flagged, 0 absent, 0 with every lane unlocked
      SUMMARY full: 20482 frame groups, 0 empty slots, 0 off-grid frames while a reset settled, 0 stray frames
      LATENCY full: 282551.4 to 282551.4 ps, 11.326 to 11.326 crossings
...
COVERAGE 5311 of 5503 RTL lines hit, 96.5 %
100 passed, 3 failed
...
scenarios: 100 passed, 3 failed
```

The three failures are the listed misses (`bad_divider_phase`,
`crystal_stray_restart`, `relock_bc0`) with their listed failures, and
`tools/check_misses.py` passed. The crystal-mode latencies are those of the
run on 370ad72: 11.025 crossings (`crystal_skew_power_up`,
`crystal_reference_move`, `crystal_lowest_apart`), 10.876 to 11.837
(`crystal_slip_slow`), 10.908 to 11.895 (`crystal_slip_fast`), 10.997,
10.882, 11.862 and 11.528 (`crystal_phase_early`, `_edge`, `_late`,
`_mixed`), and 11.291 after a clock loss (11.072 on the bunch clock).

The bus unit testbench (`sim/bus/run.sh`) passed all 50 checks on
5d69e6c. On ea859a2, whose second synchronizer of the bridge half reset had
two stages, `bridge_pulse_8316`, `bridge_pulse_12474` and
`bridge_pulse_25000` failed: an access was taken 85 to 231 ns after a
one-cycle domain reset, one domain cycle earlier than the bridge's rule
allows. Commit 5d69e6c restored three stages.

## Four-state run

`make xcheck` (Icarus 13.0) on the same tree:

```
CHECKED cand_out oddr_data rgmii_txc rgmii_txd rgmii_tx_ctl phy_mdc phy_mdio phy_reset_n i2c_scl i2c_sda flash_cs_n flash_mosi busy reboot_n led, 205847 samples from 0.201 us to 200.200 us
CHECKED domain resets released: rst_proc 0, rst_sclk_l 0, rst_sclk_r 0, rst_out_r 0, all lanes locked 1, crystal selected 1
RESULT PASS xcheck
PASS xcheck (205 s)
PASS xcheck_bad_input (failed as it must)
```

## CI

`.ci/run` on a clean clone of commit 60fe4ca with an empty HOME passed in
718 s (93 of 96 short scenarios, the three listed misses failing as
listed), with the four place-and-route runs on the machine.
