# Bench runs in the four-state simulator (poppy), beside the sign-off's own
# two-state runs: make -f tools/sim.mk bench-4state TEST=workload

PDK_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_DIR = build/sim
TEST ?= workload
PERIOD_NS ?= 7.27

$(SIM_DIR)/bench.f: rtl/files.f tb/sram_access_check.sv tb/soqpsk_demod_tb.sv
	mkdir -p $(SIM_DIR)
	sed 's|^|$(CURDIR)/|' rtl/files.f > $@
	echo $(CURDIR)/tb/sram_access_check.sv >> $@
	echo $(CURDIR)/tb/soqpsk_demod_tb.sv >> $@
	for model in sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	    sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	    sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do echo "-v $(PDK_LIB)/$$model" >> $@; done

bench-4state: $(SIM_DIR)/bench.f
	poppy sim -f $(SIM_DIR)/bench.f --top soqpsk_demod_tb --timescale 1ns/1ps -DFUNCTIONAL \
	    --threads 2 --build-threads 2 +test=$(TEST) +period_ns=$(PERIOD_NS)

.PHONY: bench-4state
