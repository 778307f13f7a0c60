# Protocol models

PROTOCOL_BUILD ?= $(BUILD)/protocol
PROTOCOL_SECONDS := 300
PROTOCOL_MODELS ?= block_messages bank_pipeline
BLOCK_OPTIONS ?=
BANK_OPTIONS ?=

# Options are NAME=VALUE pairs that replace a constant of the model, for
# example make model BLOCK_OPTIONS="TAG_COUNT=2".
model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler (cc)"; exit 1; }
	@[ -n "$(strip $(PROTOCOL_MODELS))" ] || { echo "model: no model selected (PROTOCOL_MODELS is empty)"; exit 1; }
	@mkdir -p $(PROTOCOL_BUILD)
	@failed=0; \
	for name in $(PROTOCOL_MODELS); do \
	  case $$name in \
	    block_messages) options="$(BLOCK_OPTIONS)";; \
	    bank_pipeline) options="$(BANK_OPTIONS)";; \
	    *) echo "model: no model $$name"; exit 1;; \
	  esac; \
	  model=$(PROTOCOL_BUILD)/$$name; \
	  log=$$model.log; \
	  \
	  echo "model $$name: applying options"; \
	  cp protocol/$$name.m $$model.m || exit 1; \
	  for option in $$options; do \
	    constant=$${option%%=*}; \
	    value=$${option#*=}; \
	    if ! grep -q -E "^  $$constant : .*;" $$model.m; then \
	      echo "model $$name: no constant $$constant"; \
	      exit 1; \
	    fi; \
	    sed -i -E "s/^(  $$constant : ).*;/\1$$value;/" $$model.m; \
	    echo "model $$name: $$constant = $$value"; \
	  done; \
	  \
	  echo "model $$name: generating the verifier"; \
	  rumur --quiet --threads 4 --output $$model.c $$model.m || { echo "model $$name: FAIL, rumur rejected the model"; failed=1; continue; }; \
	  echo "model $$name: compiling"; \
	  cc -std=c11 -O2 -mcx16 -o $$model $$model.c -lpthread || { echo "model $$name: FAIL, the verifier does not compile"; failed=1; continue; }; \
	  \
	  echo "model $$name: checking, at most $(PROTOCOL_SECONDS) s"; \
	  start=$$(date +%s); \
	  timeout $(PROTOCOL_SECONDS) $$model > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  summary=$$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $$log | tr -s ' \t' ' '); \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, ran past $(PROTOCOL_SECONDS) s, see $$log"; \
	    failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$log || [ -z "$$summary" ]; then \
	    grep -E 'failed|not hit|deadlock|liveness property' $$log | grep -v -E 'thread [0-9]+:|further liveness' | sed "s/^[[:space:]]*/model $$name: /"; \
	    echo "model $$name: FAIL after $$seconds s, trace in $$log"; \
	    failed=1; \
	  else \
	    echo "model $$name: PASS,$$summary"; \
	    echo "model $$name: checked in $$seconds s"; \
	  fi; \
	done; \
	exit $$failed

.PHONY: model
