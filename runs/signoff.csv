name,figure,value
soqpsk_demod,bench_bit_rate_mbps,30.002
soqpsk_demod,cell_area_um2,830986
soqpsk_demod,core_area_um2,1.72525e+06
soqpsk_demod,die_area_um2,1.78605e+06
soqpsk_demod,die_aspect,2
soqpsk_demod,excepted_endpoints,224
soqpsk_demod,exceptions,10
soqpsk_demod,hold_slack_ns,0.079493
soqpsk_demod,max_delays_ns,7.27
soqpsk_demod,period_ns,7.27
soqpsk_demod,power_mw,50.9335
soqpsk_demod,setup_slack_ns,0.423199
soqpsk_demod,synth_cells,53703
soqpsk_demod,timed_endpoints,27477
soqpsk_demod,wire_length_um,2.18634e+06
