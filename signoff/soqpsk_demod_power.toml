# Release 2.0 is release 1.1's function with the clock gates of the power
# plan and the SRAMs idle in shift, built from its own RTL to GDS in one pass
# on release 1.3's outline, pins, macro places and grid, with spare cells,
# port diodes and fill made by the flow's own stages (flow/release_2.0). It is
# the layout the chip takes, so it signs off under the block's name, and the
# lock check holds it to the locked limits of that name. Release 1.3 carries
# the name soqpsk_demod-1.3 and a record of its own.
include = ["signoff/soqpsk_demod.limits.toml", "signoff/soqpsk_demod_verification.toml",
           "signoff/soqpsk_demod_block.toml"]
name = "soqpsk_demod"
design = "build/eco/release_2.0/design.json"

[files]
synth = "build/flow/eq6/release_2.0/synth/soqpsk_demod.v"
def = "build/flow/eq6/release_2.0/results/ihp-sg13g2/soqpsk_demod/fill/6_final.def"
gds = "build/flow/eq6/release_2.0/results/ihp-sg13g2/soqpsk_demod/fill/6_final.gds"

# The plan's power target for release 2.0 (doc/plan.rst, Release 2.0: power
# recovery): the workload at the typical corner, against 50.93 mW for 1.3.
[[goal]]
figure = "power_mw"
max = 46.0

# The kit's density rules run on the filled GDS, as for 1.2 and 1.3.
[decks]
density = true
extra_rules = false

# Release 2.0 must equal release 1.1 at every output port in every cycle. A
# second build of the same testbench folds the ports into a signature at each
# cycle and compares it with release 1.1's on the same run, so that a mutant
# that moves any output in any cycle fails, where the testbench's own checks
# judge bit errors and flags with margins. The table is written from release
# 1.1 by tests/signature/signatures.sh make.
[[extra_bench]]
top = "soqpsk_demod_tb"
files = ["build/eco/release_2.0/tb/soqpsk_demod_tb.sv", "tests/signature/port_signature.sv"]
plusargs = ["+test=workload", "+test=sps4", "+test=sps2", "+test=resets", "+test=mmse", "+test=capture",
            "+test=backpressure", "+test=fifo_overflow", "+test=axi", "+test=clean_long", "+test=lock"]
