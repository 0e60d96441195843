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

# In shift mode the tester drives and strobes every data port 8 ns from scan_clk.
[[timing.port]]
name = ["scan_in*", "adc_i*", "adc_q*", "s_axi_*", "fs_*", "core_rst_n", "axi_aresetn", "adc_rst_n"]
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_out*", "s_axi_*", "fs_*"]
modes = ["shift"]
output_ns = [0.0, 8.0]

# In the functional mode the chip holds the scan ports still; they keep half a
# core_clk period so that they stay timed.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.6]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in after the floorplan and global placement"
