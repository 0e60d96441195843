#!/bin/bash
# The patch plan must fail on a 1.1 netlist that lacks the gate driving the
# timing flag's data input: plan_fault.sh OLD NEW START_NETLIST START_DEF OUT LIBERTY...
set -eo pipefail
old=$1
new=$2
start=$3
start_def=$4
out=$5
shift 5
rm -rf "$out"
mkdir -p "$out"

# net on the flag register's D pin
net=$(sed -n '/^ *sg13g2_dfrbpq_[12] \\u_lock_detect\.timing_lock\$/,/);/ s/^ *\.D(\([^)]*\)).*/\1/p' "$new")
test -n "$net"

# every cell statement whose output is that net goes
awk -v net="$net" '
  /^  sg13g2_/ { block = $0; held = 1; next }
  held {
    block = block "\n" $0
    if (/\);/) {
      held = 0
      if (!index(block, ".Y(" net ")") && !index(block, ".X(" net ")"))
        print block
    }
    next
  }
  { print }' "$new" > "$out/soqpsk_demod.v"
echo "dropped the driver of $net" | tee "$out/dropped.txt"
! cmp -s "$new" "$out/soqpsk_demod.v"

libraries=()
for library in "$@"; do
  libraries+=(--liberty "$library")
done
if python3 flow/lock_eco/patch_plan.py "$old" "$out/soqpsk_demod.v" "$start" "$start_def" "${libraries[@]}" \
    --inserted-port 'scan_out*' --out "$out" > "$out/plan.log"; then
  echo "plan_fault: FAIL the plan passed on a netlist with a driverless net"
  exit 1
fi
grep -E "^patch: FAIL .*net .* in a changed cone has no driver" "$out/plan.log"
