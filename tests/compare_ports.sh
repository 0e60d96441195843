#!/bin/bash
# Release 2.0 against release 1.1, with 2.0's functional mends, at the ports,
# every testbench run: compare_ports.sh [fault [carrier|axi]] [--tree DIR] [--out DIR]
set -eo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

mode=equal
fault=carrier
tree=
out=build/compare_ports
while [ $# -gt 0 ]; do
  case $1 in
    fault) mode=fault ;;
    carrier|axi) fault=$1 ;;
    --tree) tree=$2; shift ;;
    --out) out=$2; shift ;;
    *) echo "usage: $0 [fault [carrier|axi]] [--tree DIR] [--out DIR]"; exit 2 ;;
  esac
  shift
done
mkdir -p $out

reference=$out/reference
tests/compare/mended_reference.sh $reference > $out/reference.log || { cat $out/reference.log; exit 1; }

# release 2.0 tree
if [ -z "$tree" ]; then
  tree=$out/tree
  python3 scripts/eco_copy.py --patch eco/lock_detect.patch --out $tree rtl tb tests model design.json \
    > $out/tree.log || { cat $out/tree.log; exit 1; }
  cp release_2.0/rtl/*.sv $tree/rtl/
fi
[ -f $tree/rtl/files.f ] || { echo "FAIL no rtl/files.f in $tree"; exit 1; }

# The carrier fault drops the phase error load from the enable of the carrier
# frequency gate, so the integrator holds its reset value (read back as
# CARRIER_FREQ) and the carrier loop moves off release 1.1, in every bit. The
# AXI fault drops the accepted write data from the enable of the slave's write
# gate, a load of a rare event, so a write whose data comes after its address
# keeps the data of the write before.
if [ $mode = fault ]; then
  rm -rf $out/fault_tree
  cp -r $tree $out/fault_tree
  tree=$out/fault_tree
  if [ $fault = carrier ]; then
    sed -i 's/^\(\s*assign frequency_load = \)~rst_n | (error_valid & error_ontime);/\1~rst_n;/' \
      $tree/rtl/carrier_recovery.sv
    grep -q "assign frequency_load = ~rst_n;" $tree/rtl/carrier_recovery.sv \
      || { echo "FAIL the fault does not apply to $tree/rtl/carrier_recovery.sv"; exit 1; }
    runs="+test=workload"
  else
    sed -i 's/^\(\s*assign write_load = aw_accept | \)w_accept | ~rst_n;/\1~rst_n;/' $tree/rtl/axi_slave.sv
    grep -q "assign write_load = aw_accept | ~rst_n;" $tree/rtl/axi_slave.sv \
      || { echo "FAIL the fault does not apply to $tree/rtl/axi_slave.sv"; exit 1; }
    runs="+test=axi"
  fi
else
  runs=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    $reference/design.json)
fi
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  $reference/design.json)

# Both releases are built with the port tracer bound to soqpsk_demod.
build() {
  local dir=$out/$1
  local sources=$2
  rm -rf $dir
  mkdir -p $dir
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --top-module soqpsk_demod_tb -Mdir $dir/obj -o bench \
    $(grep -v '^\s*\(#\|//\|$\)' $sources/rtl/files.f | sed "s|^|$sources/|") \
    $sources/tb/sram_access_check.sv tests/compare/port_trace.sv $sources/tb/soqpsk_demod_tb.sv \
    -v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v -v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
    -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $dir/build.log 2>&1 \
    || { tail -20 $dir/build.log; echo "FAIL release $1 from $sources does not compile (see $dir/build.log)"; exit 1; }
}
build 1.1 $reference
build 2.0 $tree

# every run on both releases, four at a time
for release in 1.1 2.0; do
  echo "$runs" | sed "s/^/$release /"
done | xargs -P 4 -I{} sh -c '
  release=${3%% *}
  plusargs=${3#* }
  log="$1/$release/$(echo "$plusargs" | tr -d "+" | tr " =" ",_")"
  start=$(date +%s.%N)
  "$1/$release/obj/bench" $plusargs +period_ns=$2 +port_trace=$log.trace > $log.log 2>&1; echo "exit $?" >> $log.log
  echo "seconds $(echo "$(date +%s.%N) - $start" | bc)" >> $log.log' run $out $period {}

seconds() {
  printf "%.1f" "$(grep -s -m1 '^seconds ' $1 | cut -d' ' -f2)" 2>/dev/null || echo "?"
}

# The fault case passes only on a mismatch at the ports.
status=0
: > $out/summary.txt
while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d "+" | tr " =" ",_")
  times="1.1 $(seconds $out/1.1/$name.log) s, 2.0 $(seconds $out/2.0/$name.log) s"
  result=0
  line=$(python3 tests/compare/compare_traces.py "$plusargs" $out/1.1/$name.trace $out/1.1/$name.log \
    $out/2.0/$name.trace $out/2.0/$name.log) || result=$?
  if [ $mode = fault ]; then
    if [ $result = 1 ]; then
      echo "caught     $line ($times)" | tee -a $out/summary.txt
    else
      echo "NOT CAUGHT $line ($times)" | tee -a $out/summary.txt
      status=1
    fi
  else
    echo "$line ($times)" | tee -a $out/summary.txt
    [ $result = 0 ] || status=1
  fi
done <<< "$runs"
exit $status
