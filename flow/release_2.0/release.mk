# Release 2.0: release 1.1's function with the clock gates of the power plan,
# from RTL to GDS in one pass on release 1.3's outline, pins, macros and grid.
# Included by the Makefile after release 1.x's stages, whose variables and
# stamp rule it uses. Its stages keep their own folder, so 1.x never depends
# on them.

# sources: the 1.1 copy with 2.0's modules in place of 1.1's
R2_TREE = build/eco/release_2.0
R2_DESIGN = $(R2_TREE)/design.json
R2_SOURCES = $(sort $(wildcard release_2.0/rtl/*.sv))
R2_DIR = $(RUN_DIR)/release_2.0
R2_SYNTH_DIR = $(R2_DIR)/synth
R2_NETLIST = $(R2_SYNTH_DIR)/soqpsk_demod.v
R2_RESULTS = $(R2_DIR)/results/ihp-sg13g2/soqpsk_demod/base
R2_LOGS = $(R2_DIR)/logs/ihp-sg13g2/soqpsk_demod/base
R2_REPORTS = $(R2_DIR)/reports/ihp-sg13g2/soqpsk_demod/base
R2_FLOORPLAN_DEF = $(R2_RESULTS)/2_floorplan.def
R2_PLACED_ODB = $(R2_RESULTS)/3_6_place_repair_timing.odb
R2_PLACED_DEF = $(R2_RESULTS)/3_place.def
R2_CTS_DEF = $(R2_RESULTS)/4_cts.def
R2_GRT_DEF = $(R2_RESULTS)/5_1_grt.def
R2_ROUTED_DEF = $(R2_RESULTS)/5_route.def
R2_FINAL_DEF = $(R2_RESULTS)/6_final.def
R2_ECO_RESULTS = $(R2_DIR)/results/ihp-sg13g2/soqpsk_demod/eco
R2_ECO_LOGS = $(R2_DIR)/logs/ihp-sg13g2/soqpsk_demod/eco
R2_ECO_DEF = $(R2_ECO_RESULTS)/6_final.def
R2_FILL_RESULTS = $(R2_DIR)/results/ihp-sg13g2/soqpsk_demod/fill
R2_FILL_LOGS = $(R2_DIR)/logs/ihp-sg13g2/soqpsk_demod/fill
R2_FILL_DEF = $(R2_FILL_RESULTS)/6_final.def
R2_FILL_GDS = $(R2_FILL_RESULTS)/6_final.gds
R2_FUNC_SDC = constraints/release_2.0/soqpsk_demod_func.sdc
R2_SDC_FILES = $(R2_FUNC_SDC) constraints/soqpsk_demod_shift.sdc
R2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=8 \
  DESIGN_CONFIG=$(CURDIR)/flow/release_2.0/config.mk WORK_HOME=$(CURDIR)/$(R2_DIR) \
  PROJECT_DIR=$(CURDIR) SYNTH_NETLIST_FILES=$(CURDIR)/$(R2_NETLIST) SDC_FILE=$(CURDIR)/$(R2_FUNC_SDC)
R2_FLOW_FILES = $(FLOW_FILES) flow/release_2.0/config.mk $(R2_FUNC_SDC)
R2_PLACE_FILES = $(PLACE_FILES) flow/release_2.0/config.mk flow/release_2.0/global_place.tcl flow/release_2.0/spares.tcl \
  flow/release_2.0/port_diodes.tcl
R2_CTS_FILES = $(CTS_FILES) flow/release_2.0/config.mk flow/release_2.0/clock_gates.tcl flow/release_2.0/schedule.tcl

$(eval $(call stamp_rule,tree_2.0,$(LOCK_PATCH) scripts/eco_copy.py $(R2_SOURCES) $(R2_FUNC_SDC) \
  $(shell find $(LOCK_TREE_SOURCES) -type f | sort)))
$(eval $(call stamp_rule,synth_2.0,$(R2_DESIGN) $(addprefix $(R2_TREE)/,rtl/files.f $(RTL_FILES)) \
  tools/synth.tcl $(R2_SDC_FILES)))
$(eval $(call stamp_rule,floorplan_2.0,$(R2_NETLIST) $(R2_FLOW_FILES) flow/check_outline.py $(R2_SDC_FILES)))
$(eval $(call stamp_rule,place_2.0,$(R2_FLOORPLAN_DEF) $(R2_PLACE_FILES)))
$(eval $(call stamp_rule,cts_2.0,$(R2_PLACED_DEF) $(R2_CTS_FILES)))
$(eval $(call stamp_rule,grt_2.0,$(R2_CTS_DEF) $(GRT_FILES) flow/release_2.0/config.mk))
$(eval $(call stamp_rule,route_2.0,$(R2_GRT_DEF) $(ROUTE_FILES) flow/release_2.0/config.mk))
$(eval $(call stamp_rule,finish_2.0,$(R2_ROUTED_DEF) $(FINISH_FILES) flow/release_2.0/config.mk))
$(eval $(call stamp_rule,eco_2.0,$(R2_FINAL_DEF) $(ECO_FILES) flow/release_2.0/config.mk $(R2_FUNC_SDC)))
$(eval $(call stamp_rule,fill_2.0,$(R2_ECO_DEF) $(FILL_FILES) flow/release_2.0/config.mk))
$(eval $(call stamp_rule,front_fill_2.0,$(R2_FILL_DEF) flow/fill/front_fill.py))

# the 2.0 tree: the 1.1 copy with 2.0's modules over it
tree-2.0: $(R2_DESIGN)
$(R2_DESIGN): $(STAMPS)/tree_2.0.hash
	python3 scripts/eco_copy.py --patch $(LOCK_PATCH) --out $(R2_TREE) $(LOCK_TREE_SOURCES)
	cp $(R2_SOURCES) $(R2_TREE)/rtl/
	sed -i 's|"constraints/soqpsk_demod_func.sdc"|"$(R2_FUNC_SDC)"|' $(R2_DESIGN)
	grep -q '"$(R2_FUNC_SDC)"' $(R2_DESIGN)
$(addprefix $(R2_TREE)/,rtl/files.f $(RTL_FILES)): $(R2_DESIGN) ;

synth-2.0: $(R2_NETLIST)
$(R2_NETLIST): $(STAMPS)/synth_2.0.hash
	rm -rf $(R2_SYNTH_DIR)
	mkdir -p $(R2_SYNTH_DIR)/source
	cd $(R2_TREE) && cp --parents rtl/files.f $(RTL_FILES) $(CURDIR)/$(R2_SYNTH_DIR)/source/
	SDC_FILE=$(R2_FUNC_SDC) $(SYNTHESIS) $(R2_SYNTH_DIR) $(EQ_TAPS) $(R2_SYNTH_DIR)/source \
	  > $(R2_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(R2_SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/count_cells.py $@ --json $(R2_SYNTH_DIR)/counts.json

# The outline is release 1.3's. The gates take the hold mux out of about
# 2,600 registers, so 2.0's netlist fills the frozen core a little under the
# 51 to 55% that the check of RTL freeze allows. Its fill is read from the
# check's line and must lie within 49 to 55%.
R2_FILL_LIMITS = 0.49 0.55
R2_FILL_CHECK = '/^outline: (PASS|FAIL) .* fill [0-9.]+ of/ {for (i = 1; i < NF; i++) if ($$i == "fill") fill = $$(i + 1)} \
  END {if (fill == "") {print "outline 2.0: FAIL no fill in the check'"'"'s report"; exit 1} \
  ok = fill >= low && fill <= high; printf "outline 2.0: %s fill %s of the core (limits %s to %s)\n", \
  ok ? "PASS" : "FAIL", fill, low, high; exit !ok}'
floorplan-2.0: $(R2_FLOORPLAN_DEF)
$(R2_FLOORPLAN_DEF): $(STAMPS)/floorplan_2.0.hash
	python3 flow/check_outline.py $(R2_NETLIST) $(OUTLINE) $(addprefix --lef ,$(LEF_FILES)) > $(R2_DIR)/outline.txt \
	  || true
	awk -v low=$(word 1,$(R2_FILL_LIMITS)) -v high=$(word 2,$(R2_FILL_LIMITS)) $(R2_FILL_CHECK) $(R2_DIR)/outline.txt | tee $(R2_DIR)/outline_check.txt
	@mkdir -p $(R2_RESULTS)
	cp $(R2_NETLIST) $(R2_RESULTS)/1_2_yosys.v
	cp $(R2_FUNC_SDC) $(R2_RESULTS)/1_2_yosys.sdc
	$(R2_ORFS) do-1_synth do-floorplan
	ODB_FILE=$(R2_RESULTS)/2_floorplan.odb DEF_FILE=$@ $(SAVE_DEF) > $(R2_LOGS)/2_def.log

place-2.0: $(R2_PLACED_DEF)
$(R2_PLACED_DEF): $(STAMPS)/place_2.0.hash
	$(R2_ORFS) do-place do-3_6_place_repair_timing
	cp $(R2_PLACED_ODB) $(R2_RESULTS)/3_place.odb
	ODB_FILE=$(R2_RESULTS)/3_3_place_gp.odb DEF_FILE=$(R2_RESULTS)/3_3_place_gp.def $(SAVE_DEF) > $(R2_LOGS)/3_def.log
	ODB_FILE=$(R2_PLACED_ODB) DEF_FILE=$@ $(SAVE_DEF) >> $(R2_LOGS)/3_def.log
	python3 scripts/count_cells.py $@ --json $(R2_RESULTS)/3_place_counts.json

cts-2.0: $(R2_CTS_DEF)
$(R2_CTS_DEF): $(STAMPS)/cts_2.0.hash
	$(R2_ORFS) do-cts
	ODB_FILE=$(R2_RESULTS)/4_cts.odb DEF_FILE=$@ $(SAVE_DEF) > $(R2_LOGS)/4_def.log

grt-2.0: $(R2_GRT_DEF)
$(R2_GRT_DEF): $(STAMPS)/grt_2.0.hash
	rm -f $(R2_REPORTS)/congestion*.rpt
	$(R2_ORFS) do-5_1_grt
	ODB_FILE=$(R2_RESULTS)/5_1_grt.odb DEF_FILE=$(R2_RESULTS)/5_1_grt.unchecked.def $(SAVE_DEF) > $(R2_LOGS)/5_1_def.log
	python3 flow/route/gate.py --log $(R2_LOGS)/5_1_grt.log --metrics $(R2_LOGS)/5_1_grt.json \
	  --reports $$(ls $(R2_REPORTS)/congestion*.rpt 2>/dev/null) | tee $(R2_DIR)/grt_gate.txt
	mv $(R2_RESULTS)/5_1_grt.unchecked.def $@

route-2.0: $(R2_ROUTED_DEF)
$(R2_ROUTED_DEF): $(STAMPS)/route_2.0.hash
	$(R2_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	ODB_FILE=$(R2_RESULTS)/5_route.odb DEF_FILE=$@ $(SAVE_DEF) > $(R2_LOGS)/5_def.log

finish-2.0: $(R2_FINAL_DEF)
$(R2_FINAL_DEF): $(STAMPS)/finish_2.0.hash
	$(R2_ORFS) do-finish
	ODB_FILE=$(R2_RESULTS)/6_final.odb DEF_FILE=$@ $(SAVE_DEF) > $(R2_LOGS)/6_def.log

# hold ECO on the routed database, as for release 1.0
eco-2.0: $(R2_ECO_DEF)
$(R2_ECO_DEF): $(STAMPS)/eco_2.0.hash
	rm -rf $(R2_ECO_RESULTS) $(R2_ECO_LOGS)
	$(R2_ORFS) FLOW_VARIANT=eco ECO_SOURCE_DIR=$(CURDIR)/$(R2_RESULTS) RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl \
	  RUN_LOG_NAME_STEM=6_eco run
	$(R2_ORFS) FLOW_VARIANT=eco do-6_report
	ODB_FILE=$(R2_ECO_RESULTS)/6_final.odb DEF_FILE=$@ $(SAVE_DEF) > $(R2_ECO_LOGS)/6_def.log
	sed 's/\\//g' $(R2_RESULTS)/scan_chains.txt > $(R2_ECO_RESULTS)/scan_chains.txt

# metal fill in the database and Activ fill in the stream, as for 1.2 and 1.3
gds-2.0: $(R2_FILL_GDS)
$(R2_FILL_DEF): $(STAMPS)/fill_2.0.hash
	rm -rf $(R2_FILL_RESULTS) $(R2_FILL_LOGS)
	$(R2_ORFS) FLOW_VARIANT=fill FILL_START_ODB=$(CURDIR)/$(R2_ECO_RESULTS)/6_final.odb \
	  FILL_START_SDC=$(CURDIR)/$(R2_ECO_RESULTS)/6_1_fill.sdc RUN_SCRIPT=$(CURDIR)/flow/fill/fill.tcl \
	  RUN_LOG_NAME_STEM=6_fill run
	$(R2_ORFS) FLOW_VARIANT=fill do-6_report
	ODB_FILE=$(R2_FILL_RESULTS)/6_final.odb DEF_FILE=$@ $(SAVE_DEF) > $(R2_FILL_LOGS)/6_def.log
	cp $(R2_ECO_RESULTS)/scan_chains.txt $(R2_FILL_RESULTS)/scan_chains.txt
$(R2_FILL_GDS): $(STAMPS)/front_fill_2.0.hash $(R2_FILL_DEF)
	$(R2_ORFS) FLOW_VARIANT=fill do-klayout_tech do-klayout do-klayout_wrap do-gds-merged
	$(PYTHON_EXE) flow/fill/front_fill.py $(R2_FILL_RESULTS)/6_1_merged.gds $@ --def $(R2_FILL_DEF) \
	  --report $(R2_FILL_LOGS)/6_front_fill.log

# checks of the placed design, as for release 1.0
R2_CHECK_LOG = $(R2_LOGS)/3_check.log
check-placed-2.0: $(R2_PLACED_DEF)
	ODB_FILE=$(R2_PLACED_ODB) SDC_FILE=$(R2_FUNC_SDC) \
	  SLOW_LIB_FILES="$(SLOW_LIBS)" $(LAYOUT_TOOL) flow/check_placed.tcl > $(R2_CHECK_LOG) 2>&1
	@! grep -E "unconstrained endpoint" $(R2_CHECK_LOG) || { echo "unconstrained endpoints"; exit 1; }
	@! grep -iE "not found|matched? nothing|no (ports|pins|cells|nets|clocks) match" $(R2_CHECK_LOG) \
	  || { echo "a constraint matches nothing"; exit 1; }
	@! grep -E "PSM-0069|not connected|unconnected" $(R2_CHECK_LOG) || { echo "unconnected supply"; exit 1; }
	@grep -q "PSM-0040.*VDD" $(R2_CHECK_LOG) && grep -q "PSM-0040.*VSS" $(R2_CHECK_LOG) \
	  || { echo "supply check did not run"; exit 1; }
	@! grep -E "DPL-[0-9]+.*(violation|overlap)|Placement check failed" $(R2_CHECK_LOG) \
	  || { echo "illegal placement"; exit 1; }
	@echo "placed design 2.0: constraints, placement and supplies clean"

paths-2.0: $(R2_PLACED_DEF)
	ODB_FILE=$(R2_PLACED_ODB) SDC_FILE=$(R2_FUNC_SDC) LOCAL_SKEW_NS=0.2 \
	  SLOW_LIB_FILES="$(SLOW_LIBS)" $(LAYOUT_TOOL) flow/report_paths.tcl > $(R2_DIR)/paths.txt 2>&1
	@grep -A3 -E "^(worst slack|tns)" $(R2_DIR)/paths.txt | head -20

check-2.0: $(R2_PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(R2_PLACED_DEF) --config flow/release_2.0/config.mk --outline $(OUTLINE) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(filter-out %stdcell.lef,$(LEF_FILES)))

# The check must fail on a copy with one survivor bank flipped back to R0.
check-fault-2.0: $(R2_PLACED_DEF)
	sed -E '/^ *- u_traceback\.u_bank2\.u_macro /s/ FS ;/ N ;/' $(R2_PLACED_DEF) > $(R2_DIR)/flipped.def
	! python3 scripts/check_floorplan.py --def $(R2_DIR)/flipped.def --config flow/release_2.0/config.mk \
	  --outline $(OUTLINE) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(addprefix --lef ,$(filter-out %stdcell.lef,$(LEF_FILES))) > $(R2_DIR)/flipped.txt
	grep "FAIL  south survivor pair mirrored" $(R2_DIR)/flipped.txt

# The fill check must fail on a report of a core filled to 48%.
outline-2.0-fault:
	@mkdir -p $(R2_DIR)/outline_fault
	echo "outline: FAIL cells 618000 um2 and macros 211485 um2 fill 0.480 of the frozen 1870.56 x 922.32 um core" \
	  > $(R2_DIR)/outline_fault/outline.txt
	! awk -v low=$(word 1,$(R2_FILL_LIMITS)) -v high=$(word 2,$(R2_FILL_LIMITS)) $(R2_FILL_CHECK) \
	  $(R2_DIR)/outline_fault/outline.txt > $(R2_DIR)/outline_fault/check.txt
	grep "^outline 2.0: FAIL fill 0.480" $(R2_DIR)/outline_fault/check.txt

signoff-early-2.0: $(R2_PLACED_DEF) $(R2_DESIGN)
	signoff run signoff/soqpsk_demod_power.toml --early $(R2_PLACED_DEF) --out build/flow/signoff-early

# The placed netlist against 2.0's RTL, in two steps through the synthesized
# netlist, as for release 1.0
equivalence-2.0: $(R2_PLACED_DEF)
	$(EQUIVALENCE) $(R2_DIR) $(EQ_TAPS) $(R2_NETLIST) proof-rtl
	$(EQUIVALENCE) $(R2_DIR) $(EQ_TAPS) $(R2_PLACED_ODB) proof-placed $(R2_NETLIST)

# Power on 2.0's first clock tree, before routing, to set beside the gating
# estimate: the typical corner with the wires estimated from the placement,
# and the activity of sign-off's workload simulation of 2.0 (POWER_FROM)
R2_POWER_CTS = $(R2_DIR)/power_cts
power-cts: $(R2_CTS_DEF)
	rm -rf $(R2_POWER_CTS)
	mkdir -p $(R2_POWER_CTS)
	{ $(foreach lef,$(OWN_LEFS),echo "read_lef $(lef)";) echo "read_def $(R2_CTS_DEF)"; \
	  echo "write_verilog $(R2_POWER_CTS)/4_cts.v"; } > $(R2_POWER_CTS)/netlist.tcl
	$(TIMER) $(R2_POWER_CTS)/netlist.tcl > $(R2_POWER_CTS)/netlist.log 2>&1
	OUT=$(R2_POWER_CTS) TAG=func_typical LIBS="$(HANDOFF_LIBS_typical)" LEFS="$(OWN_LEFS)" DESIGN=$(R2_CTS_DEF) \
	  SDC=$(R2_FUNC_SDC) SPEF=placement RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	  ACTIVITY=$(POWER_FROM)/activity/activity.tcl openroad -exit -no_init -threads 2 scripts/power_report.tcl \
	  > $(R2_POWER_CTS)/func_typical.log 2>&1 || { grep -h "FAIL\|Error" $(R2_POWER_CTS)/func_typical.log; exit 1; }
	python3 scripts/power_summary.py \
	  --run func_typical:$(POWER_VOLTS_typical):$(R2_POWER_CTS)/func_typical.log:$(R2_POWER_CTS)/instances_func_typical.tsv \
	  --units func_typical --netlist $(R2_POWER_CTS)/4_cts.v $(addprefix --liberty ,$(HANDOFF_LIBS_typical)) \
	  --out $(R2_POWER_CTS) | tee $(R2_POWER_CTS)/power_summary.txt

# Every test of the bench on 2.0's RTL in the four-state simulator, so that no
# register that a gate holds stays unknown where 1.1's had clock edges
bench-4state-2.0: $(R2_DESIGN)
	@mkdir -p $(R2_DIR)/bench_4state
	status=0; for plusarg in $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(R2_DESIGN)); do \
	  test=$${plusarg#+test=}; \
	  ( cd $(R2_TREE) && $(MAKE) -s -f $(CURDIR)/tools/sim.mk bench-4state TEST=$$test SIM_DIR=build/sim_$$test ) \
	    > $(R2_DIR)/bench_4state/$$test.log 2>&1 && grep -q "^BENCH PASS" $(R2_DIR)/bench_4state/$$test.log \
	    && echo "pass    $$plusarg" || { echo "FAIL    $$plusarg (see $(R2_DIR)/bench_4state/$$test.log)"; status=1; }; \
	done; exit $$status

# Release 2.0 against release 1.1 with 2.0's functional mends
# (tests/compare/mended_reference.sh) at every output port in every cycle of
# every testbench run, and two copies whose gates miss a load, which the comparison
# must catch: the carrier frequency integrator's (a load every bit) and the
# AXI slave's write data (a load of a rare event)
# The regression tests of 2.0's RTL mends on its tree: the converter FIFO
# across resets and pauses of adc_dclk and STATUS around a capture, at the
# ports (tests/fixes), and the equalizer's restart and tap load in every cycle
# of a slot. Their fault case runs them where the defects are still in the
# RTL (release 1.1), and each must fail.
test-fixes: $(R2_DESIGN)
	@mkdir -p $(R2_DIR)
	status=0; tests/fixes/run.sh $(R2_TREE) || status=1; \
	tests/unit/equalizer/restart.sh $(R2_TREE) 6 12 > $(R2_DIR)/restart.txt || status=1; \
	grep "^FAIL" $(R2_DIR)/restart.txt || true; tail -n 1 $(R2_DIR)/restart.txt; exit $$status
test-fixes-fault: $(R2_DESIGN) $(LOCK_TREE_DESIGN)
	tests/fixes/fault.sh $(R2_TREE) $(LOCK_TREE)

compare-ports: $(LOCK_TREE_DESIGN) $(R2_DESIGN)
	tests/compare_ports.sh --tree $(R2_TREE) --out $(RUN_DIR)/compare_ports
compare-ports-fault: $(LOCK_TREE_DESIGN) $(R2_DESIGN)
	tests/compare_ports.sh fault carrier --tree $(R2_TREE) --out $(RUN_DIR)/compare_ports_fault
	tests/compare_ports.sh fault axi --tree $(R2_TREE) --out $(RUN_DIR)/compare_ports_fault_axi

.PHONY: test-fixes test-fixes-fault bench-4state-2.0 power-cts check-placed-2.0 paths-2.0 check-2.0 check-fault-2.0 outline-2.0-fault signoff-early-2.0 equivalence-2.0 compare-ports compare-ports-fault tree-2.0 synth-2.0 floorplan-2.0 place-2.0 cts-2.0 grt-2.0 route-2.0 finish-2.0 eco-2.0 gds-2.0
