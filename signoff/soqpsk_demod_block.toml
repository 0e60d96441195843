# The block's port budgets, macros, scan, structure and workload, shared by
# every configuration but release 1.0's, which holds the same lines as
# released. The modes and the clock-domain crossings, which follow the FIFO
# and reset RTL, are in soqpsk_demod_crossings_1.x.toml for releases 1.1 to
# 1.3 and in release 2.0's own configuration.

# At 59,000 cells on a 1.8 mm2 die some checks run close to their time-outs.
patience = 2

# axi_clk is core_clk divided by two outside the block, with aligned rising
# edges, and the SDC times the two together both ways.
related_clocks = [["axi_clk", "core_clk"]]

# In shift mode the tester drives and strobes every data port 8 ns from scan_clk.
[[timing.port]]
name = ["scan_in*", "adc_i*", "adc_q*", "s_axi_*", "fs_*", "core_rst_n", "axi_aresetn", "adc_rst_n"]
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_out*", "s_axi_*", "fs_*"]
modes = ["shift"]
output_ns = [0.0, 8.0]

# In the functional mode scan_en is low and the chip holds the scan ports
# still, so they carry no data. They keep the frame synchronizer's 2.9 ns from
# the mean clock arrival, which leaves room for the wire from the south-west
# pins to a chain head across the die, so that they stay timed.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.9]

# Sign-off picks each SRAM's Liberty by the corner role in its file name, so the
# fast corner (cells at fast_1p32V_m40C) takes the SRAMs' fast_1p32V_m55C view,
# as the flow's FAST_LIB_FILES do. The kit's default corners stand.
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in after the floorplan and global placement"

# structure
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "the slave answers every access OKAY, to addresses without a register too"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[1]", "s_axi_awaddr[0]", "s_axi_araddr[1]", "s_axi_araddr[0]"]
reason = "registers are whole 32-bit words, so the byte offset within a word is ignored"

# power
[power]
workload = "test=workload"
