rtl/soqpsk_pkg.sv
rtl/bit_sync.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/sram_256x32.sv
rtl/sram_256x16.sv
rtl/clock_reset.sv
rtl/adc_fifo.sv
rtl/farrow_interpolator.sv
rtl/timing_recovery.sv
rtl/sine_table.sv
rtl/carrier_recovery.sv
rtl/lock_detect.sv
rtl/cma_error.sv
rtl/equalizer_tap.sv
rtl/equalizer.sv
rtl/capture.sv
rtl/matched_filter.sv
rtl/viterbi_acs.sv
rtl/viterbi.sv
rtl/traceback.sv
rtl/byte_output.sv
rtl/core_link.sv
rtl/axi_slave.sv
rtl/axi_regs.sv
rtl/soqpsk_demod.sv
