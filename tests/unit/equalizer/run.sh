#!/bin/sh
# Runs the equalizer testbench in the simulator: run.sh [EQ_TAPS] [plusargs]
set -e
taps=${1:-8}
[ $# -gt 0 ] && shift
root=$(cd "$(dirname "$0")/../../.." && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
out=$root/build/equalizer/unit-$taps
mkdir -p "$out"
files=$(sed "s|^|$root/|" "$root/tests/unit/equalizer/files")
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module tb_equalizer -GEQ_TAPS="$taps" -Mdir "$out/obj" \
  $files "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$root/tests/unit/equalizer/tb_equalizer.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
cd "$root"
"$out/obj/Vtb_equalizer" "$@"
