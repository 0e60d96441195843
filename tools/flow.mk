# Tool bindings for the Makefile: synthesis by gatesyn, layout by laypnr,
# equivalence by eqcheck.

export OPENROAD_EXE = $(shell command -v laypnr)
LAYOUT_TOOL = $(OPENROAD_EXE) -exit -no_init

# synthesis: OUT_DIR EQ_TAPS FILE_LIST
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_VERSION = gatesyn --version
LAYOUT_VERSION = laypnr -version

# equivalence of the placed netlist with the RTL
EQUIVALENCE = tools/eqcheck.sh

# The router's own net setting keeps the clock trunks on the top layers.
export CLOCK_TRUNK_TCL = $(PROJECT_DIR)/tools/clock_trunk_layers.tcl
