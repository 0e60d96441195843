# ECO stage on the routed database, run as its own flow variant
# make -f $(FLOW_HOME)/Makefile ... FLOW_VARIANT=eco RUN_SCRIPT=flow/eco/eco.tcl run

export ECO_SOURCE_DIR ?= $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
export ECO_HOLD_MARGIN ?= 0.05
export ECO_FUNC_SDC ?= $(PROJECT_DIR)/constraints/soqpsk_demod_func.sdc
export ECO_SHIFT_SDC ?= $(PROJECT_DIR)/constraints/soqpsk_demod_shift.sdc
