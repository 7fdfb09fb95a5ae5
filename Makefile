# Model-order selector block: build, check and sign-off

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
BUILD := build
SIGNOFF := signoff
CONFIG := signoff/mos.toml

.PHONY: all ci cases check-cases model-test bench early signoff clean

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

early: place
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/mos/place/mos.def --out $(BUILD)/signoff/early

signoff:
	$(SIGNOFF) run $(CONFIG)

# CI
ci: model-test check-cases bench place eqcheck early check-floorplan

clean:
	rm -rf $(BUILD)/mos $(BUILD)/signoff
