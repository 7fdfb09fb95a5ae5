# SYNTHESIS
BUILD ?= build
PYTHON ?= python3
DESIGN_JSON ?= design.json
SYNTH_THREADS ?= 4
SYNTH_DIR ?= $(BUILD)/mos/synth

design_field = $(shell $(PYTHON) -c 'import json; value = json.load(open("$(DESIGN_JSON)"))$(1); print(" ".join(value) if isinstance(value, list) else value)')
DESIGN_TOP := $(call design_field,["top"])
DESIGN_FILES := $(call design_field,["files"])
SYNTH_SDC := $(firstword $(call design_field,["flow"]["sdc"]))
# The SRAM macro is the design description's, so each level reads its own views.
SYNTH_SRAM := $(firstword $(call design_field,["macros"]))
SYNTH_RESETS := $(shell $(PYTHON) -c 'import json; design = json.load(open("$(DESIGN_JSON)")); print(" ".join(reset["port"] for reset in [design["reset"]] + design.get("more_resets", [])))')

.PHONY: synth
synth: $(SYNTH_DIR)/$(DESIGN_TOP).v

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(DESIGN_JSON) $(DESIGN_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_SRAM=$(SYNTH_SRAM) gatesyn tools/synth.tcl $(DESIGN_TOP) $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_THREADS) "$(SYNTH_RESETS)" $(DESIGN_FILES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -E '^(Warning|Error)|FLOW-04[0-6]|PROOF-001' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/cells.txt
