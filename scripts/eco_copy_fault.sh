#!/bin/bash
# An ECO patch must stop the copy when its context is gone: eco_copy_fault.sh PATCH OUT SOURCES...
set -eo pipefail
patch=$1
out=$2
shift 2
rm -rf "$out"
mkdir -p "$out/source"
cp -r --parents "$@" "$out/source/"

# The 1.0 flag compare is a line that the lock patch replaces. Written
# another way, the hunk no longer matches.
line="timing_lock <= (timing_total[23:8] < timing_threshold);"
grep -qF "$line" "$out/source/rtl/lock_detect.sv"
sed -i 's/timing_total\[23:8\] < timing_threshold/timing_threshold > timing_total[23:8]/' "$out/source/rtl/lock_detect.sv"
! grep -qF "$line" "$out/source/rtl/lock_detect.sv"

if python3 scripts/eco_copy.py --patch "$patch" --out "$out/copy" --root "$out/source" "$@" > "$out/copy.txt" 2>&1; then
  echo "eco_copy_fault: FAIL the patch applied to a tree without its context"
  exit 1
fi
grep "^eco_copy: FAIL .* no longer applies" "$out/copy.txt"
