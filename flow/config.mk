# soqpsk_demod on ihp-sg13g2, read by OpenROAD-flow-scripts

# design
export DESIGN_NAME = soqpsk_demod
export PLATFORM = ihp-sg13g2
export PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/soqpsk_demod.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/soqpsk_demod_func.sdc
export NUM_CORES = 8

# Before the clock tree every setup check carries 0.2 ns more uncertainty, for
# skew between connected registers (read by the SDC).
export LOCAL_SKEW_NS ?= 0.2

# macros and corners
SRAMS = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2

# floorplan
include $(PROJECT_DIR)/flow/outline.mk
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_HALO_UM = 20
export TAPCELL_TCL = $(PROJECT_DIR)/flow/rows.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl

# placement
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_LAST_GASP = 1
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# clock tree, routing and the ECO on the routed database
include $(PROJECT_DIR)/flow/cts/cts.mk
include $(PROJECT_DIR)/flow/route/route.mk
include $(PROJECT_DIR)/flow/eco/eco.mk
