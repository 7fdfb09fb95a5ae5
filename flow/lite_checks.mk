# DERIVATIVE CHECKS (mos_lite)
# As the 90 MHz grade's: no rule depends on a layout rule, and every check reads the derivative's layout as
# it stands and refuses one that is out of date. The derivative's stage sessions need its settings and its
# macro views, which LITE_ENV names, so every session here is started with LITE_ENV.

# SIGNED-OFF LAYOUT
# Release 1.7's late change on release 1.5's final layout.
LITE_SIGNED := final
LITE_SIGNED_SPEF := eco

# SOURCES AND LAYOUT IN PLACE
# The stages are read from the stamps that lite.mk declares, so a stage added there is checked as well.
LITE_STAGES := $(shell sed -n 's/.*call lite_stamp,\([a-z_]*\),.*/\1/p' flow/lite.mk)

.PHONY: lite-sources-current lite-layout-current

lite-sources-current:
	@$(MAKE) -q --no-print-directory $(LITE_SRC)/stamp \
	  || { echo "mos_lite: $(LITE_SRC) is missing or older than its sources; make lite-src rebuilds it"; exit 1; }

lite-layout-current: lite-sources-current
	@$(MAKE) -q --no-print-directory DESIGN_JSON=$(LITE_DESIGN) SYNTH_DIR=$(LITE)/synth $(LITE_NETLIST) \
	  || { echo "mos_lite: $(LITE_NETLIST) is missing or out of date; make lite-synth rebuilds it"; exit 1; }
	@for stage in $(LITE_STAGES); do \
	  sha256sum --check --quiet --status $(LITE)/$$stage/inputs.sha256 \
	    && [ $(LITE)/$$stage/mos.odb -nt $(LITE)/$$stage/inputs.sha256 ] \
	    || { echo "mos_lite: the $$stage stage is missing or out of date; make lite rebuilds it"; exit 1; }; \
	done
	@[ $(LITE)/$(LITE_SIGNED)/mos.gds -nt $(LITE)/$(LITE_SIGNED)/mos.odb ] \
	  || { echo "mos_lite: $(LITE)/$(LITE_SIGNED)/mos.gds is missing or older than the final database; make lite rebuilds it"; exit 1; }

# EQUIVALENCE
# The proof reads the SRAM view of the macro that the design description names.
.PHONY: equivalence-lite
equivalence-lite: lite-layout-current
	$(MAKE) equivalence DESIGN_JSON=$(LITE_DESIGN) EQ_NETLIST=$(LITE)/$(LITE_SIGNED)/mos.v \
	  EQ_DIR=$(LITE)/equivalence_final EQ_STAGES=$(LITE)/synth/stages

# OWN SIMULATIONS
# The design description gives the simulator the 1 KB macro's model, the scan run included.
LITE_SIMS := $(LITE)/own_sims

.PHONY: lite-scan-sim lite-four-state
lite-scan-sim: lite-layout-current
	$(MAKE) scan-sim DESIGN_JSON=$(LITE_DESIGN) SCAN_NETLIST=$(LITE)/$(LITE_SIGNED)/mos.v OWN_SIMS=$(LITE_SIMS)

lite-four-state: lite-sources-current
	$(MAKE) four-state bench-four-state DESIGN_JSON=$(LITE_DESIGN) FAULT_RTL=$(LITE_SRC)/rtl OWN_SIMS=$(LITE_SIMS)

# CLOCK TARGETS BY DOMAIN
# Skew and insertion at ss from the flow's extraction; the bad case must fail on its skew. The clock-pin
# slew at tt is the sign-off command's own, in its clocks check.
LITE_CLOCKS := $(LITE)/clocks
LITE_CLOCK_ENV = $(LITE_ENV) STAGE_INPUT=$(LITE)/$(LITE_SIGNED)/mos.odb SPEF=$(LITE)/$(LITE_SIGNED_SPEF)/mos_ss.spef

.PHONY: lite-check-clocks
lite-check-clocks: lite-layout-current
	@mkdir -p $(LITE_CLOCKS)/case
	$(LITE_CLOCK_ENV) STAGE_DIR=$(LITE_CLOCKS) CLOCK_SKEW_LIMIT=0.5 CLOCK_LATENCY_LIMIT=4.0 \
	  $(PNR) flow/clock_report.tcl > $(LITE_CLOCKS)/clocks.log 2>&1 || { tail -12 $(LITE_CLOCKS)/clocks.log; exit 1; }
	cat $(LITE_CLOCKS)/clocks.rpt
	if $(LITE_CLOCK_ENV) STAGE_DIR=$(LITE_CLOCKS)/case CLOCK_SKEW_LIMIT=0.05 CLOCK_LATENCY_LIMIT=4.0 \
	  $(PNR) flow/clock_report.tcl > $(LITE_CLOCKS)/case/clocks.log 2>&1; then \
	  echo "clock report passed a 0.05 ns skew limit"; exit 1; \
	elif grep -q '^FAIL clk skew .* over 0.05 ns' $(LITE_CLOCKS)/case/clocks.rpt; then \
	  echo "clock report fails a 0.05 ns skew limit as it should"; \
	else \
	  tail -12 $(LITE_CLOCKS)/case/clocks.log; exit 1; \
	fi

# RESET REPORT
# reset_run starts from STAGE_ENV, which names release 1.3's views, so the derivative's environment is
# given after it.
LITE_RESET_TARGETS := lite-reset-report lite-reset-report-cases
$(LITE_RESET_TARGETS): RESET_ODB = $(LITE)/$(LITE_SIGNED)/mos.odb
$(LITE_RESET_TARGETS): RESET_SPEF_DIR = $(LITE)/$(LITE_SIGNED_SPEF)
$(LITE_RESET_TARGETS): RESET_CLOCKS = propagated
$(LITE_RESET_TARGETS): RESET_DIR = $(LITE)/reset_final

.PHONY: $(LITE_RESET_TARGETS)
lite-reset-report: lite-reset-report-cases
	@mkdir -p $(RESET_DIR)
	@for corner in $(RESET_CORNERS); do \
	  $(call reset_run,$(RESET_DIR),$$corner,$(RESET_DOMAINS),$(LITE_ENV)) > $(RESET_DIR)/reset_$$corner.log 2>&1 \
	    || { tail -5 $(RESET_DIR)/reset_$$corner.log; exit 1; }; \
	done
	@{ head -1 $(RESET_DIR)/reset_ss.rpt; for corner in $(RESET_CORNERS); do tail -n +2 $(RESET_DIR)/reset_$$corner.rpt; done; } \
	  | column -t | tee $(RESET_DIR)/reset.rpt
	@cat $(foreach corner,$(RESET_CORNERS),$(RESET_DIR)/source_$(corner).txt)

lite-reset-report-cases: lite-layout-current
	@mkdir -p $(RESET_DIR)/missing $(RESET_DIR)/untimed
	@if $(call reset_run,$(RESET_DIR)/missing,ss,core u_clock_reset.u_core_sync,$(LITE_ENV)) \
	  > $(RESET_DIR)/missing/report.log 2>&1; then \
	  echo "reset report passed a synchroniser that is not there"; exit 1; \
	elif grep -q "core: 0 instances match u_clock_reset.u_core_sync.stage2" $(RESET_DIR)/missing/report.log; then \
	  echo "reset report rejects a missing synchroniser as it should"; \
	else \
	  tail -5 $(RESET_DIR)/missing/report.log; exit 1; \
	fi
	@printf 'source $(LITE_SDC)\nset_false_path -to [all_registers -async_pins]\n' > $(RESET_DIR)/untimed/untimed.sdc
	@if $(call reset_run,$(RESET_DIR)/untimed,ss,$(RESET_DOMAINS),$(LITE_ENV) SDC=$(RESET_DIR)/untimed/untimed.sdc) \
	  > $(RESET_DIR)/untimed/report.log 2>&1; then \
	  echo "reset report passed reset pins without a path"; exit 1; \
	elif grep -q "core: recovery paths to 0 of [0-9]* reset pins" $(RESET_DIR)/untimed/report.log; then \
	  echo "reset report rejects reset pins without a path as it should"; \
	else \
	  tail -5 $(RESET_DIR)/untimed/report.log; exit 1; \
	fi

# CROSSTALK NOISE
# noise_run reads the macro's Liberty (pin loads) and SPICE netlist (margins at its clock inputs) from
# SRAM_LIB and SRAM_SPICE, so both name the 1 KB macro here.
LITE_NOISE := $(LITE)/noise

.PHONY: lite-noise
lite-noise: STAGE_ENV = $(LITE_ENV)
lite-noise: SRAM_LIB := $(LITE_SRAM_LIB)
lite-noise: SRAM_SPICE := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/spice/$(LITE_SRAM).spice
lite-noise: lite-layout-current
	@$(MAKE) --no-print-directory noise-cases NOISE_CASE_DIR=$(LITE)/noise_cases
	$(call noise_run,$(LITE)/$(LITE_SIGNED)/mos.odb,$(LITE_NOISE),mos_lite)

# CLEAR ARCS
# As the grade's, MAX_SOURCES is the RTL register u_regs.max_sources_n. The sub-make's sessions take the
# derivative's environment through STAGE_ENV, and the register block's probe runs on its own sources.
.PHONY: lite-clear-arcs
lite-clear-arcs: lite-layout-current
	$(MAKE) clear-arcs CLEAR_ARCS_ODB=$(LITE)/$(LITE_SIGNED)/mos.odb CLEAR_ARCS_SPEF_DIR=$(LITE)/$(LITE_SIGNED_SPEF) \
	  CLEAR_ARCS_SDC=$(LITE_SDC) CLEAR_ARCS_DIR=$(LITE)/clear_arcs STAGE_ENV='$(LITE_ENV)' CLEAR_ARCS_DESIGN=$(LITE_DESIGN)

.PHONY: lite-core-clear-arcs
lite-core-clear-arcs: lite-layout-current
	$(MAKE) core-clear-arcs CLEAR_ARCS_ODB=$(LITE)/$(LITE_SIGNED)/mos.odb CLEAR_ARCS_SPEF_DIR=$(LITE)/$(LITE_SIGNED_SPEF) \
	  CLEAR_ARCS_SDC=$(LITE_SDC) CORE_CLEAR_ARCS_DIR=$(LITE)/core_clear_arcs STAGE_ENV='$(LITE_ENV)' \
	  CLEAR_ARCS_DESIGN=$(LITE_DESIGN)

# HAND-OFF VIEWS
# As the grade's, from the derivative's final layout: the final DEF stands for the final stage's outputs,
# and the GDS and the LEF are compared on every run and copied when they differ.
LITE_HANDOFF := $(LITE)/handoff
LITE_HANDOFF_SPEF := $(HANDOFF_CORNERS:%=$(LITE_HANDOFF)/mos_%.spef)
LITE_HANDOFF_LIB := $(HANDOFF_CORNERS:%=$(LITE_HANDOFF)/mos_lite_%.lib)
LITE_HANDOFF_FILES := $(LITE_HANDOFF)/mos.gds $(LITE_HANDOFF)/mos.v $(LITE_HANDOFF)/mos.lef $(LITE_HANDOFF_SPEF) \
  $(LITE_HANDOFF_LIB) $(LITE_HANDOFF)/mos_lite_func.sdc $(LITE_HANDOFF)/mos_shift.sdc $(LITE_HANDOFF)/mos_pins.csv
LITE_HANDOFF_ENV = $(LITE_ENV) HANDOFF_DIR=$(LITE_HANDOFF)
LITE_SETTINGS := flow/settings.tcl flow/lite_settings.tcl

.PHONY: lite-handoff lite-check-handoff lite-check-pins

lite-handoff: $(LITE_HANDOFF_FILES) lite-check-handoff

$(LITE_HANDOFF)/mos.gds $(LITE_HANDOFF)/mos.lef: $(LITE_HANDOFF)/mos.%: FORCE | lite-layout-current
	@mkdir -p $(@D)
	@cmp -s $(LITE)/$(LITE_SIGNED)/mos.$* $@ || cp $(LITE)/$(LITE_SIGNED)/mos.$* $@

$(LITE_HANDOFF)/mos.v $(LITE_HANDOFF_SPEF) &: $(LITE)/$(LITE_SIGNED)/mos.def flow/handoff.tcl $(LITE_SETTINGS) | lite-layout-current
	@mkdir -p $(LITE_HANDOFF)/work
	@echo "lite handoff: netlist and parasitics"
	@$(LITE_HANDOFF_ENV) FINAL_DEF=$(LITE)/$(LITE_SIGNED)/mos.def $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
	  flow/handoff.tcl > $(LITE_HANDOFF)/work/handoff.log 2>&1 || { tail -20 $(LITE_HANDOFF)/work/handoff.log; exit 1; }

# The derivative runs release 1.3's constraints, so its functional file takes the derivative's name.
$(LITE_HANDOFF)/mos_lite_func.sdc: $(LITE_SDC) constraints/mos_common.sdc
	@mkdir -p $(@D)
	$(call inline_common,$<) > $@

$(LITE_HANDOFF)/mos_shift.sdc: constraints/mos_shift.sdc constraints/mos_common.sdc
	@mkdir -p $(@D)
	$(call inline_common,$<) > $@

$(LITE_HANDOFF)/work/view.sdc: $(LITE_SDC) constraints/mos_common.sdc
	@mkdir -p $(@D)
	$(call inline_common,$<) | grep -v '^set_driving_cell' > $@

# The model session names the library after the block and the corner; the derivative's name is put in
# front, in the library and in its file, as for the grade.
$(LITE_HANDOFF_LIB) &: $(LITE_HANDOFF_SPEF) $(LITE_HANDOFF)/work/view.sdc $(LITE)/$(LITE_SIGNED)/mos.def flow/timing_view.tcl \
  $(LITE_SETTINGS) | lite-layout-current
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "lite handoff: timing model $$corner"; \
	  $(LITE_HANDOFF_ENV) HANDOFF_CORNER=$$corner FINAL_ODB=$(LITE)/$(LITE_SIGNED)/mos.odb VIEW_SDC=$(LITE_HANDOFF)/work/view.sdc \
	    $(PNR) flow/timing_view.tcl > $(LITE_HANDOFF)/work/view_$$corner.log 2>&1 \
	    || { tail -20 $(LITE_HANDOFF)/work/view_$$corner.log; exit 1; }; \
	  sed "s/^library (mos_$$corner) {/library (mos_lite_$$corner) {/" $(LITE_HANDOFF)/mos_$$corner.lib \
	    > $(LITE_HANDOFF)/mos_lite_$$corner.lib; \
	  grep -q "^library (mos_lite_$$corner) {" $(LITE_HANDOFF)/mos_lite_$$corner.lib \
	    || { echo "lite handoff: no library mos_$$corner in $(LITE_HANDOFF)/mos_$$corner.lib"; exit 1; }; \
	  rm $(LITE_HANDOFF)/mos_$$corner.lib; \
	  grep -A3 '^worst\|^tns' $(LITE_HANDOFF)/work/view_$$corner.log | grep -v '^--' | tr '\n' ' '; echo; \
	done

$(LITE_HANDOFF)/mos_pins.csv: $(LITE)/$(LITE_SIGNED)/mos.def flow/pin_table.py | lite-layout-current
	@mkdir -p $(@D)
	$(PYTHON) flow/pin_table.py $(LITE)/$(LITE_SIGNED)/mos.def -o $@

# CHECKS
# The views read back as in check-handoff, given the corners with the derivative's prefix. The derivative
# has no reduced revision, so its table is not compared with itself with the east edge moved.
lite-check-handoff: $(LITE_HANDOFF_FILES)
	@PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(LITE_HANDOFF) HANDOFF_CORNERS="$(HANDOFF_CORNERS:%=lite_%)" \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/handoff_check.tcl > $(LITE_HANDOFF)/work/check_views.log 2>&1 \
	  || { tail -20 $(LITE_HANDOFF)/work/check_views.log; exit 1; }
	@grep '^handoff' $(LITE_HANDOFF)/work/check_views.log

# The derivative keeps release 1.3's pins on the same sides and in the same order, while their coordinates
# follow its own outline. Each table becomes a list of side, place along the side (west to east on north
# and south, south to north on east and west) and name, and the two lists must be equal. The bad cases swap
# two neighbouring north pins and move irq to the west side. Release 1.3's table is read from its hand-off,
# so a whole sign-off runs this once the base is done.
LITE_PINS_BASE := $(HANDOFF)/mos_pins.csv
LITE_PINS_WORK := $(LITE_HANDOFF)/work
lite_pin_order = tail -n +3 $(1) | awk -F, '{ print $$3, (($$3 == "north" || $$3 == "south") ? $$5 : $$6), $$1 }' \
  | sort -k1,1 -k2,2g -k3,3 | awk '{ print $$1, ++place[$$1], $$3 }' > $(2)
lite_compare_pins = $(call lite_pin_order,$(1),$(2).order) && diff $(LITE_PINS_WORK)/pins_base.order $(2).order > $(2).diff

lite-check-pins: $(LITE_HANDOFF)/mos_pins.csv
	@test -f $(LITE_PINS_BASE) || { echo "pins: no release 1.3 table $(LITE_PINS_BASE); it is not rebuilt here"; exit 1; }
	@mkdir -p $(LITE_PINS_WORK)
	@$(call lite_pin_order,$(LITE_PINS_BASE),$(LITE_PINS_WORK)/pins_base.order)
	@$(call lite_compare_pins,$<,$(LITE_PINS_WORK)/pins) \
	  || { head -20 $(LITE_PINS_WORK)/pins.diff; echo "pins: sides or order of $< differ from $(LITE_PINS_BASE)"; exit 1; }
	@echo "pins: $< keeps the sides and order of $(LITE_PINS_BASE):" \
	  $$(cut -d' ' -f1 $(LITE_PINS_WORK)/pins.order | uniq -c | awk '{ printf "%s %s, ", $$2, $$1 }' | sed 's/, $$//')
	@awk -F, -v OFS=, 'FNR == NR { if ($$1 == "snap_valid" || $$1 == "snap_ready") x[$$1] = $$5; next } \
	  $$1 == "snap_valid" { $$5 = x["snap_ready"] } $$1 == "snap_ready" { $$5 = x["snap_valid"] } { print }' $< $< \
	  > $(LITE_PINS_WORK)/pins_swapped.csv
	@if $(call lite_compare_pins,$(LITE_PINS_WORK)/pins_swapped.csv,$(LITE_PINS_WORK)/pins_swapped); then \
	  echo "pins: passed a table with snap_valid and snap_ready swapped"; exit 1; \
	elif grep -q '^> north [0-9]* snap_valid' $(LITE_PINS_WORK)/pins_swapped.diff \
	    && grep -q '^> north [0-9]* snap_ready' $(LITE_PINS_WORK)/pins_swapped.diff; then \
	  echo "pins: a table with snap_valid and snap_ready swapped differs as it should:" \
	    $$(grep '^>' $(LITE_PINS_WORK)/pins_swapped.diff | tr '\n' ' '); \
	else \
	  cat $(LITE_PINS_WORK)/pins_swapped.diff; exit 1; \
	fi
	@awk -F, -v OFS=, '$$1 == "irq" { $$3 = "west"; $$5 = "0.000" } { print }' $< > $(LITE_PINS_WORK)/pins_irq_west.csv
	@if $(call lite_compare_pins,$(LITE_PINS_WORK)/pins_irq_west.csv,$(LITE_PINS_WORK)/pins_irq_west); then \
	  echo "pins: passed a table with irq on the west side"; exit 1; \
	elif grep -q '^< east [0-9]* irq' $(LITE_PINS_WORK)/pins_irq_west.diff \
	    && grep -q '^> west [0-9]* irq' $(LITE_PINS_WORK)/pins_irq_west.diff; then \
	  echo "pins: a table with irq on the west side differs as it should:" \
	    $$(grep 'irq' $(LITE_PINS_WORK)/pins_irq_west.diff | tr '\n' ' '); \
	else \
	  cat $(LITE_PINS_WORK)/pins_irq_west.diff; exit 1; \
	fi

# TIMING MODELS AGAINST THE LAYOUT
# As the grade's: models.mk's rules read the views by release 1.3's names, so they are given a folder that
# links the derivative's views under those names.
LITE_MODEL_CHECK := $(LITE)/model_check
LITE_MODEL_VIEWS := $(LITE_MODEL_CHECK)/views

$(LITE_MODEL_VIEWS)/links: $(LITE_HANDOFF_FILES) $(LITE_HANDOFF)/work/view.sdc
	@mkdir -p $(@D)/work
	@ln -sfn ../../handoff/mos.v $(@D)/mos.v
	@ln -sfn ../../handoff/mos_lite_func.sdc $(@D)/mos_func.sdc
	@ln -sfn ../../../handoff/work/view.sdc $(@D)/work/view.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  ln -sfn ../../handoff/mos_$$corner.spef $(@D)/mos_$$corner.spef; \
	  ln -sfn ../../handoff/mos_lite_$$corner.lib $(@D)/mos_$$corner.lib; \
	done
	@touch $@

# model_check_rules writes MACRO_VIEWS into its sessions' environment when it is called, so it is called
# with the derivative's views and the base's are put back after. The sessions also read the derivative's
# settings, exported to every rule of the check folder.
LITE_SAVED_MACRO_VIEWS := $(MACRO_VIEWS)
MACRO_VIEWS := $(LITE_VIEWS)
$(eval $(call model_check_rules,$(LITE_MODEL_CHECK),$(LITE_MODEL_VIEWS)))
MACRO_VIEWS := $(LITE_SAVED_MACRO_VIEWS)
$(LITE_MODEL_CHECK)/%: export FLOW_SETTINGS = flow/lite_settings.tcl

# The stamps hash the views through the links, so the links come first.
$(MODEL_CORNERS:%=$(LITE_MODEL_CHECK)/%/block_inputs.sha256) $(MODEL_CORNERS:%=$(LITE_MODEL_CHECK)/%/model_inputs.sha256) \
  $(LITE_MODEL_CHECK)/ff_n40C_1v95/view_inputs.sha256: $(LITE_MODEL_VIEWS)/links

.PHONY: lite-check-models
lite-check-models: $(MODEL_CORNERS:%=$(LITE_MODEL_CHECK)/%/model_ports.tsv) $(LITE_MODEL_CHECK)/slow_model_fast_layout/model_ports.tsv \
  $(LITE_MODEL_CHECK)/hold_shifted/model_ports.tsv $(LITE_MODEL_CHECK)/ff_n40C_1v95/view_hold.rpt
	$(call compare_models,$(LITE_MODEL_CHECK),mos_lite)

# SRAM PATH CLASSES
# At 13.333 ns on the 1 KB macro, on the derivative's final layout with its hand-off parasitics. The
# settings name the macro, so the classes and the half-cycle read are those of the base.
LITE_SRAM_PATHS := $(LITE)/sram_paths

.PHONY: lite-sram-paths
lite-sram-paths: $(LITE_SRAM_PATHS)/sram_paths.rpt

$(LITE_SRAM_PATHS)/sram_paths.rpt: $(SRAM_PATHS_CORNERS:%=$(LITE_HANDOFF)/mos_%.spef) $(LITE)/$(LITE_SIGNED)/mos.def \
  flow/sram_paths.tcl flow/lite_checks.mk $(LITE_SETTINGS) $(LITE_SDC) constraints/mos_common.sdc | lite-layout-current
	@mkdir -p $(@D)/case
	@for corner in $(SRAM_PATHS_CORNERS); do \
	  echo "sram paths: mos_lite, $$corner"; \
	  $(LITE_ENV) SRAM_PATHS_CORNER=$$corner SRAM_PATHS_LAYOUT=$(LITE)/$(LITE_SIGNED)/mos.odb SRAM_PATHS_SPEF=$(LITE_HANDOFF)/mos_$$corner.spef \
	    SRAM_PATHS_DIR=$(@D) $(PNR) flow/sram_paths.tcl > $(@D)/$$corner.log 2>&1 \
	    || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done
	@corner=$(firstword $(SRAM_PATHS_CORNERS)); \
	if $(LITE_ENV) SRAM_PATHS_CORNER=$$corner SRAM_PATHS_LAYOUT=$(LITE)/$(LITE_SIGNED)/mos.odb SRAM_PATHS_SPEF=$(LITE_HANDOFF)/mos_$$corner.spef \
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
# Worst setup slack by class at ss on the derivative's final layout, and on release 1.3's signed-off base
# layout beside it.
LITE_PATH_CLASSES := $(LITE)/path_classes

.PHONY: lite-path-classes
lite-path-classes: lite-layout-current
	@mkdir -p $(LITE_PATH_CLASSES)/release_1_3
	$(LITE_ENV) STAGE_DIR=$(LITE_PATH_CLASSES) STAGE_INPUT=$(LITE)/$(LITE_SIGNED)/mos.odb PATH_STAGE=routed \
	  SPEF=$(LITE)/$(LITE_SIGNED_SPEF)/mos_ss.spef $(PNR) flow/path_classes.tcl > $(LITE_PATH_CLASSES)/classes.log 2>&1 \
	  || { tail -5 $(LITE_PATH_CLASSES)/classes.log; exit 1; }
	$(STAGE_ENV) STAGE_DIR=$(LITE_PATH_CLASSES)/release_1_3 STAGE_INPUT=$(MOS)/$(SIGNED)/mos.odb PATH_STAGE=routed \
	  SPEF=$(MOS)/$(SIGNED_SPEF)/mos_ss.spef $(PNR) flow/path_classes.tcl > $(LITE_PATH_CLASSES)/release_1_3/classes.log 2>&1 \
	  || { tail -5 $(LITE_PATH_CLASSES)/release_1_3/classes.log; exit 1; }
	@paste -d '|' $(LITE_PATH_CLASSES)/release_1_3/path_classes.rpt $(LITE_PATH_CLASSES)/path_classes.rpt \
	  | awk -F'|' '{ printf "%-30s %10s %10s\n", substr($$1, 1, 30), substr($$1, 32, 10), substr($$2, 32, 10) }' \
	  | tee $(LITE_PATH_CLASSES)/comparison.rpt

# PICTURES
# The derivative's routed layout, and the first global route's overflow over its outline and macros;
# committed.
.PHONY: lite-picture
lite-picture: lite-layout-current
	$(LITE_ENV) PICTURE_DEF=$(LITE)/$(LITE_SIGNED)/mos.def PICTURE_FILE=doc/pictures/lite_routed.png PICTURE_RESOLUTION=3.2 \
	  $(PICTURE) flow/picture.tcl > $(LITE)/picture.log 2>&1 || { tail -5 $(LITE)/picture.log; exit 1; }
	$(PYTHON) scripts/congestion_map.py --def $(LITE)/$(LITE_SIGNED)/mos.def --lef $(LITE_SRAM_LEF) \
	  --report $(LITE)/route/congestion.rpt --out doc/pictures/lite_congestion.png

# SIGN-OFF
# The derivative's layout, its own checks and the command with the release bars. The pin check and the
# path classes read release 1.3's signed-off base, which a whole sign-off builds beside this, so they are
# not run here.
.PHONY: signoff-lite signoff-lite-checks signoff-lite-run
signoff-lite: signoff-lite-checks
	$(MAKE) signoff-lite-run

signoff-lite-checks: lite
	$(MAKE) equivalence-lite lite-scan-sim lite-four-state lite-check-clocks lite-reset-report
	$(MAKE) lite-handoff lite-check-models lite-sram-paths lite-noise
	MAKE="$(MAKE)" scripts/listed_step.sh lite-clear-arcs
	MAKE="$(MAKE)" scripts/listed_step.sh lite-core-clear-arcs
	$(MAKE) write-back-distance write-back-distance-case DESIGN_JSON=$(LITE_DESIGN) WRITE_BACK_DIR=$(LITE)/write_back \
	  OWN_SIMS=$(LITE_SIMS)

signoff-lite-run: lite-layout-current
	$(call record_run,$(LITE_CONFIG),mos_lite)
	$(SIGNOFF) run $(LITE_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS)
	$(MAKE) tidy-mos_lite
