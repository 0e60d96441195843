# Release 2.0 on ihp-sg13g2: release 1.1's function with clock gates, built in
# one pass from its own netlist on release 1.3's outline, pins, macro places
# and grid. Everything not set here is release 1.0's.
include $(PROJECT_DIR)/flow/config.mk

# Spare cells join after global placement and scan stitching, and port diodes
# after placement repair, so detailed placement legalises both with the rest.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/release_2.0/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/release_2.0/port_diodes.tcl
export SPARE_MACRO_KEEPOUT = 20
# groups over the control logic, x y in um: axi_regs (4), lock_detect (2),
# carrier and timing loop filters (2 each), byte_output (2)
export SPARE_CONTROL_CENTRES = 430 160 610 170 450 330 650 330 800 290 900 370 940 255 1040 300 \
  760 490 870 540 1080 185 1500 160

# A clock gate whose registers lie in more than one quadrant is copied into
# each of them before the trunk is built.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/release_2.0/clock_gates.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/release_2.0/schedule.tcl
export CTS_SDC_FILE = $(PROJECT_DIR)/constraints/release_2.0/soqpsk_demod_func.sdc
