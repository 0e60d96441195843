#!/bin/sh
# Builds and runs the clock_reset unit test with the kit cell models: run.sh [RTL_DIR]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-$root/rtl}
out=$root/build/ctrl/unit/clock_reset
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"
rm -rf "$out/obj"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module tb_clock_reset -Mdir "$out/obj" \
  "$rtl/bit_sync.sv" "$rtl/reset_sync.sv" "$rtl/clock_mux.sv" "$rtl/clock_reset.sv" \
  "$root/tests/unit/clock_reset/tb_clock_reset.sv" \
  -v "$kit/sg13g2_udp.v" -v "$kit/sg13g2_stdcell.v" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/obj/Vtb_clock_reset"
