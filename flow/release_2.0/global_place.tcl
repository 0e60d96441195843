# Scan stitching, then spare cells, after global placement

source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/release_2.0/spares.tcl
