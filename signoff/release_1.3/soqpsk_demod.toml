# Release 1.3 adds spare cells and a diode on every input port's net to
# release 1.1's final database as a base-layer ECO (flow/spare/spare.tcl), and
# fills the result as release 1.2 filled 1.1. The design is release 1.1's.
include = ["signoff/soqpsk_demod.limits.toml", "signoff/soqpsk_demod_verification.toml",
           "signoff/soqpsk_demod_block.toml",
           "signoff/soqpsk_demod_crossings_1.x.toml"]
# Release 2.0 is the layout the chip takes and signs off under the block's
# name, so release 1.3 carries the name soqpsk_demod-1.3 and a record of its
# own in runs/signoff.csv (its exceptions cover 224 endpoints: the diodes of
# the three reset inputs are endpoints under both reset exceptions). The
# file is named after the block, as those of 1.1 and 1.2 are, so that its
# lock check reads the locked limits.
name = "soqpsk_demod-1.3"
design = "build/eco/lock/design.json"

[vars]
fill = "spare_fill"

[files]
synth = "build/flow/eq6/synth_1.1/soqpsk_demod.v"
def = "build/flow/eq6/results/ihp-sg13g2/soqpsk_demod/$fill/6_final.def"
gds = "build/flow/eq6/results/ihp-sg13g2/soqpsk_demod/$fill/6_final.gds"

# Every cell, place, connection and clock sink of release 1.1 stays. The new
# spares and their tie cells (spare_*) are excepted by prefix, since each
# spare flop joins a clock leaf net. The check leaves antenna diodes out, as it
# leaves fill cells out, so the port diodes (port_diode_*) need no entry: its
# first run on 1.3 named port_diode_* as an exception that matches nothing.
[frozen]
start = "build/flow/eq6/results/ihp-sg13g2/soqpsk_demod/lock/6_final.def"
keep = ["netlist", "logic", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
except = ["spare_*"]
reason = "spare cells, their tie cells and tie nets are added by the release 1.3 ECO for later metal-only fixes, not for the function, and each spare flop is clocked from a leaf net"

# The plan's counts: 44 groups of 12 spares and 4 tie cells (704 cells), and
# 98 diodes. The plan set 802 before the first run, which counted 704: the
# frozen check leaves antenna diodes out of its counts, and make spare-map
# counts them.
[[goal]]
figure = "cells_added"
min = 704
max = 704

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 98 port nets that take a diode, at most 44 leaf nets that take a spare flop,
# 176 new tie nets, and the fill, which the frozen check counts as one net.
# Its report reads 319: every port net with a diode, all 44 leaves, every tie
# net and the fill.
[[goal]]
figure = "nets_rerouted"
max = 319

# The kit's density rules run on the filled GDS. The extra rules run on one
# core for hours at this area, so a separate --only drc run of the
# configuration in extra/ takes them.
[decks]
density = true
extra_rules = false
