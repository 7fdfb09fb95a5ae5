# LOW-POWER REVISION OF THE 75 MHZ GRADE (mos_lp)
# A new implementation of release 1.3's function on the base outline and pins, with clock gates on flops
# and macro clocks that load or access in few cycles. Its RTL is release 1.3's with lp/rtl.patch on top,
# so that rtl/, eco/, fast/ and lite/ stay as they are, and its bench is release 1.3's, unchanged. The
# layout stages are the base's scripts, run in the revision's own build folder with its netlist.
LP := $(BUILD)/mos_lp
LP_SRC := $(LP)/src
LP_DESIGN := lp/design.json
LP_CONFIG := signoff/mos_lp.toml
LP_SDC := constraints/mos_func.sdc
LP_NETLIST := $(LP)/synth/mos.v

.PHONY: lp-src lp-synth

# SOURCES
lp-src: $(LP_SRC)/stamp

$(LP_SRC)/stamp: $(METAL_SRC)/stamp lp/rtl.patch
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(METAL_SRC)/rtl $(LP_SRC)/
	patch -p1 -s -d $(LP_SRC) < lp/rtl.patch
	touch $@

# SYNTHESIS
lp-synth: $(LP_SRC)/stamp
	$(MAKE) synth DESIGN_JSON=$(LP_DESIGN) SYNTH_DIR=$(LP)/synth

ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(LP)/synth))
$(LP_NETLIST): lp-synth ;
endif

# LAYOUT STAGES
# As in the base flow: a stage's stamp changes only with the content of its inputs.
LP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_VIEWS=$(MACRO_VIEWS) NETLIST=$(LP_NETLIST) SDC=$(LP_SDC)
LP_COMMON := $(COMMON) flow/lp.mk

.PHONY: lp lp-place lp-cts lp-clock lp-global-route lp-route lp-eco

lp: $(LP)/final/mos.gds
lp-place: $(LP)/place/mos.odb
lp-cts: $(LP)/cts/mos.odb
lp-clock: $(LP)/clock/mos.odb
lp-route: $(LP)/route/mos.odb
lp-eco: $(LP)/eco/mos.odb

define lp_stamp
$(LP)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$new || { rm -f $$$$new; exit 1; }; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

define lp_stage
	@echo "mos_lp $(1): $(2)"
	@$(LP_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(3) $(PNR) flow/$(2) > $(@D)/$(1).log 2>&1 \
	  || { tail -20 $(@D)/$(1).log; exit 1; }
endef

$(eval $(call lp_stamp,floorplan,$(LP_COMMON) flow/floorplan.tcl flow/outline.tcl flow/scan_swap.tcl $(LP_NETLIST) $(MACRO_VIEWS)/$(SRAM)_TT_1p8V_25C.lib))
$(eval $(call lp_stamp,pdn,$(LP_COMMON) flow/pdn.tcl flow/grid.tcl $(LP)/floorplan/mos.odb))
$(eval $(call lp_stamp,place,$(LP_COMMON) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/reset_tree.tcl $(LP_SDC) constraints/mos_common.sdc $(LP)/pdn/mos.odb))
$(eval $(call lp_stamp,cts,$(LP_COMMON) flow/cts.tcl $(LP_SDC) constraints/mos_common.sdc $(LP)/place/mos.odb))
$(eval $(call lp_stamp,clock,$(LP_COMMON) flow/lp_clock.tcl $(LP_SDC) constraints/mos_common.sdc $(LP)/cts/mos.odb))
$(eval $(call lp_stamp,route,$(LP_COMMON) flow/route.tcl flow/decap_report.tcl $(LP_SDC) constraints/mos_common.sdc $(ANTENNA_LEF) $(LP)/clock/mos.odb))
$(eval $(call lp_stamp,eco,$(LP_COMMON) flow/eco.tcl flow/decap_report.tcl $(LP_SDC) constraints/mos_common.sdc $(ANTENNA_LEF) $(LP)/route/mos.odb))
$(eval $(call lp_stamp,final,$(LP_COMMON) flow/final.tcl flow/stream.py $(ANTENNA_LEF) $(SRAM_GDS) $(LP)/eco/mos.odb))

$(LP)/floorplan/mos.odb: $(LP)/floorplan/inputs.sha256
	$(call lp_stage,floorplan,floorplan.tcl,)

$(LP)/pdn/mos.odb: $(LP)/pdn/inputs.sha256
	$(call lp_stage,pdn,pdn.tcl,$(LP)/floorplan/mos.odb)

$(LP)/place/mos.odb: $(LP)/place/inputs.sha256
	$(call lp_stage,place,place.tcl,$(LP)/pdn/mos.odb)
	@head -3 $(@D)/timing.rpt

$(LP)/cts/mos.odb: $(LP)/cts/inputs.sha256
	$(call lp_stage,cts,cts.tcl,$(LP)/place/mos.odb)
	@head -3 $(@D)/timing.rpt

# A placement is judged on its global routes and their timing before the detailed router is started.
lp-global-route: $(LP)/clock/mos.odb flow/east_global_route.tcl
	@mkdir -p $(LP)/global_route
	@$(LP_ENV) STAGE_DIR=$(LP)/global_route STAGE_INPUT=$(LP)/clock/mos.odb $(PNR) flow/east_global_route.tcl \
	  > $(LP)/global_route/global_route.log 2>&1 || { tail -20 $(LP)/global_route/global_route.log; exit 1; }
	@cat $(LP)/global_route/summary.rpt

$(LP)/clock/mos.odb: $(LP)/clock/inputs.sha256
	$(call lp_stage,clock,lp_clock.tcl,$(LP)/cts/mos.odb)
	@cat $(@D)/clock.rpt

$(LP)/route/mos.odb: $(LP)/route/inputs.sha256
	$(call lp_stage,route,route.tcl,$(LP)/clock/mos.odb)
	@cat $(@D)/summary.rpt

$(LP)/eco/mos.odb: $(LP)/eco/inputs.sha256
	$(call lp_stage,eco,eco.tcl,$(LP)/route/mos.odb)
	@cat $(@D)/summary.rpt

$(LP)/final/mos.odb: $(LP)/final/inputs.sha256
	$(call lp_stage,final,final.tcl,$(LP)/eco/mos.odb)

$(LP)/final/mos.gds: $(LP)/final/mos.odb
	$(KLAYOUT) -zz -r flow/stream.py -rd design_def=$(LP)/final/mos.def -rd out=$@ \
	  -rd lefs="$(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(ANTENNA_LEF))" \
	  -rd gds="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)" -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt \
	  > $(LP)/final/stream.log 2>&1 || { tail -20 $(LP)/final/stream.log; exit 1; }
	@tail -3 $(LP)/final/stream.log

# BENCH
# The release 1.3 bench, unchanged, on the revision's RTL, with mutants and coverage.
.PHONY: bench-lp equivalence-lp-place

bench-lp: lp-src
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_lp -j $(THREADS)

equivalence-lp-place: lp-place
	$(MAKE) equivalence DESIGN_JSON=$(LP_DESIGN) EQ_NETLIST=$(LP)/place/mos.v EQ_DIR=$(LP)/equivalence \
	  EQ_STAGES=$(LP)/synth/stages
