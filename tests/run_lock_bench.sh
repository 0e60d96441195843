#!/bin/bash
# Lock requirement runs of the top-level testbench: run_lock_bench.sh [release-1.0 LOCK_DETECT_SV]
set -eo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
rtl=$(grep -v '^\s*\(#\|//\|$\)' rtl/files.f)
runs=$(ls tests/cases/lock_*.info | sed -E 's|tests/cases/(.*)\.info|+test=\1|')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# The lock test comes with the lock detector patch, so these runs need the
# patched copy of the sources.
grep -q "task automatic test_lock" tb/soqpsk_demod_tb.sv \
  || { echo "this testbench has no lock test: run the copy that make lock-tree patches"; exit 1; }

# The fault case builds release 1.0's lock detector, whose timing flag is the
# mean Gardner error magnitude below the threshold. It must miss the locked
# blocks at 8 dB and 10 dB on AWGN and at 8 dB on the workload channel.
if [ "$1" = release-1.0 ]; then
  out=build/lock_bench_release_1.0
  mkdir -p $out
  grep -q "timing_total\[23:8\] < timing_threshold" "$2"
  rtl="${rtl/rtl\/lock_detect.sv/$2}"
else
  out=build/lock_bench
  mkdir -p $out
fi
[ -n "$runs" ] || { echo "no lock cases in tests/cases"; exit 1; }

rm -rf $out/obj
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --top-module soqpsk_demod_tb -Mdir $out/obj -o bench \
  $rtl tb/soqpsk_demod_tb.sv \
  -v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v -v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $out/build.log 2>&1 \
  || { tail -20 $out/build.log; exit 1; }

# one log per run, four at a time
echo "$runs" | xargs -P 4 -I{} sh -c '
  log="$1/$(echo "$2" | tr -d "+" | tr " =" ",_").log"
  "$1/obj/bench" $2 +period_ns=$3 > "$log" 2>&1; echo "exit $?" >> "$log"' run $out {} $period

# A run passes with BENCH PASS, its LOCK summary, exit 0 and no error.
status=0
while read -r plusargs; do
  log="$out/$(echo "$plusargs" | tr -d "+" | tr " =" ",_").log"
  summary=$(grep -m1 "^LOCK " "$log" || echo "no LOCK summary")
  if grep -q "^BENCH PASS$" "$log" && grep -q "^LOCK " "$log" && grep -q "^exit 0$" "$log" \
      && ! grep -q -E "BENCH FAIL|%Error|ERROR:" "$log"; then
    result=pass
  else
    result=FAIL
  fi
  if [ "$1" = release-1.0 ]; then
    case "$plusargs" in
      +test=lock_locked_8db | +test=lock_locked_10db | +test=lock_locked_workload_8db)
        if [ $result = FAIL ] && grep -q "^LOCK " "$log"; then
          echo "caught     $plusargs: $summary"
        else
          echo "NOT CAUGHT $plusargs (see $log)"
          status=1
        fi ;;
      *) echo "$result       $plusargs: $summary" ;;
    esac
  else
    echo "$result    $plusargs: $summary"
    [ $result = pass ] || status=1
  fi
done <<< "$runs"
exit $status
