# CLEAR ARCS
# The timer leaves paths through preset and clear arcs out unless sta_preset_clear_arcs_enabled is set.
# This times the register-port reset through the clear and preset arcs of the flops on its tree, late at
# ss and early at ff, on a signed-off layout. Every path that fails must belong to a register of the
# exception list, whose arc launches no transition, and every register of that list must launch none in
# the register block's probe, run on the level's own sources. The rules rebuild nothing.
CLEAR_ARCS_ODB ?= $(MOS)/$(SIGNED)/mos.odb
CLEAR_ARCS_SPEF_DIR ?= $(MOS)/$(SIGNED_SPEF)
CLEAR_ARCS_SDC ?= constraints/mos_func.sdc
CLEAR_ARCS_DIR ?= $(MOS)/clear_arcs
CLEAR_ARCS_CORNERS := ss ff
CLEAR_ARCS_EXCEPTIONS ?= flow/clear_arcs_exceptions.txt
CLEAR_ARCS_DESIGN ?= $(METAL_DESIGN)
CLEAR_ARCS_INPUTS = $(CLEAR_ARCS_ODB) $(CLEAR_ARCS_CORNERS:%=$(CLEAR_ARCS_SPEF_DIR)/mos_%.spef) $(CLEAR_ARCS_SDC) \
  $(MACRO_VIEWS)/$(SRAM)_TT_1p8V_25C.lib

# $(1) output folder, $(2) corner, $(3) more environment
clear_arcs_run = $(STAGE_ENV) SDC=$(CLEAR_ARCS_SDC) STAGE_DIR=$(1) STAGE_INPUT=$(CLEAR_ARCS_ODB) \
  SPEF=$(CLEAR_ARCS_SPEF_DIR)/mos_$(2).spef CLEAR_ARCS_CORNER=$(2) CLEAR_ARCS_EXCEPTIONS=$(CLEAR_ARCS_EXCEPTIONS) $(3) \
  $(PNR) flow/clear_arcs.tcl

define clear_arcs_check_inputs
	@for file in $(CLEAR_ARCS_INPUTS); do \
	  test -f $$file || { echo "clear arcs: $$file is missing; it is not rebuilt here"; exit 1; }; \
	done
endef

.PHONY: clear-arcs clear-arcs-cases east-clear-arcs

clear-arcs: clear-arcs-cases flow/clear_arcs.tcl
	$(clear_arcs_check_inputs)
	@$(MAKE) --no-print-directory reset-launch RESET_LAUNCH_DESIGN=$(CLEAR_ARCS_DESIGN) \
	  RESET_LAUNCH_DIR=$(CLEAR_ARCS_DIR)/reset_launch RESET_LAUNCH_CASE_DIR=$(CLEAR_ARCS_DIR)/reset_launch_case
	@mkdir -p $(CLEAR_ARCS_DIR)
	@status=0; \
	for corner in $(CLEAR_ARCS_CORNERS); do \
	  rm -f $(CLEAR_ARCS_DIR)/clear_arcs_$$corner.rpt; \
	  $(call clear_arcs_run,$(CLEAR_ARCS_DIR),$$corner) > $(CLEAR_ARCS_DIR)/clear_arcs_$$corner.log 2>&1 \
	    || { grep -h '^FAIL' $(CLEAR_ARCS_DIR)/clear_arcs_$$corner.rpt || tail -5 $(CLEAR_ARCS_DIR)/clear_arcs_$$corner.log; status=1; }; \
	done; \
	grep -h '^clear_arcs' $(CLEAR_ARCS_CORNERS:%=$(CLEAR_ARCS_DIR)/clear_arcs_%.rpt) | tee $(CLEAR_ARCS_DIR)/summary.rpt; \
	exit $$status

# The reduced outline: the same rule on its signed-off layout and parasitics, and the base's sources.
east-clear-arcs:
	$(MAKE) clear-arcs CLEAR_ARCS_ODB=$(EAST)/$(EAST_SIGNED)/mos.odb CLEAR_ARCS_SPEF_DIR=$(EAST)/$(EAST_SIGNED_SPEF) \
	  CLEAR_ARCS_DIR=$(EAST)/clear_arcs

# The report must fail when the variable is not set, since the paths through the clear arcs then vanish,
# and when no flop on the tree feeds the target registers (here the core reset synchroniser, which only the
# rst_n port feeds). An exception must cover its own register alone: with set_floor_shift[4] excused and
# 4.0 ns of slack asked for, so that paths fail on every level, the report must still fail on paths of
# set_floor_shift[9] into the floor registers of the scoring unit that the excused paths also reach. A
# level whose register block names its sets otherwise gives the two registers and its own case file, and
# a level whose sets reach those registers with more slack asks for more.
CLEAR_ARCS_EXCUSED_CASE ?= tests/cases/clear_arcs_exception_case.txt
CLEAR_ARCS_CASE_REQUIRED_NS ?= 4.0
CLEAR_ARCS_CASE_EXCUSED ?= u_regs\.set_floor_shift\[4\]
CLEAR_ARCS_CASE_FAILING ?= u_regs\.set_floor_shift\[9\]

clear-arcs-cases: flow/clear_arcs.tcl
	$(clear_arcs_check_inputs)
	@mkdir -p $(CLEAR_ARCS_DIR)/disabled $(CLEAR_ARCS_DIR)/unfed $(CLEAR_ARCS_DIR)/excused
	@if $(call clear_arcs_run,$(CLEAR_ARCS_DIR)/disabled,ss,CLEAR_ARCS_ENABLE=0) > $(CLEAR_ARCS_DIR)/disabled/report.log 2>&1; then \
	  echo "clear-arc report passed with sta_preset_clear_arcs_enabled 0"; exit 1; \
	elif grep -q "clear arcs: no max path runs through a clear arc of the [0-9]* flops (sta_preset_clear_arcs_enabled 0)" \
	    $(CLEAR_ARCS_DIR)/disabled/report.log; then \
	  echo "clear-arc report fails without sta_preset_clear_arcs_enabled as it should"; \
	else \
	  tail -5 $(CLEAR_ARCS_DIR)/disabled/report.log; exit 1; \
	fi
	@if $(call clear_arcs_run,$(CLEAR_ARCS_DIR)/unfed,ss,CLEAR_ARCS_TO='u_clock_reset.u_core_reset.*') \
	  > $(CLEAR_ARCS_DIR)/unfed/report.log 2>&1; then \
	  echo "clear-arc report passed registers that no flop on the tree feeds"; exit 1; \
	elif grep -q "clear arcs: no flop with its clear or preset pin on the .* tree feeds the data pins of u_clock_reset.u_core_reset" \
	    $(CLEAR_ARCS_DIR)/unfed/report.log; then \
	  echo "clear-arc report fails where no flop on the tree feeds the targets as it should"; \
	else \
	  tail -5 $(CLEAR_ARCS_DIR)/unfed/report.log; exit 1; \
	fi
	@if $(call clear_arcs_run,$(CLEAR_ARCS_DIR)/excused,ss,CLEAR_ARCS_REQUIRED_NS=$(CLEAR_ARCS_CASE_REQUIRED_NS) \
	  CLEAR_ARCS_EXCEPTIONS=$(CLEAR_ARCS_EXCUSED_CASE)) > $(CLEAR_ARCS_DIR)/excused/report.log 2>&1; then \
	  echo "clear-arc report passed with an exception and $(CLEAR_ARCS_CASE_REQUIRED_NS) ns of slack asked for"; exit 1; \
	fi; \
	report=$(CLEAR_ARCS_DIR)/excused/clear_arcs_ss.rpt; \
	excused=$$(sed -n 's/^excused $(CLEAR_ARCS_CASE_EXCUSED) SET_B -> \(u_score\.floor_value[^ ]*\) .*/\1/p' $$report | sort -u); \
	failed=$$(sed -n 's/^FAIL $(CLEAR_ARCS_CASE_FAILING) SET_B -> \(u_score\.floor_value[^ ]*\) .*/\1/p' $$report | sort -u); \
	shared=$$(comm -12 <(echo "$$excused") <(echo "$$failed") | grep -c .); \
	if [ $$shared -gt 0 ]; then \
	  echo "clear-arc report fails on $(CLEAR_ARCS_CASE_FAILING) with $(CLEAR_ARCS_CASE_EXCUSED) excused as it should: $$shared shared endpoints" | tr -d '\\'; \
	else \
	  tail -5 $(CLEAR_ARCS_DIR)/excused/report.log; \
	  echo "clear-arc report: no endpoint with an excused path of $(CLEAR_ARCS_CASE_EXCUSED) and a failing one of $(CLEAR_ARCS_CASE_FAILING)" | tr -d '\\'; exit 1; \
	fi

# PATHS STAGE BY STAGE
# The worst path through the clear arc of irq's flop, and in the grade through the active sets' flops,
# with each stage's cell, load, delay, place and wire, on each level's signed-off layout. For the cause of
# a miss and the gain of its fix; it judges nothing.
CLEAR_PATHS_IRQ := u_regs.irq$$_DFF_PP0_/RESET_B irq
CLEAR_PATHS_SETS := u_regs.set_floor_shift\[4\]$$_DFFE_PP1P_/SET_B u_score.floor_value\[11\]$$_DFF_P_/D \
  u_regs.set_criterion\[0\]$$_DFFE_PP0P_/RESET_B u_score.criterion_value\[22\]$$_DFF_P_/D
clear_arc_paths = @mkdir -p $(2) && $(1) STAGE_DIR=$(2) CLEAR_PATHS='$(3)' $(PNR) flow/clear_arc_paths.tcl > $(2)/paths.log 2>&1 \
  || { tail -5 $(2)/paths.log; exit 1; }

.PHONY: clear-arc-paths
clear-arc-paths: flow/clear_arc_paths.tcl
	$(call clear_arc_paths,$(STAGE_ENV) STAGE_INPUT=$(MOS)/$(SIGNED)/mos.odb SPEF=$(MOS)/$(SIGNED_SPEF)/mos_ss.spef,$(MOS)/clear_arc_paths,$(CLEAR_PATHS_IRQ))
	$(call clear_arc_paths,$(STAGE_ENV) STAGE_INPUT=$(EAST)/$(SIGNED)/mos.odb SPEF=$(EAST)/$(SIGNED_SPEF)/mos_ss.spef,$(EAST)/clear_arc_paths,$(CLEAR_PATHS_IRQ))
	$(call clear_arc_paths,$(STAGE_ENV) SDC=$(FAST_SDC) STAGE_INPUT=$(FAST)/final/mos.odb SPEF=$(FAST)/eco/mos_ss.spef,$(FAST)/clear_arc_paths,$(CLEAR_PATHS_IRQ) $(CLEAR_PATHS_SETS))
	$(call clear_arc_paths,$(LITE_ENV) SDC=$(LITE_SDC) STAGE_INPUT=$(LITE)/final/mos.odb SPEF=$(LITE)/eco/mos_ss.spef,$(LITE)/clear_arc_paths,$(CLEAR_PATHS_IRQ))

# The same paths on the late change's layouts.
.PHONY: clear-arc-paths-changed
clear-arc-paths-changed: flow/clear_arc_paths.tcl
	$(call clear_arc_paths,$(STAGE_ENV) STAGE_INPUT=$(EAST)/$(EAST_SIGNED)/mos.odb SPEF=$(EAST)/$(EAST_SIGNED_SPEF)/mos_ss.spef,$(EAST)/clear_arc_paths_changed,$(CLEAR_PATHS_IRQ))
	$(call clear_arc_paths,$(STAGE_ENV) SDC=$(FAST_SDC) STAGE_INPUT=$(FAST)/$(FAST_SIGNED)/mos.odb SPEF=$(FAST)/$(FAST_SIGNED_SPEF)/mos_ss.spef,$(FAST)/clear_arc_paths_changed,$(CLEAR_PATHS_IRQ) $(CLEAR_PATHS_SETS))
	$(call clear_arc_paths,$(LITE_ENV) SDC=$(LITE_SDC) STAGE_INPUT=$(LITE)/$(LITE_SIGNED)/mos.odb SPEF=$(LITE)/$(LITE_SIGNED_SPEF)/mos_ss.spef,$(LITE)/clear_arc_paths_changed,$(CLEAR_PATHS_IRQ))
