# The kit's extra rules on the release 1.3 GDS, which the spare configuration
# leaves out because they take hours on one core at this area (make
# spare-extra-rules runs this with --only drc). The files are the spare
# configuration's.
include = ["signoff/soqpsk_demod.limits.toml", "signoff/soqpsk_demod_verification.toml",
           "signoff/soqpsk_demod_block.toml",
           "signoff/soqpsk_demod_crossings_1.x.toml"]
# release 1.3's name
name = "soqpsk_demod-1.3"
design = "build/eco/lock/design.json"

[files]
synth = "build/flow/eq6/synth_1.1/soqpsk_demod.v"
def = "build/flow/eq6/results/ihp-sg13g2/soqpsk_demod/spare_fill/6_final.def"
gds = "build/flow/eq6/results/ihp-sg13g2/soqpsk_demod/spare_fill/6_final.gds"

[decks]
density = true
extra_rules = true
