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

model-check:
	$(PYTHON) model/duc_model.py --self-test
	$(PYTHON) model/gen_cases.py --check tests/cases

.PHONY: vectors model-banks model-queue model-check
