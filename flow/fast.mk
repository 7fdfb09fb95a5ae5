# 90 MHZ GRADE (mos_fast)
# A new implementation of release 1.3's function on the base outline, closed at 11.111 ns. Its RTL is
# release 1.3's (the release 1.2 sources with the MAX_SOURCES patch) with the grade's timing changes in
# fast/rtl.patch on top, so that the changes stand apart and release 1.3 still rebuilds from rtl/ and
# eco/max_sources/. The layout stages are the base's scripts, run in the grade's own build folder with
# the grade's netlist and constraints; what only the grade does is in flow/fast_*.tcl.
FAST := $(BUILD)/mos_fast
FAST_SRC := $(FAST)/src
FAST_DESIGN := fast/design.json
FAST_SDC := constraints/mos_fast_func.sdc
FAST_NETLIST := $(FAST)/synth/mos.v

.PHONY: fast-src fast-synth

# SOURCES
fast-src: $(FAST_SRC)/stamp

$(FAST_SRC)/stamp: $(METAL_SRC)/stamp fast/rtl.patch
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r $(METAL_SRC)/rtl $(FAST_SRC)/
	patch -p1 -s -d $(FAST_SRC) < fast/rtl.patch
	touch $@

# SYNTHESIS
# The sub-make's own rule redoes it when the grade's sources change.
fast-synth: $(FAST_SRC)/stamp
	$(MAKE) synth DESIGN_JSON=$(FAST_DESIGN) SYNTH_DIR=$(FAST)/synth

# The netlist is the synthesis sub-make's own target, so the rule stands only outside it.
ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(FAST)/synth))
$(FAST_NETLIST): fast-synth ;
endif

# LAYOUT STAGES
# As in the base flow: a stage's stamp changes only with the content of its inputs.
FAST_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_VIEWS=$(MACRO_VIEWS) NETLIST=$(FAST_NETLIST) SDC=$(FAST_SDC)
FAST_COMMON := $(COMMON) flow/fast.mk

.PHONY: fast fast-place fast-cts fast-global-route fast-route fast-eco

fast: $(FAST)/final/mos.gds
fast-place: $(FAST)/place/mos.odb
fast-cts: $(FAST)/cts/mos.odb
fast-route: $(FAST)/route/mos.odb
fast-eco: $(FAST)/eco/mos.odb

define fast_stamp
$(FAST)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$new || { rm -f $$$$new; exit 1; }; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

define fast_stage
	@echo "mos_fast $(1): $(2)"
	@$(FAST_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(3) $(PNR) flow/$(2) > $(@D)/$(1).log 2>&1 \
	  || { tail -20 $(@D)/$(1).log; exit 1; }
endef

$(eval $(call fast_stamp,floorplan,$(FAST_COMMON) flow/floorplan.tcl flow/outline.tcl flow/scan_swap.tcl $(FAST_NETLIST) $(MACRO_VIEWS)/$(SRAM)_TT_1p8V_25C.lib))
$(eval $(call fast_stamp,pdn,$(FAST_COMMON) flow/pdn.tcl flow/grid.tcl $(FAST)/floorplan/mos.odb))
$(eval $(call fast_stamp,ports,$(FAST_COMMON) flow/fast_ports.tcl flow/fast_procs.tcl $(FAST)/pdn/mos.odb))
$(eval $(call fast_stamp,place,$(FAST_COMMON) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/reset_tree.tcl $(FAST_SDC) constraints/mos_common.sdc $(FAST)/ports/mos.odb))
$(eval $(call fast_stamp,cts,$(FAST_COMMON) flow/cts.tcl $(FAST_SDC) constraints/mos_common.sdc $(FAST)/place/mos.odb))
$(eval $(call fast_stamp,clock,$(FAST_COMMON) flow/fast_clock.tcl flow/fast_procs.tcl $(FAST_SDC) constraints/mos_common.sdc $(FAST)/cts/mos.odb))
$(eval $(call fast_stamp,route,$(FAST_COMMON) flow/route.tcl flow/decap_report.tcl $(FAST_SDC) constraints/mos_common.sdc $(ANTENNA_LEF) $(FAST)/clock/mos.odb))
$(eval $(call fast_stamp,eco,$(FAST_COMMON) flow/eco.tcl flow/decap_report.tcl $(FAST_SDC) constraints/mos_common.sdc $(ANTENNA_LEF) $(FAST)/route/mos.odb))
$(eval $(call fast_stamp,final,$(FAST_COMMON) flow/final.tcl flow/stream.py $(ANTENNA_LEF) $(SRAM_GDS) $(FAST)/eco/mos.odb))

$(FAST)/floorplan/mos.odb: $(FAST)/floorplan/inputs.sha256
	$(call fast_stage,floorplan,floorplan.tcl,)

$(FAST)/pdn/mos.odb: $(FAST)/pdn/inputs.sha256
	$(call fast_stage,pdn,pdn.tcl,$(FAST)/floorplan/mos.odb)

$(FAST)/ports/mos.odb: $(FAST)/ports/inputs.sha256
	$(call fast_stage,ports,fast_ports.tcl,$(FAST)/pdn/mos.odb)
	@cat $(@D)/ports.rpt

$(FAST)/place/mos.odb: $(FAST)/place/inputs.sha256
	$(call fast_stage,place,place.tcl,$(FAST)/ports/mos.odb)
	@head -3 $(@D)/timing.rpt

$(FAST)/cts/mos.odb: $(FAST)/cts/inputs.sha256
	$(call fast_stage,cts,cts.tcl,$(FAST)/place/mos.odb)
	@head -3 $(@D)/timing.rpt

# A placement is judged on its global routes and their timing before the detailed router is started.
fast-global-route: $(FAST)/cts/mos.odb flow/east_global_route.tcl
	@mkdir -p $(FAST)/global_route
	@$(FAST_ENV) STAGE_DIR=$(FAST)/global_route STAGE_INPUT=$(FAST)/cts/mos.odb $(PNR) flow/east_global_route.tcl \
	  > $(FAST)/global_route/global_route.log 2>&1 || { tail -20 $(FAST)/global_route/global_route.log; exit 1; }
	@cat $(FAST)/global_route/summary.rpt

$(FAST)/clock/mos.odb: $(FAST)/clock/inputs.sha256
	$(call fast_stage,clock,fast_clock.tcl,$(FAST)/cts/mos.odb)
	@cat $(@D)/clock.rpt

$(FAST)/route/mos.odb: $(FAST)/route/inputs.sha256
	$(call fast_stage,route,route.tcl,$(FAST)/clock/mos.odb)
	@cat $(@D)/summary.rpt

$(FAST)/eco/mos.odb: $(FAST)/eco/inputs.sha256
	$(call fast_stage,eco,eco.tcl,$(FAST)/route/mos.odb)
	@cat $(@D)/summary.rpt

$(FAST)/final/mos.odb: $(FAST)/final/inputs.sha256
	$(call fast_stage,final,final.tcl,$(FAST)/eco/mos.odb)

$(FAST)/final/mos.gds: $(FAST)/final/mos.odb
	$(KLAYOUT) -zz -r flow/stream.py -rd design_def=$(FAST)/final/mos.def -rd out=$@ \
	  -rd lefs="$(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(ANTENNA_LEF))" \
	  -rd gds="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)" -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt \
	  > $(FAST)/final/stream.log 2>&1 || { tail -20 $(FAST)/final/stream.log; exit 1; }
	@tail -3 $(FAST)/final/stream.log
