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

# scan ports
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay -clock scan_clk -min 0.0 $scan_inputs
set_input_delay -clock scan_clk -max 8.0 $scan_inputs
set_output_delay -clock scan_clk -min 0.0 $scan_outputs
set_output_delay -clock scan_clk -max 8.0 $scan_outputs
