#!/bin/bash
# The except list check must fail on a copy with one name dropped: except_fault.sh PLAN EXCEPT_FILE OUT
set -eo pipefail
plan=$1
list=$2
out=$3
rm -rf "$out"
mkdir -p "$out"

name=$(grep -o '"[^"]*",' "$list" | head -1 | tr -d '",')
test -n "$name"
sed "s/ \"$name\",//" "$list" > "$out/except.toml"
echo "dropped $name"
! cmp -s "$list" "$out/except.toml"

if python3 flow/lock_eco/except_list.py "$plan" --check "$out/except.toml" > "$out/check.txt"; then
  echo "except_fault: FAIL the check passed on a list without $name"
  exit 1
fi
grep "^lock_except: FAIL .*missing \['$name'\] (1)" "$out/check.txt"
