#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
seeds=${SEEDS:-1 2 3 4}
freq=${FREQ:-160}
out=${BUILD:-/var/cache/trigger-build}/link/ooc
mkdir -p "$out"
export TMPDIR=/tmp TERM=${TERM:-xterm}
device="--85k --package CABGA554 --speed 7 --out-of-context --placer static"

# LINK SIDE, 160 MHz
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
yosys -q -l "$out/yosys.log" -p "read_slang -D SYNTHESIS -v $cells --top link_side \
  $root/rtl/common/crc12_pkg.sv $root/rtl/link/link_ram.sv $root/rtl/link/link_history.sv \
  $root/rtl/link/link_crc_window.sv $root/rtl/link/link_delay_control.sv \
  $root/rtl/link/link_receiver.sv $root/rtl/link/link_control.sv $root/rtl/link/link_side.sv; \
  synth_ecp5 -top link_side -nowidelut -json $out/link_side.json; tee -q -o $out/stat.txt stat"

# PLACE AND ROUTE
# One process per seed, since nextpnr places and routes on one core, and at
# most JOBS of them at once. Old logs go first, so that a run that never
# starts cannot pass on an earlier result.
parallel=${JOBS:-3}
rm -f "$out"/seed*.log "$out"/seed*.json
for seed in $seeds; do
  while (( $(jobs -rp | wc -l) >= parallel )); do wait -n || true; done
  nextpnr-ecp5 $device --json "$out/link_side.json" --freq "$freq" --seed "$seed" \
    --report "$out/seed$seed.json" --log "$out/seed$seed.log" > /dev/null 2>&1 &
done
wait || true

# FIGURES
# The run fails unless the side meets its clock on seed 1 and on one other
# seed. A log that stops before the end of routing fails, because its last
# frequency is the estimate after placement.
met_other=0
status=0
for seed in $seeds; do
  log=$out/seed$seed.log
  echo "== link side, seed $seed"
  if [[ ! -f $log ]] || ! grep -q 'Program finished normally' "$log" || ! grep -q 'Max frequency' "$log"; then
    echo "no routed timing result in $log"
    [[ $seed == 1 ]] && status=1
    continue
  fi
  grep -E '^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):' "$log" | head -4
  grep 'Max frequency' "$log" | tail -1
  grep -E 'ns logic, .* ns routing' "$log" | tail -1
  if grep 'Max frequency' "$log" | tail -1 | grep -q PASS; then
    [[ $seed != 1 ]] && met_other=1
  elif [[ $seed == 1 ]]; then
    status=1
  fi
done
[[ $met_other == 1 ]] || { echo "no seed other than 1 meets $freq MHz"; status=1; }
exit $status
