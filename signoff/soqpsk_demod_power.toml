# Release 2.0 is release 1.1's function, with mends to the converter FIFO,
# STATUS and the CMA restart, the clock gates of the power plan and the SRAMs
# idle in shift, built from its own RTL to GDS in one pass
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

# Release 2.0 must equal release 1.1, with 2.0's functional mends, at every
# output port in every cycle. A second build of the same testbench folds the
# ports into a signature at each cycle and compares it with that reference's
# on the same run, so that a mutant that moves any output in any cycle fails,
# where the testbench's own checks judge bit errors and flags with margins.
# The table is written by tests/signature/signatures.sh make.
[[extra_bench]]
top = "soqpsk_demod_tb"
files = ["build/eco/release_2.0/tb/soqpsk_demod_tb.sv", "tests/signature/port_signature.sv"]
plusargs = ["+test=workload", "+test=sps4", "+test=sps2", "+test=resets", "+test=mmse", "+test=capture",
            "+test=backpressure", "+test=fifo_overflow", "+test=axi", "+test=clean_long", "+test=lock"]

# A second bench of the same top applies 24 core resets at every phase of the
# datapath's slots and of the traceback's block writes, and some converter
# resets, with the converter input streaming, and checks the outputs and
# counters around each reset. Its ports are folded and compared in the same
# way.
[[extra_bench]]
top = "reset_phases_tb"
files = ["tests/signature/reset_phases_tb.sv", "tests/signature/port_signature.sv"]
plusargs = ["+test=reset_phases +seed=1", "+test=reset_phases +seed=2"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/release_2.0/soqpsk_demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/soqpsk_demod_shift.sdc"]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.wr_gray", "u_clock_reset.u_fifo_wr_sync.held"]
reason = "the FIFO's Gray write pointer and the write side's reset each cross into core_clk through bit_sync"

# The stitching by place ends the adc_dclk chain on one of the FIFO's landing
# registers.
[[crossing]]
scheme = "other"
from = ["u_adc_fifo.entry"]
to = ["scan_out"]
modes = ["func"]
reason = "the adc_dclk chain ends on scan_out[0], which the chip leaves unread outside shift mode, where the chain runs on scan_clk"

[[crossing]]
scheme = "qualified"
from = ["u_adc_fifo.entry"]
to = ["u_timing_recovery.u_interp_i.*", "u_timing_recovery.u_interp_q.*", "u_adc_fifo.*"]
reason = "a landing register is read only below the write pointer as synchronized into core_clk, and is written again only after the core side has taken it, so it is still when it is read"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset pin asserts asynchronously and is released through reset_sync in the core domain, and is seen on axi_clk through bit_sync"

[[crossing]]
scheme = "reset"
from = ["axi_aresetn"]
modes = ["func"]
reason = "the AXI reset pin asserts asynchronously and is released through reset_sync on axi_clk"

[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
modes = ["func"]
reason = "the converter reset pin asserts asynchronously and is released through reset_sync on adc_dclk only; core_clk sees the FIFO write side's reset through bit_sync"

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
