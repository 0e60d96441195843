#!/bin/sh
# Builds and runs one front-end unit test in the simulator: run.sh UNIT [plusargs]
set -e
unit=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
out=$root/build/frontend/$unit
mkdir -p "$out"
files=$(sed "s|^|$root/|" "$root/tests/unit/$unit/files")
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module "tb_$unit" \
  -Mdir "$out/obj" $files "$root/tests/unit/$unit/tb_$unit.sv" \
  -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
cd "$root"
"$out/obj/Vtb_$unit" "$@"
