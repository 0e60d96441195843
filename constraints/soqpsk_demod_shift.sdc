# soqpsk_demod, scan shift mode

# clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# mode
# scan_mode selects scan_clk at all three root muxes and bypasses the reset
# synchronizers, and scan_en selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets from the mean scan_clk arrival at the registers
source /opt/signoff/sdc.tcl
set tester_clock [at_mean_arrival scan_clk]

# scan ports
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$tester_clock -min 0.0 $scan_inputs
set_input_delay {*}$tester_clock -max 8.0 $scan_inputs
set_output_delay {*}$tester_clock -min 0.0 $scan_outputs
set_output_delay {*}$tester_clock -max 8.0 $scan_outputs

# functional ports
# The tester drives and strobes the functional ports from scan_clk too, with
# the scan ports' budget, so no path in this mode is left untimed.
set data_inputs [get_ports {adc_i[*] adc_q[*] s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready fs_ready}]
set data_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid fs_data[*] fs_valid fs_timing_lock fs_carrier_lock}]
set_input_delay {*}$tester_clock -min 0.0 $data_inputs
set_input_delay {*}$tester_clock -max 8.0 $data_inputs
set_output_delay {*}$tester_clock -min 0.0 $data_outputs
set_output_delay {*}$tester_clock -max 8.0 $data_outputs

# resets
# scan_mode routes each reset pin straight to its flops, so the tester's
# reset edges are timed like data.
set reset_ports [get_ports {core_rst_n axi_aresetn adc_rst_n}]
set_input_delay {*}$tester_clock -min 0.0 $reset_ports
set_input_delay {*}$tester_clock -max 8.0 $reset_ports
