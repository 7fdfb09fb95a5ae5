# 90 MHZ GRADE CHECKS
# No rule here depends on a layout rule, since those remake their stamps on every run. The checks read
# the grade's layout as it stands and refuse one that is out of date.

# SIGNED-OFF LAYOUT
# Release 1.7's late change on release 1.4's final layout.
FAST_SIGNED := final
FAST_SIGNED_SPEF := eco

# SOURCES AND LAYOUT IN PLACE
# A stage is current when its recorded inputs still hash the same and its database is newer than its stamp.
# The stages are read from the stamps that fast.mk declares, so a stage added there is checked as well.
FAST_STAGES := $(shell sed -n 's/.*call fast_stamp,\([a-z_]*\),.*/\1/p' flow/fast.mk)

.PHONY: fast-sources-current fast-layout-current

fast-sources-current:
	@$(MAKE) -q --no-print-directory $(FAST_SRC)/stamp \
	  || { echo "mos_fast: $(FAST_SRC) is missing or older than its sources; make fast-src rebuilds it"; exit 1; }

fast-layout-current: fast-sources-current
	@$(MAKE) -q --no-print-directory DESIGN_JSON=$(FAST_DESIGN) SYNTH_DIR=$(FAST)/synth $(FAST_NETLIST) \
	  || { echo "mos_fast: $(FAST_NETLIST) is missing or out of date; make fast-synth rebuilds it"; exit 1; }
	@for stage in $(FAST_STAGES); do \
	  sha256sum --check --quiet --status $(FAST)/$$stage/inputs.sha256 \
	    && [ $(FAST)/$$stage/mos.odb -nt $(FAST)/$$stage/inputs.sha256 ] \
	    || { echo "mos_fast: the $$stage stage is missing or out of date; make fast rebuilds it"; exit 1; }; \
	done
	@[ $(FAST)/$(FAST_SIGNED)/mos.gds -nt $(FAST)/$(FAST_SIGNED)/mos.odb ] \
	  || { echo "mos_fast: $(FAST)/$(FAST_SIGNED)/mos.gds is missing or older than the final database; make fast rebuilds it"; exit 1; }

# EQUIVALENCE
.PHONY: equivalence-fast
equivalence-fast: fast-layout-current
	$(MAKE) equivalence DESIGN_JSON=$(FAST_DESIGN) EQ_NETLIST=$(FAST)/$(FAST_SIGNED)/mos.v \
	  EQ_DIR=$(FAST)/equivalence_final EQ_STAGES=$(FAST)/synth/stages

# OWN SIMULATIONS
# OWN_SIMS moves every folder of these rules, the fault cases' too, into the grade's build folder.
FAST_SIMS := $(FAST)/own_sims

.PHONY: fast-scan-sim fast-four-state
fast-scan-sim: fast-layout-current
	$(MAKE) scan-sim SCAN_NETLIST=$(FAST)/$(FAST_SIGNED)/mos.v OWN_SIMS=$(FAST_SIMS)

fast-four-state: fast-sources-current
	$(MAKE) four-state bench-four-state DESIGN_JSON=$(FAST_DESIGN) FAULT_RTL=$(FAST_SRC)/rtl OWN_SIMS=$(FAST_SIMS)

# CLOCK TARGETS BY DOMAIN
# The bad case must fail on its skew, not on anything else.
FAST_CLOCKS := $(FAST)/clocks
FAST_CLOCK_ENV = $(FAST_ENV) STAGE_INPUT=$(FAST)/$(FAST_SIGNED)/mos.odb SPEF=$(FAST)/$(FAST_SIGNED_SPEF)/mos_ss.spef

.PHONY: fast-check-clocks
fast-check-clocks: fast-layout-current
	@mkdir -p $(FAST_CLOCKS)/case
	$(FAST_CLOCK_ENV) STAGE_DIR=$(FAST_CLOCKS) CLOCK_SKEW_LIMIT=0.5 CLOCK_LATENCY_LIMIT=4.0 \
	  $(PNR) flow/clock_report.tcl > $(FAST_CLOCKS)/clocks.log 2>&1 || { tail -12 $(FAST_CLOCKS)/clocks.log; exit 1; }
	cat $(FAST_CLOCKS)/clocks.rpt
	if $(FAST_CLOCK_ENV) STAGE_DIR=$(FAST_CLOCKS)/case CLOCK_SKEW_LIMIT=0.05 CLOCK_LATENCY_LIMIT=4.0 \
	  $(PNR) flow/clock_report.tcl > $(FAST_CLOCKS)/case/clocks.log 2>&1; then \
	  echo "clock report passed a 0.05 ns skew limit"; exit 1; \
	elif grep -q '^FAIL clk skew .* over 0.05 ns' $(FAST_CLOCKS)/case/clocks.rpt; then \
	  echo "clock report fails a 0.05 ns skew limit as it should"; \
	else \
	  tail -12 $(FAST_CLOCKS)/case/clocks.log; exit 1; \
	fi

# RESET REPORT
# reset_run takes its constraints from STAGE_ENV, which names release 1.3's, so the grade's netlist and
# constraints are set after it.
FAST_RESET_TARGETS := fast-reset-report fast-reset-report-cases
$(FAST_RESET_TARGETS): RESET_ODB = $(FAST)/$(FAST_SIGNED)/mos.odb
$(FAST_RESET_TARGETS): RESET_SPEF_DIR = $(FAST)/$(FAST_SIGNED_SPEF)
$(FAST_RESET_TARGETS): RESET_CLOCKS = propagated
$(FAST_RESET_TARGETS): RESET_DIR = $(FAST)/reset_final
FAST_RESET_ENV = NETLIST=$(FAST_NETLIST) SDC=$(FAST_SDC)

.PHONY: $(FAST_RESET_TARGETS)
fast-reset-report: fast-reset-report-cases
	@mkdir -p $(RESET_DIR)
	@for corner in $(RESET_CORNERS); do \
	  $(call reset_run,$(RESET_DIR),$$corner,$(RESET_DOMAINS),$(FAST_RESET_ENV)) > $(RESET_DIR)/reset_$$corner.log 2>&1 \
	    || { tail -5 $(RESET_DIR)/reset_$$corner.log; exit 1; }; \
	done
	@{ head -1 $(RESET_DIR)/reset_ss.rpt; for corner in $(RESET_CORNERS); do tail -n +2 $(RESET_DIR)/reset_$$corner.rpt; done; } \
	  | column -t | tee $(RESET_DIR)/reset.rpt
	@cat $(foreach corner,$(RESET_CORNERS),$(RESET_DIR)/source_$(corner).txt)

fast-reset-report-cases: fast-layout-current
	@mkdir -p $(RESET_DIR)/missing $(RESET_DIR)/untimed
	@if $(call reset_run,$(RESET_DIR)/missing,ss,core u_clock_reset.u_core_sync,$(FAST_RESET_ENV)) \
	  > $(RESET_DIR)/missing/report.log 2>&1; then \
	  echo "reset report passed a synchroniser that is not there"; exit 1; \
	elif grep -q "core: 0 instances match u_clock_reset.u_core_sync.stage2" $(RESET_DIR)/missing/report.log; then \
	  echo "reset report rejects a missing synchroniser as it should"; \
	else \
	  tail -5 $(RESET_DIR)/missing/report.log; exit 1; \
	fi
	@printf 'source $(FAST_SDC)\nset_false_path -to [all_registers -async_pins]\n' > $(RESET_DIR)/untimed/untimed.sdc
	@if $(call reset_run,$(RESET_DIR)/untimed,ss,$(RESET_DOMAINS),NETLIST=$(FAST_NETLIST) SDC=$(RESET_DIR)/untimed/untimed.sdc) \
	  > $(RESET_DIR)/untimed/report.log 2>&1; then \
	  echo "reset report passed reset pins without a path"; exit 1; \
	elif grep -q "core: recovery paths to 0 of [0-9]* reset pins" $(RESET_DIR)/untimed/report.log; then \
	  echo "reset report rejects reset pins without a path as it should"; \
	else \
	  tail -5 $(RESET_DIR)/untimed/report.log; exit 1; \
	fi

# CROSSTALK NOISE
# noise_run takes its environment from STAGE_ENV, given here with the grade's constraints.
FAST_NOISE := $(FAST)/noise

.PHONY: fast-noise
fast-noise: STAGE_ENV = $(FAST_ENV)
fast-noise: fast-layout-current
	@$(MAKE) --no-print-directory noise-cases NOISE_CASE_DIR=$(FAST)/noise_cases
	$(call noise_run,$(FAST)/$(FAST_SIGNED)/mos.odb,$(FAST_NOISE),mos_fast)

# CLEAR ARCS
# The grade's MAX_SOURCES is the RTL register u_regs.max_sources_n, not a patch on spare cells. The
# register block's probe runs on the grade's own sources.
.PHONY: fast-clear-arcs
fast-clear-arcs: fast-layout-current
	$(MAKE) clear-arcs CLEAR_ARCS_ODB=$(FAST)/$(FAST_SIGNED)/mos.odb CLEAR_ARCS_SPEF_DIR=$(FAST)/$(FAST_SIGNED_SPEF) \
	  CLEAR_ARCS_SDC=$(FAST_SDC) CLEAR_ARCS_DIR=$(FAST)/clear_arcs CLEAR_ARCS_DESIGN=$(FAST_DESIGN)

# The core reset's report has the grade's own exception list, since its decoded read selects replace
# read_entry_a and read_entry_b.
.PHONY: fast-core-clear-arcs
fast-core-clear-arcs: fast-layout-current
	$(MAKE) core-clear-arcs CLEAR_ARCS_ODB=$(FAST)/$(FAST_SIGNED)/mos.odb CLEAR_ARCS_SPEF_DIR=$(FAST)/$(FAST_SIGNED_SPEF) \
	  CLEAR_ARCS_SDC=$(FAST_SDC) CORE_CLEAR_ARCS_DIR=$(FAST)/core_clear_arcs CLEAR_ARCS_DESIGN=$(FAST_DESIGN) \
	  CORE_CLEAR_ARCS_EXCEPTIONS=fast/clear_arcs_core_exceptions.txt

# HAND-OFF VIEWS
# As handoff.mk makes them, from the grade's final layout and constraints. The final DEF stands for the
# final stage's outputs, since the database and the GDS have rules of their own. The GDS and the LEF are
# compared on every run and copied when they differ.
FAST_HANDOFF := $(FAST)/handoff
FAST_HANDOFF_SPEF := $(HANDOFF_CORNERS:%=$(FAST_HANDOFF)/mos_%.spef)
FAST_HANDOFF_LIB := $(HANDOFF_CORNERS:%=$(FAST_HANDOFF)/mos_fast_%.lib)
FAST_HANDOFF_FILES := $(FAST_HANDOFF)/mos.gds $(FAST_HANDOFF)/mos.v $(FAST_HANDOFF)/mos.lef $(FAST_HANDOFF_SPEF) \
  $(FAST_HANDOFF_LIB) $(FAST_HANDOFF)/mos_fast_func.sdc $(FAST_HANDOFF)/mos_shift.sdc $(FAST_HANDOFF)/mos_pins.csv
FAST_HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_VIEWS=$(MACRO_VIEWS) HANDOFF_DIR=$(FAST_HANDOFF)

.PHONY: fast-handoff fast-check-handoff fast-check-pins

fast-handoff: $(FAST_HANDOFF_FILES) fast-check-handoff

$(FAST_HANDOFF)/mos.gds $(FAST_HANDOFF)/mos.lef: $(FAST_HANDOFF)/mos.%: FORCE | fast-layout-current
	@mkdir -p $(@D)
	@cmp -s $(FAST)/$(FAST_SIGNED)/mos.$* $@ || cp $(FAST)/$(FAST_SIGNED)/mos.$* $@

$(FAST_HANDOFF)/mos.v $(FAST_HANDOFF_SPEF) &: $(FAST)/$(FAST_SIGNED)/mos.def flow/handoff.tcl flow/settings.tcl | fast-layout-current
	@mkdir -p $(FAST_HANDOFF)/work
	@echo "fast handoff: netlist and parasitics"
	@$(FAST_HANDOFF_ENV) FINAL_DEF=$(FAST)/$(FAST_SIGNED)/mos.def $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
	  flow/handoff.tcl > $(FAST_HANDOFF)/work/handoff.log 2>&1 || { tail -20 $(FAST_HANDOFF)/work/handoff.log; exit 1; }

$(FAST_HANDOFF)/mos_%.sdc: constraints/mos_%.sdc constraints/mos_common.sdc
	@mkdir -p $(@D)
	$(call inline_common,$<) > $@

$(FAST_HANDOFF)/work/view.sdc: $(FAST_SDC) constraints/mos_common.sdc
	@mkdir -p $(@D)
	$(call inline_common,$<) | grep -v '^set_driving_cell' > $@

# The model session names the library after the block and the corner. The grade's name is put in front,
# in the library and in its file, since the read-back check takes one from the other.
$(FAST_HANDOFF_LIB) &: $(FAST_HANDOFF_SPEF) $(FAST_HANDOFF)/work/view.sdc $(FAST)/$(FAST_SIGNED)/mos.def flow/timing_view.tcl \
  flow/settings.tcl | fast-layout-current
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "fast handoff: timing model $$corner"; \
	  $(FAST_HANDOFF_ENV) HANDOFF_CORNER=$$corner FINAL_ODB=$(FAST)/$(FAST_SIGNED)/mos.odb VIEW_SDC=$(FAST_HANDOFF)/work/view.sdc \
	    $(PNR) flow/timing_view.tcl > $(FAST_HANDOFF)/work/view_$$corner.log 2>&1 \
	    || { tail -20 $(FAST_HANDOFF)/work/view_$$corner.log; exit 1; }; \
	  sed "s/^library (mos_$$corner) {/library (mos_fast_$$corner) {/" $(FAST_HANDOFF)/mos_$$corner.lib \
	    > $(FAST_HANDOFF)/mos_fast_$$corner.lib; \
	  grep -q "^library (mos_fast_$$corner) {" $(FAST_HANDOFF)/mos_fast_$$corner.lib \
	    || { echo "fast handoff: no library mos_$$corner in $(FAST_HANDOFF)/mos_$$corner.lib"; exit 1; }; \
	  rm $(FAST_HANDOFF)/mos_$$corner.lib; \
	  grep -A3 '^worst\|^tns' $(FAST_HANDOFF)/work/view_$$corner.log | grep -v '^--' | tr '\n' ' '; echo; \
	done

$(FAST_HANDOFF)/mos_pins.csv: $(FAST)/$(FAST_SIGNED)/mos.def flow/pin_table.py | fast-layout-current
	@mkdir -p $(@D)
	$(PYTHON) flow/pin_table.py $(FAST)/$(FAST_SIGNED)/mos.def -o $@

# CHECKS
# The views read back as in check-handoff, which reads each model as mos_NAME.lib holding the library
# mos_NAME, so it is given the corners with the grade's prefix.
fast-check-handoff: $(FAST_HANDOFF_FILES)
	@PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(FAST_HANDOFF) HANDOFF_CORNERS="$(HANDOFF_CORNERS:%=fast_%)" \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/handoff_check.tcl > $(FAST_HANDOFF)/work/check_views.log 2>&1 \
	  || { tail -20 $(FAST_HANDOFF)/work/check_views.log; exit 1; }
	@grep '^handoff' $(FAST_HANDOFF)/work/check_views.log
	@awk -F, -v OFS=, '/^# die_um/ { split($$0, die, " "); printf "# die_um %s %s %.3f %s\n", die[3], die[4], die[5] - 155, die[6]; next } \
	  $$3 == "east" { $$5 = sprintf("%.3f", $$5 - 155) } { print }' $(FAST_HANDOFF)/mos_pins.csv > $(FAST_HANDOFF)/work/pins_east_moved.csv
	$(COMPARE_PINS) $(FAST_HANDOFF)/mos_pins.csv $(FAST_HANDOFF)/work/pins_east_moved.csv

# The grade keeps the base outline and every pin of release 1.3, so its table must equal release 1.3's
# line for line. The bad case moves one north pin by a track. It reads release 1.3's hand-off, so a whole
# sign-off runs it once both grades are done.
FAST_PINS_BASE := $(HANDOFF)/mos_pins.csv
fast_compare_pins = diff $(FAST_PINS_BASE) $(1) > $(2) 2>&1

fast-check-pins: $(FAST_HANDOFF)/mos_pins.csv
	@test -f $(FAST_PINS_BASE) || { echo "pins: no release 1.3 table $(FAST_PINS_BASE); it is not rebuilt here"; exit 1; }
	@$(call fast_compare_pins,$<,$(FAST_HANDOFF)/work/pins_base.diff) \
	  || { head -20 $(FAST_HANDOFF)/work/pins_base.diff; echo "pins: $< differs from $(FAST_PINS_BASE)"; exit 1; }
	@echo "pins: $< equals $(FAST_PINS_BASE), $$(tail -n +3 $< | wc -l) pins"
	@awk -F, -v OFS=, '$$1 == "snap_valid" { $$5 = sprintf("%.3f", $$5 + 0.46) } { print }' $< > $(FAST_HANDOFF)/work/pins_moved.csv
	@if $(call fast_compare_pins,$(FAST_HANDOFF)/work/pins_moved.csv,$(FAST_HANDOFF)/work/pins_moved.diff); then \
	  echo "pins: passed a table with snap_valid moved"; exit 1; \
	elif grep -q '^> snap_valid,' $(FAST_HANDOFF)/work/pins_moved.diff; then \
	  echo "pins: a table with snap_valid moved by 0.46 um differs as it should: $$(grep '^> snap_valid,' $(FAST_HANDOFF)/work/pins_moved.diff)"; \
	else \
	  cat $(FAST_HANDOFF)/work/pins_moved.diff; exit 1; \
	fi

# TIMING MODELS AGAINST THE LAYOUT
# models.mk's rules read the views by release 1.3's names (mos_func.sdc, mos_CORNER.lib), so they are
# given a folder that links the grade's views under those names.
FAST_MODEL_CHECK := $(FAST)/model_check
FAST_MODEL_VIEWS := $(FAST_MODEL_CHECK)/views

$(FAST_MODEL_VIEWS)/links: $(FAST_HANDOFF_FILES) $(FAST_HANDOFF)/work/view.sdc
	@mkdir -p $(@D)/work
	@ln -sfn ../../handoff/mos.v $(@D)/mos.v
	@ln -sfn ../../handoff/mos_fast_func.sdc $(@D)/mos_func.sdc
	@ln -sfn ../../../handoff/work/view.sdc $(@D)/work/view.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  ln -sfn ../../handoff/mos_$$corner.spef $(@D)/mos_$$corner.spef; \
	  ln -sfn ../../handoff/mos_fast_$$corner.lib $(@D)/mos_$$corner.lib; \
	done
	@touch $@

$(eval $(call model_check_rules,$(FAST_MODEL_CHECK),$(FAST_MODEL_VIEWS)))

# The stamps hash the views through the links, so the links come first.
$(MODEL_CORNERS:%=$(FAST_MODEL_CHECK)/%/block_inputs.sha256) $(MODEL_CORNERS:%=$(FAST_MODEL_CHECK)/%/model_inputs.sha256) \
  $(FAST_MODEL_CHECK)/ff_n40C_1v95/view_inputs.sha256: $(FAST_MODEL_VIEWS)/links

.PHONY: fast-check-models
fast-check-models: $(MODEL_CORNERS:%=$(FAST_MODEL_CHECK)/%/model_ports.tsv) $(FAST_MODEL_CHECK)/slow_model_fast_layout/model_ports.tsv \
  $(FAST_MODEL_CHECK)/hold_shifted/model_ports.tsv $(FAST_MODEL_CHECK)/ff_n40C_1v95/view_hold.rpt
	$(call compare_models,$(FAST_MODEL_CHECK),mos_fast)

# SRAM PATH CLASSES
# At 11.111 ns, on the grade's final layout with its hand-off parasitics.
FAST_SRAM_PATHS := $(FAST)/sram_paths

.PHONY: fast-sram-paths
fast-sram-paths: $(FAST_SRAM_PATHS)/sram_paths.rpt

$(FAST_SRAM_PATHS)/sram_paths.rpt: $(SRAM_PATHS_CORNERS:%=$(FAST_HANDOFF)/mos_%.spef) $(FAST)/$(FAST_SIGNED)/mos.def \
  flow/sram_paths.tcl flow/fast_checks.mk flow/settings.tcl $(FAST_SDC) constraints/mos_common.sdc | fast-layout-current
	@mkdir -p $(@D)/case
	@for corner in $(SRAM_PATHS_CORNERS); do \
	  echo "sram paths: mos_fast, $$corner"; \
	  $(FAST_ENV) SRAM_PATHS_CORNER=$$corner SRAM_PATHS_LAYOUT=$(FAST)/$(FAST_SIGNED)/mos.odb SRAM_PATHS_SPEF=$(FAST_HANDOFF)/mos_$$corner.spef \
	    SRAM_PATHS_DIR=$(@D) $(PNR) flow/sram_paths.tcl > $(@D)/$$corner.log 2>&1 \
	    || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done
	@corner=$(firstword $(SRAM_PATHS_CORNERS)); \
	if $(FAST_ENV) SRAM_PATHS_CORNER=$$corner SRAM_PATHS_LAYOUT=$(FAST)/$(FAST_SIGNED)/mos.odb SRAM_PATHS_SPEF=$(FAST_HANDOFF)/mos_$$corner.spef \
	    SRAM_PATHS_DIR=$(@D)/case SRAM_PATHS_CLASSES="$(SRAM_PATHS_CASE)" $(PNR) flow/sram_paths.tcl > $(@D)/case/case.log 2>&1; then \
	  echo "sram paths: passed with the classes '$(SRAM_PATHS_CASE)'"; exit 1; \
	elif grep -q '^FAIL address: no setup path' $(@D)/case/$$corner.rpt; then \
	  echo "sram paths: fails with the classes '$(SRAM_PATHS_CASE)' as it should"; \
	else \
	  tail -20 $(@D)/case/case.log; exit 1; \
	fi
	cat $(SRAM_PATHS_CORNERS:%=$(@D)/%.rpt) > $@
	@awk '/^SRAM paths/ { show = 1 } /^worst paths/ { show = 0 } show' $@

# PATH CLASSES
# Worst setup slack by class at ss on the grade's final layout, and on release 1.3's signed-off base
# layout for the run record's comparison.
FAST_PATH_CLASSES := $(FAST)/path_classes

.PHONY: fast-path-classes
fast-path-classes: fast-layout-current
	@mkdir -p $(FAST_PATH_CLASSES)/release_1_3
	$(FAST_ENV) STAGE_DIR=$(FAST_PATH_CLASSES) STAGE_INPUT=$(FAST)/$(FAST_SIGNED)/mos.odb PATH_STAGE=routed \
	  SPEF=$(FAST)/$(FAST_SIGNED_SPEF)/mos_ss.spef $(PNR) flow/path_classes.tcl > $(FAST_PATH_CLASSES)/classes.log 2>&1 \
	  || { tail -5 $(FAST_PATH_CLASSES)/classes.log; exit 1; }
	$(STAGE_ENV) STAGE_DIR=$(FAST_PATH_CLASSES)/release_1_3 STAGE_INPUT=$(MOS)/$(SIGNED)/mos.odb PATH_STAGE=routed \
	  SPEF=$(MOS)/$(SIGNED_SPEF)/mos_ss.spef $(PNR) flow/path_classes.tcl > $(FAST_PATH_CLASSES)/release_1_3/classes.log 2>&1 \
	  || { tail -5 $(FAST_PATH_CLASSES)/release_1_3/classes.log; exit 1; }
	@paste -d '|' $(FAST_PATH_CLASSES)/release_1_3/path_classes.rpt $(FAST_PATH_CLASSES)/path_classes.rpt \
	  | awk -F'|' '{ printf "%-30s %10s %10s\n", substr($$1, 1, 30), substr($$1, 32, 10), substr($$2, 32, 10) }' \
	  | tee $(FAST_PATH_CLASSES)/comparison.rpt

# PICTURE
# The grade's routed layout; committed.
.PHONY: fast-picture
fast-picture: fast-layout-current
	$(FAST_ENV) PICTURE_DEF=$(FAST)/$(FAST_SIGNED)/mos.def PICTURE_FILE=doc/pictures/fast_routed.png PICTURE_RESOLUTION=3.2 \
	  $(PICTURE) flow/picture.tcl > $(FAST)/picture.log 2>&1 || { tail -5 $(FAST)/picture.log; exit 1; }
