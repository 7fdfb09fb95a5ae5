# Model-order selector block: build, check and sign-off

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
BUILD := build
SIGNOFF := signoff
CONFIG := signoff/mos.toml

.PHONY: all ci cases check-cases model-test bench bench-ci early signoff doc-picture clean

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

# README PICTURE
# Generated from the placed layout by flow/picture.tcl; committed.
doc-picture: $(BUILD)/mos/place/mos.odb
	mkdir -p doc/pictures
	$(STAGE_ENV) PICTURE_DEF=$(BUILD)/mos/place/mos.def PICTURE_FILE=doc/pictures/place.png PICTURE_RESOLUTION=3.2 \
		$(PICTURE) flow/picture.tcl > $(BUILD)/mos/doc_picture.log 2>&1

# CI
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/mos $(BUILD)/signoff
