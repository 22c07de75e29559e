# Netlist smoke test on the RTL of cfe4030

`make sim-netlist` ran on the netlist that `make full` synthesized from the
tree of cfe4030 (62,995 LUT4 equivalents), with the testbench of the tree of
6ee00b5. The Verilator model of the netlist built in 1,340 s with four build
jobs while four place-and-route runs and the CI run shared the machine.

```
PASS netlist_bad_candidate (failed as it must, 37 s)
PASS netlist_smoke (41 s, 308.183 us simulated)
      SUMMARY netlist_smoke: 40 events, 40 equal to the model, 0 flagged, 0 absent, 0 with every lane unlocked
      LATENCY netlist_smoke: 282551.4 to 282551.4 ps, 11.326 to 11.326 crossings
scenarios: 2 passed, 0 failed
```

All 40 events equal the model at the latency of the RTL run, and the bad
expectation fails as it must. The restart scenarios were not run on the
netlist.
