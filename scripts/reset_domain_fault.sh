#!/bin/bash
# The reset-domain check must fail on a netlist in which fs_data[0] takes the
# core reset on its clear pin: reset_domain_fault.sh NETLIST OUT CHECK_ARGS...
# The same copy clears the FIFO's Gray write pointer bit 0 from the converter
# reset, which must pass because it only reaches a synchronizer.
set -eo pipefail
netlist=$1
out=$2
shift 2
rm -rf "$out"
mkdir -p "$out"

# clear pins moved to other reset synchronizers
sed -E \
  -e '/^ *sg13g2_dfrbpq_[12] \\u_byte_output\.fs_data\[0\]\$/,/\);/ s/\.RESET_B\([^)]*\)/.RESET_B(\\u_clock_reset.u_core_sync.held )/' \
  -e '/^ *sg13g2_dfrbpq_[12] \\u_adc_fifo\.wr_gray\[0\]\$/,/\);/ s/\.RESET_B\([^)]*\)/.RESET_B(\\u_clock_reset.u_fifo_wr_sync.held )/' \
  "$netlist" > "$out/soqpsk_demod.v"
test "$(diff "$netlist" "$out/soqpsk_demod.v" | grep -c '^>')" = 2

if python3 scripts/reset_domain_check.py "$out/soqpsk_demod.v" "$@" > "$out/check.txt"; then
  echo "reset_domain_fault: FAIL the check passed on the moved clear pins"
  exit 1
fi
grep -E "^ +FAIL +u_byte_output\.fs_data\[0\] +core_clk -> port fs_data\[0\]$" "$out/check.txt"
grep -E "^ +sync +u_adc_fifo\.wr_gray\[0\] +adc_dclk -> core_clk u_adc_fifo\.u_wr_gray_sync\.meta\[0\]/D$" "$out/check.txt"
