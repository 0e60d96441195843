#!/bin/sh
# Builds and runs the axi_regs unit test with the kit cell models: run.sh [RTL_DIR]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-$root/rtl}
out=$root/build/ctrl/unit/axi_regs
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"
rm -rf "$out/obj"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module tb_axi_regs -Mdir "$out/obj" \
  "$rtl/soqpsk_pkg.sv" "$rtl/bit_sync.sv" "$rtl/reset_sync.sv" "$rtl/clock_mux.sv" \
  "$rtl/clock_gate.sv" "$rtl/clock_reset.sv" "$rtl/core_link.sv" "$rtl/axi_slave.sv" \
  "$rtl/axi_regs.sv" "$root/tests/unit/axi_regs/tb_axi_regs.sv" \
  -v "$kit/sg13g2_udp.v" -v "$kit/sg13g2_stdcell.v" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/obj/Vtb_axi_regs"
