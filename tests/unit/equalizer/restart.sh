#!/bin/bash
# Equalizer restarts and tap loads against the model: restart.sh TREE [EQ_TAPS ...]
if [ $# -lt 1 ] || [ ! -d "$1" ]; then
  echo "usage: $0 TREE [EQ_TAPS ...]" >&2
  exit 2
fi
tree=$(cd "$1" && pwd)
shift
taps_list=${*:-6 8 12}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
tag=$(echo "$tree" | tr -c 'A-Za-z0-9_.\n-' '_')
passed=0
failed=0

result() {
  if [ "$1" = pass ]; then
    echo "pass    $2"
    passed=$((passed + 1))
  else
    echo "FAIL    $2 ($3)"
    failed=$((failed + 1))
  fi
}

for taps in $taps_list; do
  out=$root/build/equalizer/restart/$tag/taps$taps
  mkdir -p "$out"

  # The RTL comes from TREE, the bench and its vectors from this checkout, so
  # that a tree made before the bench existed can be tested.
  files=()
  if [ -f "$tree/tests/unit/equalizer/files" ]; then
    while read -r file; do
      [ -n "$file" ] && files+=("$tree/$file")
    done < "$tree/tests/unit/equalizer/files"
  fi
  if [ ${#files[@]} -eq 0 ]; then
    result fail "build_$taps" "no file list in $tree/tests/unit/equalizer/files"
    continue
  fi
  rm -rf "$out/obj"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      --top-module tb_equalizer_restart -GEQ_TAPS="$taps" -Mdir "$out/obj" \
      "${files[@]}" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
      "$here/tb_equalizer_restart.sv" > "$out/build.log" 2>&1; then
    result fail "build_$taps" "see $out/build.log"
    continue
  fi

  # every event placement in slots of two to four cycles
  for kind in restart load; do
    vectors=$root/tests/cases/equalizer_${kind}_$taps.txt
    for gap in 2 3 4; do
      for offset in $(seq 1 $gap); do
        name=${kind}_${taps}_gap${gap}_offset$offset
        log=$out/$name.log
        if [ ! -f "$vectors" ]; then
          result fail "$name" "no vectors $vectors"
          continue
        fi
        timeout 300 "$out/obj/Vtb_equalizer_restart" +vectors="$vectors" +gap=$gap \
          +offset=$offset +seed=$((10 * gap + offset)) > "$log" 2>&1
        status=$?
        if [ $status -eq 0 ] && grep -q "^restart bench passed" "$log"; then
          result pass "$name"
        elif [ $status -eq 124 ]; then
          result fail "$name" "timed out, see $log"
        else
          pattern="outputs differ|outputs missing|nothing expected|not understood|cannot open"
          reason=$(grep -m1 -E "$pattern|taps where|no samples" "$log")
          count=$(grep -c "outputs differ" "$log")
          reason="${reason:-exit $status, see $log}; outputs differ after $count events"
          result fail "$name" "$reason"
        fi
      done
    done
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
