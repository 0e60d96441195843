# The modes and clock-domain crossings of releases 1.1 to 1.3, whose FIFO and
# reset synchronizers are release 1.0's.

[[mode]]
name = "func"
sdc = ["constraints/soqpsk_demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/soqpsk_demod_shift.sdc"]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.wr_gray", "u_adc_fifo.rd_gray", "u_adc_fifo.overflow_toggle", "u_adc_fifo.overflow_ack"]
reason = "the FIFO's Gray-coded pointers, and the overflow toggle with its acknowledge, each cross through bit_sync"

# The stitching by place ends the adc_dclk chain on a FIFO entry.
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
