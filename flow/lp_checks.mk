# LOW-POWER REVISION'S OWN CHECKS
# Run on the revision's layout in its build folder; the rules rebuild nothing after their layout stage.
LP_STAGE ?= place

# CLOCK GATE ENABLES
# The setup slack of every clock gate's enable at ss, by gate group: at placement on estimated wires, on
# the built tree's global routes, or on the routed layout.
lp_stage_input = $(if $(filter place,$(1)),$(LP)/place/mos.odb,$(if $(filter global,$(1)),$(LP)/clock/mos.odb,$(LP)/final/mos.odb))

.PHONY: lp-gate-enables lp-path-classes-place lp-path-classes-global lp-path-classes

lp-gate-enables: $(call lp_stage_input,$(LP_STAGE))
	@mkdir -p $(LP)/gate_enables_$(LP_STAGE)
	@$(LP_ENV) STAGE_DIR=$(LP)/gate_enables_$(LP_STAGE) STAGE_INPUT=$< PATH_STAGE=$(LP_STAGE) SPEF=$(LP)/eco/mos_ss.spef \
	  $(PNR) flow/gate_enables.tcl > $(LP)/gate_enables_$(LP_STAGE)/gate_enables.log 2>&1 \
	  || { tail -5 $(LP)/gate_enables_$(LP_STAGE)/gate_enables.log; exit 1; }
	@cat $(LP)/gate_enables_$(LP_STAGE)/gate_enables.rpt

# PATH CLASSES
# Worst setup slack by class at ss against release 1.3's base: at placement against the base's own
# placement, on global routes of the built tree against the base's tree stage, and routed against its
# signed-off layout.
lp-path-classes-place: $(LP)/place/mos.odb $(MOS)/place/mos.odb
	@mkdir -p $(LP)/path_classes_place/release_1_3
	$(LP_ENV) STAGE_DIR=$(LP)/path_classes_place STAGE_INPUT=$(LP)/place/mos.odb PATH_STAGE=place \
	  $(PNR) flow/path_classes.tcl > $(LP)/path_classes_place/classes.log 2>&1 \
	  || { tail -5 $(LP)/path_classes_place/classes.log; exit 1; }
	$(STAGE_ENV) STAGE_DIR=$(LP)/path_classes_place/release_1_3 STAGE_INPUT=$(MOS)/place/mos.odb PATH_STAGE=place \
	  $(PNR) flow/path_classes.tcl > $(LP)/path_classes_place/release_1_3/classes.log 2>&1 \
	  || { tail -5 $(LP)/path_classes_place/release_1_3/classes.log; exit 1; }
	@paste -d '|' $(LP)/path_classes_place/release_1_3/path_classes.rpt $(LP)/path_classes_place/path_classes.rpt \
	  | awk -F'|' '{ printf "%-30s %10s %10s\n", substr($$1, 1, 30), substr($$1, 32, 10), substr($$2, 32, 10) }' \
	  | tee $(LP)/path_classes_place/comparison.rpt

lp-path-classes-global: $(LP)/clock/mos.odb $(MOS)/cts/mos.odb
	@mkdir -p $(LP)/path_classes_global/release_1_3
	$(LP_ENV) STAGE_DIR=$(LP)/path_classes_global STAGE_INPUT=$(LP)/clock/mos.odb PATH_STAGE=global \
	  $(PNR) flow/path_classes.tcl > $(LP)/path_classes_global/classes.log 2>&1 \
	  || { tail -5 $(LP)/path_classes_global/classes.log; exit 1; }
	$(STAGE_ENV) STAGE_DIR=$(LP)/path_classes_global/release_1_3 STAGE_INPUT=$(MOS)/cts/mos.odb PATH_STAGE=global \
	  $(PNR) flow/path_classes.tcl > $(LP)/path_classes_global/release_1_3/classes.log 2>&1 \
	  || { tail -5 $(LP)/path_classes_global/release_1_3/classes.log; exit 1; }
	@paste -d '|' $(LP)/path_classes_global/release_1_3/path_classes.rpt $(LP)/path_classes_global/path_classes.rpt \
	  | awk -F'|' '{ printf "%-30s %10s %10s\n", substr($$1, 1, 30), substr($$1, 32, 10), substr($$2, 32, 10) }' \
	  | tee $(LP)/path_classes_global/comparison.rpt

lp-path-classes: $(LP)/final/mos.gds
	@mkdir -p $(LP)/path_classes/release_1_3
	$(LP_ENV) STAGE_DIR=$(LP)/path_classes STAGE_INPUT=$(LP)/final/mos.odb PATH_STAGE=routed \
	  SPEF=$(LP)/eco/mos_ss.spef $(PNR) flow/path_classes.tcl > $(LP)/path_classes/classes.log 2>&1 \
	  || { tail -5 $(LP)/path_classes/classes.log; exit 1; }
	$(STAGE_ENV) STAGE_DIR=$(LP)/path_classes/release_1_3 STAGE_INPUT=$(MOS)/$(SIGNED)/mos.odb PATH_STAGE=routed \
	  SPEF=$(MOS)/$(SIGNED_SPEF)/mos_ss.spef $(PNR) flow/path_classes.tcl > $(LP)/path_classes/release_1_3/classes.log 2>&1 \
	  || { tail -5 $(LP)/path_classes/release_1_3/classes.log; exit 1; }
	@paste -d '|' $(LP)/path_classes/release_1_3/path_classes.rpt $(LP)/path_classes/path_classes.rpt \
	  | awk -F'|' '{ printf "%-30s %10s %10s\n", substr($$1, 1, 30), substr($$1, 32, 10), substr($$2, 32, 10) }' \
	  | tee $(LP)/path_classes/comparison.rpt

# SOURCES AND LAYOUT IN PLACE
# As for the 90 MHz grade: the checks below depend on no layout rule, read the revision's layout as it
# stands and refuse one that is out of date. The stages are read from the stamps that lp.mk declares.
LP_STAGES := $(shell sed -n 's/.*call lp_stamp,\([a-z_]*\),.*/\1/p' flow/lp.mk)

.PHONY: lp-sources-current lp-layout-current

lp-sources-current:
	@$(MAKE) -q --no-print-directory $(LP_SRC)/stamp \
	  || { echo "mos_lp: $(LP_SRC) is missing or older than its sources; make lp-src rebuilds it"; exit 1; }

lp-layout-current: lp-sources-current
	@$(MAKE) -q --no-print-directory DESIGN_JSON=$(LP_DESIGN) SYNTH_DIR=$(LP)/synth $(LP_NETLIST) \
	  || { echo "mos_lp: $(LP_NETLIST) is missing or out of date; make lp-synth rebuilds it"; exit 1; }
	@for stage in $(LP_STAGES); do \
	  sha256sum --check --quiet --status $(LP)/$$stage/inputs.sha256 \
	    && [ $(LP)/$$stage/mos.odb -nt $(LP)/$$stage/inputs.sha256 ] \
	    || { echo "mos_lp: the $$stage stage is missing or out of date; make lp rebuilds it"; exit 1; }; \
	done
	@[ $(LP)/final/mos.gds -nt $(LP)/final/mos.odb ] \
	  || { echo "mos_lp: $(LP)/final/mos.gds is missing or older than the final database; make lp rebuilds it"; exit 1; }

# EQUIVALENCE
# The final netlist against the revision's RTL. The bad cases come first: a copy with one gate of the
# register block changed must differ, and the same proof with a 3 s budget must fail undecided.
LP_EQUIVALENCE = DESIGN_JSON=$(LP_DESIGN) EQ_NETLIST=$(LP)/final/mos.v EQ_DIR=$(LP)/equivalence_final \
  EQ_STAGES=$(LP)/synth/stages

.PHONY: equivalence-lp equivalence-lp-cases
equivalence-lp: equivalence-lp-cases
	$(MAKE) equivalence $(LP_EQUIVALENCE)

equivalence-lp-cases: lp-layout-current
	$(MAKE) --no-print-directory equivalence-cases $(LP_EQUIVALENCE) EQ_CASE_DIR=$(LP)/equivalence_cases

# OWN SIMULATIONS
# OWN_SIMS moves every folder of these rules, the fault cases' too, into the revision's build folder.
LP_SIMS := $(LP)/own_sims

.PHONY: lp-scan-sim lp-four-state lp-write-back
lp-scan-sim: lp-layout-current
	$(MAKE) scan-sim DESIGN_JSON=$(LP_DESIGN) SCAN_NETLIST=$(LP)/final/mos.v OWN_SIMS=$(LP_SIMS)

lp-four-state: lp-sources-current
	$(MAKE) four-state bench-four-state DESIGN_JSON=$(LP_DESIGN) FAULT_RTL=$(LP_SRC)/rtl OWN_SIMS=$(LP_SIMS)

# The latency run with the write-back probe, as for the other levels, and its case of a 73rd word.
lp-write-back: lp-sources-current
	$(MAKE) write-back-distance write-back-distance-case DESIGN_JSON=$(LP_DESIGN) WRITE_BACK_DIR=$(LP)/write_back \
	  OWN_SIMS=$(LP_SIMS)

# CLOCK TARGETS BY DOMAIN
# Skew and insertion at ss from the flow's extraction. The bad case runs first and must fail on its
# skew alone, so that it is seen whatever the layout's own figures. Each SRAM's clk1 is tied low in
# this revision, and the report lists it as tied. The clock-pin slew at tt is the sign-off command's
# own, in its clocks check.
LP_CLOCKS := $(LP)/clocks
LP_CLOCK_ENV = $(LP_ENV) STAGE_INPUT=$(LP)/final/mos.odb SPEF=$(LP)/eco/mos_ss.spef

.PHONY: lp-check-clocks lp-check-clocks-case
lp-check-clocks: lp-check-clocks-case
	$(LP_CLOCK_ENV) STAGE_DIR=$(LP_CLOCKS) CLOCK_SKEW_LIMIT=0.5 CLOCK_LATENCY_LIMIT=4.0 \
	  $(PNR) flow/clock_report.tcl > $(LP_CLOCKS)/clocks.log 2>&1 || { tail -12 $(LP_CLOCKS)/clocks.log; exit 1; }
	cat $(LP_CLOCKS)/clocks.rpt

lp-check-clocks-case: lp-layout-current
	@mkdir -p $(LP_CLOCKS)/case $(LP_CLOCKS)/unclocked
	@if $(LP_CLOCK_ENV) STAGE_DIR=$(LP_CLOCKS)/case CLOCK_SKEW_LIMIT=0.05 CLOCK_LATENCY_LIMIT=99 \
	  $(PNR) flow/clock_report.tcl > $(LP_CLOCKS)/case/clocks.log 2>&1; then \
	  echo "clock report passed a 0.05 ns skew limit"; exit 1; \
	elif grep -q '^FAIL clk skew .* over 0.05 ns' $(LP_CLOCKS)/case/clocks.rpt \
	    && ! grep '^FAIL' $(LP_CLOCKS)/case/clocks.rpt | grep -qv ' skew '; then \
	  echo "clock report fails a 0.05 ns skew limit as it should:" $$(grep '^FAIL' $(LP_CLOCKS)/case/clocks.rpt); \
	else \
	  tail -12 $(LP_CLOCKS)/case/clocks.log; exit 1; \
	fi
	@printf 'source $(LP_SDC)\nset_disable_timing [get_cells {g_bank[0].u_bank.u_macro_gate.u_cell}]\n' \
	  > $(LP_CLOCKS)/unclocked/unclocked.sdc
	@if $(LP_CLOCK_ENV) SDC=$(LP_CLOCKS)/unclocked/unclocked.sdc STAGE_DIR=$(LP_CLOCKS)/unclocked CLOCK_SKEW_LIMIT=99 \
	  CLOCK_LATENCY_LIMIT=99 $(PNR) flow/clock_report.tcl > $(LP_CLOCKS)/unclocked/clocks.log 2>&1; then \
	  echo "clock report passed a macro clock pin with neither a clock nor a constant"; exit 1; \
	elif grep -q '^FAIL macro clock pin g_bank.0.\.u_bank\.u_sram\.u_macro/clk0 has no clock' $(LP_CLOCKS)/unclocked/clocks.rpt; then \
	  echo "clock report fails bank 0's clk0 without its gate as it should"; \
	else \
	  tail -12 $(LP_CLOCKS)/unclocked/clocks.log; exit 1; \
	fi

# RESET REPORT
# reset_run starts from STAGE_ENV, which names release 1.3's views, so the revision's environment is
# given after it.
LP_RESET_TARGETS := lp-reset-report lp-reset-report-cases
$(LP_RESET_TARGETS): RESET_ODB = $(LP)/final/mos.odb
$(LP_RESET_TARGETS): RESET_SPEF_DIR = $(LP)/eco
$(LP_RESET_TARGETS): RESET_CLOCKS = propagated
$(LP_RESET_TARGETS): RESET_DIR = $(LP)/reset_final

.PHONY: $(LP_RESET_TARGETS)
lp-reset-report: lp-reset-report-cases
	@mkdir -p $(RESET_DIR)
	@for corner in $(RESET_CORNERS); do \
	  $(call reset_run,$(RESET_DIR),$$corner,$(RESET_DOMAINS),$(LP_ENV)) > $(RESET_DIR)/reset_$$corner.log 2>&1 \
	    || { tail -5 $(RESET_DIR)/reset_$$corner.log; exit 1; }; \
	done
	@{ head -1 $(RESET_DIR)/reset_ss.rpt; for corner in $(RESET_CORNERS); do tail -n +2 $(RESET_DIR)/reset_$$corner.rpt; done; } \
	  | column -t | tee $(RESET_DIR)/reset.rpt
	@cat $(foreach corner,$(RESET_CORNERS),$(RESET_DIR)/source_$(corner).txt)

lp-reset-report-cases: lp-layout-current
	@mkdir -p $(RESET_DIR)/missing $(RESET_DIR)/untimed
	@if $(call reset_run,$(RESET_DIR)/missing,ss,core u_clock_reset.u_core_sync,$(LP_ENV)) \
	  > $(RESET_DIR)/missing/report.log 2>&1; then \
	  echo "reset report passed a synchroniser that is not there"; exit 1; \
	elif grep -q "core: 0 instances match u_clock_reset.u_core_sync.stage2" $(RESET_DIR)/missing/report.log; then \
	  echo "reset report rejects a missing synchroniser as it should"; \
	else \
	  tail -5 $(RESET_DIR)/missing/report.log; exit 1; \
	fi
	@printf 'source $(LP_SDC)\nset_false_path -to [all_registers -async_pins]\n' > $(RESET_DIR)/untimed/untimed.sdc
	@if $(call reset_run,$(RESET_DIR)/untimed,ss,$(RESET_DOMAINS),$(LP_ENV) SDC=$(RESET_DIR)/untimed/untimed.sdc) \
	  > $(RESET_DIR)/untimed/report.log 2>&1; then \
	  echo "reset report passed reset pins without a path"; exit 1; \
	elif grep -q "core: recovery paths to 0 of [0-9]* reset pins" $(RESET_DIR)/untimed/report.log; then \
	  echo "reset report rejects reset pins without a path as it should"; \
	else \
	  tail -5 $(RESET_DIR)/untimed/report.log; exit 1; \
	fi

# CROSSTALK NOISE
# The revision runs beside the other levels in a whole sign-off, so its cases have a folder of their own.
# The macro clock nets start at the macro gates, which the victims' walk from the clk port passes.
LP_NOISE := $(LP)/noise

.PHONY: lp-noise
lp-noise: STAGE_ENV = $(LP_ENV)
lp-noise: lp-layout-current
	@$(MAKE) --no-print-directory noise-cases NOISE_CASE_DIR=$(LP)/noise_cases
	$(call noise_run,$(LP)/final/mos.odb,$(LP_NOISE),mos_lp)

# CLEAR ARCS
# As the grade's, MAX_SOURCES is the RTL register u_regs.max_sources_n. The sub-make's sessions take the
# revision's environment through STAGE_ENV.
.PHONY: lp-clear-arcs
lp-clear-arcs: lp-layout-current
	$(MAKE) clear-arcs CLEAR_ARCS_ODB=$(LP)/final/mos.odb CLEAR_ARCS_SPEF_DIR=$(LP)/eco \
	  CLEAR_ARCS_SDC=$(LP_SDC) CLEAR_ARCS_DIR=$(LP)/clear_arcs STAGE_ENV='$(LP_ENV)' \
	  CLEAR_ARCS_EXCUSED_CASE=tests/cases/clear_arcs_exception_case_lp.txt \
	  CLEAR_ARCS_CASE_EXCUSED='u_regs\.g_set\[0\]\.floor_shift\[4\]' CLEAR_ARCS_CASE_FAILING='u_regs\.g_set\[1\]\.floor_shift\[4\]'

# The core reset's probe runs on the revision's own sources.
.PHONY: lp-core-clear-arcs
lp-core-clear-arcs: lp-layout-current
	$(MAKE) core-clear-arcs CLEAR_ARCS_ODB=$(LP)/final/mos.odb CLEAR_ARCS_SPEF_DIR=$(LP)/eco \
	  CLEAR_ARCS_SDC=$(LP_SDC) CORE_CLEAR_ARCS_DIR=$(LP)/core_clear_arcs STAGE_ENV='$(LP_ENV)' CLEAR_ARCS_DESIGN=$(LP_DESIGN)

# HAND-OFF VIEWS
# As the grade's, from the revision's final layout: the final DEF stands for the final stage's outputs,
# and the GDS and the LEF are compared on every run and copied when they differ.
LP_HANDOFF := $(LP)/handoff
LP_HANDOFF_SPEF := $(HANDOFF_CORNERS:%=$(LP_HANDOFF)/mos_%.spef)
LP_HANDOFF_LIB := $(HANDOFF_CORNERS:%=$(LP_HANDOFF)/mos_lp_%.lib)
LP_HANDOFF_FILES := $(LP_HANDOFF)/mos.gds $(LP_HANDOFF)/mos.v $(LP_HANDOFF)/mos.lef $(LP_HANDOFF_SPEF) \
  $(LP_HANDOFF_LIB) $(LP_HANDOFF)/mos_lp_func.sdc $(LP_HANDOFF)/mos_shift.sdc $(LP_HANDOFF)/mos_pins.csv
LP_HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_VIEWS=$(MACRO_VIEWS) HANDOFF_DIR=$(LP_HANDOFF)

.PHONY: lp-handoff lp-check-handoff lp-check-pins

lp-handoff: $(LP_HANDOFF_FILES) lp-check-handoff

$(LP_HANDOFF)/mos.gds $(LP_HANDOFF)/mos.lef: $(LP_HANDOFF)/mos.%: FORCE | lp-layout-current
	@mkdir -p $(@D)
	@cmp -s $(LP)/final/mos.$* $@ || cp $(LP)/final/mos.$* $@

$(LP_HANDOFF)/mos.v $(LP_HANDOFF_SPEF) &: $(LP)/final/mos.def flow/handoff.tcl flow/settings.tcl | lp-layout-current
	@mkdir -p $(LP_HANDOFF)/work
	@echo "lp handoff: netlist and parasitics"
	@$(LP_HANDOFF_ENV) FINAL_DEF=$(LP)/final/mos.def $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
	  flow/handoff.tcl > $(LP_HANDOFF)/work/handoff.log 2>&1 || { tail -20 $(LP_HANDOFF)/work/handoff.log; exit 1; }

# The revision runs release 1.3's constraints, so its functional file takes the revision's name.
$(LP_HANDOFF)/mos_lp_func.sdc: $(LP_SDC) constraints/mos_common.sdc
	@mkdir -p $(@D)
	$(call inline_common,$<) > $@

$(LP_HANDOFF)/mos_shift.sdc: constraints/mos_shift.sdc constraints/mos_common.sdc
	@mkdir -p $(@D)
	$(call inline_common,$<) > $@

$(LP_HANDOFF)/work/view.sdc: $(LP_SDC) constraints/mos_common.sdc
	@mkdir -p $(@D)
	$(call inline_common,$<) | grep -v '^set_driving_cell' > $@

# The model session names the library after the block and the corner; the revision's name is put in
# front, in the library and in its file, as for the grade.
$(LP_HANDOFF_LIB) &: $(LP_HANDOFF_SPEF) $(LP_HANDOFF)/work/view.sdc $(LP)/final/mos.def flow/timing_view.tcl \
  flow/settings.tcl | lp-layout-current
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "lp handoff: timing model $$corner"; \
	  $(LP_HANDOFF_ENV) HANDOFF_CORNER=$$corner FINAL_ODB=$(LP)/final/mos.odb VIEW_SDC=$(LP_HANDOFF)/work/view.sdc \
	    $(PNR) flow/timing_view.tcl > $(LP_HANDOFF)/work/view_$$corner.log 2>&1 \
	    || { tail -20 $(LP_HANDOFF)/work/view_$$corner.log; exit 1; }; \
	  sed "s/^library (mos_$$corner) {/library (mos_lp_$$corner) {/" $(LP_HANDOFF)/mos_$$corner.lib \
	    > $(LP_HANDOFF)/mos_lp_$$corner.lib; \
	  grep -q "^library (mos_lp_$$corner) {" $(LP_HANDOFF)/mos_lp_$$corner.lib \
	    || { echo "lp handoff: no library mos_$$corner in $(LP_HANDOFF)/mos_$$corner.lib"; exit 1; }; \
	  rm $(LP_HANDOFF)/mos_$$corner.lib; \
	  grep -A3 '^worst\|^tns' $(LP_HANDOFF)/work/view_$$corner.log | grep -v '^--' | tr '\n' ' '; echo; \
	done

$(LP_HANDOFF)/mos_pins.csv: $(LP)/final/mos.def flow/pin_table.py | lp-layout-current
	@mkdir -p $(@D)
	$(PYTHON) flow/pin_table.py $(LP)/final/mos.def -o $@

# CHECKS
# The views read back as in check-handoff, given the corners with the revision's prefix. Its pin table
# must equal release 1.3's (lp-check-pins), which passes the comparison with the east edge moved, so that
# comparison is not repeated here.
lp-check-handoff: $(LP_HANDOFF_FILES)
	@PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(LP_HANDOFF) HANDOFF_CORNERS="$(HANDOFF_CORNERS:%=lp_%)" \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/handoff_check.tcl > $(LP_HANDOFF)/work/check_views.log 2>&1 \
	  || { tail -20 $(LP_HANDOFF)/work/check_views.log; exit 1; }
	@grep '^handoff' $(LP_HANDOFF)/work/check_views.log

# The revision keeps the base outline and every pin of release 1.3, coordinates included, so its table
# must equal release 1.3's line for line, the die line too. The bad cases move snap_valid by one track
# and irq by 5 nm along the east edge, where the reduced revision's comparison would let it move.
# Release 1.3's table is read from its hand-off, so a whole sign-off runs this once the base is done.
LP_PINS_BASE := $(HANDOFF)/mos_pins.csv
LP_PINS_WORK := $(LP_HANDOFF)/work
lp_compare_pins = diff $(LP_PINS_BASE) $(1) > $(2) 2>&1

lp-check-pins: $(LP_HANDOFF)/mos_pins.csv
	@test -f $(LP_PINS_BASE) || { echo "pins: no release 1.3 table $(LP_PINS_BASE); it is not rebuilt here"; exit 1; }
	@mkdir -p $(LP_PINS_WORK)
	@awk -F, -v OFS=, '$$1 == "snap_valid" { $$5 = sprintf("%.3f", $$5 + 0.46) } { print }' $< > $(LP_PINS_WORK)/pins_moved.csv
	@awk -F, -v OFS=, '$$1 == "irq" { $$6 = sprintf("%.3f", $$6 + 0.005) } { print }' $< > $(LP_PINS_WORK)/pins_irq_moved.csv
	@for case in moved:snap_valid irq_moved:irq; do \
	  table=$(LP_PINS_WORK)/pins_$${case%%:*}; pin=$${case#*:}; \
	  if $(call lp_compare_pins,$$table.csv,$$table.diff); then \
	    echo "pins: passed a table with $$pin moved"; exit 1; \
	  elif grep -q "^> $$pin," $$table.diff && [ $$(grep -c '^>' $$table.diff) -eq 1 ]; then \
	    echo "pins: a table with $$pin moved differs as it should: $$(grep '^>' $$table.diff)"; \
	  else \
	    cat $$table.diff; exit 1; \
	  fi; \
	done
	@$(call lp_compare_pins,$<,$(LP_PINS_WORK)/pins_base.diff) \
	  || { head -20 $(LP_PINS_WORK)/pins_base.diff; echo "pins: $< differs from $(LP_PINS_BASE)"; exit 1; }
	@echo "pins: $< equals $(LP_PINS_BASE), $$(tail -n +3 $< | wc -l) pins"

# TIMING MODELS AGAINST THE LAYOUT
# models.mk's rules read the views by release 1.3's names (mos_func.sdc, mos_CORNER.lib), so they are
# given a folder that links the revision's views under those names.
LP_MODEL_CHECK := $(LP)/model_check
LP_MODEL_VIEWS := $(LP_MODEL_CHECK)/views

$(LP_MODEL_VIEWS)/links: $(LP_HANDOFF_FILES) $(LP_HANDOFF)/work/view.sdc
	@mkdir -p $(@D)/work
	@ln -sfn ../../handoff/mos.v $(@D)/mos.v
	@ln -sfn ../../handoff/mos_lp_func.sdc $(@D)/mos_func.sdc
	@ln -sfn ../../../handoff/work/view.sdc $(@D)/work/view.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  ln -sfn ../../handoff/mos_$$corner.spef $(@D)/mos_$$corner.spef; \
	  ln -sfn ../../handoff/mos_lp_$$corner.lib $(@D)/mos_$$corner.lib; \
	done
	@touch $@

$(eval $(call model_check_rules,$(LP_MODEL_CHECK),$(LP_MODEL_VIEWS)))

# The stamps hash the views through the links, so the links come first.
$(MODEL_CORNERS:%=$(LP_MODEL_CHECK)/%/block_inputs.sha256) $(MODEL_CORNERS:%=$(LP_MODEL_CHECK)/%/model_inputs.sha256) \
  $(LP_MODEL_CHECK)/ff_n40C_1v95/view_inputs.sha256: $(LP_MODEL_VIEWS)/links

.PHONY: lp-check-models
lp-check-models: $(MODEL_CORNERS:%=$(LP_MODEL_CHECK)/%/model_ports.tsv) $(LP_MODEL_CHECK)/slow_model_fast_layout/model_ports.tsv \
  $(LP_MODEL_CHECK)/hold_shifted/model_ports.tsv $(LP_MODEL_CHECK)/ff_n40C_1v95/view_hold.rpt
	$(call compare_models,$(LP_MODEL_CHECK),mos_lp)

# SRAM PATH CLASSES
# At 13.333 ns, on the revision's final layout with its hand-off parasitics. Each macro's clk0 comes from
# its bank's macro gate and clk1 is tied low, which the report lists among the tied pins.
LP_SRAM_PATHS := $(LP)/sram_paths

.PHONY: lp-sram-paths
lp-sram-paths: $(LP_SRAM_PATHS)/sram_paths.rpt

$(LP_SRAM_PATHS)/sram_paths.rpt: $(SRAM_PATHS_CORNERS:%=$(LP_HANDOFF)/mos_%.spef) $(LP)/final/mos.def \
  flow/sram_paths.tcl flow/lp_checks.mk flow/settings.tcl $(LP_SDC) constraints/mos_common.sdc | lp-layout-current
	@mkdir -p $(@D)/case
	@for corner in $(SRAM_PATHS_CORNERS); do \
	  echo "sram paths: mos_lp, $$corner"; \
	  $(LP_ENV) SRAM_PATHS_CORNER=$$corner SRAM_PATHS_LAYOUT=$(LP)/final/mos.odb SRAM_PATHS_SPEF=$(LP_HANDOFF)/mos_$$corner.spef \
	    SRAM_PATHS_DIR=$(@D) $(PNR) flow/sram_paths.tcl > $(@D)/$$corner.log 2>&1 \
	    || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done
	@corner=$(firstword $(SRAM_PATHS_CORNERS)); \
	if $(LP_ENV) SRAM_PATHS_CORNER=$$corner SRAM_PATHS_LAYOUT=$(LP)/final/mos.odb SRAM_PATHS_SPEF=$(LP_HANDOFF)/mos_$$corner.spef \
	    SRAM_PATHS_DIR=$(@D)/case SRAM_PATHS_CLASSES="$(SRAM_PATHS_CASE)" $(PNR) flow/sram_paths.tcl > $(@D)/case/case.log 2>&1; then \
	  echo "sram paths: passed with the classes '$(SRAM_PATHS_CASE)'"; exit 1; \
	elif grep -q '^FAIL address: no setup path' $(@D)/case/$$corner.rpt; then \
	  echo "sram paths: fails with the classes '$(SRAM_PATHS_CASE)' as it should"; \
	else \
	  tail -20 $(@D)/case/case.log; exit 1; \
	fi
	cat $(SRAM_PATHS_CORNERS:%=$(@D)/%.rpt) > $@
	@awk '/^SRAM paths/ { show = 1 } /^worst paths/ { show = 0 } show' $@

# PICTURE
# The revision's routed layout; committed.
.PHONY: lp-picture
lp-picture: lp-layout-current
	$(LP_ENV) PICTURE_DEF=$(LP)/final/mos.def PICTURE_FILE=doc/pictures/lp_routed.png PICTURE_RESOLUTION=3.2 \
	  $(PICTURE) flow/picture.tcl > $(LP)/picture.log 2>&1 || { tail -5 $(LP)/picture.log; exit 1; }
	$(PYTHON) scripts/congestion_map.py --def $(LP)/final/mos.def --lef $(SRAM_LEF) \
	  --report $(LP)/route/congestion.rpt --out doc/pictures/lp_congestion.png

# SIGN-OFF
# The revision's layout, its own checks and the command with the release bars. The pin check reads
# release 1.3's signed-off base, which a whole sign-off builds beside this, so it is not run here.
LP_RECORDED := $(BUILD)/signoff/mos_lp_recorded
.PHONY: signoff-lp signoff-lp-checks signoff-lp-run signoff-lp-record signoff-lp-release
signoff-lp: signoff-lp-checks
	$(MAKE) signoff-lp-run

signoff-lp-checks: lp
	$(MAKE) equivalence-lp lp-scan-sim lp-four-state lp-reset-report
	MAKE="$(MAKE)" scripts/listed_step.sh lp-check-clocks
	$(MAKE) lp-handoff lp-check-models lp-sram-paths lp-noise lp-clear-arcs lp-write-back lp-gate-probe
	MAKE="$(MAKE)" scripts/listed_step.sh lp-core-clear-arcs

signoff-lp-run: signoff-lp-record
	$(MAKE) signoff-lp-release

# A whole sign-off runs the recording run and the release run in different lanes, so the recording
# leaves a stamp that the release lane waits for.
signoff-lp-record: lp-layout-current
	@rm -f $(LP_RECORDED)
	$(call record_run,$(LP_CONFIG),mos_lp)
	@mkdir -p $(dir $(LP_RECORDED)) && touch $(LP_RECORDED)

signoff-lp-release: lp-layout-current
	$(SIGNOFF) run $(LP_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS)
	$(MAKE) tidy-mos_lp
