# soqpsk_demod: synthesis, floorplan, placement, clock tree, routing, ECO and sign-off
#
# Each stage reads the saved output of the stage before. A stage is redone
# when the content of its inputs changes: every stage has a stamp that holds
# the hash of its inputs and is rewritten only when that hash changes.

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:

export PROJECT_DIR = $(CURDIR)
include tools/flow.mk

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export QT_QPA_PLATFORM = offscreen
PYTHON_EXE ?= python3

EQ_TAPS ?= 6
RUN ?= eq$(EQ_TAPS)
RUN_DIR = build/flow/$(RUN)
STAMPS = $(RUN_DIR)/stamps
SYNTH_DIR = $(RUN_DIR)/synth
NETLIST = $(SYNTH_DIR)/soqpsk_demod.v
SYNTH_DIR_1_1 = $(RUN_DIR)/synth_1.1
NETLIST_1_1 = $(SYNTH_DIR_1_1)/soqpsk_demod.v
# Release 1.1 changes the lock detector as an ECO. The tree keeps the 1.0
# sources, and the change is a patch that make applies to a copy.
LOCK_PATCH = eco/lock_detect.patch
LOCK_TREE = build/eco/lock
LOCK_TREE_SOURCES = rtl tb tests model design.json
LOCK_TREE_DESIGN = $(LOCK_TREE)/design.json
RESULTS = $(RUN_DIR)/results/ihp-sg13g2/soqpsk_demod/base
LOGS = $(RUN_DIR)/logs/ihp-sg13g2/soqpsk_demod/base
OUTLINE = flow/outline.mk
FLOORPLAN_DEF = $(RESULTS)/2_floorplan.def
PLACED_ODB = $(RESULTS)/3_6_place_repair_timing.odb
PLACED_DEF = $(RESULTS)/3_place.def
CTS_DEF = $(RESULTS)/4_cts.def
GRT_DEF = $(RESULTS)/5_1_grt.def
ROUTED_DEF = $(RESULTS)/5_route.def
FINAL_DEF = $(RESULTS)/6_final.def
FINAL_GDS = $(RESULTS)/6_final.gds
ECO_RESULTS = $(RUN_DIR)/results/ihp-sg13g2/soqpsk_demod/eco
ECO_LOGS = $(RUN_DIR)/logs/ihp-sg13g2/soqpsk_demod/eco
ECO_DEF = $(ECO_RESULTS)/6_final.def
ECO_GDS = $(ECO_RESULTS)/6_final.gds
LOCK_PLAN_DIR = $(RUN_DIR)/lock_plan
LOCK_PLAN = $(LOCK_PLAN_DIR)/plan.txt
LOCK_RESULTS = $(RUN_DIR)/results/ihp-sg13g2/soqpsk_demod/lock
LOCK_LOGS = $(RUN_DIR)/logs/ihp-sg13g2/soqpsk_demod/lock
LOCK_DEF = $(LOCK_RESULTS)/6_final.def
LOCK_GDS = $(LOCK_RESULTS)/6_final.gds
FILL_RESULTS = $(RUN_DIR)/results/ihp-sg13g2/soqpsk_demod/fill
FILL_LOGS = $(RUN_DIR)/logs/ihp-sg13g2/soqpsk_demod/fill
FILL_DEF = $(FILL_RESULTS)/6_final.def
FILL_GDS = $(FILL_RESULTS)/6_final.gds
SPARE_RESULTS = $(RUN_DIR)/results/ihp-sg13g2/soqpsk_demod/spare
SPARE_LOGS = $(RUN_DIR)/logs/ihp-sg13g2/soqpsk_demod/spare
SPARE_DEF = $(SPARE_RESULTS)/6_final.def
SPARE_FILL_RESULTS = $(RUN_DIR)/results/ihp-sg13g2/soqpsk_demod/spare_fill
SPARE_FILL_LOGS = $(RUN_DIR)/logs/ihp-sg13g2/soqpsk_demod/spare_fill
SPARE_FILL_DEF = $(SPARE_FILL_RESULTS)/6_final.def
SPARE_FILL_GDS = $(SPARE_FILL_RESULTS)/6_final.gds
# The release in the making is 2.0, built from its own RTL in one pass
# (flow/release_2.0/release.mk): the hand-off, the own checks, the power and
# the pictures read its final, filled database.
RELEASE_NETLIST = $(R2_NETLIST)
RELEASE_RESULTS = $(R2_FILL_RESULTS)
RELEASE_DEF = $(R2_FILL_DEF)
RELEASE_GDS = $(R2_FILL_GDS)
RELEASE_SDC_func = $(R2_FUNC_SDC)
RELEASE_SDC_shift = constraints/soqpsk_demod_shift.sdc
PICTURE = doc/layout.png
PICTURE_FILL = doc/layout_fill.png

RTL_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' rtl/files.f)
SDC_FILES = constraints/soqpsk_demod_func.sdc constraints/soqpsk_demod_shift.sdc
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
FLOW_FILES = flow/config.mk flow/outline.mk flow/tracks.tcl flow/fastroute.tcl flow/pins.tcl flow/scan_swap.tcl \
  flow/macros.tcl flow/rows.tcl flow/pdn.tcl
PLACE_FILES = flow/config.mk flow/scan_stitch.tcl $(SDC_FILES)
CTS_FILES = flow/config.mk flow/cts/cts.mk flow/cts/trunk.tcl flow/cts/schedule.tcl doc/clock_schedule.csv \
  tools/clock_trunk_layers.tcl $(SDC_FILES)
GRT_FILES = flow/config.mk flow/fastroute.tcl flow/route/route.mk flow/route/pre_global_route.tcl \
  flow/route/post_global_route.tcl flow/route/gate.py tools/clock_trunk_layers.tcl
ROUTE_FILES = flow/config.mk flow/route/route.mk
FINISH_FILES = flow/config.mk
ECO_FILES = flow/config.mk flow/eco/eco.mk flow/eco/eco.tcl $(SDC_FILES)
LOCK_FILES = flow/config.mk flow/eco/eco.mk flow/lock_eco/patch.tcl flow/lock_eco/repair.tcl flow/lock_eco/confine.tcl \
  $(SDC_FILES)
FILL_FILES = flow/config.mk flow/fill/fill.mk flow/fill/fill.tcl
SPARE_FILES = flow/config.mk flow/eco/eco.mk flow/spare/spare.mk flow/spare/spare.tcl flow/lock_eco/confine.tcl

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=8 \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(RUN_DIR) \
  PROJECT_DIR=$(CURDIR) SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST)
SAVE_DEF = $(LAYOUT_TOOL) flow/write_def.tcl

.PHONY: handoff-antenna port-signatures port-signature port-signature-fault gate-enable-slack-fault spare-map-1.3 spare-fill-wiring-1.3 handoff-1.3 power power-faults lock-study port-slack sram-layers sram-layers-fault handoff-1.2 spare-map spare-map-fault spare-fill-wiring spare-extra-rules picture-spare test-model test-model-fault test-units bench-sram bench-sram-fault bench-lock bench-lock-fault handoff-1.1 handoff-compare handoff-compare-fault all synth synth-1.1 floorplan place cts grt route finish eco \
  lock-tree lock-tree-fault lock-except lock-except-update lock-except-fault antenna-figures-fault unit-lock-fault kit-decks kit-decks-fault fill-extra-rules \
  gds-1.0 gds-1.1 gds-1.2 gds-1.3 spare fill fill-wiring fill-wiring-fault fill-fault fill-tie fill-bound fill-capacitance fill-capacitance-fault picture-fill gds-repeat gds-repeat-fault lock-plan lock-plan-fault lock-eco gds handoff handoff-fault handoff-slack signoff signoff-timing own-checks \
  picture check check-fault check-outline-fault reset-domain reset-domain-fault check-placed equivalence paths \
  congestion ci signoff-early clean FORCE
all: gds

# stamps
# $(call stamp_rule,NAME,INPUTS): the stamp, rewritten when the inputs' hash changes;
# inputs that are built come first
define stamp_rule
$(STAMPS)/$(1).hash: $(filter build/%,$(2)) FORCE
	@mkdir -p $$(@D)
	@{ echo "EQ_TAPS=$(EQ_TAPS)"; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call stamp_rule,synth,rtl/files.f $(RTL_FILES) tools/synth.tcl $(SDC_FILES)))
$(eval $(call stamp_rule,lock_tree,$(LOCK_PATCH) scripts/eco_copy.py $(shell find $(LOCK_TREE_SOURCES) -type f | sort)))
$(eval $(call stamp_rule,synth_1.1,$(LOCK_TREE_DESIGN) $(addprefix $(LOCK_TREE)/,rtl/files.f $(RTL_FILES)) \
  tools/synth.tcl $(SDC_FILES)))
$(eval $(call stamp_rule,floorplan,$(NETLIST) $(FLOW_FILES) flow/check_outline.py $(SDC_FILES)))
$(eval $(call stamp_rule,place,$(FLOORPLAN_DEF) $(PLACE_FILES)))
$(eval $(call stamp_rule,cts,$(PLACED_DEF) $(CTS_FILES)))
$(eval $(call stamp_rule,grt,$(CTS_DEF) $(GRT_FILES)))
$(eval $(call stamp_rule,route,$(GRT_DEF) $(ROUTE_FILES)))
$(eval $(call stamp_rule,finish,$(ROUTED_DEF) $(FINISH_FILES)))
$(eval $(call stamp_rule,eco,$(FINAL_DEF) $(ECO_FILES)))
$(eval $(call stamp_rule,lock_plan,$(NETLIST) $(NETLIST_1_1) $(ECO_DEF) flow/lock_eco/patch_plan.py))
$(eval $(call stamp_rule,lock,$(LOCK_PLAN) $(ECO_DEF) $(LOCK_FILES)))
$(eval $(call stamp_rule,fill,$(LOCK_DEF) $(FILL_FILES)))
$(eval $(call stamp_rule,front_fill,$(FILL_DEF) flow/fill/front_fill.py))
$(eval $(call stamp_rule,spare,$(LOCK_DEF) $(SPARE_FILES)))
$(eval $(call stamp_rule,spare_fill,$(SPARE_DEF) $(FILL_FILES)))
$(eval $(call stamp_rule,spare_front_fill,$(SPARE_FILL_DEF) flow/fill/front_fill.py))

# synthesis
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.hash
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)/source
	cp --parents rtl/files.f $(RTL_FILES) $(SYNTH_DIR)/source/
	SDC_FILE=constraints/soqpsk_demod_func.sdc $(SYNTHESIS) $(SYNTH_DIR) $(EQ_TAPS) $(SYNTH_DIR)/source \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/count_cells.py $@ --json $(SYNTH_DIR)/counts.json

# The 1.1 sources: a copy of the tree with the lock detector patch applied. A
# patch that no longer applies stops here.
lock-tree: $(LOCK_TREE_DESIGN)
$(LOCK_TREE_DESIGN): $(STAMPS)/lock_tree.hash
	python3 scripts/eco_copy.py --patch $(LOCK_PATCH) --out $(LOCK_TREE) $(LOCK_TREE_SOURCES)
$(addprefix $(LOCK_TREE)/,rtl/files.f $(RTL_FILES)): $(LOCK_TREE_DESIGN) ;

# The copy must not be made from a tree whose lock detector no longer
# matches the patch's context.
lock-tree-fault:
	scripts/eco_copy_fault.sh $(LOCK_PATCH) $(RUN_DIR)/lock_tree_fault $(LOCK_TREE_SOURCES)

# release 1.1, from the patched copy with the same script and settings
synth-1.1: $(NETLIST_1_1)
$(NETLIST_1_1): $(STAMPS)/synth_1.1.hash
	rm -rf $(SYNTH_DIR_1_1)
	mkdir -p $(SYNTH_DIR_1_1)/source
	cd $(LOCK_TREE) && cp --parents rtl/files.f $(RTL_FILES) $(CURDIR)/$(SYNTH_DIR_1_1)/source/
	SDC_FILE=constraints/soqpsk_demod_func.sdc $(SYNTHESIS) $(SYNTH_DIR_1_1) $(EQ_TAPS) $(SYNTH_DIR_1_1)/source \
	  > $(SYNTH_DIR_1_1)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR_1_1)/synth.log; exit 1; }
	python3 scripts/count_cells.py $@ --json $(SYNTH_DIR_1_1)/counts.json

# floorplan, macros, keep-outs and power grid
# The outline is fixed since RTL freeze; a netlist that no longer fills it to
# 53% within 2 points stops here.
floorplan: $(FLOORPLAN_DEF)
$(FLOORPLAN_DEF): $(STAMPS)/floorplan.hash
	python3 flow/check_outline.py $(NETLIST) $(OUTLINE) $(addprefix --lef ,$(LEF_FILES)) | tee $(RUN_DIR)/outline.txt
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/soqpsk_demod_func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	ODB_FILE=$(RESULTS)/2_floorplan.odb DEF_FILE=$@ $(SAVE_DEF) > $(LOGS)/2_def.log

# global placement with scan stitching, repair and detailed placement
# The clock tree starts from the repaired placement, so that becomes 3_place.
place: $(PLACED_DEF)
$(PLACED_DEF): $(STAMPS)/place.hash
	$(ORFS) do-place do-3_6_place_repair_timing
	cp $(PLACED_ODB) $(RESULTS)/3_place.odb
	ODB_FILE=$(RESULTS)/3_3_place_gp.odb DEF_FILE=$(RESULTS)/3_3_place_gp.def $(SAVE_DEF) > $(LOGS)/3_def.log
	ODB_FILE=$(RESULTS)/3_5_place_dp.odb DEF_FILE=$(RESULTS)/3_5_place_dp.def $(SAVE_DEF) >> $(LOGS)/3_def.log
	ODB_FILE=$(PLACED_ODB) DEF_FILE=$@ $(SAVE_DEF) >> $(LOGS)/3_def.log
	python3 scripts/count_cells.py $@ --json $(RESULTS)/3_place_counts.json

# clock trunk, leaf trees, skew schedule and timing repair
cts: $(CTS_DEF)
$(CTS_DEF): $(STAMPS)/cts.hash
	$(ORFS) do-cts
	ODB_FILE=$(RESULTS)/4_cts.odb DEF_FILE=$@ $(SAVE_DEF) > $(LOGS)/4_def.log

# global route with antenna repair; detailed routing starts only when the gate passes
grt: $(GRT_DEF)
REPORTS = $(RUN_DIR)/reports/ihp-sg13g2/soqpsk_demod/base
$(GRT_DEF): $(STAMPS)/grt.hash
	rm -f $(REPORTS)/congestion*.rpt
	$(ORFS) do-5_1_grt
	ODB_FILE=$(RESULTS)/5_1_grt.odb DEF_FILE=$(RESULTS)/5_1_grt.unchecked.def $(SAVE_DEF) > $(LOGS)/5_1_def.log
	python3 flow/route/gate.py --log $(LOGS)/5_1_grt.log --metrics $(LOGS)/5_1_grt.json \
	  --reports $$(ls $(REPORTS)/congestion*.rpt 2>/dev/null) | tee $(RUN_DIR)/grt_gate.txt
	mv $(RESULTS)/5_1_grt.unchecked.def $@

# detailed routing and fill cells
route: $(ROUTED_DEF)
$(ROUTED_DEF): $(STAMPS)/route.hash
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	ODB_FILE=$(RESULTS)/5_route.odb DEF_FILE=$@ $(SAVE_DEF) > $(LOGS)/5_def.log

# extraction, final reports and the merged GDS
finish: $(FINAL_GDS)
$(FINAL_DEF): $(STAMPS)/finish.hash
	$(ORFS) do-finish
	ODB_FILE=$(RESULTS)/6_final.odb DEF_FILE=$@ $(SAVE_DEF) > $(LOGS)/6_def.log
$(FINAL_GDS): $(FINAL_DEF)
	$(ORFS) do-gds

# Scripted ECO on the routed database: hold repair with margin in both modes
# at the slow and fast corners, new cells legalised around the locked ones, touched nets rerouted, then its own
# final reports and GDS. The chain list takes the netlist's names, without the
# database's escapes.
eco: $(ECO_GDS)
$(ECO_DEF): $(STAMPS)/eco.hash $(FINAL_GDS)
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	$(ORFS) FLOW_VARIANT=eco ECO_SOURCE_DIR=$(CURDIR)/$(RESULTS) RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl \
	  RUN_LOG_NAME_STEM=6_eco run
	$(ORFS) FLOW_VARIANT=eco do-6_report
	ODB_FILE=$(ECO_RESULTS)/6_final.odb DEF_FILE=$@ $(SAVE_DEF) > $(ECO_LOGS)/6_def.log
	sed 's/\\//g' $(RESULTS)/scan_chains.txt > $(ECO_RESULTS)/scan_chains.txt
$(ECO_GDS): $(ECO_DEF)
	$(ORFS) FLOW_VARIANT=eco do-gds
gds-1.0: $(ECO_GDS)

# Release 1.1 as a functional ECO on the 1.0 final database. The plan finds the
# registers whose next state changed between the two synthesized netlists and
# lists the cells, connections and sweep that bring their new cones in.
lock-plan: $(LOCK_PLAN)
$(LOCK_PLAN): $(STAMPS)/lock_plan.hash
	rm -rf $(LOCK_PLAN_DIR)
	mkdir -p $(LOCK_PLAN_DIR)
	python3 flow/lock_eco/patch_plan.py $(NETLIST) $(NETLIST_1_1) $(ECO_RESULTS)/6_final.v $(ECO_DEF) \
	  $(addprefix --liberty ,$(SLOW_LIBS)) --inserted-port 'scan_out*' --out $(LOCK_PLAN_DIR) \
	  | tee $(LOCK_PLAN_DIR)/plan.log

# The patch is placed beside the lock detector with every other cell locked and
# only its nets rerouted. Timing repair, fill, the final reports and the GDS
# follow. No register is added, so the scan chains are those of 1.0.
lock-eco: $(LOCK_GDS)
$(LOCK_DEF): $(STAMPS)/lock.hash
	rm -rf $(LOCK_RESULTS) $(LOCK_LOGS)
	$(ORFS) FLOW_VARIANT=lock LOCK_ECO_DIR=$(CURDIR)/flow/lock_eco LOCK_START_ODB=$(CURDIR)/$(ECO_RESULTS)/6_final.odb \
	  LOCK_PLAN=$(CURDIR)/$(LOCK_PLAN) RUN_SCRIPT=$(CURDIR)/flow/lock_eco/patch.tcl RUN_LOG_NAME_STEM=6_lock_patch run
	$(ORFS) FLOW_VARIANT=lock LOCK_ECO_DIR=$(CURDIR)/flow/lock_eco LOCK_PLAN=$(CURDIR)/$(LOCK_PLAN) \
	  RUN_SCRIPT=$(CURDIR)/flow/lock_eco/repair.tcl RUN_LOG_NAME_STEM=6_lock_repair run
	$(ORFS) FLOW_VARIANT=lock do-6_report
	ODB_FILE=$(LOCK_RESULTS)/6_final.odb DEF_FILE=$@ $(SAVE_DEF) > $(LOCK_LOGS)/6_def.log
	cp $(ECO_RESULTS)/scan_chains.txt $(LOCK_RESULTS)/scan_chains.txt
$(LOCK_GDS): $(LOCK_DEF)
	$(ORFS) FLOW_VARIANT=lock do-gds
gds-1.1: $(LOCK_GDS)

# Release 1.2 fills release 1.1's final database: metal fill goes into the
# database, which is then reported, written as DEF and streamed; Activ fill
# goes into the streamed GDS's top cell, outside every cell. No cell, wire or
# via changes.
include flow/fill/fill.mk
fill: $(FILL_GDS)
$(FILL_DEF): $(STAMPS)/fill.hash $(LOCK_GDS)
	rm -rf $(FILL_RESULTS) $(FILL_LOGS)
	$(ORFS) FLOW_VARIANT=fill FILL_START_ODB=$(CURDIR)/$(LOCK_RESULTS)/6_final.odb \
	  FILL_START_SDC=$(CURDIR)/$(LOCK_RESULTS)/6_1_fill.sdc RUN_SCRIPT=$(CURDIR)/flow/fill/fill.tcl \
	  RUN_LOG_NAME_STEM=6_fill run
	$(ORFS) FLOW_VARIANT=fill do-6_report
	ODB_FILE=$(FILL_RESULTS)/6_final.odb DEF_FILE=$@ $(SAVE_DEF) > $(FILL_LOGS)/6_def.log
	cp $(LOCK_RESULTS)/scan_chains.txt $(FILL_RESULTS)/scan_chains.txt
$(FILL_GDS): $(STAMPS)/front_fill.hash $(FILL_DEF)
	$(ORFS) FLOW_VARIANT=fill do-klayout_tech do-klayout do-klayout_wrap do-gds-merged
	$(PYTHON_EXE) flow/fill/front_fill.py $(FILL_RESULTS)/6_1_merged.gds $@ --def $(FILL_DEF) \
	  --report $(FILL_LOGS)/6_front_fill.log
gds-1.2: $(FILL_GDS)

# Release 1.3 adds spare cells and port diodes to release 1.1's final
# database: new cells on free sites with every start cell locked, and only
# the new nets, the port nets and the leaf nets that take a spare flop routed.
# The fill stage of 1.2 then runs on the result.
include flow/spare/spare.mk
spare: $(SPARE_DEF)
$(SPARE_DEF): $(STAMPS)/spare.hash $(LOCK_GDS)
	rm -rf $(SPARE_RESULTS) $(SPARE_LOGS)
	$(ORFS) FLOW_VARIANT=spare LOCK_ECO_DIR=$(CURDIR)/flow/lock_eco SPARE_START_ODB=$(CURDIR)/$(LOCK_RESULTS)/6_final.odb \
	  SPARE_START_SDC=$(CURDIR)/$(LOCK_RESULTS)/6_1_fill.sdc RUN_SCRIPT=$(CURDIR)/flow/spare/spare.tcl \
	  RUN_LOG_NAME_STEM=6_spare run
	$(ORFS) FLOW_VARIANT=spare do-6_report
	ODB_FILE=$(SPARE_RESULTS)/6_final.odb DEF_FILE=$@ $(SAVE_DEF) > $(SPARE_LOGS)/6_def.log
	cp $(LOCK_RESULTS)/scan_chains.txt $(SPARE_RESULTS)/scan_chains.txt
$(SPARE_FILL_DEF): $(STAMPS)/spare_fill.hash $(SPARE_DEF)
	rm -rf $(SPARE_FILL_RESULTS) $(SPARE_FILL_LOGS)
	$(ORFS) FLOW_VARIANT=spare_fill FILL_START_ODB=$(CURDIR)/$(SPARE_RESULTS)/6_final.odb \
	  FILL_START_SDC=$(CURDIR)/$(SPARE_RESULTS)/6_1_fill.sdc RUN_SCRIPT=$(CURDIR)/flow/fill/fill.tcl \
	  RUN_LOG_NAME_STEM=6_fill run
	$(ORFS) FLOW_VARIANT=spare_fill do-6_report
	ODB_FILE=$(SPARE_FILL_RESULTS)/6_final.odb DEF_FILE=$@ $(SAVE_DEF) > $(SPARE_FILL_LOGS)/6_def.log
	cp $(SPARE_RESULTS)/scan_chains.txt $(SPARE_FILL_RESULTS)/scan_chains.txt
$(SPARE_FILL_GDS): $(STAMPS)/spare_front_fill.hash $(SPARE_FILL_DEF)
	$(ORFS) FLOW_VARIANT=spare_fill do-klayout_tech do-klayout do-klayout_wrap do-gds-merged
	$(PYTHON_EXE) flow/fill/front_fill.py $(SPARE_FILL_RESULTS)/6_1_merged.gds $@ --def $(SPARE_FILL_DEF) \
	  --report $(SPARE_FILL_LOGS)/6_front_fill.log
gds-1.3: $(SPARE_FILL_GDS)
gds: $(FILL_GDS) $(SPARE_FILL_GDS) $(R2_FILL_GDS)

# Release 2.0, from its own RTL to GDS
include flow/release_2.0/release.mk

# Sign-off counts the fill as one rerouted net (signoff/pending), so this
# stands in: every net and special net of 1.1 must have the same connections
# and wiring in 1.2. Its fault case holds 1.0 against 1.1, whose lock
# detector patch rerouted 458 nets.
fill-wiring: $(FILL_DEF)
	python3 flow/fill/same_wiring.py $(LOCK_DEF) $(FILL_DEF) | tee $(RUN_DIR)/fill_wiring.txt
fill-wiring-fault: $(FILL_DEF)
	! python3 flow/fill/same_wiring.py $(ECO_DEF) $(LOCK_DEF) > $(RUN_DIR)/fill_wiring_fault.txt
	grep "^same_wiring: FAIL 458 nets differ" $(RUN_DIR)/fill_wiring_fault.txt

# The spare map and the plan's rules for spares, tie cells and diodes on the
# release's final DEF; the fault case breaks a tie and removes a spare in
# copies of the DEF. The fill of the release must keep every net of the
# stage before it as it is. Release 1.3's map is also held against release
# 1.1's cells.
spare-map: $(RELEASE_DEF)
	python3 flow/spare/spare_map.py $(RELEASE_DEF) $(addprefix --lef ,$(OWN_LEFS)) --map $(RUN_DIR)/spare_map.csv \
	  | tee $(RUN_DIR)/spare_map.txt
spare-map-1.3: $(SPARE_FILL_DEF)
	python3 flow/spare/spare_map.py $(SPARE_FILL_DEF) $(addprefix --lef ,$(OWN_LEFS)) \
	  --map $(RUN_DIR)/spare_map_1.3.csv --start $(LOCK_DEF) | tee $(RUN_DIR)/spare_map_1.3.txt
spare-map-fault: $(RELEASE_DEF)
	flow/spare/spare_map_fault.sh $(RELEASE_DEF) $(RUN_DIR)/spare_map_fault $(OWN_LEFS)
spare-fill-wiring: $(RELEASE_DEF)
	python3 flow/fill/same_wiring.py $(R2_ECO_DEF) $(RELEASE_DEF) | tee $(RUN_DIR)/spare_fill_wiring.txt
spare-fill-wiring-1.3: $(SPARE_FILL_DEF)
	python3 flow/fill/same_wiring.py $(SPARE_DEF) $(SPARE_FILL_DEF) | tee $(RUN_DIR)/spare_fill_wiring_1.3.txt

# The SRAMs' datasheet gives their metal up to Metal4 (Physical Layout), and
# fill over them on Metal5 and TopMetal1 rests on that: their GDS must draw
# nothing higher. The fault case adds a Metal5 box to a copy.
SRAM_GDS = $(foreach m,RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(SRAM_DIR)/gds/$(m).gds)
sram-layers:
	@mkdir -p $(RUN_DIR)
	$(PYTHON_EXE) flow/fill/macro_layers.py $(SRAM_GDS) | tee $(RUN_DIR)/sram_layers.txt
sram-layers-fault:
	@mkdir -p $(RUN_DIR)/sram_layers_fault
	$(PYTHON_EXE) flow/fill/macro_layers_fault.py $(firstword $(SRAM_GDS)) $(RUN_DIR)/sram_layers_fault/sram.gds
	! $(PYTHON_EXE) flow/fill/macro_layers.py $(RUN_DIR)/sram_layers_fault/sram.gds > $(RUN_DIR)/sram_layers_fault/check.txt
	grep "^macro_layers: FAIL 1 layers above Metal4" $(RUN_DIR)/sram_layers_fault/check.txt

# Worst slack from each group of input ports on sign-off's parasitics of 1.3
# and 2.0, for the diodes' load on the port nets
port_slack = DESIGN=$(1) LEFS="$(OWN_LEFS)" LIBS="$(if $(filter slow,$(3)),$(SLOW_LIBS),$(FAST_LIBS))" \
  SDC=$(if $(filter 2.0,$(4)),$(R2_FUNC_SDC),constraints/soqpsk_demod_func.sdc) \
  SPEF=$(2)/parasitics/$(call bound_spef_name,$(3)).spef CORNER=$(3) \
  $(TIMER) scripts/port_slack.tcl > $(RUN_DIR)/port_slack/$(4)_$(3).log 2>&1
port-slack: $(SPARE_FILL_DEF) $(RELEASE_DEF)
	@mkdir -p $(RUN_DIR)/port_slack
	@pids=""; \
	$(foreach corner,slow fast,$(call port_slack,$(SPARE_FILL_DEF),$(SIGNOFF_OUT_1_3),$(corner),1.3) & pids="$$pids $$!"; \
	  $(call port_slack,$(RELEASE_DEF),$(SIGNOFF_OUT),$(corner),2.0) & pids="$$pids $$!"; ) \
	$(await) || { cat $(RUN_DIR)/port_slack/*.log | grep FAIL; exit 1; }
	$(foreach release,1.3 2.0,$(foreach corner,slow fast,echo "release $(release)"; \
	  grep -A4 "^port_slack:" $(RUN_DIR)/port_slack/$(release)_$(corner).log; )) true

# spare groups and port diodes over the floorplan
picture-spare: $(SPARE_DEF)
	DEF_FILE=$(SPARE_DEF) IMAGE_FILE=$(RUN_DIR)/spare_groups.png openroad -exit -no_init flow/spare/picture.tcl \
	  > $(SPARE_LOGS)/picture.log 2>&1
	cp $(RUN_DIR)/spare_groups.png doc/spare_groups.png

# The fill stage must refuse a start database that already holds fill.
fill-fault: $(FILL_DEF)
	mkdir -p $(RUN_DIR)/fill_fault
	! RESULTS_DIR=$(CURDIR)/$(RUN_DIR)/fill_fault FILL_START_ODB=$(CURDIR)/$(FILL_RESULTS)/6_final.odb \
	  FILL_START_SDC=$(CURDIR)/$(FILL_RESULTS)/6_1_fill.sdc $(LAYOUT_TOOL) flow/fill/fill.tcl \
	  > $(RUN_DIR)/fill_fault/fill.log 2>&1
	grep "FLW-0960.*the start database already holds fill" $(RUN_DIR)/fill_fault/fill.log

# The plan must fail on a copy of the 1.1 netlist that lacks the gate driving
# the timing flag's data input.
LOCK_FAULT_DIR = $(RUN_DIR)/lock_plan_fault
lock-plan-fault: $(NETLIST) $(NETLIST_1_1) $(ECO_DEF)
	flow/lock_eco/plan_fault.sh $(NETLIST) $(NETLIST_1_1) $(ECO_RESULTS)/6_final.v $(ECO_DEF) $(LOCK_FAULT_DIR) \
	  $(SLOW_LIBS)

# The ECO's sign-off configuration takes the cells that the patch removes from
# a generated file, which must equal the plan's list. The check must fail on a
# copy of that file with one name dropped.
LOCK_EXCEPT = signoff/soqpsk_demod_lock.except.toml
lock-except: $(LOCK_PLAN)
	python3 flow/lock_eco/except_list.py $(LOCK_PLAN) --check $(LOCK_EXCEPT)
lock-except-update: $(LOCK_PLAN)
	python3 flow/lock_eco/except_list.py $(LOCK_PLAN) --write $(LOCK_EXCEPT)
lock-except-fault: $(LOCK_PLAN)
	flow/lock_eco/except_fault.sh $(LOCK_PLAN) $(LOCK_EXCEPT) $(RUN_DIR)/lock_except_fault

picture: $(RELEASE_DEF)
	DEF_FILE=$(RELEASE_DEF) IMAGE_FILE=$(RUN_DIR)/layout.png openroad -exit -no_init flow/picture.tcl \
	  > $(LOGS)/picture.log 2>&1
	cp $(RUN_DIR)/layout.png $(PICTURE)

# Metal2 and its fill, 90 by 45 um where a capture bank's keep-out meets the core
picture-fill: $(FILL_DEF)
	DEF_FILE=$(FILL_DEF) IMAGE_FILE=$(RUN_DIR)/layout_fill.png LAYER=Metal2 AREA_UM="470 100 560 145" \
	  openroad -exit -no_init flow/fill/picture.tcl > $(FILL_LOGS)/picture.log 2>&1
	cp $(RUN_DIR)/layout_fill.png $(PICTURE_FILL)

# checks of the placed design
CHECK_LOG = $(LOGS)/3_check.log
check-placed: $(PLACED_DEF)
	ODB_FILE=$(PLACED_ODB) SDC_FILE=constraints/soqpsk_demod_func.sdc \
	  SLOW_LIB_FILES="$(SLOW_LIBS)" $(LAYOUT_TOOL) flow/check_placed.tcl > $(CHECK_LOG) 2>&1
	@! grep -E "unconstrained endpoint" $(CHECK_LOG) || { echo "unconstrained endpoints"; exit 1; }
	@! grep -iE "not found|matched? nothing|no (ports|pins|cells|nets|clocks) match" $(CHECK_LOG) \
	  || { echo "a constraint matches nothing"; exit 1; }
	@! grep -E "PSM-0069|not connected|unconnected" $(CHECK_LOG) || { echo "unconnected supply"; exit 1; }
	@grep -q "PSM-0040.*VDD" $(CHECK_LOG) && grep -q "PSM-0040.*VSS" $(CHECK_LOG) \
	  || { echo "supply check did not run"; exit 1; }
	@! grep -E "DPL-[0-9]+.*(violation|overlap)|Placement check failed" $(CHECK_LOG) \
	  || { echo "illegal placement"; exit 1; }
	@echo "placed design: constraints, placement and supplies clean"

paths: $(PLACED_DEF)
	ODB_FILE=$(PLACED_ODB) SDC_FILE=constraints/soqpsk_demod_func.sdc LOCAL_SKEW_NS=0.2 \
	  SLOW_LIB_FILES="$(SLOW_LIBS)" $(LAYOUT_TOOL) flow/report_paths.tcl > $(RUN_DIR)/paths.txt 2>&1
	@grep -A3 -E "^(worst slack|tns)" $(RUN_DIR)/paths.txt | head -20

congestion: $(PLACED_DEF)
	ODB_FILE=$(PLACED_ODB) PROJECT_DIR=$(CURDIR) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	  REPORT_FILE=$(RUN_DIR)/congestion.rpt $(LAYOUT_TOOL) flow/congestion.tcl > $(RUN_DIR)/congestion.log 2>&1
	@grep -iE "overflow|GRT-0096|GRT-0018" $(RUN_DIR)/congestion.log | tail -12

check: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk --outline $(OUTLINE) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(filter-out %stdcell.lef,$(LEF_FILES)))

# The check must fail on a copy with one survivor bank flipped back to R0.
check-fault: $(PLACED_DEF)
	sed -E '/^ *- u_traceback\.u_bank2\.u_macro /s/ FS ;/ N ;/' $(PLACED_DEF) > $(RUN_DIR)/flipped.def
	! python3 scripts/check_floorplan.py --def $(RUN_DIR)/flipped.def --config flow/config.mk --outline $(OUTLINE) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(filter-out %stdcell.lef,$(LEF_FILES))) \
	  > $(RUN_DIR)/flipped.txt
	grep "FAIL  south survivor pair mirrored" $(RUN_DIR)/flipped.txt

# The outline check must fail on a core 200 um narrower (about 0.59 full).
check-outline-fault: $(NETLIST)
	sed -E 's/^(export CORE_AREA = \S+ \S+) 1880.160/\1 1680.160/' $(OUTLINE) > $(RUN_DIR)/narrow_outline.mk
	! python3 flow/check_outline.py $(NETLIST) $(RUN_DIR)/narrow_outline.mk $(addprefix --lef ,$(LEF_FILES)) \
	  > $(RUN_DIR)/narrow_outline.txt
	grep "outline: FAIL" $(RUN_DIR)/narrow_outline.txt

# The placed netlist is proved against the RTL in two steps, through the
# synthesized netlist: a direct proof did not finish in 15 minutes.
equivalence: $(PLACED_DEF)
	$(EQUIVALENCE) $(RUN_DIR) $(EQ_TAPS) $(NETLIST) proof-rtl
	$(EQUIVALENCE) $(RUN_DIR) $(EQ_TAPS) $(PLACED_ODB) proof-placed $(NETLIST)

signoff-early: $(PLACED_DEF)
	signoff run signoff/soqpsk_demod.toml --early $(PLACED_DEF) --out build/flow/signoff-early

test-model:
	python3 -m pytest -q model/test_model.py

# the unit testbenches, in the 2.0 tree on release 2.0's RTL
test-units: $(R2_DESIGN)
	$(R2_TREE)/tests/run_units.sh

# Every run of the top-level testbench on release 2.0 with the SRAM pin checks
# bound to the macros. Sign-off's testbench may not reach inside the design,
# so these runs are the project's own.
bench-sram: $(R2_DESIGN)
	$(R2_TREE)/tests/run_sram_pins.sh

# The pin checks must fail on capture banks whose read enable stays on in
# write cycles.
bench-sram-fault: $(R2_DESIGN)
	$(R2_TREE)/tests/run_sram_pins.sh fault

# Sign-off's second build of the testbench compares a signature of every
# output port in every cycle with that of release 1.1 with 2.0's functional
# mends. port-signatures writes that table; port-signature checks 2.0 against
# it, and its fault case (the carrier gate without its phase error load) must
# differ on the workload.
port-signatures: $(LOCK_TREE_DESIGN)
	tests/signature/signatures.sh make
port-signature: $(R2_DESIGN)
	tests/signature/signatures.sh check
port-signature-fault: $(R2_DESIGN)
	tests/signature/signatures.sh check fault

# the lock cases one by one, and their fault case on the tree's own lock
# detector (release 1.0's), which must miss the locked blocks at 8 and 10 dB
bench-lock: $(LOCK_TREE_DESIGN)
	$(LOCK_TREE)/tests/run_lock_bench.sh
bench-lock-fault: $(LOCK_TREE_DESIGN)
	$(LOCK_TREE)/tests/run_lock_bench.sh release-1.0 $(CURDIR)/rtl/lock_detect.sv

# The patched unit test must fail on the tree's own lock detector.
UNIT_FAULT_TREE = build/eco/lock_unit_fault
unit-lock-fault: $(LOCK_TREE_DESIGN)
	rm -rf $(UNIT_FAULT_TREE)
	cp -r $(LOCK_TREE) $(UNIT_FAULT_TREE)
	rm -rf $(UNIT_FAULT_TREE)/build
	cp rtl/lock_detect.sv $(UNIT_FAULT_TREE)/rtl/lock_detect.sv
	! $(UNIT_FAULT_TREE)/tests/unit/run.sh lock_detect > $(UNIT_FAULT_TREE)/unit.log 2>&1
	grep "^FAIL lock_detect: [0-9]* errors" $(UNIT_FAULT_TREE)/unit.log

# The lock study extended on new seeds and judged on the blocks pooled with
# the long held-out run, by the rule in the plan (Constants). The repeat of
# that run must print its table again, or the pooled verdicts are void. A
# pooled row that misses fails the target and stays a listed miss.
LOCK_STUDY_OUT = $(RUN_DIR)/lock_study_30000.txt
lock-study:
	mkdir -p $(RUN_DIR)
	status=0; python3 model/lock_study.py --seed-base 30000 --runs 9 --bits 300000 --pool-with 9000:6:60000 \
	  --workers 6 > $(LOCK_STUDY_OUT) || status=$$?; \
	sed -n '/^== earlier run/,/^$$/p' $(LOCK_STUDY_OUT) | sed '1d;/^$$/d' > $(RUN_DIR)/lock_study_9000_repeat.txt; \
	if grep -v '^#' tests/cases/lock_study_9000.txt | diff - $(RUN_DIR)/lock_study_9000_repeat.txt; then \
	  echo "lock-study: the base-9000 repeat prints its table again"; \
	else echo "lock-study: FAIL, the base-9000 repeat differs, so the pooled verdicts are void"; status=2; fi; \
	sed -n '/^== pooled/,$$p' $(LOCK_STUDY_OUT); exit $$status

# The model's lock tests must fail with release 1.0's timing flag.
test-model-fault:
	! MODEL_FAULT=lock10 python3 -m pytest -q model/test_model.py -k lock > build/model_fault_lock10.txt 2>&1
	grep "FAILED .*test_timing_lock_locked_blocks\[awgn-8dB\]" build/model_fault_lock10.txt

# CI judges release 2.0: its design, bench, coverage and mutants, the
# regression tests of its RTL mends, its flow through global placement and
# the checks of the placed design. The lock cases run on release 1.1's tree,
# which 2.0's function equals port for port once 2.0's mends are applied to
# it (compare-ports).
ci:
	$(MAKE) lock-tree tree-2.0
	signoff run signoff/soqpsk_demod_power.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-ci
	$(MAKE) test-model test-model-fault test-units bench-sram bench-sram-fault bench-lock bench-lock-fault \
	  lock-tree-fault unit-lock-fault compare-ports compare-ports-fault port-signature-fault test-fixes
	$(MAKE) place-2.0
	$(MAKE) check-placed-2.0 paths-2.0 equivalence-2.0 signoff-early-2.0 check-fault-2.0 outline-2.0-fault check-2.0 \
	  reset-domain reset-domain-fault

# reset domains of the synthesized netlist
RESET_DOMAIN_ARGS = $(addprefix --liberty ,$(SLOW_LIBS)) --sdc $(RELEASE_SDC_func) \
  --allow scripts/reset_domain_check.txt
reset-domain: $(RELEASE_NETLIST)
	python3 scripts/reset_domain_check.py $(RELEASE_NETLIST) $(RESET_DOMAIN_ARGS) | tee $(RUN_DIR)/reset_domain.txt

# The check must fail on a copy in which fs_data[0] takes the core reset on its
# clear pin. The same copy clears the FIFO's Gray write pointer bit 0 from the
# converter reset, which must pass because it only reaches a synchronizer. It
# must also fail on the core_clk register nco_ready cleared from the converter
# reset's synchronizer, and on a reset entry in the list that matches nothing.
reset-domain-fault: $(RELEASE_NETLIST)
	scripts/reset_domain_fault.sh $(RELEASE_NETLIST) $(RUN_DIR)/reset_domain_fault $(RESET_DOMAIN_ARGS)

# sign-off
# Release 1.0 is judged by its own configuration, the 1.1 ECO by one with the
# same limits, its [frozen] table and its goals, the 1.2 fill by one with the
# same limits, its own [frozen] table and goals, and the kit's density rules,
# the 1.3 spare ECO, filled, by one with the same limits, a [frozen] table
# from 1.1's final DEF, its goals and the density rules, and release 2.0 by
# one with the same limits, its power goal and the density rules. A whole
# sign-off run takes about 25 to 30 minutes and 30 GB, so the five run one
# after the other and nothing else heavy runs beside them. The own checks
# judge the release in the making, 2.0, on sign-off's parasitics, and again on
# the fill's timing bound (fill-bound), with the fill's and the spare cells'
# own checks, the port comparison with 1.1, and its power from the same run.
SIGNOFF_OUT_1_0 = build/signoff-full-1.0
SIGNOFF_OUT_1_1 = build/signoff-full-1.1
SIGNOFF_OUT_1_2 = build/signoff-full-1.2
SIGNOFF_OUT_1_3 = build/signoff-full-1.3
SIGNOFF_OUT = build/signoff-full
# The release runs 'make signoff SIGNOFF_RECORD=--record', so that 2.0's whole
# run also writes the block's record (runs/signoff.csv); other runs leave the
# record as it is. 2.0 runs first, then 1.3 back to 1.0.
SIGNOFF_RECORD ?=
signoff: $(ECO_GDS) $(LOCK_GDS) $(FILL_GDS) $(SPARE_FILL_GDS) $(RELEASE_GDS) $(LOCK_TREE_DESIGN) $(R2_DESIGN)
	status=0; \
	signoff run signoff/soqpsk_demod_power.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT) | tee $(RUN_DIR)/signoff.txt || status=1; \
	signoff run signoff/release_1.3/soqpsk_demod.toml --out $(SIGNOFF_OUT_1_3) | tee $(RUN_DIR)/signoff_1.3.txt || status=1; \
	signoff run signoff/release_1.2/soqpsk_demod.toml --out $(SIGNOFF_OUT_1_2) | tee $(RUN_DIR)/signoff_1.2.txt || status=1; \
	signoff run signoff/release_1.1/soqpsk_demod.toml --out $(SIGNOFF_OUT_1_1) | tee $(RUN_DIR)/signoff_1.1.txt || status=1; \
	signoff run signoff/soqpsk_demod.toml --out $(SIGNOFF_OUT_1_0) | tee $(RUN_DIR)/signoff_1.0.txt || status=1; \
	$(MAKE) own-checks SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) power power-faults || status=1; \
	$(MAKE) compare-ports compare-ports-fault port-signature-fault bench-4state-2.0 outline-2.0-fault \
	  gate-enable-slack-fault test-fixes test-fixes-fault || status=1; \
	$(MAKE) reset-domain lock-plan-fault lock-except lock-except-fault lock-tree-fault || status=1; \
	$(MAKE) fill-wiring fill-wiring-fault fill-fault fill-capacitance fill-capacitance-fault || status=1; \
	$(MAKE) spare-map spare-map-fault spare-fill-wiring spare-map-1.3 spare-fill-wiring-1.3 sram-layers \
	  sram-layers-fault gds-repeat gds-repeat-fault fill-bound port-slack || status=1; \
	$(MAKE) handoff-antenna || status=1; \
	exit $$status

signoff-timing: $(RELEASE_GDS) $(R2_DESIGN)
	signoff run signoff/soqpsk_demod_power.toml --only slack,electrical,clocks --out build/signoff-timing

# The project's own checks on the final layout: clock tree and schedule,
# hold buffer area and worst hold in both modes at each corner, the worst
# setup and hold at the clock gates' enables at each corner, scan flush and
# the four-state reset check.
# Each writes its report and the target fails if any of them fails.
OWN_DIR = $(RUN_DIR)/own
SPEF_DIR ?=
OWN_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(LEF_FILES)
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
SLOW_CORNER = slow_1p08V_125C
FAST_CORNER = fast_1p32V_m40C
# The clock and hold reports run in openroad, whose timer sign-off uses. The
# layout tool's timer put the clock trees up to 5 ps earlier, and in shift mode
# read 45 ps less hold through other reference pins (tools notes, "Steps
# kept in openroad").
TIMER = openroad -exit -no_init
own_env = DESIGN=$(RELEASE_DEF) LEFS="$(OWN_LEFS)" SDC=$(RELEASE_SDC_$(or $(2),func)) \
  RC_TCL=$(PLATFORM_DIR)/setRC.tcl CORNER=$(1) LIBS="$(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS))" \
  SPEF=$(if $(SPEF_DIR),$(SPEF_DIR)/$(if $(filter slow,$(1)),$(SLOW_CORNER),$(FAST_CORNER)).spef)
own-checks: $(RELEASE_DEF)
	@mkdir -p $(OWN_DIR)
	status=0; \
	$(call own_env,slow) $(TIMER) scripts/clock_report.tcl \
	  > $(OWN_DIR)/clock_report_slow.txt 2>&1 || status=1; \
	$(call own_env,fast) $(TIMER) scripts/clock_report.tcl \
	  > $(OWN_DIR)/clock_report_fast.txt 2>&1 || status=1; \
	$(call own_env,slow) $(TIMER) scripts/hold_buffer_report.tcl \
	  > $(OWN_DIR)/hold_buffer_report_slow.txt 2>&1 || status=1; \
	$(call own_env,fast) $(TIMER) scripts/hold_buffer_report.tcl \
	  > $(OWN_DIR)/hold_buffer_report_fast.txt 2>&1 || status=1; \
	$(call own_env,slow,shift) $(TIMER) scripts/hold_buffer_report.tcl \
	  > $(OWN_DIR)/hold_buffer_report_shift_slow.txt 2>&1 || status=1; \
	$(call own_env,fast,shift) $(TIMER) scripts/hold_buffer_report.tcl \
	  > $(OWN_DIR)/hold_buffer_report_shift_fast.txt 2>&1 || status=1; \
	$(call own_env,slow) $(TIMER) scripts/gate_enable_slack.tcl > $(OWN_DIR)/gate_enable_slack_slow.txt 2>&1 || status=1; \
	$(call own_env,fast) $(TIMER) scripts/gate_enable_slack.tcl > $(OWN_DIR)/gate_enable_slack_fast.txt 2>&1 || status=1; \
	scripts/scan_flush $(RELEASE_RESULTS)/6_final.v $(RELEASE_RESULTS)/scan_chains.txt --out $(CURDIR)/$(OWN_DIR)/scan_flush \
	  > $(OWN_DIR)/scan_flush.txt 2>&1 || status=1; \
	scripts/reset_xcheck $(RELEASE_RESULTS)/6_final.v --out $(CURDIR)/$(OWN_DIR)/reset_xcheck \
	  > $(OWN_DIR)/reset_xcheck.txt 2>&1 || status=1; \
	grep -E "^[a-z_]+: (PASS|FAIL)" $(OWN_DIR)/*.txt; \
	exit $$status

# The enable check must fail with core_clk at 2 ns, which no enable meets.
gate-enable-slack-fault: $(RELEASE_DEF)
	@mkdir -p $(OWN_DIR)/gate_enable_fault
	sed '/^create_clock -name core_clk/s/-period 7.27/-period 2.0/' $(RELEASE_SDC_func) \
	  > $(OWN_DIR)/gate_enable_fault/func.sdc
	! $(call own_env,slow) SDC=$(OWN_DIR)/gate_enable_fault/func.sdc $(TIMER) scripts/gate_enable_slack.tcl \
	  > $(OWN_DIR)/gate_enable_fault/check.txt 2>&1
	grep "^gate_enable_slack: FAIL .* worst setup -" $(OWN_DIR)/gate_enable_fault/check.txt

# Power of the release for the chip's budget: the workload on sign-off's
# parasitics and activity at each corner, and scan shift at the tester's
# 25 MHz with random data through every chain, each from a session of its own.
# The typical workload is split by unit and searched for registers that a
# clock gate would serve, and sign-off's IR analysis gives the grid's current
# density. POWER_FROM names the sign-off run whose parasitics, activity and IR
# segments are read.
POWER_DIR = $(RUN_DIR)/power
POWER_FROM ?= $(SIGNOFF_OUT)
POWER_CORNERS = slow typical fast
POWER_VOLTS_slow = 1.08
POWER_VOLTS_typical = 1.2
POWER_VOLTS_fast = 1.32
POWER_SPEF_slow = $(SLOW_CORNER)
POWER_SPEF_typical = typ_1p20V_25C
POWER_SPEF_fast = $(FAST_CORNER)
POWER_SHIFT_CYCLES = 1000
power_run = OUT=$(POWER_DIR) TAG=$(1)_$(2) LIBS="$(HANDOFF_LIBS_$(2))" LEFS="$(OWN_LEFS)" DESIGN=$(RELEASE_DEF) \
  SDC=$(RELEASE_SDC_$(1)) SPEF=$(POWER_FROM)/parasitics/$(POWER_SPEF_$(2)).spef \
  $(if $(filter func,$(1)),ACTIVITY=$(POWER_FROM)/activity/activity.tcl,NET_ACTIVITY=$(POWER_DIR)/shift/nets.txt) \
  openroad -exit -no_init -threads 2 scripts/power_report.tcl > $(POWER_DIR)/$(1)_$(2).log 2>&1
power_runs = $(foreach mode,func shift,$(foreach corner,$(POWER_CORNERS),\
  --run $(mode)_$(corner):$(POWER_VOLTS_$(corner)):$(POWER_DIR)/$(mode)_$(corner).log:$(POWER_DIR)/instances_$(mode)_$(corner).tsv))
GRID_CURRENT = python3 scripts/grid_current.py --def $(RELEASE_DEF) --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef
power: $(RELEASE_DEF)
	rm -rf $(POWER_DIR)
	mkdir -p $(POWER_DIR)
	scripts/scan_shift_activity $(RELEASE_RESULTS)/6_final.v $(RELEASE_RESULTS)/scan_chains.txt \
	  --cycles $(POWER_SHIFT_CYCLES) --sram-idle --out $(POWER_DIR)/shift | tee $(POWER_DIR)/shift_activity.txt
	python3 scripts/vcd_activity.py $(POWER_DIR)/shift/shift.vcd --scope tb_scan_shift.dut --clock scan_clk \
	  --out $(POWER_DIR)/shift/nets.txt | tee -a $(POWER_DIR)/shift_activity.txt
	rm $(POWER_DIR)/shift/shift.vcd
	@pids=""; \
	$(foreach mode,func shift,$(foreach corner,$(POWER_CORNERS),$(call power_run,$(mode),$(corner)) & pids="$$pids $$!"; )) \
	$(await) || { grep -h "FAIL\|Error" $(POWER_DIR)/*.log; exit 1; }
	python3 scripts/power_summary.py $(power_runs) --units func_typical --netlist $(RELEASE_RESULTS)/6_final.v \
	  $(addprefix --liberty ,$(HANDOFF_LIBS_typical)) --out $(POWER_DIR) | tee $(POWER_DIR)/power_summary.txt
	python3 scripts/gating_candidates.py $(RELEASE_RESULTS)/6_final.v $(addprefix --liberty ,$(HANDOFF_LIBS_typical)) \
	  --sdc $(RELEASE_SDC_func) --activity $(POWER_FROM)/activity/activity.tcl \
	  --power $(POWER_DIR)/instances_func_typical.tsv --reasons doc/clock_gates_left.csv --out $(POWER_DIR) \
	  | tee $(POWER_DIR)/gating_candidates.txt
	$(GRID_CURRENT) --current VDD:$(POWER_FROM)/ir/VDD.current.csv --current VSS:$(POWER_FROM)/ir/VSS.current.csv \
	  --out $(POWER_DIR)/grid_current.csv | tee $(POWER_DIR)/grid_current.txt

# Each of the power scripts that judges must fail on a bad input: the grid
# check on segment currents with one rail segment at 1 mA, the summary on a
# report whose activity reaches too few pins, the gating search on an activity
# table without the registers and on a reasons list without the converter FIFO
# row, and the shift bench on a chain list that is one
# flop short and on release 1.3, whose SRAMs follow the chains in shift.
POWER_FAULT = $(POWER_DIR)/fault
power-faults: $(RELEASE_DEF) $(SPARE_FILL_DEF)
	rm -rf $(POWER_FAULT)
	mkdir -p $(POWER_FAULT)
	awk -F, 'NR > 1 && !done && $$1 == "Metal1" && $$4 == "Metal1" && $$3 == $$6 {$$7 = "1.0e-03"; done = 1} 1' OFS=, \
	  $(POWER_FROM)/ir/VSS.current.csv > $(POWER_FAULT)/VSS.current.csv
	! $(GRID_CURRENT) --current VSS:$(POWER_FAULT)/VSS.current.csv > $(POWER_FAULT)/grid_current.txt
	grep "^grid_current: FAIL, a segment is over its limit" $(POWER_FAULT)/grid_current.txt
	sed 's/^unannotated .*/unannotated 150000/' $(POWER_DIR)/shift_typical.log > $(POWER_FAULT)/shift_typical.log
	! python3 scripts/power_summary.py \
	  --run shift_typical:1.2:$(POWER_FAULT)/shift_typical.log:$(POWER_DIR)/instances_shift_typical.tsv \
	  --units shift_typical --netlist $(RELEASE_RESULTS)/6_final.v $(addprefix --liberty ,$(HANDOFF_LIBS_typical)) \
	  --out $(POWER_FAULT) > $(POWER_FAULT)/power_summary.txt
	grep "^power_summary: FAIL, run shift_typical has activity on" $(POWER_FAULT)/power_summary.txt
	grep -v '\\$$_[A-Z0-9_]*_\.[A-Z_]*)"' $(POWER_FROM)/activity/activity.tcl > $(POWER_FAULT)/activity.tcl
	status=0; python3 scripts/gating_candidates.py $(RELEASE_RESULTS)/6_final.v $(addprefix --liberty ,$(HANDOFF_LIBS_typical)) \
	  --sdc $(RELEASE_SDC_func) --activity $(POWER_FAULT)/activity.tcl \
	  --power $(POWER_DIR)/instances_func_typical.tsv > $(POWER_FAULT)/gating_candidates.txt || status=$$?; \
	  test "$$status" = 2
	grep "^gating_candidates: FAIL (cannot run): 0 of" $(POWER_FAULT)/gating_candidates.txt
	! python3 scripts/gating_candidates.py $(RELEASE_RESULTS)/6_final.v $(addprefix --liberty ,$(HANDOFF_LIBS_typical)) \
	  --sdc $(RELEASE_SDC_func) --activity $(POWER_FROM)/activity/activity.tcl \
	  --power $(POWER_DIR)/instances_func_typical.tsv --reasons tests/cases/clock_gates_left_missing.csv \
	  --out $(POWER_FAULT)/reasons > $(POWER_FAULT)/gating_reasons.txt
	grep "^gating_candidates: FAIL, [0-9]* remaining candidates with no reason" $(POWER_FAULT)/gating_reasons.txt
	awk '$$1 == 0 {NF = NF - 1} 1' $(RELEASE_RESULTS)/scan_chains.txt > $(POWER_FAULT)/scan_chains.txt
	! scripts/scan_shift_activity $(RELEASE_RESULTS)/6_final.v $(POWER_FAULT)/scan_chains.txt --cycles 20 \
	  --out $(POWER_FAULT)/shift > $(POWER_FAULT)/shift_activity.txt
	grep "SHIFT FAIL: [0-9]* scan output mismatches" $(POWER_FAULT)/shift_activity.txt
	! scripts/scan_shift_activity $(SPARE_FILL_RESULTS)/6_final.v $(SPARE_FILL_RESULTS)/scan_chains.txt --cycles 20 \
	  --sram-idle --out $(POWER_FAULT)/shift_1.3 > $(POWER_FAULT)/shift_activity_1.3.txt
	grep "SHIFT FAIL: a macro enable was not low in [1-9][0-9]* of" $(POWER_FAULT)/shift_activity_1.3.txt

# hand-off views from the release's final database
# One extraction serves the three corners, because sign-off times the slow
# corner with the kit's nominal capacitance scaled by 1.12 and the fast corner
# with it scaled by 0.88, and we match it. Each mode's constraints are written
# out with the reference pins that at_mean_arrival gives with the three corners
# loaded, and each corner alone is asked for its own pins to compare. Each
# corner and mode gets its timing model from a session of its own with only that
# corner's libraries loaded. The models are written from those constraints
# without set_driving_cell, because the driving cell would otherwise be counted
# into every arc of the model.
# HANDOFF_RELEASE=1.3 writes the views of release 1.3 (1.2, 1.1 and 1.0 those
# of the earlier releases).
HANDOFF_RELEASE ?= 2.0
HANDOFF_RESULTS = $(strip $(if $(filter 1.0,$(HANDOFF_RELEASE)),$(ECO_RESULTS),\
  $(if $(filter 1.1,$(HANDOFF_RELEASE)),$(LOCK_RESULTS),\
  $(if $(filter 1.2,$(HANDOFF_RELEASE)),$(FILL_RESULTS),\
  $(if $(filter 1.3,$(HANDOFF_RELEASE)),$(SPARE_FILL_RESULTS),$(RELEASE_RESULTS))))))
HANDOFF_DEF = $(HANDOFF_RESULTS)/6_final.def
HANDOFF_GDS = $(HANDOFF_RESULTS)/6_final.gds
# Sign-off's extractor does not see fill, so the parasitics of a filled
# release are extracted from the copy with its fill tied to ground, the bound
# of the fill's effect.
TIED_DEF_1_2 = $(RUN_DIR)/fill_tied/tied.def
TIED_DEF_1_3 = $(RUN_DIR)/spare_tied/tied.def
TIED_DEF = $(R2_DIR)/fill_tied/tied.def
HANDOFF_EXTRACT_DEF = $(strip $(if $(filter 1.0 1.1,$(HANDOFF_RELEASE)),$(HANDOFF_DEF),\
  $(if $(filter 1.2,$(HANDOFF_RELEASE)),$(TIED_DEF_1_2),\
  $(if $(filter 1.3,$(HANDOFF_RELEASE)),$(TIED_DEF_1_3),$(TIED_DEF)))))
HANDOFF_DIR = $(RUN_DIR)/handoff_$(HANDOFF_RELEASE)
HANDOFF_WORK = $(RUN_DIR)/handoff_work_$(HANDOFF_RELEASE)
HANDOFF_CHECK = $(HANDOFF_WORK)/check_views.txt
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_SCENES = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(corner):$(mode)))
HANDOFF_FILES = flow/spare/spare_map.py flow/handoff/abstract.tcl flow/handoff/antenna_figures.py flow/handoff/extract.tcl flow/handoff/standalone_sdc.tcl \
  flow/handoff/timing_view.tcl flow/handoff/hold_table.py flow/handoff/check_views.tcl \
  scripts/clock_report.tcl scripts/hold_buffer_report.tcl doc/clock_schedule.csv $(SDC_FILES) $(R2_FUNC_SDC)
HANDOFF_LIBS_slow = $(SLOW_LIBS)
HANDOFF_LIBS_typical = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
HANDOFF_LIBS_fast = $(FAST_LIBS)
HANDOFF_CAPACITANCE = slow 1.12 typical 1 fast 0.88
$(eval $(call stamp_rule,handoff_$(HANDOFF_RELEASE),$(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_EXTRACT_DEF) $(HANDOFF_FILES)))

# The extraction and the constraints run in openroad too. The layout tool's
# extractor gave 5% more capacitance than sign-off's, and its sessions take the
# other branch of sign-off's SDC procedures, which picked other pins in
# one-corner sessions. The hold reports on the written constraints gave the same figures
# in both tools, so they run in the layout tool.
corners_env = CORNERS="$(1)" DEF=$(HANDOFF_DEF) LEFS="$(OWN_LEFS)" $(foreach corner,$(1),\
  LIBS_$(corner)="$(HANDOFF_LIBS_$(corner))" SPEF_$(corner)=$(HANDOFF_DIR)/soqpsk_demod_$(corner).spef)
HANDOFF_SDC_func = $(if $(filter 2.0,$(HANDOFF_RELEASE)),$(R2_FUNC_SDC),constraints/soqpsk_demod_func.sdc)
HANDOFF_SDC_shift = constraints/soqpsk_demod_shift.sdc
standalone_sdc = $(call corners_env,$(HANDOFF_CORNERS)) SDC=$(HANDOFF_SDC_$(1)) \
  OUT=$(HANDOFF_DIR)/soqpsk_demod_$(1).sdc DUMP=$(HANDOFF_WORK)/resolved_$(1).sdc \
  RESOLVED_BY="make handoff on $(HANDOFF_DEF)" $(TIMER) flow/handoff/standalone_sdc.tcl \
  > $(HANDOFF_WORK)/standalone_$(1).log 2>&1
pin_check = $(call corners_env,$(1)) MODE=$(2) SDC=$(HANDOFF_SDC_$(2)) \
  WRITTEN_SDC=$(HANDOFF_DIR)/soqpsk_demod_$(2).sdc $(TIMER) flow/handoff/standalone_sdc.tcl \
  > $(HANDOFF_WORK)/pins_$(2)_$(1).log 2>&1
timing_view = NUM_CORES=4 ODB_FILE=$(HANDOFF_RESULTS)/6_final.odb CORNER=$(1) MODE=$(2) \
  LIB_FILES="$(HANDOFF_LIBS_$(1))" SPEF=$(HANDOFF_DIR)/soqpsk_demod_$(1).spef \
  MODEL_SDC=$(HANDOFF_WORK)/model_$(2).sdc LIB_OUT=$(HANDOFF_DIR)/soqpsk_demod_$(2)_$(1).lib \
  $(LAYOUT_TOOL) flow/handoff/timing_view.tcl > $(HANDOFF_WORK)/timing_view_$(2)_$(1).log 2>&1
handoff_env = DESIGN=$(HANDOFF_DEF) LEFS="$(OWN_LEFS)" SDC=$(HANDOFF_DIR)/soqpsk_demod_$(2).sdc CORNER=$(1) \
  LIBS="$(HANDOFF_LIBS_$(1))" SPEF=$(HANDOFF_DIR)/soqpsk_demod_$(1).spef
hold_report = $(call handoff_env,$(1),$(2)) $(LAYOUT_TOOL) scripts/hold_buffer_report.tcl \
  > $(HANDOFF_WORK)/hold_$(1)_$(2).txt 2>&1
check_views = VIEW_DIR=$(1) WORK_DIR=$(2) PART=$(3) MODE=$(4) CORNERS="$(HANDOFF_CORNERS)" \
  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef LEFS="$(OWN_LEFS)" LIBS="$(SLOW_LIBS)" \
  RESOLVED_DUMP=$(HANDOFF_WORK)/resolved_$(4).sdc $(LAYOUT_TOOL) flow/handoff/check_views.tcl \
  > $(2)/check_$(3)_$(4).log 2>&1
scene_corner = $(word 1,$(subst :, ,$(1)))
scene_mode = $(word 2,$(subst :, ,$(1)))
# jobs started side by side with '& pids="$$pids $$!"', then all awaited
await = status=0; for pid in $$pids; do wait $$pid || status=1; done; test $$status = 0

# The abstract's antenna figures are those that the chip's antenna check
# reads for our pins, so each is recomputed from the final DEF.
ANTENNA_FIGURES = python3 flow/handoff/antenna_figures.py --def $(HANDOFF_DEF) $(addprefix --lef ,$(OWN_LEFS))

handoff: $(HANDOFF_CHECK) handoff-antenna

# The abstract's antenna figures against our own from the final DEF. It runs
# once every view is written, so that a difference leaves the views in place.
handoff-antenna: $(HANDOFF_CHECK)
	$(ANTENNA_FIGURES) --abstract $(HANDOFF_DIR)/soqpsk_demod.lef > $(HANDOFF_WORK)/antenna_figures.txt \
	  || { grep "^FAIL" $(HANDOFF_WORK)/antenna_figures.txt; exit 1; }
	tail -1 $(HANDOFF_WORK)/antenna_figures.txt
$(HANDOFF_CHECK): $(STAMPS)/handoff_$(HANDOFF_RELEASE).hash
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/soqpsk_demod.gds
	@echo "abstract, netlist and parasitics"
	@pids=""; \
	NUM_CORES=4 ODB_FILE=$(HANDOFF_RESULTS)/6_final.odb LEF_OUT=$(HANDOFF_DIR)/soqpsk_demod.lef \
	  NETLIST_OUT=$(HANDOFF_DIR)/soqpsk_demod.v $(LAYOUT_TOOL) flow/handoff/abstract.tcl \
	  > $(HANDOFF_WORK)/abstract.log 2>&1 & pids="$$pids $$!"; \
	DEF=$(HANDOFF_EXTRACT_DEF) LEFS="$(OWN_LEFS)" RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules WORK_DIR=$(HANDOFF_WORK) \
	  CAPACITANCE_FACTORS="$(HANDOFF_CAPACITANCE)" SPEF_OUT=$(HANDOFF_DIR)/soqpsk_demod_CORNER.spef \
	  $(TIMER) flow/handoff/extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1 & pids="$$pids $$!"; \
	$(await) || { tail -3 $(HANDOFF_WORK)/abstract.log $(HANDOFF_WORK)/extract.log; exit 1; }
	$(if $(filter 1.3 2.0,$(HANDOFF_RELEASE)),python3 flow/spare/spare_map.py $(HANDOFF_DEF) $(addprefix --lef ,$(OWN_LEFS)) \
	  --map $(HANDOFF_DIR)/soqpsk_demod_spares.csv > $(HANDOFF_WORK)/spare_map.txt \
	  || { tail -3 $(HANDOFF_WORK)/spare_map.txt; exit 1; })
	@echo "standalone constraints"
	@pids=""; \
	$(foreach mode,$(HANDOFF_MODES),$(call standalone_sdc,$(mode)) & pids="$$pids $$!"; ) \
	$(await) || { grep -h "FAIL\|Error" $(HANDOFF_WORK)/standalone_*.log; exit 1; }
	grep -h "^reference" $(HANDOFF_WORK)/standalone_*.log
	$(foreach mode,$(HANDOFF_MODES),sed '/^\s*set_driving_cell/d' $(HANDOFF_DIR)/soqpsk_demod_$(mode).sdc \
	  > $(HANDOFF_WORK)/model_$(mode).sdc && ) true
	@echo "pins of each corner alone, timing models, clock and hold reports"
	@pids=""; \
	$(foreach scene,$(HANDOFF_SCENES),$(call pin_check,$(call scene_corner,$(scene)),$(call scene_mode,$(scene))) \
	  & pids="$$pids $$!"; ) \
	$(call handoff_env,slow,func) GROUPS_CSV=$(HANDOFF_DIR)/clock_schedule.csv \
	  $(TIMER) scripts/clock_report.tcl > $(HANDOFF_WORK)/clock_report_slow.txt 2>&1 & pids="$$pids $$!"; \
	( $(foreach scene,$(HANDOFF_SCENES),$(call timing_view,$(call scene_corner,$(scene)),$(call scene_mode,$(scene))) && ) \
	  true ) & pids="$$pids $$!"; \
	( $(foreach scene,$(HANDOFF_SCENES),$(call hold_report,$(call scene_corner,$(scene)),$(call scene_mode,$(scene))) && ) \
	  true ) & pids="$$pids $$!"; \
	$(await) || { grep -h "FAIL\|Error" $(HANDOFF_WORK)/pins_*.log $(HANDOFF_WORK)/timing_view_*.log \
	  $(HANDOFF_WORK)/clock_report_slow.txt $(HANDOFF_WORK)/hold_*.txt; exit 1; }
	grep -h "^pin_check:" $(HANDOFF_WORK)/pins_*.log | tee $(HANDOFF_WORK)/reference_pins.txt
	head -1 $(HANDOFF_DIR)/clock_schedule.csv | grep -qx "group,corner,plan_ns,achieved_ns,error_ns"
	diff <(cut -d, -f1 doc/clock_schedule.csv | tail -n +2) <(cut -d, -f1 $(HANDOFF_DIR)/clock_schedule.csv | tail -n +2)
	awk -F, 'NR > 1 && ($$3 !~ /^-?[0-9.]+$$/ || $$4 !~ /^-?[0-9.]+$$/) {exit 1}' $(HANDOFF_DIR)/clock_schedule.csv
	python3 flow/handoff/hold_table.py --out $(HANDOFF_DIR)/hold_buffers.txt \
	  $(foreach scene,$(HANDOFF_SCENES),$(scene)=$(HANDOFF_WORK)/hold_$(subst :,_,$(scene)).txt)
	@echo "read-back"
	@pids=""; \
	$(foreach part,views constraints,$(foreach mode,$(HANDOFF_MODES),\
	  $(call check_views,$(HANDOFF_DIR),$(HANDOFF_WORK),$(part),$(mode)) & pids="$$pids $$!"; )) \
	$(await) || { grep -h "^FAIL\|^check_views" $(HANDOFF_WORK)/check_*.log; exit 1; }
	grep -h -E "^(lef|timing|sdc|check_views):" \
	  $(foreach part,views constraints,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/check_$(part)_$(mode).log)) | tee $@

# The read-back check must fail on a copy of the views whose LEF lacks one pin,
# and on a copy whose functional constraints source a file that is not there.
HANDOFF_FAULT = $(HANDOFF_WORK)/fault
handoff-fault: $(HANDOFF_CHECK)
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)
	cp $(HANDOFF_DIR)/soqpsk_demod.v $(HANDOFF_DIR)/soqpsk_demod_*.lib $(HANDOFF_FAULT)/
	sed '/^  PIN s_axi_rdata\[0\]$$/,/^  END s_axi_rdata\[0\]$$/d' $(HANDOFF_DIR)/soqpsk_demod.lef \
	  > $(HANDOFF_FAULT)/soqpsk_demod.lef
	sed '3i source constraints/port_budgets.tcl' $(HANDOFF_DIR)/soqpsk_demod_func.sdc > $(HANDOFF_FAULT)/soqpsk_demod_func.sdc
	! $(call check_views,$(HANDOFF_FAULT),$(HANDOFF_FAULT),views,func)
	! $(call check_views,$(HANDOFF_FAULT),$(HANDOFF_FAULT),constraints,func)
	grep -h -E "^(FAIL|check_views)" $(HANDOFF_FAULT)/check_views_func.log $(HANDOFF_FAULT)/check_constraints_func.log
	grep -q "^FAIL  LEF and netlist ports differ: .*s_axi_rdata\[0\]" $(HANDOFF_FAULT)/check_views_func.log
	grep -q "^FAIL  soqpsk_demod_func.sdc does not read: .*port_budgets.tcl" $(HANDOFF_FAULT)/check_constraints_func.log

# The antenna figures must fail on a copy of the abstract without one pin's
# gate area and on a copy with another pin's gate area changed.
ANTENNA_FAULT = $(HANDOFF_WORK)/antenna_fault
antenna-figures-fault: $(HANDOFF_CHECK)
	flow/handoff/antenna_fault.sh $(HANDOFF_DIR)/soqpsk_demod.lef $(ANTENNA_FAULT) $(HANDOFF_DEF) $(OWN_LEFS)

# Worst slack from the hand-off views (the DEF stands for the GDS) beside the
# figures of a sign-off run on the same database, corner by corner.
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_SIGNOFF_CORNERS = slow=$(SLOW_CORNER) typical=typ_1p20V_25C fast=$(FAST_CORNER)
handoff_slack = $(call handoff_env,$(1),$(2)) MODE=$(2) DEF=$(HANDOFF_DEF) $(TIMER) flow/handoff/slack.tcl \
  > $(HANDOFF_WORK)/slack_$(1)_$(2).log 2>&1
handoff-slack: $(HANDOFF_CHECK)
	@pids=""; \
	$(foreach scene,$(HANDOFF_SCENES),$(call handoff_slack,$(call scene_corner,$(scene)),$(call scene_mode,$(scene))) \
	  & pids="$$pids $$!"; ) \
	$(await) || { tail -3 $(HANDOFF_WORK)/slack_*.log; exit 1; }
	python3 flow/handoff/slack_table.py --report $(HANDOFF_SIGNOFF)/report.json \
	  $(addprefix --corner ,$(HANDOFF_SIGNOFF_CORNERS)) \
	  $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_WORK)/slack_$(subst :,_,$(scene)).log) \
	  | tee $(HANDOFF_WORK)/slack_comparison.txt

# Views of release 1.2 beside those of 1.3: the abstract must be equal but for
# the lines that name the run and the pins' antenna figures, which the port
# diodes change, and both constraints too but for the register clock pins that
# the port budgets reference, which follow the clock arrivals of the
# parasitics (both are the fill's bound). The timing models are compared
# table by table.
HANDOFF_COMPARE = $(RUN_DIR)/handoff_compare.txt
HANDOFF_TEXT_VIEWS = soqpsk_demod.lef
HANDOFF_CONSTRAINT_VIEWS = soqpsk_demod_func.sdc soqpsk_demod_shift.sdc
HANDOFF_MODELS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),soqpsk_demod_$(mode)_$(corner).lib))
handoff-1.1:
	$(MAKE) handoff HANDOFF_RELEASE=1.1
handoff-1.2:
	$(MAKE) handoff HANDOFF_RELEASE=1.2
handoff-1.3:
	$(MAKE) handoff HANDOFF_RELEASE=1.3
handoff-compare: handoff-1.2 handoff-1.3
	python3 flow/handoff/compare_views.py $(RUN_DIR)/handoff_1.2 $(RUN_DIR)/handoff_1.3 \
	  --abstract $(HANDOFF_TEXT_VIEWS) --constraints $(HANDOFF_CONSTRAINT_VIEWS) --liberty $(HANDOFF_MODELS) \
	  | tee $(HANDOFF_COMPARE)

# The release GDS must repeat byte for byte: the filled DEF is streamed a
# second time in a flow variant of its own and given its Activ fill again, and
# the two files must be equal. The GDS of 1.0 and 1.1 differ from build to build only
# in the time stamps that the stream writer puts on every cell; the fill
# stage writes none. The fault case holds the GDS against the stream before
# the fill stage rewrote it, which carries time stamps, and must fail.
REPEAT_RESULTS = $(RUN_DIR)/results/ihp-sg13g2/soqpsk_demod/fill_repeat
REPEAT_LOGS = $(RUN_DIR)/logs/ihp-sg13g2/soqpsk_demod/fill_repeat
same_gds = a=$$(sha256sum < $(1) | cut -c1-64); b=$$(sha256sum < $(2) | cut -c1-64); \
  if cmp -s $(1) $(2); then echo "gds-repeat: PASS $(1) and $(2) are equal (sha256 $$a)"; \
  else echo "gds-repeat: FAIL $(1) (sha256 $$a) and $(2) (sha256 $$b) differ"; false; fi
gds-repeat: $(RELEASE_GDS)
	rm -rf $(REPEAT_RESULTS) $(REPEAT_LOGS)
	mkdir -p $(REPEAT_RESULTS) $(REPEAT_LOGS)
	cp $(RELEASE_DEF) $(REPEAT_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=fill_repeat do-klayout_tech do-klayout do-klayout_wrap do-gds-merged > $(RUN_DIR)/gds_repeat.log 2>&1
	$(PYTHON_EXE) flow/fill/front_fill.py $(REPEAT_RESULTS)/6_1_merged.gds $(REPEAT_RESULTS)/6_final.gds \
	  --def $(REPEAT_RESULTS)/6_final.def >> $(RUN_DIR)/gds_repeat.log
	$(call same_gds,$(RELEASE_GDS),$(REPEAT_RESULTS)/6_final.gds) | tee $(RUN_DIR)/gds_repeat.txt
gds-repeat-fault: $(RELEASE_GDS)
	! { $(call same_gds,$(RELEASE_GDS),$(RELEASE_RESULTS)/6_1_merged.gds); } > $(RUN_DIR)/gds_repeat_fault.txt
	grep "^gds-repeat: FAIL" $(RUN_DIR)/gds_repeat_fault.txt

# The fill's effect on timing. Sign-off's extraction does not see fill, so its
# timing of a filled release equals that of its start, and the effect is
# bounded here: a scratch copy of the filled block with every fill shape tied
# to VSS (fill tied to ground couples at least as much as floating fill) is
# extracted as the hand-off extracts, beside the release before its fill
# (2.0's hold ECO) extracted the same way, and both are timed in
# both modes at the slow and fast corners with the hand-off's standalone
# constraints. The own clock and hold checks then run on the bound's
# parasitics. fill-capacitance compares the flow's extractions of 1.1 and 1.2
# (the final report's, which see the fill) and sign-off's own (which do not);
# its fault case compares 1.1's with itself.
BOUND_DIR = $(RUN_DIR)/fill_bound
BOUND_BEFORE_DEF = $(R2_ECO_DEF)
BOUND_CORNERS = slow fast
bound_spef_name = $(if $(filter slow,$(1)),$(SLOW_CORNER),$(FAST_CORNER))
bound_timing = LIBS="$(if $(filter slow,$(2)),$(SLOW_LIBS),$(FAST_LIBS))" LEFS="$(OWN_LEFS)" \
  DEF=$(if $(filter before,$(1)),$(BOUND_BEFORE_DEF),$(TIED_DEF)) \
  SPEF=$(BOUND_DIR)/$(1)/$(call bound_spef_name,$(2)).spef SDC=$(HANDOFF_DIR)/soqpsk_demod_$(3).sdc \
  CORNER=$(2) MODE=$(3) $(TIMER) flow/fill/bound_timing.tcl > $(BOUND_DIR)/timing_$(1)_$(3)_$(2).log 2>&1
# $(call tie_rule,STAMP,FILLED_DEF,TIED_DEF)
define tie_rule
$$(eval $$(call stamp_rule,$(1),$(2) flow/fill/tie_fill.tcl))
$(3): $$(STAMPS)/$(1).hash
	@mkdir -p $$(@D)
	LEFS="$$(OWN_LEFS)" DEF=$(2) DEF_OUT=$$@.new $$(TIMER) flow/fill/tie_fill.tcl \
	  > $$(@D)/tie_fill.log 2>&1 || { tail -3 $$(@D)/tie_fill.log; exit 1; }
	grep "^tie_fill:" $$(@D)/tie_fill.log
	mv $$@.new $$@
endef
$(eval $(call tie_rule,fill_tie,$(FILL_DEF),$(TIED_DEF_1_2)))
$(eval $(call tie_rule,spare_tie,$(SPARE_FILL_DEF),$(TIED_DEF_1_3)))
$(eval $(call tie_rule,fill_tie_2.0,$(R2_FILL_DEF),$(TIED_DEF)))
fill-tie: $(TIED_DEF)
fill-bound: $(HANDOFF_CHECK) $(TIED_DEF)
	rm -rf $(BOUND_DIR)
	mkdir -p $(BOUND_DIR)/before $(BOUND_DIR)/after
	@pids=""; \
	$(foreach side,before after,DEF=$(if $(filter before,$(side)),$(BOUND_BEFORE_DEF),$(TIED_DEF)) \
	  LEFS="$(OWN_LEFS)" RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules WORK_DIR=$(BOUND_DIR)/$(side) \
	  CAPACITANCE_FACTORS="$(SLOW_CORNER) 1.12 $(FAST_CORNER) 0.88" SPEF_OUT=$(BOUND_DIR)/$(side)/CORNER.spef \
	  $(TIMER) flow/handoff/extract.tcl > $(BOUND_DIR)/extract_$(side).log 2>&1 & pids="$$pids $$!"; ) \
	$(await) || { tail -3 $(BOUND_DIR)/extract_*.log; exit 1; }
	@pids=""; \
	$(foreach side,before after,$(foreach corner,$(BOUND_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
	  $(call bound_timing,$(side),$(corner),$(mode)) & pids="$$pids $$!"; ))) \
	$(await) || { tail -3 $(BOUND_DIR)/timing_*.log; exit 1; }
	python3 flow/fill/bound_table.py $(BOUND_DIR)/timing_*.log | tee $(BOUND_DIR)/bound.txt
	$(MAKE) own-checks SPEF_DIR=$(BOUND_DIR)/after OWN_DIR=$(RUN_DIR)/own_fill_bound
fill-capacitance: $(FILL_DEF)
	python3 flow/fill/compare_caps.py $(LOCK_RESULTS)/6_final.spef $(FILL_RESULTS)/6_final.spef \
	  --clock-nets $(FILL_RESULTS)/clock_nets.txt --expect sees | tee $(RUN_DIR)/fill_capacitance_flow.txt
	python3 flow/fill/compare_caps.py $(SIGNOFF_OUT_1_1)/parasitics/typ_1p20V_25C.spef \
	  $(SIGNOFF_OUT_1_2)/parasitics/typ_1p20V_25C.spef --clock-nets $(FILL_RESULTS)/clock_nets.txt --expect blind \
	  | tee $(RUN_DIR)/fill_capacitance_signoff.txt
fill-capacitance-fault: $(FILL_DEF)
	! python3 flow/fill/compare_caps.py $(LOCK_RESULTS)/6_final.spef $(LOCK_RESULTS)/6_final.spef \
	  --clock-nets $(FILL_RESULTS)/clock_nets.txt --expect sees > $(RUN_DIR)/fill_capacitance_fault.txt
	grep "^compare_caps: FAIL (expected: sees) the extraction does not see the fill" $(RUN_DIR)/fill_capacitance_fault.txt

# The comparison must fail on a copy of the 1.2 abstract with one pin moved by
# one track.
HANDOFF_COMPARE_FAULT = $(RUN_DIR)/handoff_compare_fault
handoff-compare-fault: $(HANDOFF_CHECK)
	rm -rf $(HANDOFF_COMPARE_FAULT)
	mkdir -p $(HANDOFF_COMPARE_FAULT)
	awk '/^  PIN s_axi_rdata\[0\]$$/ {pin = 1} pin && /^ *RECT / && !moved {$$2 += 0.48; $$4 += 0.48; moved = 1} \
	  /^  END s_axi_rdata\[0\]$$/ {pin = 0} {print}' $(HANDOFF_DIR)/soqpsk_demod.lef > $(HANDOFF_COMPARE_FAULT)/soqpsk_demod.lef
	! python3 flow/handoff/compare_views.py $(HANDOFF_DIR) $(HANDOFF_COMPARE_FAULT) --abstract soqpsk_demod.lef \
	  > $(HANDOFF_COMPARE_FAULT)/compare.txt
	grep -A1 "^soqpsk_demod.lef: DIFFERS" $(HANDOFF_COMPARE_FAULT)/compare.txt

# The kit's stricter antenna deck, which sign-off does not run, on the
# release GDS. It reads the GDS as it is without rebuilding it. The kit's
# extra rules run through sign-off (make fill-extra-rules).
kit-decks:
	GDS_SOURCE=$(RELEASE_GDS) WORK=build/decks scripts/kit_decks.sh all

# The kit's main, extra and density rules on the 1.2 GDS, through sign-off. The
# extra rules take about three hours on one core, so this runs outside make
# signoff and CI.
fill-extra-rules: $(FILL_GDS) $(LOCK_TREE_DESIGN)
	signoff run signoff/soqpsk_demod_fill_extra.toml --only drc --out build/signoff-fill-extra \
	  | tee $(RUN_DIR)/signoff_fill_extra.txt

# The kit's main, extra and density rules on the 1.3 GDS, through sign-off,
# outside make signoff and CI for the same reason.
spare-extra-rules: $(SPARE_FILL_GDS) $(LOCK_TREE_DESIGN)
	signoff run signoff/release_1.3/extra/soqpsk_demod.toml --only drc --out build/signoff-spare-extra \
	  | tee $(RUN_DIR)/signoff_spare_extra.txt

# Both must fail: a cut-off marker report, and a deck given a file that is not a GDS.
kit-decks-fault:
	! python3 scripts/kit_decks.py count tests/cases/kit_decks_truncated.lyrdb
	! WORK=build/decks_fault GDS_SOURCE=tests/cases/kit_decks_truncated.lyrdb scripts/kit_decks.sh antenna

clean:
	rm -rf $(RUN_DIR)
