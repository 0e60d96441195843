# Worst setup paths of the placed design at the slow corner

read_db $::env(ODB_FILE)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end -digits 3
foreach clock {core_clk axi_clk} {
  report_checks -path_delay max -path_group $clock -group_path_count 4 -endpoint_path_count 1 \
    -fields {fanout cap} -digits 3
}
