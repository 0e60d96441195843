# routing stage settings, included by the flow's configuration

export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route/post_global_route.tcl

# Decap cells break Metal1 spacing (M1.b) next to routed wires, so the rows
# are filled with plain fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# detailed routing
export DETAILED_ROUTE_END_ITERATION = 64
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export SKIP_ANTENNA_REPAIR = 1
