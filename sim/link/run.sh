#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LINK_BUILD:-${BUILD:-$root/build}/link/sim}
mkdir -p "$build"

rtl="$root/rtl/common/crc12_pkg.sv
$root/rtl/link/link_crc_window.sv
$root/rtl/link/link_delay_control.sv
$root/rtl/link/link_ram.sv
$root/rtl/link/link_history.sv
$root/rtl/link/link_receiver.sv
$root/rtl/link/link_control.sv
$root/rtl/link/link_side.sv"

# RTL lint, every warning fatal
verilator --lint-only -Wall -Wno-DECLFILENAME --top-module link_side $rtl \
  > "$build/lint.log" 2>&1 || {
  cat "$build/lint.log"
  echo "FAIL lint"
  exit 1
}

verilator --binary --timing -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module link_side_tb -Mdir "$build/obj" -I"$root/sim/link" \
  $rtl "$root/sim/link/link_side_tb.sv" > "$build/verilator.log" 2>&1 || {
  cat "$build/verilator.log"
  echo "FAIL build"
  exit 1
}

# The same with the block RAM instances of synthesis and a model of them.
verilator --binary --timing -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style -DSYNTHESIS \
  --top-module link_side_tb -Mdir "$build/obj_ram" -I"$root/sim/link" \
  "$root/sim/link/PDPW16KD.sv" $rtl "$root/sim/link/link_side_tb.sv" > "$build/verilator_ram.log" 2>&1 || {
  cat "$build/verilator_ram.log"
  echo "FAIL build with block RAM"
  exit 1
}

status=0
for binary in obj obj_ram; do
  for test in offsets noise relock relock_all biterror errors drift reset tick_follow \
              gear_restart early scan_biterror tracker_off_centre tracker_narrow_eye; do
    name=$test
    [ $binary = obj_ram ] && name=ram_$test
    if "$build/$binary/Vlink_side_tb" +test=$test > "$build/$name.log" 2>&1 &&
       grep -q "^PASS $test" "$build/$name.log"; then
      echo "PASS $name"
    else
      echo "FAIL $name (see $build/$name.log)"
      status=1
    fi
  done
done

# A tower changed together with its CRC must be caught by the word check.
bad="$root/tests/cases/link/silent_corruption.txt"
if [ ! -f "$bad" ]; then
  echo "FAIL bad_input (missing $bad)"
  status=1
elif "$build/obj/Vlink_side_tb" +test=biterror +case="$bad" > "$build/bad_input.log" 2>&1; then
  echo "FAIL bad_input (the testbench accepted a corrupted word)"
  status=1
elif grep -q "delivered wrong words with a good CRC verdict" "$build/bad_input.log"; then
  echo "PASS bad_input (rejected as expected)"
else
  echo "FAIL bad_input (failed for another reason, see $build/bad_input.log)"
  status=1
fi

exit $status
