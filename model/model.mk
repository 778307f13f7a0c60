# Reference model and test vectors

MODEL_BUILD := $(BUILD)/model

vectors:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-banks:
	@mkdir -p $(MODEL_BUILD)
	set -o pipefail; $(PYTHON) model/bank_report.py | tee $(MODEL_BUILD)/bank_report.txt

model-queue:
	@mkdir -p $(MODEL_BUILD)
	set -o pipefail; $(PYTHON) model/queue_depth.py | tee $(MODEL_BUILD)/queue_depth.txt

# The testbench's carrier table, beats in a sequence of the model's own
# QUEUE_OPTIONS="--slow-bank 6" shows the limit failing.
QUEUE_OPTIONS ?=

model-queue-bench:
	@mkdir -p $(MODEL_BUILD)
	set -o pipefail; $(PYTHON) model/queue_depth.py --load bench $(QUEUE_OPTIONS) | tee $(MODEL_BUILD)/queue_depth_bench.txt

model: model-queue-bench

# Queue model against the RTL on the workload's own beats
QUEUE_PROBE_DIR := $(MODEL_BUILD)/queue_probe
QUEUE_PROBE_BINARY := $(QUEUE_PROBE_DIR)/obj/Vqueue_probe
QUEUE_PROBE_LOG := $(QUEUE_PROBE_DIR)/workload.log

$(QUEUE_PROBE_BINARY): design.json $(BENCH_SOURCES) $(BENCH_MODELS) tests/queue_depth/queue_probe.sv
	@echo "== building the queue probe in $(QUEUE_PROBE_DIR)"
	@mkdir -p $(QUEUE_PROBE_DIR)
	verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --x-initial unique --x-assign unique --top-module queue_probe \
	  -Mdir $(QUEUE_PROBE_DIR)/obj $(BENCH_MODELS) $(BENCH_SOURCES) tests/queue_depth/queue_probe.sv > $(QUEUE_PROBE_DIR)/build.log 2>&1 || \
	  { tail -n 40 $(QUEUE_PROBE_DIR)/build.log; exit 1; }

# Compare even when the workload fails, and fail the target for either.
model-queue-rtl: $(QUEUE_PROBE_BINARY)
	@echo "== running the workload with the queue probe"
	@rm -f $(QUEUE_PROBE_DIR)/record.txt
	@status=0; \
	timeout 120 $(QUEUE_PROBE_BINARY) +test=workload +period_ns=$(BENCH_PERIOD_NS) +record=$(QUEUE_PROBE_DIR)/record.txt \
	  > $(QUEUE_PROBE_LOG) 2>&1 || { echo "model-queue-rtl: the simulation stopped with status $$?"; status=1; }; \
	grep '^FIGURE' $(QUEUE_PROBE_LOG); \
	if [ "$$(grep -v '^- ' $(QUEUE_PROBE_LOG) | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(QUEUE_PROBE_LOG); then \
	  echo "model-queue-rtl: the workload did not pass, see $(QUEUE_PROBE_LOG)"; status=1; \
	fi; \
	echo "== comparing with the queue model"; \
	set -o pipefail; $(PYTHON) model/queue_crosscheck.py --record $(QUEUE_PROBE_DIR)/record.txt | tee $(QUEUE_PROBE_DIR)/crosscheck.txt || status=1; \
	exit $$status

model-check:
	$(PYTHON) model/duc_model.py --self-test
	$(PYTHON) model/gen_cases.py --check tests/cases

.PHONY: vectors model-banks model-queue model-queue-bench model-queue-rtl model-check
