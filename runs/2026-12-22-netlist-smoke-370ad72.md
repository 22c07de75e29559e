# Smoke test on the synthesized netlist of 370ad72

`make sim-netlist` ran on the tree of commit 7f2c4a9, whose RTL is the final
RTL of commit 370ad72, with the netlist of that RTL from the Makefile's own
synthesis stage. The runs on 811dacf and their fixes are in
`runs/2026-12-22-netlist-smoke-811dacf.md`.

Two attempts on the final tree failed first:

- The probes still took 17 bits per hold word, the width before bit 17,
  and the check of the hold-register order compared word 2 right after the
  release of a forced type and expected a header in the CRC slot. Commit
  8b12725 reads the width from the netlist and leaves those two words out
  of the check.
- The build then stopped on the testbench's new reports of the deskew's
  reference lane, which read deskew registers by name. Commit 7f2c4a9
  keeps them to the RTL run.

```
building the verilator model (netlist)
built in 2123 s
PASS netlist_bad_candidate (failed as it must, 35 s)
PASS netlist_smoke (38 s, 308.183 us simulated)
      SUMMARY netlist_smoke: 40 events, 40 equal to the model, 0 flagged, 0 absent, 0 with every lane unlocked
      SUMMARY netlist_smoke: 436 frame groups, 0 empty slots, 0 off-grid frames while a reset settled, 0 stray frames
      LATENCY netlist_smoke: 282551.4 to 282551.4 ps, 11.326 to 11.326 crossings
2 passed, 0 failed
scenarios: 2 passed, 0 failed
```

Every event of the smoke scenario, the two with a lane presented as missing
among them, equals the model on the netlist, at the latency of the RTL run.
The bad expectation fails as it must. The checks that the netlist run
leaves out are listed in the testbench note (the left divider-phase check,
the mark timing at the output side, and the gap excuses of the PLL resets).
The build took 35 minutes while eight place-and-route runs shared the
machine.
