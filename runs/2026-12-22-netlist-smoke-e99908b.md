# Netlist smoke test on the RTL of e99908b

`make sim-netlist` ran on the netlist that `make full` synthesized from the
tree of a7f6168 (RTL of e99908b; 63,819 LUT4 equivalents). The Verilator
model of the netlist built in 1,297 s while four place-and-route runs
shared the machine.

```
PASS netlist_bad_candidate (failed as it must, 36 s)
PASS netlist_smoke (36 s, 308.183 us simulated)
      SUMMARY netlist_smoke: 40 events, 40 equal to the model, 0 flagged, 0 absent, 0 with every lane unlocked
      LATENCY netlist_smoke: 282551.4 to 282551.4 ps, 11.326 to 11.326 crossings
scenarios: 2 passed, 0 failed
```

All 40 events equal the model at the latency of the RTL run, and the bad
expectation fails as it must.
