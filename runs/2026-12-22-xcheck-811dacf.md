# Four-state run on commit 811dacf

`make xcheck` (Icarus Verilog 13.0, `sim/top/tb_xcheck.sv`) ran on the
final RTL, commit 811dacf, from the working tree of that commit. It builds
the whole top level with the primitive models, starts from an unknown state,
releases the board reset and samples every output port once per
nanosecond. The run took 663 s.

```
CHECKED cand_out oddr_data rgmii_txc rgmii_txd rgmii_tx_ctl phy_mdc phy_mdio phy_reset_n i2c_scl i2c_sda flash_cs_n flash_mosi busy reboot_n led, 205847 samples from 0.201 us to 200.200 us
CHECKED domain resets released: rst_proc 0, rst_sclk_l 0, rst_sclk_r 0, rst_out_r 0, all lanes locked 1, crystal selected 1
RESULT PASS xcheck
PASS xcheck (663 s)
PASS xcheck_bad_input (failed as it must)
2 passed, 0 failed
```

No output carried an unknown value in 205,847 samples from 0.2 us to
200 us after the board reset, with every domain out of reset and every
lane locked on the crystal. The bad-input run forces an unknown onto `busy`
(`tests/cases/top/xcheck_unknown_output.txt`) and fails as it must:

```
ERROR 5.000 us: busy is 000000000000000x
```

The run covers the crystal start only; it does not take the board through a
clock switch or the bunch clock.
