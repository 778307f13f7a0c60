# Release 1.2: block interval monitor, a functional ECO on the routed database of release 1.1

INTERVAL := $(abspath $(BUILD)/interval)
INTERVAL_PATCHES := $(wildcard eco/interval/*.patch)
INTERVAL_SOURCES := $(shell find rtl tb model -type f | sort)

# Apply the patches to copies of the sources
# The committed rtl/, tb/ and model/ stay those of release 1.1.
$(INTERVAL)/sources.stamp: $(INTERVAL_PATCHES) $(INTERVAL_SOURCES)
	@echo "== applying $(notdir $(INTERVAL_PATCHES)) in $(INTERVAL)"
	@rm -rf $(INTERVAL)/rtl $(INTERVAL)/tb $(INTERVAL)/model
	@mkdir -p $(INTERVAL)
	cp -r rtl tb model $(INTERVAL)/
	for patch in $(INTERVAL_PATCHES); do patch -s -d $(INTERVAL) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

interval-sources: $(INTERVAL)/sources.stamp

.PHONY: interval-sources

# Synthesise the patched RTL for the equivalence proof
# The settings are release 1.1's, with the patched copies as sources.
INTERVAL_FLOW := $(FLOW_WORK)/results/asap7/danube_duc/interval
INTERVAL_RTL := $(addprefix $(INTERVAL)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

$(INTERVAL_FLOW)/1_2_yosys.v: $(INTERVAL)/sources.stamp $(call stamp,synth)
	$(ORFS) FLOW_VARIANT=interval VERILOG_FILES='$(INTERVAL_RTL)' do-yosys-canonicalize do-yosys

interval-synth: $(INTERVAL_FLOW)/1_2_yosys.v

.PHONY: interval-synth
-include eco/interval/eco.mk

# Views and own checks of the ECO's layout, by release 1.1's recipes
INTERVAL_LAYOUT = VIEWS_DIR=$(INTERVAL)/views VIEWS_RAW=$(INTERVAL)/views_raw VIEWS_VARIANT=interval \
	VIEWS_ODB=$(INTERVAL_FLOW)/6_final.odb VIEWS_GDS=$(INTERVAL_FLOW)/6_final.gds \
	GATESIM_DIR=$(INTERVAL)/gatesim BUDGETS_DIR=$(INTERVAL)/liberty_budgets BUDGETS_VARIANT=interval_views \
	CHAINS_LOG=$(INTERVAL_CHAINS_LOG) CHAINS_MESSAGE=$(INTERVAL_CHAINS_MESSAGE)

interval-views: interval-finish
	$(MAKE) --no-print-directory views $(INTERVAL_LAYOUT)

.PHONY: interval-views

# Compare the patched register file with release 1.1's plus the ECO logic, on random inputs
# The proof of the routed netlist is sign-off's. This catches a wrong patch in a minute.
SPLICE_DIR := $(INTERVAL)/splice
SPLICE_PATCH ?= eco/interval/duc_interval_patch.sv

interval-splice: $(INTERVAL)/sources.stamp
	@mkdir -p $(SPLICE_DIR)
	$(PYTHON) tests/interval/splice.py rtl/duc_registers.sv $(SPLICE_DIR)/spliced_registers.sv
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint --top-module compare_tb -Mdir $(SPLICE_DIR)/obj \
	  tests/interval/compare_tb.sv $(SPLICE_DIR)/spliced_registers.sv $(SPLICE_PATCH) $(INTERVAL)/rtl/duc_registers.sv \
	  rtl/duc_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv > $(SPLICE_DIR)/build.log 2>&1 || { tail -n 20 $(SPLICE_DIR)/build.log; exit 1; }
	@for seed in 1 2 3; do \
	  $(SPLICE_DIR)/obj/Vcompare_tb +seed=$$seed | grep -v '^- ' | tee $(SPLICE_DIR)/seed_$$seed.log | tail -n 2; \
	  test "$$(tail -n 1 $(SPLICE_DIR)/seed_$$seed.log)" = "COMPARE PASS" || exit 1; \
	done

.PHONY: interval-splice

# Self-test of the patched model, and the vectors against it
interval-model-check: $(INTERVAL)/sources.stamp
	$(PYTHON) $(INTERVAL)/model/duc_model.py --self-test
	$(PYTHON) $(INTERVAL)/model/gen_cases.py --check tests/cases

.PHONY: interval-model-check

# Clock insertion, skew and clock-pin slew of the ECO's layout at each corner
# The parasitics are those that its views were written with.
INTERVAL_REPORTS_DIR := $(FLOW_WORK)/reports/asap7/danube_duc/interval

interval-clock-report: $(INTERVAL)/views/danube_duc_fast.lib
	$(call clock_reports,interval,$(INTERVAL_FLOW)/6_final.odb,$(INTERVAL)/views/danube_duc_slow.spef,7,$(INTERVAL_REPORTS_DIR))

.PHONY: interval-clock-report

# Layout picture of the ECO, its new cells marked
doc/layout_interval.png: $(INTERVAL_FLOW)/6_final.gds scripts/placement_picture.py
	$(PYTHON_EXE) scripts/placement_picture.py $(INTERVAL_FLOW)/6_final.def $@ --base $(FLOW_ECO)/6_final.def \
	  $(addprefix --lef ,$(PICTURE_LEFS))

interval-picture: doc/layout_interval.png

.PHONY: interval-picture
