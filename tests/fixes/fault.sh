#!/bin/bash
# The FIFO, STATUS and equalizer restart tests must fail where the defects
# they answer are still in the RTL: fault.sh MENDED_TREE UNMENDED_TREE
#
# On the unmended tree (release 1.1) every converter FIFO test and the
# capture-end test must fail, and so must the equalizer's entry-cycle
# placements. The start of a capture has no defect there, so its test runs on
# a copy of the mended tree whose CAPTURE_BUSY leaves out the pending command.
set -o pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mended=${1:?usage: $0 MENDED_TREE UNMENDED_TREE}
unmended=${2:?usage: $0 MENDED_TREE UNMENDED_TREE}
out=$root/build/fixes/fault
rm -rf "$out"
mkdir -p "$out"
status=0

expect_fail() {
  local name=$1 log=$2
  if grep -q "^FAIL    $name\b" "$log"; then
    echo "caught     $name"
  else
    echo "NOT CAUGHT $name (see $log)"
    status=1
  fi
}

"$here/run.sh" "$unmended" > "$out/unmended.txt" 2>&1
for test in core_reset_stopped converter_reset_stopped power_up_stopped pause_after_overflow overflow_stopped \
    overflow_reset_stopped overflow_reset_running capture_status_end; do
  expect_fail $test "$out/unmended.txt"
done

cp -r "$mended" "$out/start_tree"
sed -i 's/capture_busy | capture_done_event | arm_pending,/capture_busy | capture_done_event,/' \
  "$out/start_tree/rtl/axi_regs.sv"
grep -q "capture_busy | capture_done_event,$" "$out/start_tree/rtl/axi_regs.sv" \
  || { echo "NOT CAUGHT capture_status_start (the fault does not apply to axi_regs.sv)"; exit 1; }
"$here/run.sh" "$out/start_tree" capture_status_start > "$out/start.txt" 2>&1
expect_fail capture_status_start "$out/start.txt"

"$root/tests/unit/equalizer/restart.sh" "$unmended" 6 12 > "$out/restart.txt" 2>&1
for kind in restart load; do
  for taps in 6 12; do
    expect_fail ${kind}_${taps}_gap2_offset1 "$out/restart.txt"
  done
done
exit $status
