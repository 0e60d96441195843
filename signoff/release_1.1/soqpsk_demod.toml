# Release 1.1 is a functional ECO of the lock detector on the release 1.0
# final database. Its sources are the tree with eco/lock_detect.patch applied,
# in the copy that make builds under build/eco/lock.
include = ["signoff/soqpsk_demod.limits.toml", "signoff/soqpsk_demod_verification.toml",
           "signoff/soqpsk_demod_block.toml",
           "signoff/soqpsk_demod_crossings_1.x.toml", "signoff/soqpsk_demod_lock.except.toml"]
# The record of a name holds one layout's figures, and the released layout,
# 1.3, signs off under the block's name, so this release carries the name
# soqpsk_demod-1.1 with a record of its own in runs/signoff.csv. The file keeps
# the block's name, so that the lock check still holds it to the locked
# soqpsk_demod.limits.toml, which the include above names.
name = "soqpsk_demod-1.1"
design = "build/eco/lock/design.json"

[files]
synth = "build/flow/eq6/synth_1.1/soqpsk_demod.v"
def = "build/flow/eq6/results/ihp-sg13g2/soqpsk_demod/lock/6_final.def"
gds = "build/flow/eq6/results/ihp-sg13g2/soqpsk_demod/lock/6_final.gds"

# The chip has placed the 1.0 views, so ports, pins, outline, placement and
# clock tree stay as they are. Keeping the logic cannot hold, because the
# next-state functions of the timing lock detector change.
[frozen]
start = "build/flow/eq6/results/ihp-sg13g2/soqpsk_demod/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the lock detector's old gates of the changed registers' cones drive nothing once the new cones are in, so the patch removes them (the removed cells of the patch plan, listed in soqpsk_demod_lock.except.toml)"

# The patch plan's own count: 32 registers of the lock detector change, 207
# cells are added and 122 removed, and 207 nets are added, 122 removed and 125
# change their pins, which makes 454 nets rerouted as sign-off counts them
# (removed nets too). Repair may add at most one delay cell for each changed register
# and a few buffers for the start nets that take new loads, so we allow 43
# cells and two nets for each on top.
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 122

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 540

# The kit's extra rules run on one core and take hours at this area; over
# 10,000 cells a release leaves them out too.
[decks]
extra_rules = false
