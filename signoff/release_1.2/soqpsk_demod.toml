# Release 1.2 fills the block to the kit's density rules, as a fill-only ECO on
# release 1.1's final database: metal fill in the database on Metal1 to
# Metal5 and TopMetal1 (flow/fill/fill.tcl), Activ fill in the GDS's top cell
# outside every cell (flow/fill/front_fill.py). The design is release 1.1's,
# from the same patched copy of the sources.
include = ["signoff/soqpsk_demod.limits.toml", "signoff/soqpsk_demod_verification.toml",
           "signoff/soqpsk_demod_block.toml",
           "signoff/soqpsk_demod_crossings_1.x.toml"]
# The record of a name holds one layout's figures, and the released layout,
# 1.3, signs off under the block's name, so this release carries the name
# soqpsk_demod-1.2 with a record of its own in runs/signoff.csv. The file keeps
# the block's name, so that the lock check still holds it to the locked
# soqpsk_demod.limits.toml, which the include above names.
name = "soqpsk_demod-1.2"
design = "build/eco/lock/design.json"

[vars]
fill = "fill"

[files]
synth = "build/flow/eq6/synth_1.1/soqpsk_demod.v"
def = "build/flow/eq6/results/ihp-sg13g2/soqpsk_demod/$fill/6_final.def"
gds = "build/flow/eq6/results/ihp-sg13g2/soqpsk_demod/$fill/6_final.gds"

# Everything of release 1.1 stays: cells, connections, places, clock tree,
# pins and outline. The base layers are not held, because the GDS gets Activ
# fill (outside every cell, in the top cell only).
[frozen]
start = "build/flow/eq6/results/ihp-sg13g2/soqpsk_demod/lock/6_final.def"
keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]

# A fill-only ECO adds, removes, moves and resizes no cell and reroutes no net.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# The kit's density rules run on the filled GDS. The extra rules run on one
# core and take hours at this area; over 10,000 cells a release leaves them
# out too. They run on the 1.2 GDS by soqpsk_demod_fill_extra.toml.
[decks]
density = true
extra_rules = false
