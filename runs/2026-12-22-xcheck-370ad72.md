# Four-state run on commit 370ad72

`make xcheck` (Icarus Verilog 13.0, `sim/top/tb_xcheck.sv`) ran on the tree
of commit 8b12725, whose RTL is the final RTL of commit 370ad72. The first
attempt, on commit 0122560, stopped at the Icarus build:

```
rtl/trigger_top.sv:542: error: A reference to a net or variable (`lane') is not allowed in a constant expression.
FAIL icarus_build (see .../top/icarus/build.log)
```

The lane-lock function had taken a bit of a word picked by the loop index
when the hold word widened to 18 bits. Commit 16056f2 takes the same bit
with a mask in simulation and keeps the bit select for synthesis; the
synthesized netlist of both forms hashes the same with the source
attributes left out. The run then passed in 407 s on 16056f2 and again on
the final RTL:

```
CHECKED cand_out oddr_data rgmii_txc rgmii_txd rgmii_tx_ctl phy_mdc phy_mdio phy_reset_n i2c_scl i2c_sda flash_cs_n flash_mosi busy reboot_n led, 205847 samples from 0.201 us to 200.200 us
CHECKED domain resets released: rst_proc 0, rst_sclk_l 0, rst_sclk_r 0, rst_out_r 0, all lanes locked 1, crystal selected 1
RESULT PASS xcheck
PASS xcheck (393 s)
PASS xcheck_bad_input (failed as it must)
2 passed, 0 failed
```

The bad-input run forces an unknown onto `busy` and fails as it must
(`ERROR 5.000 us: busy is 000000000000000x`). The run covers the crystal
start only; it does not take the board through a clock switch or the bunch
clock.
