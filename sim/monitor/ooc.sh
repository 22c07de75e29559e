#!/usr/bin/env bash
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${BUILD:-$ROOT/build}/monitor_ooc
SEEDS=${SEEDS:-1 2}
mkdir -p "$OUT"

TMPDIR=/tmp yosys -q -l "$OUT/yosys.log" -p "
  read_slang -D SYNTHESIS --top monitor \
    $ROOT/rtl/monitor/clock_supervisor.sv $ROOT/rtl/monitor/freq_meter.sv \
    $ROOT/rtl/monitor/i2c_master.sv $ROOT/rtl/monitor/mdio_master.sv \
    $ROOT/rtl/monitor/flash_control.sv $ROOT/rtl/monitor/monitor.sv
  hierarchy -check -top monitor
  synth_ecp5 -top monitor -nowidelut
  tee -q -o $OUT/stat.txt stat
  write_json $OUT/monitor.json"

# Seeds run side by side, one core each.
for seed in $SEEDS; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 167 \
    --seed "$seed" --json "$OUT/monitor.json" --report "$OUT/report_$seed.json" --detailed-timing-report \
    --log "$OUT/nextpnr_$seed.log" > /dev/null 2>&1 &
done
wait

grep -E "LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C" "$OUT/stat.txt" | head -n 8
# A seed passes only with a routed result that meets the clock. The run
# fails unless seed 1 and one other seed pass.
status=0
met_other=0
for seed in $SEEDS; do
  log=$OUT/nextpnr_$seed.log
  line=$(grep -E "Max frequency for clock" "$log" 2> /dev/null | tail -n 1)
  echo "seed $seed: ${line:-no timing result}"
  if grep -q 'Program finished normally' "$log" 2> /dev/null && [[ $line == *PASS* ]]; then
    [[ $seed != 1 ]] && met_other=1
  elif [[ $seed == 1 ]]; then
    status=1
  fi
done
[[ $met_other == 1 ]] || { echo "no seed other than 1 meets 167 MHz"; status=1; }
exit $status
