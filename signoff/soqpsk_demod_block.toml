# The block's modes, port budgets, macros, scan, clock-domain crossings,
# structure and workload, shared by the configurations of the releases that
# are ECOs of the 1.0 layout (1.1, the lock detector, and 1.2, the fill).
# Release 1.0's own configuration holds the same lines as released.

# At 59,000 cells on a 1.8 mm2 die some checks run close to their time-outs.
patience = 2

# axi_clk is core_clk divided by two outside the block, with aligned rising
# edges, and the SDC times the two together both ways.
related_clocks = [["axi_clk", "core_clk"]]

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

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.wr_gray", "u_adc_fifo.rd_gray", "u_adc_fifo.overflow_toggle", "u_adc_fifo.overflow_ack"]
reason = "the FIFO's Gray-coded pointers, and the overflow toggle with its acknowledge, each cross through bit_sync"

# The stitching by place ends the adc_dclk chain on a FIFO entry in 1.x and on
# the read pointer's synchronized copy (its second stage) in 2.0.
[[crossing]]
scheme = "other"
from = ["u_adc_fifo.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the adc_dclk chain ends on scan_out[0], which the chip leaves unread outside shift mode, where the chain runs on scan_clk"

[[crossing]]
scheme = "qualified"
from = ["u_adc_fifo.entry"]
to = ["u_timing_recovery.u_interp_i.*", "u_timing_recovery.u_interp_q.*"]
reason = "FIFO words are read only below the write pointer as synchronized into core_clk, so an entry is still when it is read"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset pin asserts asynchronously and is released through reset_sync in the core and FIFO read domains, and is seen on axi_clk through bit_sync"

[[crossing]]
scheme = "reset"
from = ["axi_aresetn"]
modes = ["func"]
reason = "the AXI reset pin asserts asynchronously and is released through reset_sync on axi_clk"

[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
modes = ["func"]
reason = "the converter reset pin asserts asynchronously and is released through reset_sync on adc_dclk and on the FIFO read side"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_core_sync.held"]
modes = ["func"]
reason = "the synchronized core reset also clears the FIFO write side, through its own reset_sync on adc_dclk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_aresetn", "adc_rst_n"]
modes = ["shift"]
reason = "in shift mode reset_sync passes each reset pin straight through, so the tester holds every reset from its pin"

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
