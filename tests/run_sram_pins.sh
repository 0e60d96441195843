#!/bin/bash
# Every run of the top-level testbench with the SRAM pin checks bound in: run_sram_pins.sh [fault]
set -eo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
rtl=$(grep -v '^\s*\(#\|//\|$\)' rtl/files.f)

# The fault case builds the capture banks with a read enable that follows
# the bank enable, so every capture write also reads the word back.
if [ "$1" = fault ]; then
  out=build/sram_pins_fault
  mkdir -p $out
  sed 's/(enable & ~write)/(enable)/' rtl/sram_256x32.sv > $out/sram_256x32.sv
  grep -q "A_REN *(enable)" $out/sram_256x32.sv
  rtl="${rtl/rtl\/sram_256x32.sv/$out/sram_256x32.sv}"
  runs="+test=capture"
else
  out=build/sram_pins
  mkdir -p $out
  runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

rm -rf $out/obj
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --top-module soqpsk_demod_tb -Mdir $out/obj -o bench \
  $rtl tb/sram_access_check.sv tb/soqpsk_demod_tb.sv \
  -v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v -v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $out/build.log 2>&1 \
  || { tail -20 $out/build.log; exit 1; }

# one log per run, four at a time
echo "$runs" | xargs -P 4 -I{} sh -c '
  log="$1/$(echo "$2" | tr -d "+" | tr " =" ",_").log"
  "$1/obj/bench" $2 +period_ns=$3 > "$log" 2>&1; echo "exit $?" >> "$log"' run $out {} $period

# A run passes with BENCH PASS, the pin summary of all six banks, exit 0 and
# no error. In the fault case the capture run must fail on the pin check.
status=0
while read -r plusargs; do
  log="$out/$(echo "$plusargs" | tr -d "+" | tr " =" ",_").log"
  if [ "$1" = fault ]; then
    if grep -q "SRAM access: read enable asserted outside a read cycle" "$log" && ! grep -q "^exit 0$" "$log"; then
      echo "caught    $plusargs: $(grep -m1 -o "SRAM access: .*" "$log")"
    else
      echo "NOT CAUGHT $plusargs (see $log)"
      status=1
    fi
  elif grep -q "^BENCH PASS$" "$log" && grep -q "^SRAM pins: 6 of 6 banks checked" "$log" \
      && grep -q "^exit 0$" "$log" && ! grep -q -E "BENCH FAIL|%Error|ERROR:" "$log"; then
    echo "pass    $plusargs: $(grep -m1 "^SRAM pins" "$log")"
  else
    echo "FAIL    $plusargs (see $log)"
    status=1
  fi
done <<< "$runs"
exit $status
