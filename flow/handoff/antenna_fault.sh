#!/bin/bash
# The antenna figures check must fail on two bad abstracts: antenna_fault.sh ABSTRACT OUT DEF LEF...
set -eo pipefail
abstract=$1
out=$2
def=$3
shift 3
rm -rf "$out"
mkdir -p "$out"
lefs=()
for lef in "$@"; do
  lefs+=(--lef "$lef")
done

# one pin without its gate area, another with a smaller one
sed '/^  PIN s_axi_wdata\[0\]$/,/^  END s_axi_wdata\[0\]$/{/ANTENNAGATEAREA/d}' "$abstract" > "$out/no_gate.lef"
awk '/^  PIN scan_en$/ {pin = 1} /^  END scan_en$/ {pin = 0}
     pin && !done && $1 == "ANTENNAGATEAREA" {$2 = sprintf("%.6f", $2 * 0.87); done = 1; print "    " $0; next} 1' \
  "$abstract" > "$out/gate_changed.lef"
for copy in no_gate gate_changed; do
  if cmp -s "$abstract" "$out/$copy.lef"; then
    echo "antenna_fault: FAIL $copy.lef is the abstract unchanged"
    exit 1
  fi
done

for copy in no_gate gate_changed; do
  if python3 flow/handoff/antenna_figures.py --def "$def" "${lefs[@]}" --abstract "$out/$copy.lef" > "$out/$copy.txt"; then
    echo "antenna_fault: FAIL the check passed on $copy.lef"
    exit 1
  fi
done
grep -h "^FAIL\|^antenna_figures" "$out/no_gate.txt" "$out/gate_changed.txt"
grep -qx "FAIL  s_axi_wdata\[0\]: gate area missing from the abstract" "$out/no_gate.txt"
# The layer from which the gate is reached follows the routing, so any layer
# is taken; the figures must be the abstract's and the changed one.
original=$(awk '/^  PIN scan_en$/ {pin = 1} pin && $1 == "ANTENNAGATEAREA" {print $2; exit}' "$abstract")
changed=$(awk '/^  PIN scan_en$/ {pin = 1} pin && $1 == "ANTENNAGATEAREA" {print $2; exit}' "$out/gate_changed.lef")
grep -q "^FAIL  scan_en: gate area from [A-Za-z0-9]* up: $original in the database, $changed in the abstract" \
  "$out/gate_changed.txt"
