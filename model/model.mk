# Murphi models and generated test cases

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_NAMES := slot_protocol bank_pipeline
CASES_DIR ?= tests/cases
PYTHON ?= python3

.PHONY: model model-rules cases check-cases

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

# The verifier exits non-zero on an error, a failed liveness check or a
# crash, and timeout fails a model that runs past five minutes.
$(MODEL_BUILD)/%.log: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$*.c $<
	cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $@.tmp 2>&1 || { tail -n 60 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	@grep -A 2 "State Space Explored" $@

cases:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py --out $(CASES_DIR)

check-cases:
	@rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) $(MODEL_DIR)/gen_cases.py --out $(MODEL_BUILD)/cases
	diff -r --exclude=README.rst --exclude=bumps --exclude=scan --exclude=handoff --exclude=flat --exclude=powercycle --exclude=verif --exclude=ir --exclude=dft $(CASES_DIR) $(MODEL_BUILD)/cases

# Every design rule that the models check must be needed: without it
# the checker must find a counterexample.
model-rules:
	$(PYTHON) $(MODEL_DIR)/check_rules.py --build $(MODEL_BUILD)/rules --threads $(MODEL_THREADS)
