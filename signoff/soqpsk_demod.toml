include = "signoff/soqpsk_demod.limits.toml"
design = "design.json"

[files]
synth = "build/flow/eq8/synth/soqpsk_demod.v"
def = "build/flow/eq8/results/ihp-sg13g2/soqpsk_demod/base/6_final.def"
gds = "build/flow/eq8/results/ihp-sg13g2/soqpsk_demod/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/soqpsk_demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/soqpsk_demod_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in after the floorplan and global placement"
