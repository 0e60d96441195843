#!/bin/sh
# Build and run one unit testbench in Verilator: run.sh UNIT [PLUSARGS...]
set -e
unit=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=$root/build/detector/unit/$unit

case $unit in
  matched_filter)
    files="$rtl/soqpsk_pkg.sv $rtl/matched_filter.sv" ;;
  viterbi)
    files="$rtl/soqpsk_pkg.sv $rtl/viterbi_acs.sv $rtl/viterbi.sv" ;;
  traceback)
    files="$rtl/soqpsk_pkg.sv $rtl/viterbi_acs.sv $rtl/viterbi.sv $rtl/sram_256x16.sv $rtl/traceback.sv
      $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ;;
  byte_output)
    files="$rtl/byte_output.sv" ;;
  *)
    echo "unknown unit $unit" >&2
    exit 2 ;;
esac

mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module tb_$unit --Mdir "$out" -o tb_$unit \
  $files "$root/tests/unit/$unit/tb_$unit.sv" > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log" >&2
  exit 1
}
cd "$root"
"$out/tb_$unit" "$@"
