# CLEAR ARCS
# The timer leaves paths through preset and clear arcs out unless sta_preset_clear_arcs_enabled is set.
# These rules time each reset's assertion through the clear and preset arcs of the flops on its tree, late
# at ss and early at ff, on a signed-off layout. The rules rebuild nothing.
# - The register-port reset, into every endpoint. Every path that fails must belong to a register of its
#   exception list, whose arc launches no transition, and every register of that list must launch none in
#   the register block's probe, run on the level's own sources.
# - The core reset, into the output ports against their budgets and into every register, bank and clock
#   gate that it does not reset. A path that fails must end at a register of its own exception list (or a
#   clock gate that clocks only such registers), whose value taken as the reset asserts is never used, and
#   the bench's reset runs must pass with every register of that list made unknown at each assertion.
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

# Both corners run before the rule fails. $(1) output folder, $(2) environment of the tree
define clear_arcs_corners
	@mkdir -p $(1)
	@status=0; \
	for corner in $(CLEAR_ARCS_CORNERS); do \
	  rm -f $(1)/clear_arcs_$$corner.rpt; \
	  $(call clear_arcs_run,$(1),$$corner,$(2)) > $(1)/clear_arcs_$$corner.log 2>&1 \
	    || { grep -h '^FAIL' $(1)/clear_arcs_$$corner.rpt || tail -5 $(1)/clear_arcs_$$corner.log; status=1; }; \
	done; \
	grep -h '^clear_arcs' $(CLEAR_ARCS_CORNERS:%=$(1)/clear_arcs_%.rpt) | tee $(1)/summary.rpt; \
	exit $$status
endef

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
	$(call clear_arcs_corners,$(CLEAR_ARCS_DIR))

# The reduced outline: the same rule on its signed-off layout and parasitics, and the base's sources.
east-clear-arcs:
	$(MAKE) clear-arcs CLEAR_ARCS_ODB=$(EAST)/$(EAST_SIGNED)/mos.odb CLEAR_ARCS_SPEF_DIR=$(EAST)/$(EAST_SIGNED_SPEF) \
	  CLEAR_ARCS_DIR=$(EAST)/clear_arcs

# The report must fail when the variable is not set, since the paths through the clear arcs then vanish,
# and when no flop on the tree feeds the target registers (here the core reset synchroniser, which only the
# rst_n port feeds). An exception must cover its own register alone: with set_floor_shift[4] excused and
# 6.0 ns of slack asked for, so that paths fail on every level, the report must still fail on paths of
# set_floor_shift[9] into the floor registers of the scoring unit that the excused paths also reach. Since
# the scoring unit holds its settings, the worst of those paths keeps up to 3.9 ns at ss. A level whose
# register block names its sets otherwise gives the two registers and its own case file.
CLEAR_ARCS_EXCUSED_CASE ?= tests/cases/clear_arcs_exception_case.txt
CLEAR_ARCS_CASE_REQUIRED_NS ?= 6.0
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

# CORE RESET
# The report takes the core synchroniser and the outside of its tree as targets, and judges a failing path
# by the register it ends at. The probe runs on the level's own sources and bench.
CORE_CLEAR_ARCS_DIR ?= $(MOS)/core_clear_arcs
CORE_CLEAR_ARCS_EXCEPTIONS ?= flow/clear_arcs_core_exceptions.txt
CORE_CLEAR_ARCS_TREE = CLEAR_ARCS_SYNC=u_clock_reset.u_core_reset CLEAR_ARCS_TARGETS=outside \
  CLEAR_ARCS_EXCEPTIONS=$(CORE_CLEAR_ARCS_EXCEPTIONS)

.PHONY: core-clear-arcs core-clear-arcs-cases east-core-clear-arcs

core-clear-arcs: core-clear-arcs-cases flow/clear_arcs.tcl
	$(clear_arcs_check_inputs)
	@$(MAKE) --no-print-directory core-reset-deposit DESIGN_JSON=$(CLEAR_ARCS_DESIGN) \
	  CORE_DEPOSIT_EXCEPTIONS=$(CORE_CLEAR_ARCS_EXCEPTIONS) CORE_DEPOSIT_DIR=$(CORE_CLEAR_ARCS_DIR)/deposit \
	  CORE_DEPOSIT_CASE_DIR=$(CORE_CLEAR_ARCS_DIR)/deposit_case
	$(call clear_arcs_corners,$(CORE_CLEAR_ARCS_DIR),$(CORE_CLEAR_ARCS_TREE))

east-core-clear-arcs:
	$(MAKE) core-clear-arcs CLEAR_ARCS_ODB=$(EAST)/$(EAST_SIGNED)/mos.odb CLEAR_ARCS_SPEF_DIR=$(EAST)/$(EAST_SIGNED_SPEF) \
	  CORE_CLEAR_ARCS_DIR=$(EAST)/core_clear_arcs

# The report must fail when the variable is not set, and when the budgets of the ports that the tree's
# flops drive leave the block only CORE_CLEAR_ARCS_CASE_NS of the period, on each of those ports. With
# CORE_CLEAR_ARCS_CASE_REQUIRED_NS of slack asked for, so that paths miss on every level, the full list
# must excuse the paths into one register and into the working array's clock gates, and the list without
# that register and the first group of the array must fail on paths into the register and into that
# group's gate.
CORE_CLEAR_ARCS_CASE_NS ?= 1.0
CORE_CLEAR_ARCS_CASE_PORTS ?= snap_ready res_valid res_last
CORE_CLEAR_ARCS_CASE_DROPPED ?= u_jacobi.u_cordic.x
CORE_CLEAR_ARCS_CASE_REQUIRED_NS ?= 2.5
core_dropped_pattern = $(subst .,\.,$(CORE_CLEAR_ARCS_CASE_DROPPED))

core-clear-arcs-cases: flow/clear_arcs.tcl
	$(clear_arcs_check_inputs)
	@mkdir -p $(CORE_CLEAR_ARCS_DIR)/disabled $(CORE_CLEAR_ARCS_DIR)/tightened $(CORE_CLEAR_ARCS_DIR)/excused \
	  $(CORE_CLEAR_ARCS_DIR)/dropped
	@if $(call clear_arcs_run,$(CORE_CLEAR_ARCS_DIR)/disabled,ss,$(CORE_CLEAR_ARCS_TREE) CLEAR_ARCS_ENABLE=0) \
	  > $(CORE_CLEAR_ARCS_DIR)/disabled/report.log 2>&1; then \
	  echo "core clear-arc report passed with sta_preset_clear_arcs_enabled 0"; exit 1; \
	elif grep -q "clear arcs: no max path runs through a clear arc of the [0-9]* flops (sta_preset_clear_arcs_enabled 0)" \
	    $(CORE_CLEAR_ARCS_DIR)/disabled/report.log; then \
	  echo "core clear-arc report fails without sta_preset_clear_arcs_enabled as it should"; \
	else \
	  tail -5 $(CORE_CLEAR_ARCS_DIR)/disabled/report.log; exit 1; \
	fi
	@printf 'source %s\nset_output_delay {*}$$core_outside -max [expr {[get_property [get_clocks clk] period] - %s}] [get_ports {%s}]\n' \
	  $(CLEAR_ARCS_SDC) $(CORE_CLEAR_ARCS_CASE_NS) "$(CORE_CLEAR_ARCS_CASE_PORTS)" > $(CORE_CLEAR_ARCS_DIR)/tightened/tightened.sdc
	@if $(call clear_arcs_run,$(CORE_CLEAR_ARCS_DIR)/tightened,ss,$(CORE_CLEAR_ARCS_TREE) \
	  SDC=$(CORE_CLEAR_ARCS_DIR)/tightened/tightened.sdc) > $(CORE_CLEAR_ARCS_DIR)/tightened/report.log 2>&1; then \
	  echo "core clear-arc report passed with the port budgets tightened"; exit 1; \
	fi; \
	for port in $(CORE_CLEAR_ARCS_CASE_PORTS); do \
	  grep -q "^FAIL [^ ]* [^ ]* -> $$port slack -[0-9.]* ns (output setup)" $(CORE_CLEAR_ARCS_DIR)/tightened/clear_arcs_ss.rpt \
	    || { tail -5 $(CORE_CLEAR_ARCS_DIR)/tightened/report.log; echo "core clear-arc report: no failing path to $$port"; exit 1; }; \
	done; \
	echo "core clear-arc report fails on $(CORE_CLEAR_ARCS_CASE_PORTS) with their budgets tightened as it should"
	@$(call clear_arcs_run,$(CORE_CLEAR_ARCS_DIR)/excused,ss,$(CORE_CLEAR_ARCS_TREE) \
	  CLEAR_ARCS_REQUIRED_NS=$(CORE_CLEAR_ARCS_CASE_REQUIRED_NS)) > $(CORE_CLEAR_ARCS_DIR)/excused/report.log 2>&1; \
	report=$(CORE_CLEAR_ARCS_DIR)/excused/clear_arcs_ss.rpt; \
	test -f $$report || { tail -5 $(CORE_CLEAR_ARCS_DIR)/excused/report.log; exit 1; }; \
	excused=$$(grep -c '^excused [^ ]* [^ ]* -> $(core_dropped_pattern)\[[0-9]*\]' $$report); \
	gates=$$(grep -c '^excused [^ ]* [^ ]* -> u_jacobi\.u_array\.gen_group\[[0-9]*\]\.u_gate\.u_cell/GATE' $$report); \
	if [ $$excused -gt 0 ] && [ $$gates -gt 0 ] && ! grep -q '^FAIL [^ ]* [^ ]* -> \($(core_dropped_pattern)\[\|u_jacobi\.u_array\.gen_group\)' $$report; then \
	  echo "core clear-arc report excuses $$excused paths into $(CORE_CLEAR_ARCS_CASE_DROPPED) and $$gates into the working array's gates with $(CORE_CLEAR_ARCS_CASE_REQUIRED_NS) ns asked for"; \
	else \
	  tail -5 $(CORE_CLEAR_ARCS_DIR)/excused/report.log; \
	  echo "core clear-arc report: $$excused paths into $(CORE_CLEAR_ARCS_CASE_DROPPED) and $$gates into the working array's gates excused, or one of them failing"; exit 1; \
	fi
	@grep -v -e '^$(core_dropped_pattern) ' -e '^u_jacobi\.u_array\.gen_group\[0\]\.stored ' $(CORE_CLEAR_ARCS_EXCEPTIONS) \
	  > $(CORE_CLEAR_ARCS_DIR)/dropped/exceptions.txt
	@if $(call clear_arcs_run,$(CORE_CLEAR_ARCS_DIR)/dropped,ss,$(CORE_CLEAR_ARCS_TREE) \
	  CLEAR_ARCS_EXCEPTIONS=$(CORE_CLEAR_ARCS_DIR)/dropped/exceptions.txt CLEAR_ARCS_REQUIRED_NS=$(CORE_CLEAR_ARCS_CASE_REQUIRED_NS)) \
	  > $(CORE_CLEAR_ARCS_DIR)/dropped/report.log 2>&1; then \
	  echo "core clear-arc report passed with $(CORE_CLEAR_ARCS_CASE_DROPPED) off the exception list"; exit 1; \
	fi; \
	report=$(CORE_CLEAR_ARCS_DIR)/dropped/clear_arcs_ss.rpt; \
	failed=$$(grep -c '^FAIL [^ ]* [^ ]* -> $(core_dropped_pattern)\[[0-9]*\]' $$report); \
	gate=$$(grep -c '^FAIL [^ ]* [^ ]* -> u_jacobi\.u_array\.gen_group\[0\]\.u_gate\.u_cell/GATE' $$report); \
	if [ $$failed -gt 0 ] && [ $$gate -gt 0 ] && ! grep -q '^excused [^ ]* [^ ]* -> \($(core_dropped_pattern)\[\|u_jacobi\.u_array\.gen_group\[0\]\.\)' $$report; then \
	  echo "core clear-arc report fails on $$failed paths into $(CORE_CLEAR_ARCS_CASE_DROPPED) and $$gate into gen_group[0]'s gate off the exception list as it should"; \
	else \
	  tail -5 $(CORE_CLEAR_ARCS_DIR)/dropped/report.log; \
	  echo "core clear-arc report: $$failed failing paths into $(CORE_CLEAR_ARCS_CASE_DROPPED) and $$gate into gen_group[0]'s gate off the exception list"; exit 1; \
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
