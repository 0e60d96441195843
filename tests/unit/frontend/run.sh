#!/bin/sh
# Runs the front end on every model case, compares it with the model, and
# runs it again through the FIFO on the case's converter clock
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/frontend/frontend
status=0
"$root/tests/unit/run.sh" frontend +case="$root/tests/cases/clean.adc.hex" +out="$out/clean.txt" > /dev/null
for case in clean workload sps2 sps4 mmse; do
  info=$root/tests/cases/$case.info
  step=$(awk '$1 == "timing_step" { sub("0x", "", $2); print $2 }' "$info")
  inv=$(awk '$1 == "timing_step_inv" { sub("0x", "", $2); print $2 }' "$info")
  "$out/obj/Vtb_frontend" +case="$root/tests/cases/$case.adc.hex" +out="$out/$case.txt" +step="$step" +inv="$inv" > /dev/null
  python3 "$root/tests/unit/frontend/compare.py" "$root/tests/cases/$case.adc.hex" "$out/$case.txt" || status=1
  period=$(awk '$1 == "adc_period_ps" { print $2 }' "$info")
  "$out/obj/Vtb_frontend" +case="$root/tests/cases/$case.adc.hex" +out="$out/$case.fifo.txt" +step="$step" +inv="$inv" +fifo +adc_ps="$period" || status=1
done
exit $status
