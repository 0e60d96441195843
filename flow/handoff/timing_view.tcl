# Parasitics and timing model of the final block at one corner
set_thread_count $::env(NUM_CORES)
read_db $::env(ODB_FILE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# extraction
define_process_corner -ext_model_index $::env(RC_MODEL) $::env(CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
read_spef $::env(SPEF_OUT)

# timing model
# Only this corner's libraries are loaded, since with several loaded a model
# can take the slow corner's clock-to-output.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name soqpsk_demod_$::env(CORNER) $::env(LIB_OUT)
