`verilator_config
// Lint waivers for the simulator

// Only the kit models have specify blocks, and their other warnings are not ours.
lint_off -rule SPECIFYIGN
lint_off -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
lint_off -file "*/RM_IHPSG13_*"

// Reset nets are asynchronous resets in most units but data inputs of the
// registers that feed another clock domain or an output port, as the interface requires.
lint_off -rule SYNCASYNCNET -file "*/soqpsk_demod.sv"
