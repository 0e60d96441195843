#!/bin/bash
# Unit testbenches of every RTL unit, then the detector's broken inputs
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
log=build/units
mkdir -p $log
passed=0
failed=0

check() {
  name=$1
  shift
  if "$@" > "$log/$name.log" 2>&1 && ! grep -q -E "FAIL|NOT CAUGHT|FAILED" "$log/$name.log"; then
    echo "pass    $name"
    passed=$((passed + 1))
  else
    echo "FAIL    $name (see $log/$name.log)"
    failed=$((failed + 1))
  fi
}

# units on the shared runner
for unit in adc_fifo timing_recovery carrier_recovery lock_detect; do
  check $unit tests/unit/run.sh $unit
done

# units with their own runners
for unit in axi_regs capture clock_reset; do
  check $unit tests/unit/$unit/run.sh
done
for taps in 6 8 12; do
  check equalizer_$taps tests/unit/equalizer/run.sh $taps
done
check equalizer_restart tests/unit/equalizer/restart.sh "$root" 6 8 12
check frontend tests/unit/frontend/run.sh
check detector tests/unit/traceback/all.sh

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
