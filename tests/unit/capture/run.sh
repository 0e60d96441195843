#!/bin/sh
# Builds and runs the capture unit test with the kit cell and SRAM models: run.sh [RTL_DIR]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-$root/rtl}
out=$root/build/ctrl/unit/capture
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
rm -rf "$out/obj"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module tb_capture -Mdir "$out/obj" \
  "$rtl/clock_gate.sv" "$rtl/sram_256x32.sv" "$rtl/capture.sv" "$root/tests/unit/capture/tb_capture.sv" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/obj/Vtb_capture"
