#!/bin/bash
# Converter FIFO and STATUS tests on one RTL tree: run.sh TREE [TEST...]
set -o pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

all_tests="core_reset_stopped converter_reset_stopped power_up_stopped pause_after_overflow overflow_stopped
  overflow_reset_stopped overflow_reset_running capture_status_end capture_status_start"

# power-up runs start from random register contents, one run per seed
power_up_seeds="1 2 3 4 5 6 7 8"

if [ $# -lt 1 ]; then
  echo "usage: run.sh TREE [TEST...]"
  exit 2
fi
tree=$(cd "$1" 2>/dev/null && pwd)
shift
tests=${*:-$all_tests}

fail_all() {
  local failed=0
  for test in $tests; do
    echo "FAIL    $test ($1)"
    failed=$((failed + 1))
  done
  echo "0 passed, $failed failed"
  exit 1
}

[ -n "$tree" ] && [ -f "$tree/rtl/files.f" ] || fail_all "no rtl/files.f in the tree folder"

# build folder named after the tree and its parent, e.g. eco_release_2.0
out=$root/build/fixes/$(basename "$(dirname "$tree")")_$(basename "$tree")
mkdir -p "$out/logs"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
rtl=$(grep -v '^\s*\(#\|//\|$\)' "$tree/rtl/files.f" | sed "s|^|$tree/|")

# Initial values raise edges, as in an event-driven simulator, so that an
# asynchronous reset that is low from power-up clears its flops even where no
# edge of the reset itself follows.
verilator --binary --timing -j 4 --x-initial-edge --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --top-module tb_fixes -Mdir "$out/obj" -o bench \
  $rtl "$here/tb_fixes.sv" \
  -v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v -v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v > "$out/build.log" 2>&1 \
  || fail_all "build failed, see $out/build.log"

# one run; prints nothing and returns 0 on a pass, else prints the reason
run_once() {
  local log=$1
  shift
  timeout 600 "$out/obj/bench" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    echo "time-out after 600 s, see $log"
  elif grep -q "^%Error" "$log"; then
    echo "$(grep -m1 "^%Error" "$log"), see $log"
  elif grep -q "^RESULT FAIL" "$log"; then
    echo "$(grep -m1 "^RESULT FAIL" "$log" | sed 's/^RESULT FAIL //')"
  elif [ $status -ne 0 ] || ! grep -q "^RESULT pass$" "$log" || grep -q "^CHECK FAIL" "$log"; then
    echo "exit $status without a clean result, see $log"
  fi
}

run_test() {
  local test=$1
  local reason=""
  case " $(echo $all_tests) " in
    *" $test "*) ;;
    *)
      echo "FAIL    $test (no such test)"
      return ;;
  esac
  if [ "$test" = power_up_stopped ]; then
    local failed=""
    local first=""
    for seed in $power_up_seeds; do
      reason=$(run_once "$out/logs/$test.seed$seed.log" +test=$test +verilator+rand+reset+2 +verilator+seed+$seed)
      if [ -n "$reason" ]; then
        failed="$failed $seed"
        [ -n "$first" ] || first=$reason
      fi
    done
    reason=""
    [ -z "$failed" ] || reason="seeds$failed of $(echo $power_up_seeds): $first"
  else
    reason=$(run_once "$out/logs/$test.log" +test=$test)
  fi
  if [ -z "$reason" ]; then
    echo "pass    $test"
  else
    echo "FAIL    $test ($reason)"
  fi
}

# four runs at a time, results in the order asked
export out all_tests power_up_seeds
export -f run_once run_test
rm -f "$out"/logs/*.result
printf "%s\n" $tests | xargs -P 4 -I{} bash -c 'run_test "$1" > "$out/logs/$1.result"' run {}
passed=0
failed=0
for test in $tests; do
  line=$(cat "$out/logs/$test.result" 2>/dev/null || echo "FAIL    $test (no result)")
  echo "$line"
  case "$line" in
    pass*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
