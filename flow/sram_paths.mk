# SRAM PATH CLASSES
# Worst slack of each class of path into and out of the banks, by column, on the final layout with the
# hand-off parasitics, one corner a session. The figures rest on the SRAM's typical view.
SRAM_PATHS_CORNERS := ss_100C_1v60 ff_n40C_1v95
SRAM_PATHS_REPORTS := $(MOS)/sram_paths/sram_paths.rpt $(EAST)/sram_paths/sram_paths.rpt

# A class whose pattern finds no path must fail. The case points the address class at port 1's address,
# which is tied off and so has pins but no path.
SRAM_PATHS_CASE := address addr1* input

.PHONY: sram-paths east-sram-paths

sram-paths: $(MOS)/sram_paths/sram_paths.rpt
east-sram-paths: $(EAST)/sram_paths/sram_paths.rpt

# $(1) level folder, $(2) its signed-off layout's folder
define sram_paths_rules
$(1)/sram_paths/sram_paths.rpt: $(1)/$(2)/mos.odb \
  $(foreach corner,$(SRAM_PATHS_CORNERS),$(1)/handoff/mos_$(corner).spef) \
  flow/sram_paths.tcl flow/sram_paths.mk flow/settings.tcl $(SDC) constraints/mos_common.sdc $(MACRO_VIEWS)/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $$(@D)/case
	@for corner in $(SRAM_PATHS_CORNERS); do \
	  echo "sram paths: $(1), $$$$corner"; \
	  $(STAGE_ENV) SRAM_PATHS_CORNER=$$$$corner SRAM_PATHS_LAYOUT=$(1)/$(2)/mos.odb SRAM_PATHS_SPEF=$(1)/handoff/mos_$$$$corner.spef \
	    SRAM_PATHS_DIR=$$(@D) $(PNR) flow/sram_paths.tcl > $$(@D)/$$$$corner.log 2>&1 \
	    || { tail -20 $$(@D)/$$$$corner.log; exit 1; }; \
	done
	@corner=$(firstword $(SRAM_PATHS_CORNERS)); \
	if $(STAGE_ENV) SRAM_PATHS_CORNER=$$$$corner SRAM_PATHS_LAYOUT=$(1)/$(2)/mos.odb SRAM_PATHS_SPEF=$(1)/handoff/mos_$$$$corner.spef \
	    SRAM_PATHS_DIR=$$(@D)/case SRAM_PATHS_CLASSES="$(SRAM_PATHS_CASE)" $(PNR) flow/sram_paths.tcl > $$(@D)/case/case.log 2>&1; then \
	  echo "sram paths: passed with the classes '$(SRAM_PATHS_CASE)'"; exit 1; \
	elif grep -q '^FAIL address: no setup path' $$(@D)/case/$$$$corner.rpt; then \
	  echo "sram paths: fails with the classes '$(SRAM_PATHS_CASE)' as it should"; \
	else \
	  tail -20 $$(@D)/case/case.log; exit 1; \
	fi
	cat $(SRAM_PATHS_CORNERS:%=$$(@D)/%.rpt) > $$@
	@awk '/^SRAM paths/ { show = 1 } /^worst paths/ { show = 0 } show' $$@
endef

$(eval $(call sram_paths_rules,$(MOS),$(SIGNED)))
$(eval $(call sram_paths_rules,$(EAST),$(EAST_SIGNED)))
