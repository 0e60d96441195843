#!/bin/bash
# Release 1.1's tree with release 2.0's functional mends, as the reference of
# the port comparison and the port signatures: mended_reference.sh OUT
#
# 2.0 mends the converter FIFO and its resets (adc_fifo.sv and clock_reset.sv
# are taken whole from release_2.0/rtl, with the FIFO's ports in the top),
# STATUS at the end of a capture, and the CMA update at a tap restart. The
# rest of 1.1 stays as it is, without clock gates, so that the comparison
# still judges every gate that 2.0 adds outside the FIFO.
set -eo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${1:?usage: $0 OUT}
[ -f build/eco/lock/design.json ] || { echo "FAIL no release 1.1 tree in build/eco/lock: run make lock-tree"; exit 1; }
rm -rf "$out"
mkdir -p "$(dirname "$out")"
cp -r build/eco/lock "$out"
patch -s -p1 -d "$out" < tests/compare/release_2.0_mends.patch \
  || { echo "FAIL tests/compare/release_2.0_mends.patch does not apply to release 1.1"; exit 1; }
cp release_2.0/rtl/adc_fifo.sv release_2.0/rtl/clock_reset.sv "$out/rtl/"
echo "mended reference: release 1.1 with release 2.0's mends in $out"
