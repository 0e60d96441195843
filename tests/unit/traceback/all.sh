#!/bin/sh
# Runs every detector back-end case, then each broken input, which must fail.
root=$(cd "$(dirname "$0")/../../.." && pwd)
run=$root/tests/unit/traceback/run.sh
log=$root/build/detector/all.log
status=0
mkdir -p "$root/build/detector"
: > "$log"

pass() {
  if "$@" >> "$log" 2>&1; then
    echo "pass      $*"
  else
    echo "FAILED    $*"
    status=1
  fi
}

# A broken input counts as caught only when the testbench itself reports
# the failure, not when the build or the simulator breaks.
fail() {
  out=$("$@" 2>&1)
  echo "$out" >> "$log"
  if echo "$out" | grep -q "FAIL tb_"; then
    echo "caught    $*"
  else
    echo "NOT CAUGHT $*"
    status=1
  fi
}

pass "$root/tests/unit/run.sh" matched_filter
pass "$root/tests/unit/run.sh" viterbi
pass "$root/tests/unit/run.sh" byte_output
pass "$run" tb_traceback
pass "$run" tb_traceback +gap=16 +ready_period=16
pass "$run" tb_traceback +gap=4 +ready_period=2
pass "$run" tb_traceback +gap=4 +release=4500 +drops=1
pass "$run" tb_traceback +gap=4 +release=5500 +drops=2
pass "$run" tb_traceback +gap=4 +release=6500 +drops=3
pass "$run" tb_traceback +reset_step=1400 +ready_period=3
pass "$run" tb_detector
pass "$run" tb_detector +hold=2000 +hold_cycles=2500 +drops=1
pass "$run" tb_detector +hold=2000 +hold_cycles=4000 +drops=2

fail "$root/tests/unit/run.sh" matched_filter +break_sample=101
fail "$root/tests/unit/run.sh" viterbi +break_step=1000
fail "$root/tests/unit/run.sh" byte_output +break_bit=5000
fail "$run" tb_traceback +break_symbol=700
fail "$run" tb_traceback +gap=4 +release=5500
fail "$run" tb_detector +break_sample=1001
fail "$run" tb_detector +hold=2000 +hold_cycles=2500

exit $status
