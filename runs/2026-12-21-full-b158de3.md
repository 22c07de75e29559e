# Full-device run from commit b158de3

The netlist was synthesized from a clean worktree of commit b158de3, the
RTL after the size reduction (`runs/2026-12-21-area-b158de3.md`), with

```
make -j6 BUILD=<build> full pnr-raised                   # router2, first attempt
make -j6 BUILD=<build> ROUTER=router1 full pnr-raised    # second attempt, same netlist
```

and one more run by hand on the same netlist, seed 5 with router1, started
while router2 was still running.

## Synthesis

| Cell | 4825791 | b158de3 | Device |
|---|---|---|---|
| LUT4 | 49,192 | 42,119 | |
| CCU2C | 9,702 | 9,322 | |
| TRELLIS_DPR16X4 | 420 | 260 | |
| LUT4 equivalent | 70,276 | 61,803 | 83,640 (73.9 %) |
| TRELLIS_FF | 47,233 | 47,817 | 83,640 (57.2 %) |
| DP16KD and PDPW16KD | 74 | 108 | 208 |
| MULT18X18D | 65 | 65 | 156 |
| TRELLIS_COMB after packing | 77,112 (92 %) | 67,681 (80 %) | 83,640 |

The crossing check of the netlist passes: 1,788 crossing register inputs,
all listed and starting on a register.

## Placement

The static placer placed every run in about 20 minutes. Its estimates, in
MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_proc | 80.16 | 49.94 | 44.01 | 49.09 | 44.40 |
| clk_bus | 125.00 | 68.21 | 68.21 | 71.92 | 65.36 |
| sclk_l | 120.25 | 92.58 | 89.47 | 92.40 | 93.77 |
| sclk_r | 120.25 | 86.72 | 84.63 | 91.21 | 79.83 |

The raised run placed exactly as seed 1 (same wire length after
legalisation, 713,940).

![placement, seed 3](placement_b158de3.png)

Placement of seed 3 (a separate `--no-route` run with the same command,
which gives the same placement). Left link orange, right link yellow,
spy and playback pale yellow, deskew blue, input handoff magenta, cluster
engine green, sorter red, output framer purple, readout dark blue, Ethernet
and register bus pale blue, monitor cyan, other grey. The cluster engine
takes the centre, the spy and deskew are spread through it, and the sorter
sits at the lower right next to the output pairs.

## Routing with router2

```
Info:     iter=1 wires=1291319 overused=107800 overuse=129543 archfail=NA
Info:     iter=9 wires=1443161 overused=34347 overuse=35016 archfail=NA
Info:     iter=12 wires=1474246 overused=41704 overuse=42629 archfail=NA
```

| Run | First pass | Lowest | Last pass seen |
|---|---|---|---|
| seed 1 and raised | 129,543 | 34,905 | 42,629 (pass 12) |
| seed 2 | 129,470 | 36,702 | 41,471 (pass 10) |
| seed 3 | 130,911 | 40,981 | 44,664 (pass 10) |
| seed 4 | 131,738 | 41,865 | 42,443 (pass 8) |

As on 4825791, the overuse fell for seven to nine passes and then rose
again on every seed, although the device is now 80 % full instead of 92 %.
The runs were stopped after about 40 minutes of routing and restarted with
router1, which routed the 79 % netlist of a159fae.

## Routing with router1

The figures are the arcs left of about 292,000, with the time spent routing.

| Run | Arcs left | Routing time | Iterations |
|---|---|---|---|
| seed 1 and raised | 291,680 | 2,731 s | 13,000, every arc ripped up again |
| seed 2 | 256,344 | 2,999 s | 98,000 |
| seed 4 | 203,665 | 2,689 s | 227,000 |
| seed 3 | 156,029 | 2,696 s | 475,000 |
| seed 5 (by hand) | 94,974 | 5,153 s | 841,000 |

Seeds 1, 2 and 4 and the raised run made no progress for their last 1,000
to 10,000 iterations, at 200 to 350 s per 1,000, and were stopped after
about 45 minutes. Seeds 3 and 5 kept reducing the arcs left, at about 25 and
19 per second. In their place the same netlist was started with the HeAP
placer (seeds 1 and 2, gearing registers bound at their pins) and with the
static placer on seed 6, all with router1.

## State when the results were written

At 20:23, seed 5 had 65,900 arcs left after 7,438 s of routing and seed 3
115,035 after 4,975 s. Both had slowed from about 25 to 7 and 12 arcs per
second in the last 40 minutes, so neither would finish within hours. The
HeAP runs were in their refinement with 770,000 to 800,000 of wire (the
static placements have 640,000 to 660,000), and the static run of seed 6
had been in its final legalisation ("Strict legalising 69466 cells...")
for more than 20 minutes, as attempt 1 of a159fae was.

## Causes and next steps

- At 80 % of the logic cells neither router converges on these placements,
  while a159fae routed at 79 %. This netlist has 47,817 flip-flops against
  36,582, so more nets at about the same logic count. The design must shrink
  further: the sorter (9,396 against about 4,200), the spy (5,940 against
  2,600), the link receiver, the readout and the MAC and register bus are
  still over their estimates.
- The placement spreads the spy and the deskew through the cluster engine
  and puts the sorter far from the deskew, so the estimates on clk_proc
  (44 to 50 MHz) are below those of a159fae's routed run (59.82 MHz). The
  floorplan of the architecture (links along the edges, the folded
  processing array, the sorter next to the output pairs) is not imposed.
- router2 diverges after seven to nine passes on every placement tried at
  this size; router1 makes progress only on some seeds.

## Not run

Routing to the end, routed timing, hold, the crossing-net check, the I/O
figures and the bitstream. The placement picture is of the placement only.
