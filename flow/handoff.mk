# HAND-OFF VIEWS
HANDOFF := $(MOS)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SPEF := $(HANDOFF_CORNERS:%=$(HANDOFF)/mos_%.spef)
HANDOFF_LIB := $(HANDOFF_CORNERS:%=$(HANDOFF)/mos_%.lib)
HANDOFF_FILES := $(HANDOFF)/mos.gds $(HANDOFF)/mos.v $(HANDOFF)/mos.lef $(HANDOFF_SPEF) $(HANDOFF_LIB) \
  $(HANDOFF)/mos_func.sdc $(HANDOFF)/mos_shift.sdc $(HANDOFF)/mos_pins.csv
HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_VIEWS=$(MACRO_VIEWS) HANDOFF_DIR=$(HANDOFF)

.PHONY: handoff check-handoff check-compare-pins

handoff: $(HANDOFF_FILES) check-handoff

$(HANDOFF)/mos.gds: $(MOS)/$(SIGNED)/mos.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mos.lef: $(MOS)/$(SIGNED)/mos.odb
	@mkdir -p $(@D)
	cp $(MOS)/$(SIGNED)/mos.lef $@

# Netlist and parasitics come from the final DEF in one session of the sign-off's extractor.
$(HANDOFF)/mos.v $(HANDOFF_SPEF) &: $(MOS)/$(SIGNED)/mos.odb flow/handoff.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF)/work
	@echo "handoff: netlist and parasitics"
	@$(HANDOFF_ENV) FINAL_DEF=$(MOS)/$(SIGNED)/mos.def $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
	  flow/handoff.tcl > $(HANDOFF)/work/handoff.log 2>&1 || { tail -20 $(HANDOFF)/work/handoff.log; exit 1; }

# The hand-off constraints stand alone, with the common file written in.
define inline_common
	awk '/^source .*mos_common\.sdc/ { while ((getline line < "constraints/mos_common.sdc") > 0) print line; next } { print }' $(1)
endef

$(HANDOFF)/mos_%.sdc: constraints/mos_%.sdc constraints/mos_common.sdc
	@mkdir -p $(@D)
	$(call inline_common,$<) > $@

$(HANDOFF)/work/view.sdc: constraints/mos_func.sdc constraints/mos_common.sdc
	@mkdir -p $(@D)
	$(call inline_common,$<) | grep -v '^set_driving_cell' > $@

# Timing models, one corner a session: with several corners loaded, the fast model
# would take the slow corner's clock-to-output.
$(HANDOFF_LIB) &: $(HANDOFF_SPEF) $(HANDOFF)/work/view.sdc $(MOS)/$(SIGNED)/mos.odb flow/timing_view.tcl flow/settings.tcl
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: timing model $$corner"; \
	  $(HANDOFF_ENV) HANDOFF_CORNER=$$corner FINAL_ODB=$(MOS)/$(SIGNED)/mos.odb VIEW_SDC=$(HANDOFF)/work/view.sdc \
	    $(PNR) flow/timing_view.tcl > $(HANDOFF)/work/view_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF)/work/view_$$corner.log; exit 1; }; \
	  grep -A3 '^worst\|^tns' $(HANDOFF)/work/view_$$corner.log | grep -v '^--' | tr '\n' ' '; echo; \
	done

$(HANDOFF)/mos_pins.csv: $(MOS)/$(SIGNED)/mos.odb flow/pin_table.py
	@mkdir -p $(@D)
	$(PYTHON) flow/pin_table.py $(MOS)/$(SIGNED)/mos.def -o $@

# CHECKS
# Each model and the LEF are read back, and the pin table must match itself with the east edge moved.
check-handoff: $(HANDOFF_FILES) check-compare-pins
	@PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/handoff_check.tcl > $(HANDOFF)/work/check_views.log 2>&1 \
	  || { tail -20 $(HANDOFF)/work/check_views.log; exit 1; }
	@grep '^handoff' $(HANDOFF)/work/check_views.log
	@awk -F, -v OFS=, '/^# die_um/ { split($$0, die, " "); printf "# die_um %s %s %.3f %s\n", die[3], die[4], die[5] - 155, die[6]; next } \
	  $$3 == "east" { $$5 = sprintf("%.3f", $$5 - 155) } { print }' $(HANDOFF)/mos_pins.csv > $(HANDOFF)/work/pins_east_moved.csv
	$(PYTHON) scripts/compare_pins.py $(HANDOFF)/mos_pins.csv $(HANDOFF)/work/pins_east_moved.csv

COMPARE_PINS = $(PYTHON) scripts/compare_pins.py

check-compare-pins:
	@mkdir -p $(BUILD)/mos
	$(COMPARE_PINS) tests/cases/pins_base.csv tests/cases/pins_reduced.csv
	@for bad in north_moved east_reordered; do \
	  if $(COMPARE_PINS) tests/cases/pins_base.csv tests/cases/pins_$$bad.csv > $(BUILD)/mos/compare_pins_$$bad.log; then \
	    echo "compare_pins passed tests/cases/pins_$$bad.csv"; exit 1; \
	  fi; \
	  grep -q FAIL $(BUILD)/mos/compare_pins_$$bad.log || { cat $(BUILD)/mos/compare_pins_$$bad.log; exit 1; }; \
	  echo "compare_pins rejects tests/cases/pins_$$bad.csv as it should"; \
	done
