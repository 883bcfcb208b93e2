# Reference model, directed cases and Murphi models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := $(MODEL_DIR)/../build/model
MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_NAMES := credit_link bank_pipeline
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_CC ?= gcc

.PHONY: model cases-check model-tools
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.checker

# The committed case files must be exactly what the generator writes.
cases-check:
	@mkdir -p $(MODEL_BUILD)/cases
	python3 $(MODEL_DIR)/gen_cases.py --out $(MODEL_BUILD)/cases
	cmp $(MODEL_BUILD)/cases/bank_cases.mem $(MODEL_DIR)/../tests/cases/bank_cases.mem
	cmp $(MODEL_BUILD)/cases/top_cases.mem $(MODEL_DIR)/../tests/cases/top_cases.mem

# Murphi models
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

model-tools:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A run that times out or finds an error fails, and its log is kept beside the checker.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || { grep -v '^[[:space:]]*thread' $@.run | tail -60; exit 1; }
	grep -q 'No error found' $@.run
	mv $@.run $@
	@grep -A2 'State Space Explored' $@

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
