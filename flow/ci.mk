# CHECKS OF EACH LEVEL'S PLACEMENT
# CI holds each level that it places to the sign-off command's early checks and to the floorplan and
# scan check. The floorplan check reads the outline, pin span, macro, macro grid and chain count from
# the level's own flow settings. The utilisation bounds are the specification's start of 41% within
# three points, and on the reduced outline its "about 48%" within the same three points. Each level's
# floorplan check must first reject a case of its own.
CHECK_FLOORPLAN = PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py
BASE_FLOORPLAN := --settings flow/settings.tcl --utilisation 38 44
FAST_FLOORPLAN := $(BASE_FLOORPLAN)
LP_FLOORPLAN := $(BASE_FLOORPLAN)
LITE_FLOORPLAN := --settings flow/settings.tcl --settings flow/lite_settings.tcl --utilisation 38 44
EAST_FLOORPLAN := --settings flow/settings.tcl --cut-east 5 --utilisation 45 51
CASES := tests/cases

# floorplan_case: options, case DEF, checks, log, text that the rejection must print
define floorplan_case
	@mkdir -p $(dir $(4))
	@if $(CHECK_FLOORPLAN) $(1) $(addprefix --only ,$(3)) $(2) > $(4); then \
	  echo "floorplan check passed $(2)"; exit 1; \
	elif grep -qF "$(5)" $(4); then \
	  echo "floorplan check rejects $(2) as it should"; \
	else \
	  cat $(4); exit 1; \
	fi
endef

.PHONY: check-floorplan check-floorplan-cases fast-check-floorplan fast-check-floorplan-cases \
  lite-check-floorplan lite-check-floorplan-cases east-check-floorplan east-check-floorplan-cases east-check-utilisation fast-check-utilisation \
  early-fast early-lite early-east lp-check-floorplan lp-check-floorplan-cases early-lp

# BASE
# The case has a north pin east of 1,500 um.
check-floorplan: $(MOS)/place/mos.odb check-floorplan-cases
	$(CHECK_FLOORPLAN) $(BASE_FLOORPLAN) --stage place $(MOS)/place/mos.def

check-floorplan-cases:
	$(call floorplan_case,$(BASE_FLOORPLAN),$(CASES)/floorplan_pin_east.def,pins,$(MOS)/cases/pin_east.log,snap_data[127] at x 1510)

# 90 MHZ GRADE
# The grade keeps the base's outline and settings, so the base's case must fail with its options too.
fast-check-floorplan: $(FAST)/place/mos.odb fast-check-floorplan-cases
	$(CHECK_FLOORPLAN) $(FAST_FLOORPLAN) $(addprefix --only ,outline macros keepouts pins layers scan) --stage place \
	  $(FAST)/place/mos.def

# As the reduced outline's, the utilisation is a step of its own.
fast-check-utilisation: $(FAST)/place/mos.odb
	$(CHECK_FLOORPLAN) $(FAST_FLOORPLAN) --only utilisation --stage place $(FAST)/place/mos.def

fast-check-floorplan-cases:
	$(call floorplan_case,$(FAST_FLOORPLAN),$(CASES)/floorplan_pin_east.def,pins,$(FAST)/cases/pin_east.log,snap_data[127] at x 1510)

early-fast: $(FAST)/place/mos.odb
	$(SIGNOFF) run $(FAST_CONFIG) --early $(FAST)/place/mos.def --out $(BUILD)/signoff/early_fast -j $(THREADS)

# LOW-POWER REVISION
# It keeps the base's outline, pins and settings, so the base's case must fail with its options too.
lp-check-floorplan: $(LP)/place/mos.odb lp-check-floorplan-cases
	$(CHECK_FLOORPLAN) $(LP_FLOORPLAN) --stage place $(LP)/place/mos.def

lp-check-floorplan-cases:
	$(call floorplan_case,$(LP_FLOORPLAN),$(CASES)/floorplan_pin_east.def,pins,$(LP)/cases/pin_east.log,snap_data[127] at x 1510)

early-lp: $(LP)/place/mos.odb
	$(SIGNOFF) run $(LP_CONFIG) --early $(LP)/place/mos.def --out $(BUILD)/signoff/early_lp -j $(THREADS)

# DERIVATIVE
# The case has a north pin at x 900 um, inside the base's span and west of the derivative's 975 um.
lite-check-floorplan: $(LITE)/place/mos.odb lite-check-floorplan-cases
	$(CHECK_FLOORPLAN) $(LITE_FLOORPLAN) --stage place $(LITE)/place/mos.def

lite-check-floorplan-cases:
	$(call floorplan_case,$(LITE_FLOORPLAN),$(CASES)/floorplan_pin_lite.def,pins,$(LITE)/cases/pin_west.log,snap_data[0] at x 899.93)

early-lite: $(LITE)/place/mos.odb lite-views
	$(SIGNOFF) run $(LITE_CONFIG) --early $(LITE)/place/mos.def --out $(BUILD)/signoff/early_lite -j $(THREADS)

# REDUCED OUTLINE
# Its placement is the ECO stage on the base's final layout, the first stage of the reduced flow that
# holds all its cells in the reduced outline. The base's full-length die must fail its outline.
east-check-floorplan: $(EAST)/place/mos.odb east-check-floorplan-cases
	$(CHECK_FLOORPLAN) $(EAST_FLOORPLAN) $(addprefix --only ,outline macros keepouts pins layers scan) --stage place \
	  $(EAST)/place/mos.def

# The utilisation stands as a step of its own, so that its figure can be listed open while the other
# checks of the placement still fail the run.
east-check-utilisation: $(EAST)/place/mos.odb
	$(CHECK_FLOORPLAN) $(EAST_FLOORPLAN) --only utilisation --stage place $(EAST)/place/mos.def

east-check-floorplan-cases:
	$(call floorplan_case,$(EAST_FLOORPLAN),$(CASES)/floorplan_pin_east.def,outline,$(EAST)/cases/outline.log,expected 2944.98 x 1006.00 um)

early-east: $(EAST)/place/mos.odb
	$(SIGNOFF) run signoff/mos_east.toml --early $(EAST)/place/mos.def --out $(BUILD)/signoff/early_east -j $(THREADS)

# SHARED PREREQUISITES
# CI builds these once, before the steps that run side by side and read them.
.PHONY: ci-shared
ci-shared: metal-src fast-src lite-src lp-src $(MACRO_VIEWS)/$(SRAM)_TT_1p8V_25C.lib $(ANTENNA_LEF) lite-views reset-sweep-cases

# REGISTER-PORT RESET ACROSS SCORING
# The sweep bench on each level's sources, where the base's serve both revisions of the 75 MHz grade. The
# scoring unit before the mend, which read the active sets until a detection's count was recorded, must
# fail it with results that neither set gives; the patch puts it into a copy of rtl/.
SWEEP_CASES := $(BUILD)/reset_sweep/cases
SWEEP_UNMENDED := tests/cases/unmended_scoring.patch
SWEEP_UNMENDED_DIR := $(BUILD)/reset_sweep/unmended
reset_sweep = $(MAKE) --no-print-directory reset-sweep-run DESIGN_JSON=$(1) RESET_SWEEP_CASES=$(SWEEP_CASES) \
  RESET_SWEEP_DIR=$(BUILD)/reset_sweep/$(2)

.PHONY: reset-sweep reset-sweep-cases reset-sweep-base reset-sweep-fast reset-sweep-lite reset-sweep-lp \
  reset-sweep-unmended

reset-sweep: reset-sweep-base reset-sweep-fast reset-sweep-lite reset-sweep-lp reset-sweep-unmended

reset-sweep-cases: $(SWEEP_CASES)/sweep_results.hex

$(SWEEP_CASES)/sweep_results.hex: model/gen_sweep.py model/gen_cases.py model/mos_model.py model/scenes.py
	$(PYTHON) model/gen_sweep.py --out $(SWEEP_CASES)

reset-sweep-base: metal-src reset-sweep-cases
	$(call reset_sweep,$(METAL_DESIGN),base)

reset-sweep-fast: fast-src reset-sweep-cases
	$(call reset_sweep,$(FAST_DESIGN),fast)

reset-sweep-lite: lite-src reset-sweep-cases
	$(call reset_sweep,$(LITE_DESIGN),lite)

reset-sweep-lp: lp-src reset-sweep-cases
	$(call reset_sweep,$(LP_DESIGN),lp)

reset-sweep-unmended: reset-sweep-cases $(SWEEP_UNMENDED)
	@rm -rf $(SWEEP_UNMENDED_DIR)
	@mkdir -p $(SWEEP_UNMENDED_DIR)
	@cp -r rtl $(SWEEP_UNMENDED_DIR)/
	@patch -p1 -s -d $(SWEEP_UNMENDED_DIR) < $(SWEEP_UNMENDED)
	@if $(call reset_sweep,$(METAL_DESIGN),unmended) RESET_SWEEP_RTL=$(SWEEP_UNMENDED_DIR)/rtl \
	  > $(SWEEP_UNMENDED_DIR)/run.log 2>&1; then \
	  echo "reset-sweep: passed the unmended sources"; exit 1; \
	elif grep -q '^sweep error at H-[0-9]*: got neither set' $(SWEEP_UNMENDED_DIR)/sim.log \
	  && grep -q '^SWEEP FAIL' $(SWEEP_UNMENDED_DIR)/sim.log; then \
	  echo "reset-sweep: fails on the unmended sources as it should: $$(grep '^SWEEP FAIL' $(SWEEP_UNMENDED_DIR)/sim.log)"; \
	  grep -m 2 '^sweep error' $(SWEEP_UNMENDED_DIR)/sim.log; \
	else \
	  cat $(SWEEP_UNMENDED_DIR)/run.log; exit 1; \
	fi
