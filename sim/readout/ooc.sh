#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${BUILD:-$ROOT/build}/readout_ooc
SEEDS=${SEEDS:-1 2 3 4}
JOBS=${JOBS:-2}
mkdir -p "$OUT"
export TMPDIR=/tmp

# BLOCK RAM DECLARATION
# The derandomizer blocks are DP16KD instances. The installed cells_bb.v has
# no DP16KD, and cells_sim.v as a whole does not parse in slang, so its
# DP16KD black box is cut out into the build folder at run time.
CELLS=$(yosys-config --datdir)/ecp5/cells_sim.v
awk '/^\(\* blackbox \*\)/ { held = $0; next }
     /^module DP16KD\(/     { print held; inside = 1 }
     inside                 { print }
     inside && /^endmodule/ { inside = 0 }
                            { held = "" }' "$CELLS" > "$OUT/dp16kd_bb.v"
if ! grep -q "parameter REGMODE_B" "$OUT/dp16kd_bb.v"; then
  echo "FAIL: no DP16KD declaration found in $CELLS"
  exit 1
fi

# SYNTHESIS
SOURCES=""
for name in reset_sync readout/readout_ram readout/readout_l1a readout/readout_write \
            readout/readout_proc_regs readout/readout_send readout/readout_bus_regs readout/readout; do
  SOURCES="$SOURCES $ROOT/rtl/$name.sv"
done

if ! yosys -q -l "$OUT/yosys.log" -p "
  read_slang -D SYNTHESIS -v $OUT/dp16kd_bb.v --top readout $SOURCES
  hierarchy -check -top readout
  synth_ecp5 -top readout -nowidelut
  tee -q -o $OUT/stat.txt stat
  write_json $OUT/readout.json"; then
  echo "FAIL: synthesis"
  exit 1
fi

# The same netlist by module, for the size of each part only.
if ! yosys -q -l "$OUT/yosys_modules.log" -p "
  read_slang -D SYNTHESIS -v $OUT/dp16kd_bb.v --keep-hierarchy --top readout $SOURCES
  hierarchy -check -top readout
  synth_ecp5 -top readout -nowidelut -noflatten
  tee -q -o $OUT/stat_modules.txt stat"; then
  echo "FAIL: synthesis by module"
  exit 1
fi

# The latency buffer (18 blocks) and the derandomizer (6) must keep their
# output registers, and the unit must stay within the 28 blocks of its budget.
outreg=$(grep -c '"REGMODE_B": "OUTREG"' "$OUT/readout.json")
blocks=$(awk '$2 == "DP16KD" { print $1 }' "$OUT/stat.txt")
if [ "$outreg" -ne 24 ] || [ "${blocks:-0}" -gt 28 ]; then
  echo "FAIL: $outreg DP16KD with REGMODE_B OUTREG (24 expected), ${blocks:-no} DP16KD (at most 28)"
  exit 1
fi

# PLACE AND ROUTE
# Processing side one third above 80.16 MHz, bus side one third above 125 MHz.
# One process per seed, JOBS at a time, because nextpnr places on one core.
cat > "$OUT/clocks.py" <<'PY'
ctx.addClock("clk_proc", 107)
ctx.addClock("clk_bus", 167)
PY

running=0
for seed in $SEEDS; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --seed "$seed" --json "$OUT/readout.json" --pre-pack "$OUT/clocks.py" \
    --report "$OUT/report_seed$seed.json" --detailed-timing-report \
    --log "$OUT/nextpnr_seed$seed.log" > /dev/null 2>&1 &
  running=$((running + 1))
  if [ $running -ge "$JOBS" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# FIGURES
# A seed without a timing result for both clocks counts as a miss. Seed 1
# and at least one other seed must meet both clocks.
grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_DPR16X4)$" "$OUT/stat.txt"
first=${SEEDS%% *}
first_met=0
others_met=0
for seed in $SEEDS; do
  log=$OUT/nextpnr_seed$seed.log
  met=1
  for clock in clk_proc:107 clk_bus:167; do
    name=${clock%%:*}
    target=${clock##*:}
    line=$(grep -E "Max frequency for clock +'$name'" "$log" 2>/dev/null | tail -n 1)
    split=$(awk -v c="'$name'" '/Critical path report for clock/ { on = index($0, c) > 0 }
                                on && /ns logic, .* ns routing/ { print $2 " logic, " $5 " routing"; on = 0 }' \
              "$log" 2>/dev/null | tail -n 1)
    if [ -z "$line" ] || [ -z "$split" ]; then
      echo "seed $seed: FAIL, no timing result or critical path for $name in $log"
      met=0
      continue
    fi
    fmax=$(echo "$line" | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
    echo "seed $seed: $name $fmax MHz (target $target), critical path $split ns"
    if ! awk -v f="$fmax" -v t="$target" 'BEGIN { exit !(f >= t) }'; then
      met=0
    fi
  done
  if [ $met -eq 1 ] && [ "$seed" = "$first" ]; then
    first_met=1
  elif [ $met -eq 1 ]; then
    others_met=$((others_met + 1))
  fi
done

if [ $first_met -eq 1 ] && [ $others_met -ge 1 ]; then
  echo "readout out of context: both clocks met on seed $first and $others_met other seeds"
else
  echo "readout out of context: FAIL, both clocks not met on seed $first and another seed"
  exit 1
fi
