# Fill stage on the final database (release 1.2), run as its own flow variant:
# make -f $(FLOW_HOME)/Makefile ... FLOW_VARIANT=fill RUN_SCRIPT=flow/fill/fill.tcl run
# The Makefile includes it for that stage alone, so that no earlier stage
# depends on it.
# The values are the plan's (doc/plan.rst, Fill).

# space between fillers on Metal1 to Metal5 (kit minimum 0.42 um)
export FILL_SPACE ?= 0.42
# space from a filler to drawn metal of its layer, per layer (kit minimum 0.42
# um on Metal1 to Metal5, 3 um on TopMetal1)
export FILL_SPACE_METAL ?= Metal1 1.0 Metal2 0.42 Metal3 0.42 Metal4 1.0 Metal5 1.0 TopMetal1 3.0
# band along the die edge without fill on Metal1 to Metal5 (TopMetal1 keeps 3 um)
export FILL_EDGE ?= 1.0
# space from a filler to a signal pin's shape on its layer
export FILL_PIN_KEEPOUT ?= 2.0
# space from a filler to a clock net's wire on its layer
export FILL_CLOCK_KEEPOUT ?= 1.0
