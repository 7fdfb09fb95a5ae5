# CHECKS OF EACH LEVEL'S PLACEMENT
# The floorplan check reads the outline, pin span, macro, macro grid and chain count from the level's
# own flow settings. The utilisation bounds are the specification's start of 41% within three points.
# Each level's floorplan check must first reject a case of its own.
FLOORPLAN_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py
BASE_FLOORPLAN := --settings flow/settings.tcl --utilisation 38 44
CASES := tests/cases

# floorplan_case: options, case DEF, checks, log, text that the rejection must print
define floorplan_case
	@mkdir -p $(dir $(4))
	@if $(FLOORPLAN_CHECK) $(1) $(addprefix --only ,$(3)) $(2) > $(4); then \
	  echo "floorplan check passed $(2)"; exit 1; \
	elif grep -qF "$(5)" $(4); then \
	  echo "floorplan check rejects $(2) as it should"; \
	else \
	  cat $(4); exit 1; \
	fi
endef

.PHONY: check-floorplan check-floorplan-cases

# BASE
# The case has a north pin east of 1,500 um.
check-floorplan: $(MOS)/place/mos.odb check-floorplan-cases
	$(FLOORPLAN_CHECK) $(BASE_FLOORPLAN) --stage place $(MOS)/place/mos.def

check-floorplan-cases:
	$(call floorplan_case,$(BASE_FLOORPLAN),$(CASES)/floorplan_pin_east.def,pins,$(MOS)/cases/pin_east.log,snap_data[127] at x 1510)
