# Testbench runs on the RTL

BENCH_DIR := $(BUILD)/bench
BENCH_MODELS := tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv
BENCH_JSON = $(PYTHON) -c 'import json, sys; bench = json.load(open("design.json")); exec(sys.argv[1])'
BENCH_TOP := $(shell $(BENCH_JSON) 'print(bench["bench"]["top"])')
BENCH_SOURCES := $(shell $(BENCH_JSON) 'print(" ".join(bench["files"] + bench["bench"]["files"]))')
BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_PERIOD_NS := $(shell $(BENCH_JSON) 'print(bench["clocks"][0]["period_ns"])')
TEST ?=

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

# Build as sign-off does, with unique start values for every variable that no reset sets.
$(BENCH_BINARY): design.json $(BENCH_SOURCES) $(BENCH_MODELS)
	@echo "== building the testbench in $(BENCH_DIR)"
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/obj $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || \
	  { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

# Run every plusargs entry of design.json, or those of one test, as sign-off does.
# Lines that begin with "- " are the simulator's own report after $finish, so the
# verdict is the last line before them.
bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs; \
	pass=0; fail=0; \
	while IFS= read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    pass=$$((pass + 1)); printf '%-24s pass  %6.2f s\n' "$$name" "$$seconds"; \
	  else \
	    fail=$$((fail + 1)); printf '%-24s FAIL  %6.2f s  %s\n' "$$name" "$$seconds" "$$log"; \
	    grep -m 5 'MISMATCH\|%Error\|BENCH FAIL' $$log | sed 's/^/    /'; \
	  fi; \
	done < <($(BENCH_JSON) 'test = sys.argv[2]; [print(entry) for entry in bench["bench"]["plusargs"] if not test or ("+test=" + test) in entry.split()]' '$(TEST)'); \
	if [ $$((pass + fail)) -eq 0 ]; then echo "no run matches TEST=$(TEST)"; fail=1; fi; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0
