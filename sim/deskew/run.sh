#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${BUILD:-$ROOT/build}/deskew
mkdir -p "$OUT"

SOURCES=(
  "$ROOT/rtl/proc/bx_counter.sv"
  "$ROOT/rtl/proc/handoff_in.sv"
  "$ROOT/rtl/proc/deskew_lane.sv"
  "$ROOT/rtl/proc/deskew_window_count.sv"
  "$ROOT/rtl/proc/deskew.sv"
  "$ROOT/sim/deskew/tb_deskew.sv"
)

if ! verilator --binary --timing --assert -j 2 -Wall -Wno-fatal -Wno-DECLFILENAME \
       --top-module tb_deskew -Mdir "$OUT/obj" "${SOURCES[@]}" > "$OUT/build.log" 2>&1; then
  cat "$OUT/build.log"
  echo "FAIL: testbench does not build"
  exit 1
fi

# The synthesized tower buffers are DP16KD instances, so the scenarios are
# built a second time on them, with the model of the 1024 x 18 mode.
if ! verilator --binary --timing --assert -j 2 -Wall -Wno-fatal -Wno-DECLFILENAME -DSYNTHESIS \
       --top-module tb_deskew -Mdir "$OUT/obj_block" "$ROOT/sim/spy/DP16KD.sv" "${SOURCES[@]}" \
       > "$OUT/build_block.log" 2>&1; then
  cat "$OUT/build_block.log"
  echo "FAIL: testbench does not build on the block RAM instances"
  exit 1
fi

failures=0
binary="$OUT/obj/Vtb_deskew"

# Each run must exit cleanly and print its PASS line.
run() {
  local name=$1
  shift
  local log="$OUT/$name.log"
  "$binary" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^PASS" "$log"; then
    echo "pass  $name  $(grep -m 1 " rings, " "$log")"
  else
    echo "FAIL  $name (exit $status, log $log)"
    grep -m 5 -E "ERROR|Error" "$log"
    failures=$((failures + 1))
  fi
}

# A run planted with a fault must fail, and with the expected message.
run_bad() {
  local name=$1 pattern=$2
  shift 2
  local log="$OUT/$name.log"
  "$OUT/obj/Vtb_deskew" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q -- "$pattern" "$log"; then
    echo "pass  $name (caught: $(grep -m 1 -- "$pattern" "$log" | cut -c 1-90))"
  else
    echo "FAIL  $name was not caught (exit $status, log $log)"
    failures=$((failures + 1))
  fi
}

for scenario in skew0 skew12 skew14 late16 wrongbx crc unlock partial gap startfail startlost toolate \
                startlate disagree reset orbit bc0 crystal crystal_switch crystal_slip crystal_early \
                crystal_early_mixed; do
  run "$scenario" +scenario=$scenario
done

# Side clock phase against the processing clock, swept over one side period,
# with the side tick placed 0, 1 or 2 side cycles after the marker.
for lag in 0 1 2; do
  for offset in 0 1039 2079 3118 4158 5197 6237 7276; do
    run "handoff_${lag}_$offset" +scenario=handoff +side_lag=$lag +offset_left=$offset \
      +offset_right=$(( (offset * 5 + 1234) % 8316 ))
  done
done

run_bad slip_assertion "handoff_in: hold register" +scenario=slip +offset_left=2079 \
  +verilator+error+limit+1000
run_bad slip_check "handoff side 0" +scenario=slip +offset_left=2079 +verilator+error+limit+1000
run_bad latency_check "expected ring" +scenario=latency
run_bad crystal_check "crystal: 0 renumberings" +scenario=crystal +no_anchor
run_bad early_check "crossings after the latest ring 0, expected 1" +scenario=crystal_early +early_ignored

# The handoff assertion is left out of this build, so the planted slip is not
# repeated here.
binary="$OUT/obj_block/Vtb_deskew"
for scenario in skew0 skew12 skew14 late16 wrongbx crc unlock partial gap startfail startlost toolate \
                startlate disagree reset orbit bc0 crystal crystal_switch crystal_slip crystal_early \
                crystal_early_mixed; do
  run "block_$scenario" +scenario=$scenario
done
run "block_handoff_1_4158" +scenario=handoff +side_lag=1 +offset_left=4158 +offset_right=$(( (4158 * 5 + 1234) % 8316 ))

if [ $failures -ne 0 ]; then
  echo "deskew unit tests: $failures failed"
  exit 1
fi
echo "deskew unit tests: all passed"
