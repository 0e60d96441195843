# gatesyn script: soqpsk_demod at the slow corner
# usage: gatesyn tools/synth.tcl OUT_DIR EQ_TAPS SOURCE_DIR
# SOURCE_DIR holds rtl/files.f and the files it lists.

set out_dir [lindex $argv 0]
set eq_taps [lindex $argv 1]
set source_dir [lindex $argv 2]

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

# libraries
set_reset_inputs {core_rst_n axi_aresetn adc_rst_n}
read_liberty -dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_lgcp_1} \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
set_thread_count 8

# sources
set sources {}
set handle [open $source_dir/rtl/files.f r]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $source_dir/$line
}
close $handle
read_rtl -top soqpsk_demod -parameter EQ_TAPS=$eq_taps {*}$sources

# Registers keep their names and polarity, and constant or equal ones stay,
# so that sign-off's register-by-register comparison with the RTL can follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
write_netlist $out_dir/soqpsk_demod.v
