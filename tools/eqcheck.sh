#!/bin/bash
# eqcheck job: a netlist of a run against the RTL
# usage: tools/eqcheck.sh RUN_DIR EQ_TAPS DESIGN [WORK_NAME [GOLDEN_NETLIST]]
# DESIGN is a layout database or a gate netlist (.v). Without a golden netlist
# the reference is the RTL.
# The reference is built from the copy of the RTL that synthesis read.
set -eo pipefail

: "${FLOW_HOME:=/opt/orfs/flow}"
: "${PLATFORM_DIR:=$FLOW_HOME/platforms/ihp-sg13g2}"
: "${SRAM_DIR:=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram}"
run_dir=$(realpath "$1")
eq_taps=$2
design=$(realpath "$3")
root=$(pwd)
work="$run_dir/${4:-eqcheck}"
golden=${5:+$(realpath "$5")}
slow_libs=("$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$SRAM_DIR/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib"
  "$SRAM_DIR/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib")

# eqcheck refuses inputs in its own folder and paths through links, so the
# inputs go one folder below a real path.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# reference, the RTL or a golden netlist, without the scan outputs that the
# layout adds
lib_flags=()
for lib in "${slow_libs[@]}"; do lib_flags+=(--lib "$lib"); done
sources=()
while read -r line; do
  [[ -z "$line" || "$line" == \#* || "$line" == //* ]] && continue
  sources+=("$run_dir/synth/source/$line")
done < "$run_dir/synth/source/rtl/files.f"
if [[ -n "$golden" ]]; then
  python3 "$root/scripts/drop_ports.py" "$golden" in/reference.v scan_out
  : > in/reference.v.boxes
  coarse=false
  hints=""
else
  gatesyn ref --top soqpsk_demod "${lib_flags[@]}" -G EQ_TAPS="$eq_taps" \
    --remove-port 'scan_out' --findings in/findings.txt -o in/reference.v "${sources[@]}" > ref.log 2>&1
  coarse=true
  hints="hints: ['$run_dir/synth/stages']"
fi

# netlist without physical cells, and with the scan outputs taken off
if [[ "$design" == *.v ]]; then
  cp "$design" in/placed_full.v
else
  cat > write_netlist.tcl <<TCL
read_db $design
write_verilog -remove_cells {sg13g2_fill* sg13g2_decap*} in/placed_full.v
TCL
  laypnr -exit -no_init write_netlist.tcl > write_netlist.log 2>&1
fi
python3 "$root/scripts/drop_ports.py" in/placed_full.v in/placed.v scan_out

cat > job.yaml <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/placed.v', 'in/reference.v.boxes']
verilog_design1_top: 'soqpsk_demod'
verilog_design2_top: 'soqpsk_demod'
liberty_files: ['${slow_libs[0]}', '${slow_libs[1]}', '${slow_libs[2]}']
mode: replace
golden_x: free
coarse_cells: $coarse
clock: ['core_clk', 'axi_clk', 'adc_dclk', 'scan_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
$hints
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 900
threads: 8
YAML
eqcheck --config job.yaml
