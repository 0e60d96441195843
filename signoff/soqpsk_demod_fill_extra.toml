# The kit's extra rules on the release 1.2 GDS, which the fill configuration
# leaves out because they take hours on one core at this area (make
# fill-extra-rules runs this with --only drc). The files are those of
# release_1.2/soqpsk_demod.toml.
include = ["signoff/soqpsk_demod.limits.toml", "signoff/soqpsk_demod_verification.toml",
           "signoff/soqpsk_demod_block.toml",
           "signoff/soqpsk_demod_crossings_1.x.toml"]
# The name of release 1.2's configuration, whose record is its own.
name = "soqpsk_demod-1.2"
design = "build/eco/lock/design.json"

[files]
synth = "build/flow/eq6/synth_1.1/soqpsk_demod.v"
def = "build/flow/eq6/results/ihp-sg13g2/soqpsk_demod/fill/6_final.def"
gds = "build/flow/eq6/results/ihp-sg13g2/soqpsk_demod/fill/6_final.gds"

[decks]
density = true
extra_rules = true
