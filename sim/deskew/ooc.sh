#!/usr/bin/env bash
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${BUILD:-$ROOT/build}/deskew_ooc
SEED=${SEED:-1}
mkdir -p "$OUT"

# DP16KD is declared only in the simulation library, which is read after the
# black-box one, so the tower buffers stay black boxes as in the full-device run.
CELLS=$(yosys-config --datdir)/ecp5/cells_bb.v
MODELS=$(yosys-config --datdir)/ecp5/cells_sim.v

yosys -q -l "$OUT/yosys.log" -p "
  read_slang -D SYNTHESIS -v $CELLS -v $MODELS --allow-lib-module-redef --blackboxed-module DP16KD \
    --top deskew_ooc_top \
    $ROOT/rtl/proc/bx_counter.sv $ROOT/rtl/proc/handoff_in.sv \
    $ROOT/rtl/proc/deskew_lane.sv $ROOT/rtl/proc/deskew_window_count.sv \
    $ROOT/rtl/proc/deskew.sv $ROOT/sim/deskew/ooc_top.sv
  hierarchy -check -top deskew_ooc_top
  synth_ecp5 -top deskew_ooc_top -nowidelut
  tee -q -o $OUT/stat.txt stat
  write_json $OUT/deskew_ooc_top.json"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 107 --seed "$SEED" \
  --json "$OUT/deskew_ooc_top.json" --report "$OUT/report.json" --detailed-timing-report \
  --log "$OUT/nextpnr.log"

grep -E "LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|TRELLIS_COMB|TRELLIS_RAMW" "$OUT/nextpnr.log" | head -n 8
grep -E "Max frequency for clock" "$OUT/nextpnr.log" | tail -n 1
