# Global routing of the placed design, for congestion only

read_db $::env(ODB_FILE)
source $::env(PROJECT_DIR)/flow/fastroute.tcl
set_thread_count 8
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORT_FILE)
