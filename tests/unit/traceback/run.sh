#!/bin/sh
# Builds and runs a detector back-end test with the kit's SRAM and cell models: run.sh [tb_NAME] [plusargs]
set -e
top=tb_traceback
case $1 in
  tb_*) top=$1; shift ;;
esac
root=$(cd "$(dirname "$0")/../../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
out=$root/build/detector/$top
mkdir -p "$out"
files=$(sed "s|^|$root/|" "$root/tests/unit/traceback/files")
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL --top-module $top \
  -Mdir "$out/obj" $files "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tests/unit/traceback/$top.sv" -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
cd "$root"
"$out/obj/V$top" "$@"
