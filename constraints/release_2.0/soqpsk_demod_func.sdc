# soqpsk_demod release 2.0, functional mode

# clocks
create_clock -name core_clk -period 7.27 [get_ports core_clk]
create_clock -name axi_clk -period 14.54 [get_ports axi_clk]
create_clock -name adc_dclk -period 15.625 [get_ports adc_dclk]

# The flow sets LOCAL_SKEW_NS (0.2 ns) until the clock tree is built, to cover
# skew between connected registers. Sign-off leaves it unset.
set local_skew 0.0
if {[info exists ::env(LOCAL_SKEW_NS)]} {
  set local_skew $::env(LOCAL_SKEW_NS)
}
set_clock_uncertainty -setup [expr {0.22 + $local_skew}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.44 + $local_skew}] [get_clocks axi_clk]
set_clock_uncertainty -setup [expr {0.47 + $local_skew}] [get_clocks adc_dclk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk axi_clk adc_dclk}]

# mode
# Scan is off in this mode, so the root muxes pass the functional clocks and
# every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# adc_dclk crossings
# adc_dclk is asynchronous to core_clk. The FIFO's Gray write pointer and the
# write side's reset cross into core_clk through two-flop synchronizers, and
# the landing registers are read only behind the synchronized pointer, so each
# crossing is bounded to one core_clk period and hold is not checked across it.
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks adc_dclk] -to [get_clocks core_clk]
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_dclk]
set_false_path -hold -from [get_clocks adc_dclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_dclk]

# resets
# The three resets are asserted asynchronously and released through reset_sync,
# so their pins are bounded to one core_clk period with no hold check. The
# input delay only gives the bound a start. core_rst_n and axi_aresetn reach
# synchronizers on core_clk and on axi_clk, which is related to it, and
# adc_rst_n reaches only the converter domain's, so it starts from adc_dclk.
set reset_ports [get_ports {core_rst_n axi_aresetn adc_rst_n}]
set_input_delay -clock core_clk 0.0 [get_ports {core_rst_n axi_aresetn}]
set_input_delay -clock adc_dclk 0.0 [get_ports adc_rst_n]
set_max_delay 7.27 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# scan ports
# The chip holds the scan ports still outside shift mode, and scan_en keeps
# every flop on its D input. They get the frame synchronizer's 2.9 ns from the
# mean core_clk arrival only so that no endpoint is left without a check. The
# adc_dclk chain's ends fall under the crossing bounds above.
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival core_clk]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$scan_clock -min 0.0 $scan_inputs
set_input_delay {*}$scan_clock -max 2.9 $scan_inputs
set_output_delay {*}$scan_clock -min 0.0 $scan_outputs
set_output_delay {*}$scan_clock -max 2.9 $scan_outputs

# converter interface, timed from adc_dclk at the pin
set adc_inputs [get_ports {adc_i[*] adc_q[*]}]
set_input_delay -clock adc_dclk -min 1.0 $adc_inputs
set_input_delay -clock adc_dclk -max 6.4 $adc_inputs

# AXI4-Lite interface, timed from the mean clock arrival at the port registers
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set axi_clock [at_mean_arrival axi_clk]
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_input_delay {*}$axi_clock -max 7.3 $axi_inputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs
set_output_delay {*}$axi_clock -max 7.3 $axi_outputs

# frame synchronizer interface, timed from the mean clock arrival
set fs_inputs [get_ports fs_ready]
set fs_outputs [get_ports {fs_data[*] fs_valid fs_timing_lock fs_carrier_lock}]
set fs_clock [at_mean_arrival core_clk]
set_input_delay {*}$fs_clock -min 0.0 $fs_inputs
set_input_delay {*}$fs_clock -max 2.9 $fs_inputs
set_output_delay {*}$fs_clock -min 0.0 $fs_outputs
set_output_delay {*}$fs_clock -max 2.9 $fs_outputs
