# Hangzhou-DEM, flat block soqpsk_demod: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size 31,000 placed cells; ceiling at twice that
cells = 62000

[limits]
ir_drop_pct = 3

# Metal1 to TopMetal1; TopMetal2 belongs to the chip grid
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# crossings and asynchronous inputs are bounded to one core_clk period
[timing]
max_delay_ns = 7.27

# clocks: setup uncertainty 3% of the period, rounded up to 10 ps; hold 50 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 14.54
uncertainty_ns = [0.05, 0.44]

[[timing.clock]]
name = "adc_dclk"
modes = ["func"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.47]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# converter, west edge: data 1.0 to 6.4 ns after adc_dclk rises at the pin
[[timing.port]]
name = ["adc_i*", "adc_q*"]
modes = ["func"]
input_ns = [1.0, 6.4]
against = "pin"

# AXI4-Lite, south edge: the controller sits across the die
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

# frame synchronizer, east edge
[[timing.port]]
name = "fs_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# sustained throughput of the workload at 30 Mbit/s
[[goal]]
figure = "bench_bit_rate_mbps"
min = 29.9

# outline fixed at RTL freeze: 1890.0 by 945.0 um, from 53% utilization
[[goal]]
figure = "die_area_um2"
max = 1786050

# a rectangle twice as wide as it is tall
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.999
max = 2.001
