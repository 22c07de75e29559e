#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-/var/cache/trigger-build}/top
jobs=${JOBS:-2}
mode=${1:-smoke}
mkdir -p "$build"
cd "$root" || exit 1

case "$mode" in
  full) coverage=${COVERAGE:-1} ;;
  *)    coverage=${COVERAGE:-0} ;;
esac

missing_tool=0
for tool in verilator python3 sha256sum timeout; do
  command -v "$tool" > /dev/null || { echo "MISSING TOOL: $tool"; missing_tool=1; }
done
if [ "$mode" = icarus ]; then
  for tool in iverilog vvp; do
    command -v "$tool" > /dev/null || { echo "MISSING TOOL: $tool"; missing_tool=1; }
  done
fi
if [ "$coverage" = 1 ]; then
  command -v verilator_coverage > /dev/null || { echo "MISSING TOOL: verilator_coverage"; missing_tool=1; }
fi
if [ "$mode" = netlist ]; then
  command -v yosys-config > /dev/null || { echo "MISSING TOOL: yosys-config"; missing_tool=1; }
fi
if [ $missing_tool -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

# SOURCES
# Packages first, then the RTL, the primitive models and the testbench. The
# folder list is the Makefile's RTL_DIRS.
rtl_dirs="rtl rtl/common rtl/link rtl/proc rtl/spy rtl/monitor rtl/eth rtl/bus rtl/readout"
rtl_files=$( { for dir in $rtl_dirs; do ls $dir/*_pkg.sv; done | sort
               for dir in $rtl_dirs; do ls $dir/*.sv; done | grep -v '_pkg\.sv$' | LC_ALL=C sort; } 2> /dev/null)
primitive_files="$(grep -v '^\s*$' sim/primitives/sources.f) sim/eth/IDDRX1F.sv"
sources="$rtl_files $primitive_files"

# NETLIST SOURCES
# The netlist run replaces the RTL with the netlist that Yosys wrote from the
# synthesis result, in the folder of NETLIST, next to the testbench's forces
# (netlist_probes.svh). Fabric cells come from the installed Yosys models.
# Their cells_sim.v declares DP16KD as an empty black box, so only the files
# that it includes for the fabric cells are read, and DP16KD, PDPW16KD and
# MULT18X18D take the project's models.
netlist_flags=()
if [ "$mode" = netlist ]; then
  netlist=${NETLIST:-}
  if [ -z "$netlist" ] || [ ! -f "$netlist" ] || [ ! -f "$(dirname "$netlist")/netlist_probes.svh" ]; then
    echo "MISSING FILE: NETLIST=$netlist and netlist_probes.svh beside it"
    echo "0 passed, 1 failed"
    exit 1
  fi
  cells=$(yosys-config --datdir)
  sources="$cells/ecp5/common_sim.vh $cells/ecp5/ccu2c_sim.vh $cells/simcells.v $primitive_files
           sim/link/PDPW16KD.sv sim/netlist/DP16KD.sv sim/netlist/MULT18X18D.sv $netlist"
  netlist_flags=(+define+NETLIST +define+NO_INCLUDES "-I$cells/ecp5" "-I$(dirname "$netlist")" --timescale 1ps/1ps)
fi

# ICARUS: FOUR-STATE RUN
if [ "$mode" = icarus ]; then
  passed=0
  failed=0
  log=$build/icarus
  mkdir -p "$log"
  if ! iverilog -g2012 -s tb_xcheck -o "$log/xcheck.vvp" $primitive_files $rtl_files sim/top/tb_xcheck.sv \
       > "$log/build.log" 2>&1; then
    tail -20 "$log/build.log"
    echo "FAIL icarus_build (see $log/build.log)"
    echo "0 passed, 1 failed"
    exit 1
  fi
  start=$(date +%s)
  if timeout 3600 vvp -n "$log/xcheck.vvp" > "$log/xcheck.log" 2>&1 && grep -q "^RESULT PASS" "$log/xcheck.log"; then
    grep "^CHECKED\|^RESULT" "$log/xcheck.log"
    echo "PASS xcheck ($(( $(date +%s) - start )) s)"
    passed=$((passed + 1))
  else
    grep "^ERROR\|^RESULT" "$log/xcheck.log" | head -10
    echo "FAIL xcheck (see $log/xcheck.log)"
    failed=$((failed + 1))
  fi

  # The check must catch an unknown value on an output.
  bad=tests/cases/top/xcheck_unknown_output.txt
  if [ ! -f "$bad" ]; then
    echo "FAIL xcheck_bad_input (missing $bad)"
    failed=$((failed + 1))
  else
    output=$(grep -v '^\s*$' "$bad" | head -1)
    timeout 3600 vvp -n "$log/xcheck.vvp" "+force_unknown=$output" > "$log/xcheck_bad.log" 2>&1
    if ! grep -q "^RESULT FAIL" "$log/xcheck_bad.log"; then
      echo "FAIL xcheck_bad_input (an unknown value on $output was not caught)"
      failed=$((failed + 1))
    elif grep -q "^ERROR.*$output" "$log/xcheck_bad.log"; then
      echo "PASS xcheck_bad_input (failed as it must)"
      passed=$((passed + 1))
    else
      echo "FAIL xcheck_bad_input (failed for another reason, see $log/xcheck_bad.log)"
      failed=$((failed + 1))
    fi
  fi
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# VERILATOR BUILD
# The model is rebuilt only when a source, the flags or the tool change.
variant=plain
flags=(--binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign fast --x-initial unique)
if [ "$coverage" = 1 ]; then
  variant=coverage
  flags+=(--coverage-line)
fi
if [ "$mode" = netlist ]; then
  variant=netlist
  flags+=("${netlist_flags[@]}")
fi
objects=$build/obj_$variant
bench_files="sim/monitor/spi_flash_model.sv sim/monitor/bus_models.sv sim/top/eth_host.sv sim/top/tb_top.sv"
included=""
[ "$mode" = netlist ] && included="$(dirname "$netlist")/netlist_probes.svh"
key=$( { verilator --version; echo "${flags[*]}"; sha256sum $sources $bench_files $included; } | sha256sum | cut -c1-16)
if [ -x "$objects/tb_top" ] && [ "$(cat "$objects/key" 2> /dev/null)" = "$key" ]; then
  echo "verilator model $variant is up to date"
else
  echo "building the verilator model ($variant)"
  rm -rf "$objects"
  mkdir -p "$objects"
  build_start=$(date +%s)
  if ! verilator "${flags[@]}" --top-module tb_top -Mdir "$objects" -o tb_top -j "${BUILD_JOBS:-2}" \
       $sources $bench_files > "$build/build_$variant.log" 2>&1; then
    tail -20 "$build/build_$variant.log"
    echo "FAIL build (see $build/build_$variant.log)"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "$key" > "$objects/key"
  echo "built in $(( $(date +%s) - build_start )) s"
fi

# SCENARIOS
# Each file in tests/cases/top/ holds one scenario as "key value" lines.
# modes, set, generate, derive, expect, must_fail and timeout are read here,
# every other key goes to the testbench as +key=value. The full run takes
# every scenario, its own long ones first, because the release coverage is
# that of the whole testbench.
select_scenarios() {
  local file name
  if [ "$mode" = full ]; then
    for file in tests/cases/top/*.scn; do
      grep -qE '^modes( .*)? full( |$)' "$file" && basename "$file" .scn
    done
    for file in tests/cases/top/*.scn; do
      grep -qE '^modes( .*)? full( |$)' "$file" && continue
      grep -qE '^modes( .*)? (smoke|all)( |$)' "$file" && basename "$file" .scn
    done
    return
  fi
  for file in tests/cases/top/*.scn; do
    name=$(basename "$file" .scn)
    case "$mode" in
      smoke) grep -qE '^modes( .*)? smoke( |$)' "$file" && echo "$name" ;;
      all)   grep -qE '^modes( .*)? (smoke|all)( |$)' "$file" && echo "$name" ;;
      netlist) grep -qE '^modes( .*)? netlist( |$)' "$file" && echo "$name" ;;
      *)     [ "$name" = "$mode" ] && echo "$name" ;;
    esac
  done
}

# prepare_set FILE: prints the case set directory, writing it first if needed
prepare_set() {
  local file=$1 directory line words
  directory=""
  while read -r -a words; do
    [ ${#words[@]} -eq 0 ] && continue
    case "${words[0]}" in
      set)
        directory=$root/tests/cases/events/${words[1]} ;;
      generate)
        directory=$build/sets/${words[1]}_${words[2]}_${words[3]}
        # Scenarios that run at once may share a set, so each writes its own
        # copy and the first one to finish is kept.
        if [ ! -f "$directory/expect.hex" ]; then
          PYTHONPATH=$root/model python3 -m trigger_model.cases --set "${words[1]}" --events "${words[2]}" \
            --seed "${words[3]}" --out "$directory.tmp$BASHPID" > /dev/null || return 1
          mv -T "$directory.tmp$BASHPID" "$directory" 2> /dev/null || rm -rf "$directory.tmp$BASHPID"
        fi ;;
      derive)
        local source=$directory
        directory=$build/sets/$(basename "$source")_missing_${words[2]}
        if [ ! -f "$directory/expect.hex" ]; then
          PYTHONPATH=$root/model python3 sim/top/derive_set.py --missing "${words[2]}" "$source" \
            "$directory.tmp$BASHPID" > /dev/null || return 1
          mv -T "$directory.tmp$BASHPID" "$directory" 2> /dev/null || rm -rf "$directory.tmp$BASHPID"
        fi ;;
    esac
  done < "$file"
  [ -n "$directory" ] || return 1
  echo "$directory"
}

# A scenario run on the netlist is reported as netlist_<name>, so that its
# verdict and its entry in the known-miss list stay apart from the RTL run's.
# The netlist runs far slower, so the time limits of the scenario files do not
# apply to it.
label_of() {
  if [ "$mode" = netlist ]; then echo "netlist_$1"; else echo "$1"; fi
}

run_scenario() {
  local file=tests/cases/top/$1.scn
  local name
  name=$(label_of "$1")
  local out=$build/runs/$name
  local set plusargs=() must_fail="" limit=1800 words start status reason
  rm -rf "$out"
  mkdir -p "$out"
  if ! set=$(prepare_set "$file"); then
    echo "FAIL $name (the case set could not be prepared)" > "$out/result"
    return
  fi
  plusargs+=("+name=$name" "+set=$set")
  while read -r -a words; do
    [ ${#words[@]} -eq 0 ] && continue
    case "${words[0]}" in
      modes|set|generate|derive) ;;
      expect)    plusargs+=("+expect=$root/${words[1]}") ;;
      must_fail) must_fail=${words[*]:1} ;;
      timeout)   limit=${words[1]} ;;
      *)         plusargs+=("+${words[0]}=${words[1]}") ;;
    esac
  done < "$file"
  if [ "$coverage" = 1 ]; then
    plusargs+=("+verilator+coverage+file+$out/coverage.dat")
  fi
  [ "$mode" = netlist ] && limit=${NETLIST_TIMEOUT:-14400}

  start=$(date +%s)
  timeout "$limit" "$objects/tb_top" "${plusargs[@]}" > "$out/log" 2>&1
  status=$?
  local seconds=$(( $(date +%s) - start ))
  local simulated
  simulated=$(sed -n 's/^SIMULATED //p' "$out/log")
  if [ -n "$must_fail" ]; then
    if [ $status -eq 0 ] && grep -q "^RESULT PASS" "$out/log"; then
      echo "FAIL $name (the bad input was accepted, $seconds s)" > "$out/result"
    elif grep -q -- "$must_fail" "$out/log"; then
      echo "PASS $name (failed as it must, $seconds s)" > "$out/result"
    else
      reason=$(grep -m1 "^RESULT FAIL" "$out/log" | sed 's/^RESULT FAIL [^:]*: //')
      [ -n "$reason" ] || reason=$(grep -m1 "%Error\|%Fatal\|Assertion" "$out/log")
      [ -n "$reason" ] || reason="exit status $status"
      echo "FAIL $name (failed for another reason than '$must_fail': $reason, see $out/log)" > "$out/result"
    fi
    return
  fi
  if [ $status -eq 124 ]; then
    echo "FAIL $name (timed out after $limit s)" > "$out/result"
  elif [ $status -eq 0 ] && grep -q "^RESULT PASS" "$out/log"; then
    echo "PASS $name ($seconds s, $simulated simulated)" > "$out/result"
  else
    reason=$(grep -m1 "^RESULT FAIL" "$out/log" | sed 's/^RESULT FAIL [^:]*: //')
    [ -n "$reason" ] || reason=$(grep -m1 "%Error\|%Fatal\|Assertion" "$out/log")
    [ -n "$reason" ] || reason="exit status $status"
    echo "FAIL $name ($reason, $seconds s, see $out/log)" > "$out/result"
  fi
}

scenarios=$(select_scenarios)
if [ -z "$scenarios" ]; then
  echo "no scenario for '$mode'"
  echo "0 passed, 1 failed"
  exit 1
fi

started=$(date +%s)
for name in $scenarios; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_scenario "$name" &
done
wait

passed=0
failed=0
for scenario in $scenarios; do
  name=$(label_of "$scenario")
  result=$(cat "$build/runs/$name/result" 2> /dev/null || echo "FAIL $name (no result)")
  echo "$result"
  grep -h "^LATENCY $name\|^SUMMARY $name" "$build/runs/$name/log" 2> /dev/null | sed 's/^/      /'
  case "$result" in
    PASS*) passed=$((passed + 1)) ;;
    *)     failed=$((failed + 1)) ;;
  esac
done
echo "wall time $(( $(date +%s) - started )) s"

# LINE COVERAGE OF THE RTL
# The full run must reach the release target, other runs only report. Only
# the scenarios of this run count, never data left by earlier runs.
if [ "$coverage" = 1 ]; then
  data=""
  for name in $scenarios; do
    [ -f "$build/runs/$name/coverage.dat" ] && data="$data $build/runs/$name/coverage.dat"
  done
  report=$build/coverage
  target=0
  [ "$mode" = full ] && target=90

  # the check must refuse an annotated unit with half its lines hit
  if python3 sim/top/coverage_lines.py --target 90 tests/cases/top/coverage_low rtl/annotated_unit.sv > /dev/null; then
    echo "FAIL coverage_bad_input (50 % passed a target of 90 %)"
    failed=$((failed + 1))
  else
    echo "PASS coverage_bad_input (failed as it must)"
    passed=$((passed + 1))
  fi

  if [ -z "$data" ]; then
    echo "FAIL coverage (no coverage data was written)"
    failed=$((failed + 1))
  else
    rm -rf "$report"
    verilator_coverage --write "$build/coverage.dat" $data > /dev/null &&
      verilator_coverage --annotate "$report" --annotate-all --annotate-min 1 "$build/coverage.dat" > /dev/null
    python3 sim/top/coverage_lines.py --target "$target" "$report" $rtl_files
    case $? in
      0) ;;
      1) echo "FAIL coverage (below the target of $target %)"
         failed=$((failed + 1)) ;;
      *) echo "FAIL coverage (the annotated sources could not be read)"
         failed=$((failed + 1)) ;;
    esac
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
