# Placed design against its constraints, macros and supplies

read_db $::env(ODB_FILE)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints
check_setup -unconstrained_endpoints -verbose

# placement and macros
check_placement -verbose

# supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
