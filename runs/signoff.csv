name,figure,value
soqpsk_demod,bench_bit_rate_mbps,30.002
soqpsk_demod,cell_area_um2,808023
soqpsk_demod,core_area_um2,1.72525e+06
soqpsk_demod,die_area_um2,1.78605e+06
soqpsk_demod,die_aspect,2
soqpsk_demod,excepted_endpoints,520
soqpsk_demod,exceptions,10
soqpsk_demod,hold_slack_ns,0.075375
soqpsk_demod,max_delays_ns,7.27
soqpsk_demod,period_ns,7.27
soqpsk_demod,power_mw,37.2212
soqpsk_demod,setup_slack_ns,0.47297
soqpsk_demod,synth_cells,48544
soqpsk_demod,timed_endpoints,27729
soqpsk_demod,wire_length_um,2.02563e+06
soqpsk_demod-1.0,bench_bit_rate_mbps,30.002
soqpsk_demod-1.0,cell_area_um2,820562
soqpsk_demod-1.0,core_area_um2,1.72525e+06
soqpsk_demod-1.0,die_area_um2,1.78605e+06
soqpsk_demod-1.0,die_aspect,2
soqpsk_demod-1.0,excepted_endpoints,218
soqpsk_demod-1.0,exceptions,10
soqpsk_demod-1.0,hold_slack_ns,0.086061
soqpsk_demod-1.0,max_delays_ns,7.27
soqpsk_demod-1.0,period_ns,7.27
soqpsk_demod-1.0,power_mw,50.6769
soqpsk_demod-1.0,setup_slack_ns,0.404933
soqpsk_demod-1.0,synth_cells,53655
soqpsk_demod-1.0,timed_endpoints,27474
soqpsk_demod-1.0,wire_length_um,2.16676e+06
soqpsk_demod-1.1,bench_bit_rate_mbps,30.002
soqpsk_demod-1.1,cell_area_um2,821511
soqpsk_demod-1.1,core_area_um2,1.72525e+06
soqpsk_demod-1.1,die_area_um2,1.78605e+06
soqpsk_demod-1.1,die_aspect,2
soqpsk_demod-1.1,excepted_endpoints,218
soqpsk_demod-1.1,exceptions,10
soqpsk_demod-1.1,hold_slack_ns,0.084266
soqpsk_demod-1.1,max_delays_ns,7.27
soqpsk_demod-1.1,period_ns,7.27
soqpsk_demod-1.1,power_mw,50.6608
soqpsk_demod-1.1,setup_slack_ns,0.409483
soqpsk_demod-1.1,synth_cells,53703
soqpsk_demod-1.1,timed_endpoints,27474
soqpsk_demod-1.1,wire_length_um,2.17457e+06
soqpsk_demod-1.2,bench_bit_rate_mbps,30.002
soqpsk_demod-1.2,cell_area_um2,821511
soqpsk_demod-1.2,core_area_um2,1.72525e+06
soqpsk_demod-1.2,die_area_um2,1.78605e+06
soqpsk_demod-1.2,die_aspect,2
soqpsk_demod-1.2,excepted_endpoints,218
soqpsk_demod-1.2,exceptions,10
soqpsk_demod-1.2,hold_slack_ns,0.084266
soqpsk_demod-1.2,max_delays_ns,7.27
soqpsk_demod-1.2,period_ns,7.27
soqpsk_demod-1.2,power_mw,50.6608
soqpsk_demod-1.2,setup_slack_ns,0.409483
soqpsk_demod-1.2,synth_cells,53703
soqpsk_demod-1.2,timed_endpoints,27474
soqpsk_demod-1.2,wire_length_um,2.17457e+06
soqpsk_demod-1.3,bench_bit_rate_mbps,30.002
soqpsk_demod-1.3,cell_area_um2,830986
soqpsk_demod-1.3,core_area_um2,1.72525e+06
soqpsk_demod-1.3,die_area_um2,1.78605e+06
soqpsk_demod-1.3,die_aspect,2
soqpsk_demod-1.3,excepted_endpoints,224
soqpsk_demod-1.3,exceptions,10
soqpsk_demod-1.3,hold_slack_ns,0.079493
soqpsk_demod-1.3,max_delays_ns,7.27
soqpsk_demod-1.3,period_ns,7.27
soqpsk_demod-1.3,power_mw,50.9335
soqpsk_demod-1.3,setup_slack_ns,0.423199
soqpsk_demod-1.3,synth_cells,53703
soqpsk_demod-1.3,timed_endpoints,27477
soqpsk_demod-1.3,wire_length_um,2.18634e+06
