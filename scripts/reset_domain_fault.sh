#!/bin/bash
# The reset-domain check must fail on a netlist in which fs_data[0] takes the
# core reset on its clear pin: reset_domain_fault.sh NETLIST OUT CHECK_ARGS...
# The same copy clears the FIFO's Gray write pointer bit 0 from the converter
# reset, which must pass because it only reaches a synchronizer. It also clears
# the core_clk register nco_ready from the converter reset's synchronizer, which
# must fail because adc_rst_n may clear only adc_dclk registers, and the allowed
# list gets a reset entry that matches nothing, which must fail as stale.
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
  -e '/^ *sg13g2_dfrbpq_[12] \\u_timing_recovery\.nco_ready\$/,/\);/ s/\.RESET_B\([^)]*\)/.RESET_B(\\u_clock_reset.u_adc_sync.held )/' \
  "$netlist" > "$out/soqpsk_demod.v"
test "$(diff "$netlist" "$out/soqpsk_demod.v" | grep -c '^>')" = 3

# allowed list with a reset entry for a domain that adc_rst_n never reaches
args=()
while [ $# -gt 0 ]; do
  if [ "$1" = --allow ]; then
    cp "$2" "$out/allow.txt"
    echo "reset adc_rst_n axi_clk  Stale entry for the fault case." >> "$out/allow.txt"
    args+=(--allow "$out/allow.txt")
    shift 2
  else
    args+=("$1")
    shift
  fi
done
test -f "$out/allow.txt"
stale_line=$(wc -l < "$out/allow.txt")

if python3 scripts/reset_domain_check.py "$out/soqpsk_demod.v" "${args[@]}" > "$out/check.txt"; then
  echo "reset_domain_fault: FAIL the check passed on the moved clear pins"
  exit 1
fi
grep -E "^ +FAIL +u_byte_output\.fs_data\[0\] +core_clk -> port fs_data\[0\]$" "$out/check.txt"
grep -E "^ +sync +u_adc_fifo\.wr_gray\[0\] +adc_dclk -> core_clk u_adc_fifo\.u_wr_gray_sync\.meta\[0\]/D$" "$out/check.txt"
grep -E "^ +FAIL +adc_rst_n via adc_dclk u_clock_reset\.u_adc_sync\.held -> core_clk u_timing_recovery\.nco_ready/RESET_B$" \
  "$out/check.txt"
grep -E "^ +FAIL +entry reset adc_rst_n axi_clk \(line $stale_line\) matches no crossing$" "$out/check.txt"
