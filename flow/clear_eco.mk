# LATE CHANGE FOR THE REGISTER-PORT RESET'S CLEAR ARCS (release 1.7)
# The released layouts of the reduced outline (release 1.3), the 90 MHz grade (1.4) and the derivative
# (1.5) are rebuilt from their committed files and checked by hash against their releases' final DEF
# and netlist. A late change then buffers and sizes on the reset tree's branches to irq and to the
# grade's active sets (eco/clear_arcs/), and only the nets that it touches are routed again.
CLEAR_ECO_HASHES := eco/clear_arcs/released.sha256
CLEAR_ECO_COMMON := $(COMMON) flow/clear_eco.mk flow/clear_eco.tcl $(CLEAR_ECO_HASHES)
CLEAR_ECO_TARGETS = $(CLEAR_PATHS_IRQ)
FAST_CLEAR_ECO_TARGETS = $(CLEAR_PATHS_IRQ) $(CLEAR_PATHS_SETS)

# $(1) level folder, $(2) environment, $(3) released folder, $(4) its parasitics' folder,
# $(5) change list, $(6) SDC, $(7) SRAM antenna LEF, $(8) SRAM GDS, $(9) the name of the targets list
define clear_eco_rules
$(1)/clear_eco/start.ok: $(3)/mos.def $(3)/mos.v $(CLEAR_ECO_HASHES)
	@mkdir -p $$(@D)
	grep ' $(3)/mos\.[dv]' $(CLEAR_ECO_HASHES) | sha256sum --check
	@touch $$@

$(1)/clear_eco/inputs.sha256: $(CLEAR_ECO_COMMON) $(5) $(6) constraints/mos_common.sdc $(3)/mos.odb \
  $(4)/mos_ss.spef $(4)/mos_ff.spef $(1)/clear_eco/start.ok FORCE
	@new=$$@.new.$$$$$$$$; sha256sum $(CLEAR_ECO_COMMON) $(5) $(6) constraints/mos_common.sdc $(3)/mos.odb \
	  $(4)/mos_ss.spef $(4)/mos_ff.spef > $$$$new || { rm -f $$$$new; exit 1; }; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(1)/clear_eco/mos.odb: $(1)/clear_eco/inputs.sha256
	@echo "$(notdir $(1)) clear ECO: $(5)"
	@$(2) SDC=$(6) STAGE_DIR=$(1)/clear_eco STAGE_INPUT=$(3)/mos.odb CLEAR_ECO_SPEF_DIR=$(4) \
	  CLEAR_ECO_EDITS=$(5) CLEAR_ECO_TARGETS='$$($(9))' $(PNR) flow/clear_eco.tcl > $(1)/clear_eco/clear_eco.log 2>&1 \
	  || { tail -20 $(1)/clear_eco/clear_eco.log; exit 1; }
	@cat $(1)/clear_eco/summary.rpt $(1)/clear_eco/targets.rpt

$(1)/clear_final/inputs.sha256: $(COMMON) flow/clear_eco.mk flow/final.tcl $(7) $(1)/clear_eco/mos.odb FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; sha256sum $(COMMON) flow/clear_eco.mk flow/final.tcl $(7) $(1)/clear_eco/mos.odb > $$$$new \
	  || { rm -f $$$$new; exit 1; }; if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(1)/clear_final/mos.odb: $(1)/clear_final/inputs.sha256
	@echo "$(notdir $(1)) clear final: final.tcl"
	@$(2) SDC=$(6) STAGE_DIR=$(1)/clear_final STAGE_INPUT=$(1)/clear_eco/mos.odb $(PNR) flow/final.tcl \
	  > $(1)/clear_final/final.log 2>&1 || { tail -20 $(1)/clear_final/final.log; exit 1; }

$(1)/clear_final/mos.gds: $(1)/clear_final/mos.odb
	$(KLAYOUT) -zz -r flow/stream.py -rd design_def=$(1)/clear_final/mos.def -rd out=$$@ \
	  -rd lefs="$(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(7))" \
	  -rd gds="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(8)" -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt \
	  > $(1)/clear_final/stream.log 2>&1 || { tail -20 $(1)/clear_final/stream.log; exit 1; }
	@tail -3 $(1)/clear_final/stream.log

# A trial of the change list stops at global route and times both layouts on placement estimates.
.PHONY: $(notdir $(1))-clear-eco-trial
$(notdir $(1))-clear-eco-trial: $(3)/mos.odb $(1)/clear_eco/start.ok
	@mkdir -p $(1)/clear_eco_trial
	@$(2) SDC=$(6) STAGE_DIR=$(1)/clear_eco_trial STAGE_INPUT=$(3)/mos.odb CLEAR_ECO_SPEF_DIR=$(4) CLEAR_ECO_TRIAL=1 \
	  CLEAR_ECO_EDITS=$(5) CLEAR_ECO_TARGETS='$$($(9))' $(PNR) flow/clear_eco.tcl > $(1)/clear_eco_trial/trial.log 2>&1 \
	  || { tail -20 $(1)/clear_eco_trial/trial.log; exit 1; }
	@cat $(1)/clear_eco_trial/changes.rpt $(1)/clear_eco_trial/targets.rpt
endef

$(eval $(call clear_eco_rules,$(EAST),$(STAGE_ENV),$(EAST)/metal_final,$(EAST)/metal,eco/clear_arcs/east.tcl,$(SDC),$(ANTENNA_LEF),$(SRAM_GDS),CLEAR_ECO_TARGETS))
$(eval $(call clear_eco_rules,$(FAST),$(FAST_ENV),$(FAST)/final,$(FAST)/eco,eco/clear_arcs/fast.tcl,$(FAST_SDC),$(ANTENNA_LEF),$(SRAM_GDS),FAST_CLEAR_ECO_TARGETS))
$(eval $(call clear_eco_rules,$(LITE),$(LITE_ENV),$(LITE)/final,$(LITE)/eco,eco/clear_arcs/lite.tcl,$(LITE_SDC),$(LITE_ANTENNA_LEF),$(LITE_SRAM_GDS),CLEAR_ECO_TARGETS))

.PHONY: east-clear-eco fast-clear-eco lite-clear-eco
east-clear-eco: $(EAST)/clear_final/mos.gds
fast-clear-eco: $(FAST)/clear_final/mos.gds
lite-clear-eco: $(LITE)/clear_final/mos.gds

# Each level's layout is its late change's.
fast: $(FAST)/clear_final/mos.gds
lite: $(LITE)/clear_final/mos.gds
