# Danube-duc build

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
PYTHON ?= python3
export TMPDIR ?= /tmp

help:
	@echo "make bench      testbench runs on the RTL (TEST=name for one)"
	@echo "make vectors    regenerate tests/cases from the reference model"
	@echo "make model      protocol models (needs rumur)"
	@echo "make place      flow through global and detailed placement"
	@echo "make finish     flow to GDS, ECO included"
	@echo "make views      hand-off views, from the routed database"
	@echo "make views-check  timing models against the port budgets and the routed slack"
	@echo "make signoff    everything from a clean checkout, then sign-off"
	@echo "make ci         what CI runs"

include tb/bench.mk
include model/model.mk
include protocol/protocol.mk
include flow/flow.mk
include eco/interval/interval.mk
include eco/leakage/leakage.mk
include eco/resets/resets.mk
include flow/r14.mk

# Hand-off views
# Release 1.2 builds its own views from its database, by the same recipes with these set.
VIEWS_DIR := $(abspath $(BUILD)/views)
# The models as write_timing_model writes them, and the earliest clock-to-output figures
VIEWS_RAW := $(abspath $(BUILD)/views_raw)
VIEWS_ODB ?= $(FLOW_ECO)/6_final.odb
VIEWS_GDS ?= $(FLOW_ECO)/6_final.gds
VIEWS_VARIANT ?= base

views: $(VIEWS_DIR)/danube_duc_fast.lib

# The SPEF writer puts the time of the run in its header, which is the only part of the views that would
# differ between two builds from one database. The header keeps the field, empty.
define spef_date
	sed -i -E '1,20s/^\*DATE ".*"$$/*DATE ""/' $(1)
	head -n 20 $(1) | grep -qx '\*DATE ""' || { echo "views: no *DATE line in the header of $(1)"; exit 1; }
endef

STAMP_views := flow/views.tcl constraints/func.sdc constraints/shift.sdc scripts/liberty_views.py
# The views read the routed database and do not build it, since that is the whole flow.
$(VIEWS_DIR)/danube_duc_slow.lib: $(wildcard $(VIEWS_ODB)) $(call stamp,views)
	@test -f $(VIEWS_ODB) || { echo "views: no routed database $(VIEWS_ODB), run make finish first"; exit 1; }
	@mkdir -p $(VIEWS_DIR) $(VIEWS_RAW)
	$(ORFS) FLOW_VARIANT=$(VIEWS_VARIANT) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=7_views_slow \
		DUC_VIEW_CORNER=slow DUC_FINAL_ODB=$(abspath $(VIEWS_ODB)) DUC_VIEWS_DIR=$(VIEWS_DIR) \
		DUC_VIEWS_RAW=$(VIEWS_RAW)
	$(PYTHON) scripts/liberty_views.py --corner slow --raw $(VIEWS_RAW)/danube_duc_slow.lib \
		--early $(VIEWS_RAW)/danube_duc_slow.early \
		--inputs $(VIEWS_RAW)/danube_duc_slow.inputs --out $@ \
		--out-early $(VIEWS_DIR)/danube_duc_slow_early.lib
	$(call spef_date,$(VIEWS_DIR)/danube_duc_slow.spef)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/danube_duc.gds
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS_DIR)/
	cp $(FLOW_FLOORPLAN)/pin_order.txt $(VIEWS_DIR)/danube_duc_pin_order.txt

$(VIEWS_DIR)/danube_duc_fast.lib: $(VIEWS_DIR)/danube_duc_slow.lib
	$(ORFS) FLOW_VARIANT=$(VIEWS_VARIANT) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=7_views_fast \
		DUC_VIEW_CORNER=fast DUC_FINAL_ODB=$(abspath $(VIEWS_ODB)) DUC_VIEWS_DIR=$(VIEWS_DIR) \
		DUC_VIEWS_RAW=$(VIEWS_RAW)
	$(PYTHON) scripts/liberty_views.py --corner fast --raw $(VIEWS_RAW)/danube_duc_fast.lib \
		--early $(VIEWS_RAW)/danube_duc_fast.early \
		--inputs $(VIEWS_RAW)/danube_duc_fast.inputs --out $@ \
		--out-early $(VIEWS_DIR)/danube_duc_fast_early.lib
	$(call spef_date,$(VIEWS_DIR)/danube_duc_fast.spef)

# Sign-off from a clean checkout
# Release 1.4's own layout is built from its RTL (flow/r14.mk) and signed off, with the project's own checks
# on it and the reset split simulations, and the project's own standard-cell leakage figure at SS follows.
#
# make signoff-ecos is the release flow of releases 1.1 to 1.3 and of release 1.4's functional ECO, which
# make signoff ran up to commit 4e09cd2: release 1.1, the release 1.2 ECO on its database, the release 1.3
# swaps on that and the release 1.4 ECO on the swapped block, signed off in one run, each in a folder of
# its own, with the project's own checks on each layout and the leakage figure of each configuration.
R14_SIGNOFF_OUT := $(BUILD)/signoff/danube_duc_r14
SIGNOFF_OUT := $(BUILD)/signoff/danube_duc
INTERVAL_SIGNOFF_OUT := $(BUILD)/signoff/danube_duc_interval
LEAKAGE_SIGNOFF_OUT := $(BUILD)/signoff/danube_duc_leakage
RESETS_SIGNOFF_OUT := $(BUILD)/signoff/danube_duc_resets
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
OWN_CHECKS := own-xcheck own-flush own-floorplan own-slvt views-check

# Run sign-off and the own checks of one configuration: config, output folder, make variables of its layout,
# further own checks
define signoff_configuration
	@mkdir -p $(2)-own
	@status=0; \
	signoff run $(1) -j $(NUM_CORES) --out $(2) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS) $(4); do \
	  if $(MAKE) -j1 --no-print-directory $$check $(3) > $(2)-own/$$check.log 2>&1; then echo "PASS  $$check"; \
	  else echo "FAIL  $$check ($(2)-own/$$check.log)"; tail -n 5 $(2)-own/$$check.log; status=1; fi; \
	done; \
	echo $$status > $(2)-own/status
endef

signoff:
	$(MAKE) --no-print-directory signoff-r14
	$(MAKE) --no-print-directory leakage-figures LEAKAGE_FIGURE_DBS=danube_duc_r14=$(R14_FLOW)/6_final.odb
	@test "$$(cat $(R14_SIGNOFF_OUT)-own/status)" = 0

signoff-r14: r14-finish
	$(MAKE) -j1 --no-print-directory r14-views
	$(call signoff_configuration,signoff/danube_duc_r14.toml,$(R14_SIGNOFF_OUT),$(R14_LAYOUT),resets-split resets-split-fault)

# Each configuration is signed off once its views are written, so that with two jobs the sign-off of one
# release runs beside the build of the next, whose route is the longest step. The sign-off runs themselves
# follow each other in release order.
signoff-ecos:
	$(MAKE) --no-print-directory -j2 signoff-base signoff-interval signoff-leakage signoff-resets
	$(MAKE) --no-print-directory leakage-figures
	@test "$$(cat $(SIGNOFF_OUT)-own/status)$$(cat $(INTERVAL_SIGNOFF_OUT)-own/status)$$(cat $(LEAKAGE_SIGNOFF_OUT)-own/status)$$(cat $(RESETS_SIGNOFF_OUT)-own/status)" = 0000

signoff-base: finish
	$(MAKE) -j1 --no-print-directory views
	$(call signoff_configuration,signoff/danube_duc.toml,$(SIGNOFF_OUT),)

signoff-interval: interval-finish | signoff-base
	$(MAKE) -j1 --no-print-directory interval-views
	$(call signoff_configuration,signoff/danube_duc_interval.toml,$(INTERVAL_SIGNOFF_OUT),$(INTERVAL_LAYOUT))

signoff-leakage: leakage-finish | signoff-interval
	$(MAKE) -j1 --no-print-directory leakage-views
	$(call signoff_configuration,signoff/danube_duc_leakage.toml,$(LEAKAGE_SIGNOFF_OUT),$(LEAKAGE_LAYOUT))

# The ECO's steps need neither the patched sources nor their synthesis, but sign-off reads both.
signoff-resets: resets-finish resets-synth | signoff-leakage
	$(MAKE) -j1 --no-print-directory resets-views
	$(call signoff_configuration,signoff/danube_duc_resets.toml,$(RESETS_SIGNOFF_OUT),$(RESETS_LAYOUT),resets-split resets-split-fault)

# The chain lengths come from the log of the stage that stitched the chains last.
GATESIM_DIR ?= $(BUILD)/gatesim
CHAINS_LOG ?= $(FLOW_LOGS)/3_3_place_gp.log
CHAINS_MESSAGE ?= FLW-0911

own-xcheck: $(VIEWS_DIR)/danube_duc_fast.lib
	$(PYTHON) scripts/gate_sim.py xcheck --netlist $(VIEWS_DIR)/danube_duc.v --work $(GATESIM_DIR)

own-flush: $(VIEWS_DIR)/danube_duc_fast.lib
	@mkdir -p $(GATESIM_DIR)
	grep -h "$(CHAINS_MESSAGE)" $(CHAINS_LOG) | sed -E 's/.*Scan chain ([0-9]+) on [a-z]+: ([0-9]+) cells.*/\1 \2/' > $(GATESIM_DIR)/chains.txt
	$(PYTHON) scripts/gate_sim.py flush --netlist $(VIEWS_DIR)/danube_duc.v --chains $(GATESIM_DIR)/chains.txt --work $(GATESIM_DIR)

own-floorplan: $(VIEWS_ODB)
	$(FLOW_PYTHON) scripts/check_floorplan.py --db $(VIEWS_ODB) --config flow/config.mk --final

own-slvt: $(VIEWS_ODB)
	$(FLOW_PYTHON) scripts/slvt_share.py $(VIEWS_ODB) 35

# Liberty models against the port budgets and the routed slack
BUDGETS_DIR ?= $(abspath $(BUILD)/liberty_budgets)
BUDGETS_VARIANT ?= views

views-check: $(VIEWS_DIR)/danube_duc_fast.lib
	@mkdir -p $(BUDGETS_DIR)
	$(PYTHON) scripts/liberty_budgets.py --views $(VIEWS_DIR) --ports-out $(BUDGETS_DIR)/ports.txt
	for corner in slow fast; do \
	  $(ORFS) FLOW_VARIANT=$(BUDGETS_VARIANT) run RUN_SCRIPT=$(abspath scripts/liberty_budgets.tcl) \
	    RUN_LOG_NAME_STEM=liberty_budgets_$$corner CORNERS=$$corner DUC_FINAL_ODB=$(abspath $(VIEWS_ODB)) \
	    DUC_SPEF=$(VIEWS_DIR)/danube_duc_$$corner.spef DUC_BUDGET_PORTS=$(BUDGETS_DIR)/ports.txt \
	    DUC_BUDGET_REPORT=$(BUDGETS_DIR)/port_slack_$$corner.txt || exit 1; \
	done
	$(PYTHON) scripts/liberty_budgets.py --views $(VIEWS_DIR) \
	  --routed slow=$(BUDGETS_DIR)/port_slack_slow.txt --routed fast=$(BUDGETS_DIR)/port_slack_fast.txt

# Continuous integration
CI_STEPS := ci-function ci-interval ci-resets r14-ci-place ci-early ci-scripts
CI_PLACED_ODB = $(FLOW_WORK)/results/asap7/danube_duc/r14/3_3_place_gp.odb

ci:
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  echo "== CI step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass+1)); echo "== CI step $$step passed"; \
	  else fail=$$((fail+1)); echo "== CI step $$step FAILED"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

ci-function:
	signoff run signoff/danube_duc.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(BUILD)/signoff/function

# Release 1.2's patched RTL and testbench
ci-interval: interval-model-check
	signoff run signoff/danube_duc_interval.toml --only lock,design,bench -j $(NUM_CORES) --out $(BUILD)/signoff/interval-function

# Release 1.4's patched RTL and testbench, and the reset split simulation on release 1.3's RTL and on 1.4's
ci-resets: resets-split resets-split-fault
	signoff run signoff/danube_duc_r14.toml --only lock,design,bench -j $(NUM_CORES) --out $(BUILD)/signoff/resets-function

# The view generator on a small model, good and bad inputs, and the sign-off configurations' keys
ci-scripts:
	$(PYTHON) scripts/test_liberty_views.py
	for config in signoff/danube_duc.toml signoff/danube_duc_interval.toml signoff/danube_duc_leakage.toml \
	  signoff/danube_duc_resets.toml signoff/danube_duc_r14.toml; do \
	  signoff validate $$config || exit 1; \
	done

# Release 1.4's own layout through global placement, and its constraints and taps there
ci-early: r14-global-place
	signoff run signoff/danube_duc_r14.toml --early $(CI_PLACED_ODB) --out $(BUILD)/signoff/early

.PHONY: help ci ci-function ci-interval ci-resets ci-early ci-scripts views views-check signoff $(OWN_CHECKS) \
	signoff-r14 signoff-ecos signoff-base signoff-interval signoff-leakage signoff-resets
