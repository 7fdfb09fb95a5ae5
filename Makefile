# Model-order selector block: build, check and sign-off

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
BUILD := build
SIGNOFF := signoff
CONFIG := signoff/mos.toml
# The layout that is signed off and handed off, and the stage whose parasitics time it.
SIGNED := final
SIGNED_SPEF := eco

.PHONY: all ci cases check-cases model-test bench bench-ci bench-fast equivalence-fast-place bench-lite equivalence-lite-place unit-control early signoff signoff-base scan-sim-final check-clocks doc-picture clean

all: place

include tools/tools.mk
-include flow/flow.mk
-include flow/handoff.mk
-include flow/east.mk
-include flow/models.mk
-include flow/sram_paths.mk
-include flow/reset.mk
-include flow/metal.mk
-include flow/noise.mk
-include flow/fast.mk
-include flow/clear_arcs.mk
-include flow/fast_checks.mk
-include flow/lite.mk
-include flow/lite_checks.mk
-include flow/lp.mk
-include flow/lp_checks.mk
-include flow/ci.mk
-include flow/tidy.mk

# TEST VECTORS
cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) model/test_model.py

# SIGN-OFF
# The bench runs the patched copy of the sources, which metal-src makes.
bench: metal-src
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

bench-ci: metal-src
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci -j $(THREADS)

# The 90 MHz grade's bench, coverage and mutants on its own RTL, and its flow through global placement.
FAST_CONFIG := signoff/mos_fast.toml

bench-fast: fast-src
	$(SIGNOFF) run $(FAST_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_fast -j $(THREADS)

equivalence-fast-place: fast-place
	$(MAKE) equivalence DESIGN_JSON=$(FAST_DESIGN) EQ_NETLIST=$(FAST)/place/mos.v EQ_DIR=$(FAST)/equivalence \
	  EQ_STAGES=$(FAST)/synth/stages

# The derivative's bench, coverage and mutants on its own RTL, and its flow through global placement.
LITE_CONFIG := signoff/mos_lite.toml

bench-lite: lite-src
	$(SIGNOFF) run $(LITE_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_lite -j $(THREADS)

equivalence-lite-place: lite-place
	$(MAKE) equivalence DESIGN_JSON=$(LITE_DESIGN) EQ_NETLIST=$(LITE)/place/mos.v EQ_DIR=$(LITE)/equivalence \
	  EQ_STAGES=$(LITE)/synth/stages

# UNIT BENCHES
# The register unit bench follows release 1.3's register map, so it runs on the patched sources.
unit-control: metal-src
	RTL_DIR=$(METAL_SRC)/rtl BUILD_DIR=$(abspath $(BUILD))/unit_control tb/unit/control/run_units.sh

early: place
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/mos/place/mos.def --out $(BUILD)/signoff/early -j $(THREADS)

# CLOCK TARGETS BY DOMAIN
# Skew within a domain at most 0.5 ns and insertion delay at most 4.0 ns at ss, on the routed layout.
CLOCK_ENV = $(STAGE_ENV) STAGE_INPUT=$(BUILD)/mos/$(SIGNED)/mos.odb SPEF=$(BUILD)/mos/$(SIGNED_SPEF)/mos_ss.spef

check-clocks: $(BUILD)/mos/$(SIGNED)/mos.gds
	$(CLOCK_ENV) STAGE_DIR=$(BUILD)/mos/$(SIGNED) CLOCK_SKEW_LIMIT=0.5 CLOCK_LATENCY_LIMIT=4.0 \
		$(PNR) flow/clock_report.tcl > $(BUILD)/mos/$(SIGNED)/clocks.log 2>&1 || { tail -12 $(BUILD)/mos/$(SIGNED)/clocks.log; exit 1; }
	cat $(BUILD)/mos/$(SIGNED)/clocks.rpt
	mkdir -p $(BUILD)/mos/clock_case
	if $(CLOCK_ENV) STAGE_DIR=$(BUILD)/mos/clock_case CLOCK_SKEW_LIMIT=0.05 CLOCK_LATENCY_LIMIT=4.0 \
		$(PNR) flow/clock_report.tcl > $(BUILD)/mos/clock_case/clocks.log 2>&1; then \
		echo "clock report passed a 0.05 ns skew limit"; exit 1; \
	else \
		echo "clock report fails a 0.05 ns skew limit as it should"; \
	fi

# The whole sign-off of all four levels: every stage to GDS, the ECO of the reduced outline, the metal
# patch, the proofs of the final netlists, the command with the release bars, and the project's own
# checks.
# A release run compares its figures with runs/signoff.csv and may not write it, so RECORD=1 first
# records them in a whole run of its own.
SIGNOFF_FLAGS = --release
record_run = $(if $(RECORD),$(SIGNOFF) run $(1) --record -j $(THREADS) --out $(BUILD)/signoff/record_$(2) \
  && $(MAKE) tidy-record-$(2))

# RESOURCE GUARD
# The whole sign-off does not start without room for its build folder's growth and memory for two sign-off
# runs at once. Release 1.7's whole run with RECORD=1 and the tidy steps, sampled by scripts/disk_peak.py
# into DISK_LOG, grew its build folder to 18.6 GB at its peak; the guard asks for a third more.
SIGNOFF_DISK_GB ?= 25
# Release 1.6's run peaked at 32.5 GB with two sign-off runs at once.
SIGNOFF_MEMORY_GB ?= 36
DISK_LOG ?= $(BUILD)/signoff/disk.csv

signoff-guard:
	@$(PYTHON) scripts/resource_guard.py --folder $(BUILD) --disk-gb $(SIGNOFF_DISK_GB) --memory-gb $(SIGNOFF_MEMORY_GB)

# The sampler runs beside every level and is stopped when they end, passed or failed. It also stops when
# the recipe's shell ends (an interrupt, say), which it watches. A sampler that failed fails the run.
signoff: signoff-guard
	@mkdir -p $(dir $(DISK_LOG))
	@$(PYTHON) scripts/disk_peak.py --folder $(BUILD) --csv $(DISK_LOG) --watch $$$$ & sampler=$$!; \
	  $(MAKE) signoff-levels; status=$$?; \
	  kill -TERM $$sampler 2> /dev/null; \
	  wait $$sampler || { echo "disk log: the sampler failed, so $(DISK_LOG) is incomplete"; status=1; }; \
	  exit $$status

# The sign-off runs are the heavy part: each holds 10 to 12 GB at its peak, and four at once took more
# than the machine's 47 GB. So at most two run at once. The 75 MHz grade's two revisions are signed off
# side by side once their layouts, the patched netlist and the base's hand-off views, which both read,
# are built. Beside them one make builds the 90 MHz grade's, the derivative's and the low-power
# revision's layouts and runs their own checks, and these three levels' sign-off runs follow, two at a
# time: one lane takes the low-power revision's recording run (RECORD=1) and then the grade's runs, the
# other the derivative's runs and then the low-power revision's release run, which waits for its record. The makes start half a minute apart, and each writes a stage's stamp through a file of its own.
# A step that runs/open_steps.txt lists by name is reported open and the run goes on.
.PHONY: signoff-guard signoff-levels signoff-shared signoff-75 signoff-fast signoff-fast-checks signoff-fast-run

signoff-levels: signoff-shared
	(sleep 30; $(MAKE) signoff-fast-checks && $(MAKE) signoff-lite-checks && $(MAKE) signoff-lp-checks) & checks=$$!; \
	  $(MAKE) signoff-75; status=$$?; wait $$checks || status=1; exit $$status
	@rm -f $(LP_RECORDED)
	($(MAKE) signoff-lp-record && $(MAKE) signoff-fast-run) & grades=$$!; \
	  $(MAKE) signoff-lite-run; status=$$?; \
	  while kill -0 $$grades 2> /dev/null && [ ! -f $(LP_RECORDED) ]; do sleep 30; done; \
	  if [ -f $(LP_RECORDED) ]; then $(MAKE) signoff-lp-release || status=1; else status=1; fi; \
	  wait $$grades || status=1; exit $$status
	$(MAKE) fast-check-pins lite-check-pins lite-path-classes lp-check-pins lp-path-classes

signoff-shared: metal-src fast-src lite-src lp-src $(MACRO_VIEWS)/$(SRAM)_TT_1p8V_25C.lib $(ANTENNA_LEF) lite-views \
  check-compare-pins noise-cases unit-control

signoff-75:
	$(MAKE) final east metal-synth handoff
	(sleep 30; $(MAKE) signoff-east) & east=$$!; $(MAKE) signoff-base; status=$$?; wait $$east || status=1; exit $$status
	MAKE="$(MAKE)" scripts/listed_step.sh east-clear-arcs
	MAKE="$(MAKE)" scripts/listed_step.sh east-core-clear-arcs
	$(MAKE) write-back-distance DESIGN_JSON=$(METAL_DESIGN) WRITE_BACK_DIR=$(METAL)/write_back

signoff-base: final equivalence-final scan-sim-final four-state-metal check-clocks handoff
	$(MAKE) check-models sram-paths noise clear-arcs
	MAKE="$(MAKE)" scripts/listed_step.sh core-clear-arcs
	$(call record_run,$(CONFIG),mos)
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS)
	$(MAKE) tidy-mos

signoff-fast: signoff-fast-checks
	$(MAKE) signoff-fast-run

signoff-fast-checks: fast
	$(MAKE) equivalence-fast fast-scan-sim fast-four-state fast-check-clocks fast-reset-report
	$(MAKE) fast-handoff fast-check-models fast-sram-paths fast-noise
	MAKE="$(MAKE)" scripts/listed_step.sh fast-clear-arcs
	MAKE="$(MAKE)" scripts/listed_step.sh fast-core-clear-arcs
	$(MAKE) write-back-distance write-back-distance-case DESIGN_JSON=$(FAST_DESIGN) WRITE_BACK_DIR=$(FAST)/write_back \
	  OWN_SIMS=$(FAST)/own_sims

signoff-fast-run: fast-layout-current
	$(call record_run,$(FAST_CONFIG),mos_fast)
	$(SIGNOFF) run $(FAST_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS)
	$(MAKE) tidy-mos_fast

# EQUIVALENCE OF THE FINAL NETLISTS
# After the tree, repair and routing, and after the reduced revision's ECO. An undecided proof fails.
.PHONY: equivalence-final equivalence-east
equivalence-final: final
	$(MAKE) equivalence EQ_NETLIST=$(BUILD)/mos/final/mos.v EQ_DIR=$(BUILD)/mos/equivalence_final

equivalence-east: east
	$(MAKE) equivalence EQ_NETLIST=$(EAST)/final/mos.v EQ_DIR=$(EAST)/equivalence_final

scan-sim-final: $(BUILD)/mos/$(SIGNED)/mos.gds
	$(MAKE) scan-sim SCAN_NETLIST=$(BUILD)/mos/$(SIGNED)/mos.v

# PICTURES
# Generated from the placed and routed layouts by flow/picture.tcl, and from the global-route overflow
# report by scripts/congestion_map.py; committed.
doc-picture: $(BUILD)/mos/$(SIGNED)/mos.gds
	mkdir -p doc/pictures
	$(STAGE_ENV) PICTURE_DEF=$(BUILD)/mos/$(SIGNED)/mos.def PICTURE_FILE=doc/pictures/routed.png PICTURE_RESOLUTION=3.2 \
		$(PICTURE) flow/picture.tcl > $(BUILD)/mos/doc_picture.log 2>&1
	$(STAGE_ENV) PICTURE_DEF=$(BUILD)/mos/place/mos.def PICTURE_FILE=doc/pictures/place.png PICTURE_RESOLUTION=3.2 \
		$(PICTURE) flow/picture.tcl >> $(BUILD)/mos/doc_picture.log 2>&1
	$(PYTHON) scripts/congestion_map.py --def $(BUILD)/mos/$(SIGNED)/mos.def --lef $(SRAM_LEF) \
		--report $(BUILD)/mos/route/congestion.rpt --out doc/pictures/congestion.png

# CI
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/mos $(BUILD)/mos_east $(BUILD)/mos_fast $(BUILD)/mos_lite $(BUILD)/signoff
