# Release 1.3: leakage recovery by threshold-voltage swaps on the routed block of release 1.2
#
# Only the flavour of data-path cells changes: no cell moves, no wire changes, and no route is run.

LEAKAGE := $(abspath $(BUILD)/leakage)
LEAKAGE_FLOW := $(FLOW_WORK)/results/asap7/danube_duc/leakage
LEAKAGE_LOGS := $(FLOW_WORK)/logs/asap7/danube_duc/leakage
LEAKAGE_SWAP := $(LEAKAGE)/swap

# The floor of the swaps, in ps: setup at the slow corner in func mode, hold at the fast corner in both modes.
# Each swap keeps 1 ps above the setup floor on every path through the cell and its drivers, as the swap
# session times it, and a candidate needs 2 ps of hold above the floor in each mode and corner. The slew
# limit keeps three quarters of Liberty's 320 ps.
LEAKAGE_FLOORS = DUC_LEAKAGE_SETUP_FLOOR=20 DUC_LEAKAGE_HOLD_FLOOR=3 DUC_LEAKAGE_SETUP_MARGIN=1 \
	DUC_LEAKAGE_HOLD_MARGIN=2 DUC_LEAKAGE_SLEW_LIMIT=240
LEAKAGE_RUN = $(ORFS) FLOW_VARIANT=leakage run RUN_SCRIPT=$(abspath flow/leakage_swap.tcl) $(LEAKAGE_FLOORS)
LEAKAGE_ROUNDS := 3

STAMP_leakage := flow/leakage_swap.tcl flow/leakage_common.tcl flow/leakage_stage.sh constraints/func.sdc constraints/shift.sdc
$(LEAKAGE_FLOW)/6_final.odb: $(INTERVAL_FLOW)/6_final.odb $(call stamp,leakage)
	@mkdir -p $(LEAKAGE_FLOW)
	LEAKAGE_RUN="$(LEAKAGE_RUN)" START_ODB=$(INTERVAL_FLOW)/6_final.odb WORK=$(LEAKAGE_SWAP) \
	ROUNDS=$(LEAKAGE_ROUNDS) FINAL_DIR=$(LEAKAGE_FLOW) bash flow/leakage_stage.sh

# The GDS, streamed again from the swapped database
$(LEAKAGE_FLOW)/6_final.gds: $(LEAKAGE_FLOW)/6_final.odb
	$(ORFS) FLOW_VARIANT=leakage do-gds

# The stage's log: each round's swaps, worst slacks and leakage at the slow corner, and the checks
$(LEAKAGE_FLOW)/8_leakage.log: $(LEAKAGE_FLOW)/6_final.gds
	cp $(LEAKAGE_SWAP)/stage.log $@
	grep -q "FLW-1216" $@

leakage-finish: $(LEAKAGE_FLOW)/8_leakage.log

.PHONY: leakage-finish

# Views and own checks of the swapped layout, by release 1.1's recipes
# The scan chains are release 1.2's, so the flush reads their lengths from the ECO's edit step.
LEAKAGE_LAYOUT = VIEWS_DIR=$(LEAKAGE)/views VIEWS_RAW=$(LEAKAGE)/views_raw VIEWS_VARIANT=leakage \
	VIEWS_ODB=$(LEAKAGE_FLOW)/6_final.odb VIEWS_GDS=$(LEAKAGE_FLOW)/6_final.gds \
	GATESIM_DIR=$(LEAKAGE)/gatesim BUDGETS_DIR=$(LEAKAGE)/liberty_budgets BUDGETS_VARIANT=leakage_views \
	CHAINS_LOG=$(INTERVAL_CHAINS_LOG) CHAINS_MESSAGE=$(INTERVAL_CHAINS_MESSAGE)

leakage-views: leakage-finish
	$(MAKE) --no-print-directory views $(LEAKAGE_LAYOUT)

.PHONY: leakage-views

# Standard-cell leakage by flavour and kind of a routed database, at one corner
# LEAKAGE_DB names the database, LEAKAGE_NAME the report; the corner is LEAKAGE_CORNER (slow by default).
# With LEAKAGE_SPEF the report adds the setup slack of the LVT and SLVT data-path cells.
LEAKAGE_CORNER ?= slow
LEAKAGE_REPORTS := $(LEAKAGE)/reports
leakage-report:
	@test -f "$(LEAKAGE_DB)" || { echo "leakage-report: no database '$(LEAKAGE_DB)'"; exit 1; }
	@mkdir -p $(LEAKAGE_REPORTS)
	$(ORFS) FLOW_VARIANT=leakage_report run RUN_SCRIPT=$(abspath flow/leakage_report.tcl) \
	  RUN_LOG_NAME_STEM=$(LEAKAGE_NAME)_$(LEAKAGE_CORNER) CORNERS=$(LEAKAGE_CORNER) DUC_LEAKAGE_ODB=$(abspath $(LEAKAGE_DB)) \
	  DUC_LEAKAGE_SDC=$(abspath constraints/func.sdc) DUC_LEAKAGE_REPORT=$(LEAKAGE_REPORTS)/$(LEAKAGE_NAME)_$(LEAKAGE_CORNER).txt \
	  $(if $(LEAKAGE_SPEF),DUC_LEAKAGE_SPEF=$(abspath $(LEAKAGE_SPEF)) DUC_LEAKAGE_CELLS=$(LEAKAGE_REPORTS)/$(LEAKAGE_NAME)_$(LEAKAGE_CORNER)_cells.txt)
	cat $(LEAKAGE_REPORTS)/$(LEAKAGE_NAME)_$(LEAKAGE_CORNER).txt

# The project's own standard-cell leakage figure at the slow corner, for each configuration's final database
# Each line comes from the report's closing message; a database whose figure cannot be read fails.
LEAKAGE_FIGURE_DBS ?= danube_duc=$(FLOW_ECO)/6_final.odb danube_duc_interval=$(INTERVAL_FLOW)/6_final.odb \
	danube_duc_leakage=$(LEAKAGE_FLOW)/6_final.odb danube_duc_resets=$(RESETS_FLOW)/6_final.odb

leakage-figures:
	@mkdir -p $(LEAKAGE_REPORTS)
	@for entry in $(LEAKAGE_FIGURE_DBS); do \
	  name=$${entry%%=*}; db=$${entry#*=}; \
	  $(MAKE) --no-print-directory leakage-report LEAKAGE_DB=$$db LEAKAGE_NAME=$$name > $(LEAKAGE_REPORTS)/$$name.log 2>&1 \
	    || { echo "leakage-figures: no report for $$name ($(LEAKAGE_REPORTS)/$$name.log)"; exit 1; }; \
	  line=$$(grep -h "FLW-1202" $(LEAKAGE_LOGS)_report/$${name}_slow.log | tail -n 1); \
	  figure=$$(echo "$$line" | sed -nE 's/.*slow corner: ([0-9.]+) uW.*/\1/p'); \
	  test -n "$$figure" || { echo "leakage-figures: no standard-cell leakage figure for $$name"; exit 1; }; \
	  echo "LEAKAGE $$name: standard-cell leakage at SS $$figure uW ($$line)"; \
	done

.PHONY: leakage-report leakage-figures

# Layout picture of release 1.3, the swapped cells coloured by their new flavour
doc/layout_leakage.png: $(LEAKAGE_FLOW)/6_final.gds scripts/placement_picture.py
	$(PYTHON_EXE) scripts/placement_picture.py $(LEAKAGE_FLOW)/6_final.def $@ --flavour $(INTERVAL_FLOW)/6_final.def \
	  $(addprefix --lef ,$(PICTURE_LEFS))

leakage-picture: doc/layout_leakage.png

.PHONY: leakage-picture

# The stage's floor check on a bad input
# One round with the floor and margins set aside swaps every candidate one flavour up. The final check
# with the real floor must then fail on setup at the slow corner; the target passes only if it does.
LEAKAGE_FAULT := $(LEAKAGE)/fault

leakage-fault: $(LEAKAGE_FLOW)/6_final.odb
	rm -rf $(LEAKAGE_FAULT) && mkdir -p $(LEAKAGE_FAULT)
	$(LEAKAGE_RUN) RUN_LOG_NAME_STEM=8_fault_swap CORNERS=slow DUC_LEAKAGE_STEP=swap DUC_LEAKAGE_MODE=func \
	  DUC_LEAKAGE_SPEF=$(LEAKAGE_SWAP)/start.spef DUC_LEAKAGE_SDC=$(abspath constraints/func.sdc) \
	  DUC_LEAKAGE_ODB=$(INTERVAL_FLOW)/6_final.odb DUC_LEAKAGE_CHECKS=$(LEAKAGE_SWAP)/round_0 DUC_LEAKAGE_ROUND=1 \
	  DUC_LEAKAGE_OUTPUT=$(LEAKAGE_FAULT)/swapped.odb DUC_LEAKAGE_SETUP_FLOOR=-1000000 DUC_LEAKAGE_HOLD_MARGIN=-1000000 \
	  DUC_LEAKAGE_SLEW_LIMIT=1000000 > $(LEAKAGE_FAULT)/swap.log 2>&1
	if $(LEAKAGE_RUN) RUN_LOG_NAME_STEM=8_fault_check CORNERS=slow DUC_LEAKAGE_STEP=check DUC_LEAKAGE_MODE=func \
	  DUC_LEAKAGE_SPEF=$(LEAKAGE_SWAP)/start.spef DUC_LEAKAGE_SDC=$(abspath constraints/func.sdc) \
	  DUC_LEAKAGE_ODB=$(LEAKAGE_FAULT)/swapped.odb DUC_LEAKAGE_DIR=$(LEAKAGE_FAULT) DUC_LEAKAGE_START_DIR=$(LEAKAGE_SWAP)/round_0 \
	  DUC_LEAKAGE_FINAL=1 > $(LEAKAGE_FAULT)/check.log 2>&1; then \
	  echo "leakage-fault: the floor check passed a block that every candidate's swap slowed"; exit 1; fi
	grep -h "FLW-1223\|FLW-1224" $(LEAKAGE_FAULT)/swap.log
	grep -h "FLW-1219\|FLW-1220" $(LEAKAGE_FAULT)/check.log
	grep -q "FLW-1220" $(LEAKAGE_FAULT)/check.log

.PHONY: leakage-fault

# Clock insertion, skew and clock-pin slew of the swapped layout at each corner
LEAKAGE_REPORTS_DIR := $(FLOW_WORK)/reports/asap7/danube_duc/leakage

leakage-clock-report: $(LEAKAGE)/views/danube_duc_fast.lib
	$(call clock_reports,leakage,$(LEAKAGE_FLOW)/6_final.odb,$(LEAKAGE)/views/danube_duc_slow.spef,8,$(LEAKAGE_REPORTS_DIR))

.PHONY: leakage-clock-report
