# Model-order selector block: build, check and sign-off

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
BUILD := build
SIGNOFF := signoff
CONFIG := signoff/mos.toml

.PHONY: all ci cases check-cases model-test bench bench-ci early signoff scan-sim-final doc-picture clean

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

# The whole sign-off: every stage to GDS, the command, and the project's own checks.
signoff: final scan-sim-final four-state
	$(SIGNOFF) run $(CONFIG) -j $(THREADS)

scan-sim-final: final
	$(MAKE) scan-sim SCAN_NETLIST=$(BUILD)/mos/final/mos.v

# README PICTURE
# Generated from the routed layout by flow/picture.tcl; committed.
doc-picture: $(BUILD)/mos/final/mos.gds
	mkdir -p doc/pictures
	$(STAGE_ENV) PICTURE_DEF=$(BUILD)/mos/final/mos.def PICTURE_FILE=doc/pictures/routed.png PICTURE_RESOLUTION=3.2 \
		$(PICTURE) flow/picture.tcl > $(BUILD)/mos/doc_picture.log 2>&1

# CI
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/mos $(BUILD)/signoff
