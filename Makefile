# Model-order selector block: build, check and sign-off

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
BUILD := build
SIGNOFF := signoff
CONFIG := signoff/mos.toml

.PHONY: all ci cases check-cases model-test bench bench-ci early signoff clean

all: place

include tools/tools.mk
-include flow/flow.mk

# TEST VECTORS
cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) model/test_model.py

# SIGN-OFF
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

bench-ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci -j $(THREADS)

early: place
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/mos/place/mos.def --out $(BUILD)/signoff/early -j $(THREADS)

signoff:
	$(SIGNOFF) run $(CONFIG)

# CI
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/mos $(BUILD)/signoff
