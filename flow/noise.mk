# CROSSTALK NOISE
# Glitch bound on both reset trees and on the clock nets above the leaves, on a routed layout extracted
# with its coupling kept. Another layout (a later ECO stage's, say) is given by NOISE_ODB or
# EAST_NOISE_ODB, and its report lands in NOISE_DIR or EAST_NOISE_DIR.
NOISE_ODB ?= $(MOS)/$(SIGNED)/mos.odb
NOISE_DIR ?= $(MOS)/$(SIGNED)/noise
EAST_NOISE_ODB ?= $(EAST)/$(EAST_SIGNED)/mos.odb
EAST_NOISE_DIR ?= $(EAST)/$(EAST_SIGNED)/noise
NOISE_JOBS ?= 4

CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SPICE_MODELS := $(PDK_ROOT)/sky130A/libs.tech/combined/sky130.lib.spice
CELL_SPICE := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice
SRAM_SPICE := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/spice/$(SRAM).spice

# The input ports are driven as the constraints say.
NOISE_PORT_CELL ?= $(shell sed -n 's/^set_driving_cell -lib_cell \([^ ]*\) .*all_inputs.*/\1/p' constraints/mos_common.sdc)

# Edges and pin loads at ff, the holder at the weaker of ff and ss, and margins at both CCS noise corners.
NOISE_BOUND = $(PYTHON) scripts/noise_bound.py \
  --edge-lib $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  --hold-lib $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib --hold-lib $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
  --noise-lib $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_n40C_1v60_ccsnoise.lib \
  --noise-lib $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95_ccsnoise.lib \
  --macro-lib $(SRAM_LIB)

# The CCS noise views hold only ss_n40C_1v60 and ff_n40C_1v95, and the SRAM has none. Every receiving pin
# whose first stage is an inverter (the buffers and the SRAM clock inputs) is also swept in the simulator
# at every process corner, at both temperatures and at both supplies of the flow, since the skewed corners
# move the threshold most.
NOISE_MARGINS = $(PYTHON) scripts/spice_margins.py --netlist $(CELL_SPICE) --netlist $(SRAM_SPICE) \
  --models $(SPICE_MODELS) --jobs $(NOISE_JOBS)

.PHONY: noise east-noise noise-cases

noise: noise-cases
	$(call noise_run,$(NOISE_ODB),$(NOISE_DIR),mos)

# The reduced revision runs beside the base in a whole sign-off, so its cases have a folder of their own.
east-noise:
	@$(MAKE) --no-print-directory noise-cases NOISE_CASE_DIR=$(EAST)/noise_cases
	$(call noise_run,$(EAST_NOISE_ODB),$(EAST_NOISE_DIR),mos_east)

define noise_run
	@test -f $(1) || { echo "noise: no layout $(1)"; exit 1; }
	@test -n "$(NOISE_PORT_CELL)" || { echo "noise: no driving cell of the input ports in the constraints"; exit 1; }
	@command -v ngspice > /dev/null || { echo "noise: ngspice not found"; exit 1; }
	@mkdir -p $(2)
	@start=$$(date +%s); \
	$(STAGE_ENV) STAGE_DIR=$(2) STAGE_INPUT=$(1) $(PNR) flow/noise_extract.tcl > $(2)/extract.log 2>&1 \
	  || { tail -20 $(2)/extract.log; exit 1; }; \
	grep -E '^(transitions|victims):' $(2)/extract.log; \
	$(NOISE_MARGINS) --victims $(2)/victims.txt --work $(2)/spice --out $(2)/spice_margins.txt || exit 1; \
	$(NOISE_BOUND) --margins $(2)/spice_margins.txt --spef $(2)/mos_coupling.spef --victims $(2)/victims.txt \
	  --transitions $(2)/transitions.txt --port-cell $(NOISE_PORT_CELL) --report $(2)/noise.rpt --title "$(3): $(1), coupling from $(2)/mos_coupling.spef"; \
	status=$$?; \
	echo "noise $(3): $(2)/noise.rpt, exit $$status, $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

# The bound must pass a trunk held by its own buf_12, call the same trunk over margin when its holder is
# forced to 50 kOhm, and refuse it once its coupling is removed or written as zero. A net without coupling
# is accepted only under 1 fF of wire: a buffer abutting its receiver (0.6 fF) passes and a 1.2 fF stub
# is refused.
NOISE_CASES := tests/cases
NOISE_CASE_DIR := $(BUILD)/noise_cases
noise_case = $(NOISE_BOUND) --spef $(NOISE_CASES)/$(1).spef --victims $(NOISE_CASES)/$(2).txt \
  --transitions $(NOISE_CASES)/noise_transitions.txt --report $(NOISE_CASE_DIR)/$(3).rpt > $(NOISE_CASE_DIR)/$(3).log 2>&1

noise-cases:
	@mkdir -p $(NOISE_CASE_DIR)
	@$(call noise_case,noise_trunk,noise_victims,held); status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^NOISE PASS: 1 victims' $(NOISE_CASE_DIR)/held.log; then \
	  cat $(NOISE_CASE_DIR)/held.log; echo "noise: the trunk held by its buf_12 did not pass (exit $$status)"; exit 1; \
	fi; \
	echo "noise: $(NOISE_CASES)/noise_trunk.spef held by buf_12 passes: $$(grep '^worst reset_core held high' $(NOISE_CASE_DIR)/held.log)"
	@$(call noise_case,noise_trunk,noise_victims_weak,weak); status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^OVER-high.*: reset_trunk' $(NOISE_CASE_DIR)/weak.log; then \
	  cat $(NOISE_CASE_DIR)/weak.log; echo "noise: passed a trunk with a 50 kOhm holder (exit $$status)"; exit 1; \
	fi; \
	echo "noise: a 50 kOhm holder is over margin as it should be: $$(grep '^worst reset_core held high' $(NOISE_CASE_DIR)/weak.log)"
	@$(call noise_case,noise_trunk_no_coupling,noise_victims,uncoupled); status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q 'reset_trunk has no coupling capacitance' $(NOISE_CASE_DIR)/uncoupled.log; then \
	  cat $(NOISE_CASE_DIR)/uncoupled.log; echo "noise: passed a trunk without coupling (exit $$status)"; exit 1; \
	fi; \
	echo "noise: a trunk without coupling is refused as it should be: $$(cat $(NOISE_CASE_DIR)/uncoupled.log)"
	@$(call noise_case,noise_trunk_zero_coupling,noise_victims,zero_coupled); status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q 'reset_trunk has no coupling capacitance' $(NOISE_CASE_DIR)/zero_coupled.log; then \
	  cat $(NOISE_CASE_DIR)/zero_coupled.log; echo "noise: passed a trunk whose coupling is all zero (exit $$status)"; exit 1; \
	fi; \
	echo "noise: a trunk with zero coupling is refused as it should be: $$(cat $(NOISE_CASE_DIR)/zero_coupled.log)"
	@$(call noise_case,noise_abutted_no_coupling,noise_victims,abutted); status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^NOISE PASS: 1 victims' $(NOISE_CASE_DIR)/abutted.log; then \
	  cat $(NOISE_CASE_DIR)/abutted.log; echo "noise: refused a 0.6 fF net without coupling (exit $$status)"; exit 1; \
	fi; \
	echo "noise: a 0.6 fF net without coupling is accepted as it should be: $$(grep '^NOISE PASS' $(NOISE_CASE_DIR)/abutted.log)"
	@$(call noise_case,noise_stub_no_coupling,noise_victims,stub); status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q 'reset_trunk has no coupling capacitance' $(NOISE_CASE_DIR)/stub.log; then \
	  cat $(NOISE_CASE_DIR)/stub.log; echo "noise: passed a 1.2 fF net without coupling (exit $$status)"; exit 1; \
	fi; \
	echo "noise: a 1.2 fF net without coupling is refused as it should be: $$(cat $(NOISE_CASE_DIR)/stub.log)"

# NEIGHBOURS
# The wire beside each net of NOISE_NETS, or by default beside every victim over margin in the report.
.PHONY: noise-neighbours east-noise-neighbours

noise-neighbours:
	$(call noise_neighbours,$(NOISE_ODB),$(NOISE_DIR))

east-noise-neighbours:
	$(call noise_neighbours,$(EAST_NOISE_ODB),$(EAST_NOISE_DIR))

define noise_neighbours
	@nets="$(or $(NOISE_NETS),$$(sed -n 's/^OVER-[a-z-]*: //p' $(2)/noise.rpt 2> /dev/null))"; \
	test -n "$$nets" || { echo "noise: no net named and none over margin in $(2)/noise.rpt"; exit 1; }; \
	$(STAGE_ENV) STAGE_DIR=$(2) STAGE_INPUT=$(1) NOISE_NETS="$$nets" $(PNR) flow/noise_neighbours.tcl \
	  > $(2)/neighbours.log 2>&1 || { tail -20 $(2)/neighbours.log; exit 1; }; \
	for net in $$nets; do grep "^# $$net " $(2)/neighbours.txt; grep "^$$net " $(2)/neighbours.txt | head -8; done
endef
