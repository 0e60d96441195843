#!/bin/bash
# Port signatures of every run of the testbench and of the reset-phase bench:
#   signatures.sh make           writes tests/cases/port_signatures.txt from release 1.1
#                                with release 2.0's functional mends
#   signatures.sh check [fault]  runs release 2.0 (or its carrier fault) against that table
set -eo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mode=${1:-check}
fault=${2:-}
out=${SIGNATURE_DIR:-build/port_signatures}/${mode}${fault:+_$fault}
table=tests/cases/port_signatures.txt

case $mode in
  make) tree=$out/reference ;;
  check) tree=${SIGNATURE_TREE:-build/eco/release_2.0} ;;
  *) echo "usage: $0 make | check [fault]"; exit 2 ;;
esac
rm -rf $out
mkdir -p $out
if [ $mode = make ]; then
  tests/compare/mended_reference.sh $tree > $out/reference.log || { cat $out/reference.log; exit 1; }
fi
[ -f $tree/design.json ] || { echo "FAIL no tree in $tree: run make lock-tree tree-2.0"; exit 1; }

# The carrier fault drops the phase error load from the enable of the carrier
# frequency gate, as in the port comparison's fault case.
if [ "$fault" = fault ]; then
  cp -r $tree $out/tree
  tree=$out/tree
  sed -i 's/^\(\s*assign frequency_load = \)~rst_n | (error_valid & error_ontime);/\1~rst_n;/' \
    $tree/rtl/carrier_recovery.sv
  grep -q "assign frequency_load = ~rst_n;" $tree/rtl/carrier_recovery.sv \
    || { echo "FAIL the fault does not apply to $tree/rtl/carrier_recovery.sv"; exit 1; }
fi

runs=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  $tree/design.json)
# the reset-phase bench's runs, as its sign-off entry lists them
phase_runs="+test=reset_phases +seed=1
+test=reset_phases +seed=2"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  $tree/design.json)

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --top-module soqpsk_demod_tb -Mdir $out/obj -o bench \
  $(grep -v '^\s*\(#\|//\|$\)' $tree/rtl/files.f | sed "s|^|$tree/|") \
  tests/signature/port_signature.sv $tree/tb/soqpsk_demod_tb.sv \
  -v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v -v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $out/build.log 2>&1 \
  || { tail -20 $out/build.log; echo "FAIL the bench does not compile from $tree (see $out/build.log)"; exit 1; }

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --top-module reset_phases_tb -Mdir $out/phase_obj -o bench \
  $(grep -v '^\s*\(#\|//\|$\)' $tree/rtl/files.f | sed "s|^|$tree/|") \
  tests/signature/port_signature.sv tests/signature/reset_phases_tb.sv \
  -v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v -v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $out/phase_build.log 2>&1 \
  || { tail -20 $out/phase_build.log
       echo "FAIL the reset-phase bench does not compile from $tree (see $out/phase_build.log)"; exit 1; }

# every run, four at a time
{ echo "$runs" | sed 's|^|obj |'; echo "$phase_runs" | sed 's|^|phase_obj |'; } | xargs -P 4 -L 1 sh -c '
  out=$1; period=$2; mode=$3; bench=$4; shift 4; plusargs="$*"
  name=$(echo "$plusargs" | tr -d "+" | tr " =" ",_")
  if [ "$mode" = make ]; then extra="+signature_out=$out/$name.signature"; else extra=""; fi
  $out/$bench/bench $plusargs +period_ns=$period $extra > $out/$name.log 2>&1; echo "exit $?" >> $out/$name.log' \
  run $out $period $mode

status=0
if [ $mode = make ]; then
  {
    echo "# Port signatures of release 1.1 with release 2.0's functional mends on every testbench"
    echo "# run (run, samples, signature), written by tests/signature/signatures.sh make from the"
    echo "# patched tree; do not edit."
    while read -r plusargs; do
      name=$(echo "$plusargs" | tr -d "+" | tr " =" ",_")
      grep -qx "BENCH PASS" $out/$name.log && ! grep -q "BENCH FAIL" $out/$name.log \
        || { echo "FAIL release 1.1 does not pass $plusargs (see $out/$name.log)" >&2; exit 1; }
      cat $out/$name.signature
    done <<< "$runs"$'\n'"$phase_runs"
  } > $out/port_signatures.txt
  mv $out/port_signatures.txt $table
  cat $table
  exit 0
fi

# A run matches when the bench passes and no BENCH FAIL line follows.
while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d "+" | tr " =" ",_")
  verdict=$(grep "^BENCH" $out/$name.log | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ]; then
    line="match      $plusargs"
  else
    line="MISMATCH   $plusargs: $verdict"
    [ "$fault" = fault ] || status=1
  fi
  echo "$line" | tee -a $out/summary.txt
done <<< "$runs"$'\n'"$phase_runs"
# The fault case passes only when the workload's signature differs.
if [ "$fault" = fault ]; then
  grep -q "^MISMATCH   +test=workload: BENCH FAIL port signature" $out/summary.txt || status=1
fi
exit $status
