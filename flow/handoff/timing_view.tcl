# Timing model of the final block at one corner and mode
set_thread_count $::env(NUM_CORES)
read_db $::env(ODB_FILE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_spef $::env(SPEF)

# Only this corner's libraries are loaded, since with several loaded a model
# can take the slow corner's clock-to-output.
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name soqpsk_demod_$::env(MODE)_$::env(CORNER) $::env(LIB_OUT)
