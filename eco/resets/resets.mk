# Release 1.4: the slave's resets and the register file's assert at a clock edge, a functional ECO on the
# routed block of release 1.3

RESETS := $(abspath $(BUILD)/resets)
RESETS_PATCHES := $(wildcard eco/resets/*.patch)
RESETS_FLOW := $(FLOW_WORK)/results/asap7/danube_duc/resets
RESETS_LOGS := $(FLOW_WORK)/logs/asap7/danube_duc/resets

# Apply the patches to copies of release 1.2's patched sources
$(RESETS)/sources.stamp: $(RESETS_PATCHES) $(INTERVAL)/sources.stamp
	@echo "== applying $(notdir $(RESETS_PATCHES)) in $(RESETS)"
	@rm -rf $(RESETS)/rtl $(RESETS)/tb $(RESETS)/model
	@mkdir -p $(RESETS)
	cp -r $(INTERVAL)/rtl $(INTERVAL)/tb $(INTERVAL)/model $(RESETS)/
	for patch in $(RESETS_PATCHES); do patch -s -d $(RESETS) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

resets-sources: $(RESETS)/sources.stamp

.PHONY: resets-sources

# Synthesise the patched RTL for the equivalence proof, with release 1.1's settings
RESETS_RTL := $(abspath $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/resets/design.json"))["files"]))'))

$(RESETS_FLOW)/1_2_yosys.v: $(RESETS)/sources.stamp $(call stamp,synth)
	$(ORFS) FLOW_VARIANT=resets VERILOG_FILES='$(RESETS_RTL)' do-yosys-canonicalize do-yosys

resets-synth: $(RESETS_FLOW)/1_2_yosys.v

.PHONY: resets-synth

# ECO steps on the swapped block of release 1.3, one session each
RESETS_ECO = $(ORFS) FLOW_VARIANT=resets run RUN_SCRIPT=$(abspath flow/eco_resets.tcl)
STAMP_resets_eco := flow/eco_resets.tcl

# Rewire the three synchronizers
# The synthesis for the equivalence proof comes first, since it runs the flow in the same variant.
$(RESETS_FLOW)/7_1_edit.odb: $(LEAKAGE_FLOW)/6_final.odb $(call stamp,resets_eco) | $(RESETS_FLOW)/1_2_yosys.v
	@mkdir -p $(RESETS_FLOW)
	$(RESETS_ECO) RUN_LOG_NAME_STEM=7_1_resets_edit CORNERS=slow DUC_RESETS_STEP=edit \
		DUC_RESETS_ODB=$(LEAKAGE_FLOW)/6_final.odb DUC_RESETS_OUTPUT=$@

# Route the changed nets, then every signal net again from its guides, with the clock nets' wires kept
# The route step writes the variant's final files, which are renamed here, since the setup recovery
# below writes the final database.
STAMP_resets_route := flow/eco_resets.tcl
$(RESETS_FLOW)/7_2_route.odb: $(RESETS_FLOW)/7_1_edit.odb $(call stamp,resets_route)
	$(RESETS_ECO) RUN_LOG_NAME_STEM=7_2_resets_route CORNERS=slow DUC_RESETS_STEP=route DUC_RESETS_ODB=$<
	for suffix in odb def v; do mv $(RESETS_FLOW)/6_final.$$suffix $(RESETS_FLOW)/7_2_route.$$suffix || exit 1; done

# Bring setup at SS back to release 1.3's floor by RVT to LVT swaps on the worst paths
# The floors are those of release 1.3's swaps: setup +20 ps at the slow corner in func mode, hold +3 ps at
# the fast corner and the routed block's own worst at the others, in both modes. A swap keeps 1 ps above
# the setup floor, and a candidate needs 5 ps of hold spare in each mode and corner, since an LVT cell is
# faster on the hold paths through it too.
RESETS_RECOVERY := $(RESETS)/recovery
RESETS_CHECK_RUN = $(ORFS) FLOW_VARIANT=resets run RUN_SCRIPT=$(abspath flow/leakage_swap.tcl) \
	DUC_LEAKAGE_SETUP_FLOOR=20 DUC_LEAKAGE_HOLD_FLOOR=3
RESETS_RECOVERY_RUN = $(ORFS) FLOW_VARIANT=resets run RUN_SCRIPT=$(abspath flow/setup_recovery.tcl) \
	DUC_RECOVERY_SETUP_FLOOR=20 DUC_RECOVERY_SETUP_MARGIN=1 DUC_RECOVERY_HOLD_MARGIN=5 DUC_RECOVERY_PATHS=3
STAMP_resets_recovery := flow/setup_recovery.tcl flow/recovery_stage.sh flow/leakage_swap.tcl flow/leakage_common.tcl \
	constraints/func.sdc constraints/shift.sdc

$(RESETS_FLOW)/6_final.odb: $(RESETS_FLOW)/7_2_route.odb $(call stamp,resets_recovery)
	CHECK_RUN="$(RESETS_CHECK_RUN)" RECOVERY_RUN="$(RESETS_RECOVERY_RUN)" START_ODB=$< WORK=$(RESETS_RECOVERY) \
	ROUNDS=3 FINAL_DIR=$(RESETS_FLOW) bash flow/recovery_stage.sh

$(RESETS_FLOW)/6_final.gds: $(RESETS_FLOW)/6_final.odb
	$(ORFS) FLOW_VARIANT=resets do-gds

# Collect the ECO's log and the recovery's
$(RESETS_FLOW)/7_resets_eco.log: $(RESETS_FLOW)/6_final.gds
	cat $(addprefix $(RESETS_LOGS)/,7_1_resets_edit.log 7_2_resets_route.log) $(RESETS_RECOVERY)/stage.log > $@
	grep -q "FLW-1305" $@
	grep -q "recovery stage: final database" $@

resets-finish: $(RESETS_FLOW)/7_resets_eco.log

.PHONY: resets-finish

# Views and own checks of the ECO's layout, by release 1.1's recipes
# The scan chains are release 1.2's, so the flush reads their lengths from that ECO's edit step.
RESETS_LAYOUT = VIEWS_DIR=$(RESETS)/views VIEWS_RAW=$(RESETS)/views_raw VIEWS_VARIANT=resets \
	VIEWS_ODB=$(RESETS_FLOW)/6_final.odb VIEWS_GDS=$(RESETS_FLOW)/6_final.gds \
	GATESIM_DIR=$(RESETS)/gatesim BUDGETS_DIR=$(RESETS)/liberty_budgets BUDGETS_VARIANT=resets_views \
	CHAINS_LOG=$(INTERVAL_CHAINS_LOG) CHAINS_MESSAGE=$(INTERVAL_CHAINS_MESSAGE)

resets-views: resets-finish
	$(MAKE) --no-print-directory views $(RESETS_LAYOUT)

.PHONY: resets-views

# Clock insertion, skew and clock-pin slew of the ECO's layout at each corner
RESETS_REPORTS_DIR := $(FLOW_WORK)/reports/asap7/danube_duc/resets

resets-clock-report: $(RESETS)/views/danube_duc_fast.lib
	$(call clock_reports,resets,$(RESETS_FLOW)/6_final.odb,$(RESETS)/views/danube_duc_slow.spef,8,$(RESETS_REPORTS_DIR))

.PHONY: resets-clock-report

# Layout picture of release 1.4, the rewired cells marked
doc/layout_resets.png: $(RESETS_FLOW)/6_final.gds scripts/placement_picture.py
	$(PYTHON_EXE) scripts/placement_picture.py $(RESETS_FLOW)/6_final.def $@ --mark $(RESETS_FLOW)/7_1_rewired.txt \
	  $(addprefix --lef ,$(PICTURE_LEFS))

resets-picture: doc/layout_resets.png

.PHONY: resets-picture

# Reset assertion split between the slave's registers at one aclk edge
# Release 1.4's RTL must pass. Release 1.3's RTL, whose synchronizers assert at once, must fail, and the
# fault target passes only if it does.
RESETS_SPLIT := $(RESETS)/split

resets-split: $(RESETS)/sources.stamp
	$(PYTHON) tests/resets/split.py --design eco/resets/design.json $(RESETS)/rtl $(RESETS_SPLIT)/release_1_4

resets-split-fault: $(INTERVAL)/sources.stamp
	@mkdir -p $(RESETS_SPLIT)
	@if $(PYTHON) tests/resets/split.py --design eco/interval/design.json $(INTERVAL)/rtl $(RESETS_SPLIT)/release_1_3 \
	  > $(RESETS_SPLIT)/release_1_3.log 2>&1; then \
	  echo "resets-split-fault: the split simulation passed release 1.3's RTL"; exit 1; fi
	tail -n 20 $(RESETS_SPLIT)/release_1_3.log
	test "$$(tail -n 1 $(RESETS_SPLIT)/release_1_3.log)" = "SPLIT FAIL"

.PHONY: resets-split resets-split-fault
