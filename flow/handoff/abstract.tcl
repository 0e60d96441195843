# Abstract LEF and netlist of the final block
set_thread_count $::env(NUM_CORES)
read_db $::env(ODB_FILE)

# Every layer the block uses, Metal1 to TopMetal1, is blocked whole apart from
# the pins, and TopMetal2 stays free for the chip grid.
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)

write_verilog $::env(NETLIST_OUT)
