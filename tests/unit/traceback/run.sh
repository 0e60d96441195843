#!/bin/sh
# Builds and runs the detector back-end test with the kit's SRAM model: run.sh [plusargs]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=$root/build/detector/traceback
mkdir -p "$out"
files=$(sed "s|^|$root/|" "$root/tests/unit/traceback/files")
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module tb_traceback \
  -Mdir "$out/obj" $files "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tests/unit/traceback/tb_traceback.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
cd "$root"
"$out/obj/Vtb_traceback" "$@"
