# clock tree stage settings, included by the flow's configuration

export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts/trunk.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts/schedule.tcl
export CTS_SDC_FILE = $(PROJECT_DIR)/constraints/soqpsk_demod_func.sdc
export CLOCK_SCHEDULE = $(PROJECT_DIR)/doc/clock_schedule.csv

# The kit's fanout limit of 8 binds the leaves too. No buffer distance is
# given, since the trunk is placed by hand and the leaves are short.
export CTS_CLUSTER_SIZE = 8

# Repair runs in the post hook, after the schedule is in place.
export SKIP_CTS_REPAIR_TIMING = 1
