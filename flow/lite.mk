# DERIVATIVE WITH 1 KB BANKS (mos_lite)
# Release 1.3's function with six 32 x 256 SRAM macros and six detection slots, at 75 MHz on an outline
# of its own. Its RTL is release 1.3's (the release 1.2 sources with the MAX_SOURCES patch) with
# lite/rtl.patch on top, and its bench is release 1.3's with lite/bench.patch on top, so that rtl/, eco/
# and fast/ stay as they are. The layout stages are the base's scripts, run in the derivative's own build
# folder with its netlist, its macro views and its settings (flow/lite_settings.tcl, read at the end of
# flow/settings.tcl); what only the derivative does is in flow/lite_*.tcl.
LITE := $(BUILD)/mos_lite
LITE_SRC := $(LITE)/src
LITE_DESIGN := lite/design.json
LITE_SDC := constraints/mos_func.sdc
LITE_NETLIST := $(LITE)/synth/mos.v
LITE_SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
LITE_VIEWS := $(LITE)/macros
LITE_SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(LITE_SRAM)_TT_1p8V_25C.lib
LITE_SRAM_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(LITE_SRAM).lef
LITE_SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(LITE_SRAM).gds
LITE_ANTENNA_LEF := $(LITE_VIEWS)/$(LITE_SRAM).lef
LITE_PATCHES := lite/rtl.patch $(wildcard lite/bench.patch)

.PHONY: lite-src lite-synth lite-views

# SOURCES
# Release 1.3's RTL and bench (the patched copy that metal-src makes), with the derivative's patches.
lite-src: $(LITE_SRC)/stamp

$(LITE_SRC)/stamp: $(METAL_SRC)/stamp $(LITE_PATCHES)
	rm -rf $(LITE_SRC)
	mkdir -p $(LITE_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(LITE_SRC)/
	for patch in $(LITE_PATCHES); do patch -p1 -s -d $(LITE_SRC) < $$patch || exit 1; done
	touch $@

# SYNTHESIS
# The sub-make's own rule redoes it when the derivative's sources change.
lite-synth: $(LITE_SRC)/stamp
	$(MAKE) synth DESIGN_JSON=$(LITE_DESIGN) SYNTH_DIR=$(LITE)/synth

ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(LITE)/synth))
$(LITE_NETLIST): lite-synth ;
endif

# RUN-TIME VIEWS
# As the base's: the 1 KB macro's Liberty limits its address and mask pins to a 0.04 ns slew, which
# no cell meets, and its LEF gives its input pins no antenna values.
lite-views: $(LITE_VIEWS)/$(LITE_SRAM)_TT_1p8V_25C.lib $(LITE_ANTENNA_LEF)

$(LITE_VIEWS)/inputs.sha256: $(LITE_SRAM_LIB) $(LITE_SRAM_LEF) FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(LITE_SRAM_LIB) $(LITE_SRAM_LEF) > $$new || { rm -f $$new; exit 1; }; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(LITE_VIEWS)/$(LITE_SRAM)_TT_1p8V_25C.lib: $(LITE_VIEWS)/inputs.sha256
	sed 's/max_transition *: 0.04;/max_transition : 0.5;/' $(LITE_SRAM_LIB) > $@

$(LITE_ANTENNA_LEF): $(LITE_VIEWS)/inputs.sha256
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $(LITE_SRAM_LEF) > $@
	@grep -c ANTENNAGATEAREA $@ | grep -qv '^0$$' || { echo "no input pin in $(LITE_SRAM_LEF)"; exit 1; }

# LAYOUT STAGES
# As in the base flow: a stage's stamp changes only with the content of its inputs.
LITE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_VIEWS=$(LITE_VIEWS) NETLIST=$(LITE_NETLIST) SDC=$(LITE_SDC) \
  FLOW_SETTINGS=flow/lite_settings.tcl
LITE_COMMON := $(COMMON) flow/lite.mk flow/lite_settings.tcl
LITE_SDCS := $(LITE_SDC) constraints/mos_common.sdc
LITE_LIB := $(LITE_VIEWS)/$(LITE_SRAM)_TT_1p8V_25C.lib

.PHONY: lite lite-floorplan lite-place lite-cts lite-clock lite-global-route lite-route lite-eco

lite: $(LITE)/final/mos.gds
lite-floorplan: $(LITE)/floorplan/mos.odb
lite-place: $(LITE)/place/mos.odb
lite-cts: $(LITE)/cts/mos.odb
lite-clock: $(LITE)/clock/mos.odb
lite-route: $(LITE)/route/mos.odb
lite-eco: $(LITE)/eco/mos.odb

define lite_stamp
$(LITE)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$new || { rm -f $$$$new; exit 1; }; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

define lite_stage
	@echo "mos_lite $(1): $(2)"
	@$(LITE_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(3) $(PNR) flow/$(2) > $(@D)/$(1).log 2>&1 \
	  || { tail -20 $(@D)/$(1).log; exit 1; }
endef

$(eval $(call lite_stamp,floorplan,$(LITE_COMMON) flow/floorplan.tcl flow/outline.tcl flow/scan_swap.tcl $(LITE_NETLIST) $(LITE_LIB)))
$(eval $(call lite_stamp,pdn,$(LITE_COMMON) flow/pdn.tcl flow/grid.tcl $(LITE)/floorplan/mos.odb))
$(eval $(call lite_stamp,place,$(LITE_COMMON) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/reset_tree.tcl $(LITE_SDCS) $(LITE)/pdn/mos.odb))
$(eval $(call lite_stamp,cts,$(LITE_COMMON) flow/cts.tcl $(LITE_SDCS) $(LITE)/place/mos.odb))
$(eval $(call lite_stamp,clock,$(LITE_COMMON) flow/clock.tcl $(LITE_SDCS) $(LITE)/cts/mos.odb))
$(eval $(call lite_stamp,route,$(LITE_COMMON) flow/route.tcl flow/decap_report.tcl $(LITE_SDCS) $(LITE_ANTENNA_LEF) $(LITE)/clock/mos.odb))
$(eval $(call lite_stamp,eco,$(LITE_COMMON) flow/eco.tcl flow/decap_report.tcl $(LITE_SDCS) $(LITE_ANTENNA_LEF) $(LITE)/route/mos.odb))
$(eval $(call lite_stamp,final,$(LITE_COMMON) flow/final.tcl flow/stream.py $(LITE_ANTENNA_LEF) $(LITE_SRAM_GDS) $(LITE)/eco/mos.odb))

$(LITE)/floorplan/mos.odb: $(LITE)/floorplan/inputs.sha256
	$(call lite_stage,floorplan,floorplan.tcl,)

$(LITE)/pdn/mos.odb: $(LITE)/pdn/inputs.sha256
	$(call lite_stage,pdn,pdn.tcl,$(LITE)/floorplan/mos.odb)

$(LITE)/place/mos.odb: $(LITE)/place/inputs.sha256
	$(call lite_stage,place,place.tcl,$(LITE)/pdn/mos.odb)
	@head -3 $(@D)/timing.rpt

# Utilisation, outline and the fill of each fence, from the placed layout.
.PHONY: lite-outline
lite-outline: $(LITE)/place/mos.odb flow/lite_outline.tcl
	@mkdir -p $(LITE)/outline
	@$(LITE_ENV) STAGE_DIR=$(LITE)/outline STAGE_INPUT=$(LITE)/place/mos.odb $(PNR) flow/lite_outline.tcl \
	  > $(LITE)/outline/outline.log 2>&1 || { tail -20 $(LITE)/outline/outline.log; exit 1; }
	@cat $(LITE)/outline/outline.rpt

$(LITE)/cts/mos.odb: $(LITE)/cts/inputs.sha256
	$(call lite_stage,cts,cts.tcl,$(LITE)/place/mos.odb)
	@head -3 $(@D)/timing.rpt

# A placement is judged on its global routes and their timing before the detailed router is started.
lite-global-route: $(LITE)/clock/mos.odb flow/east_global_route.tcl
	@mkdir -p $(LITE)/global_route
	@$(LITE_ENV) STAGE_DIR=$(LITE)/global_route STAGE_INPUT=$(LITE)/clock/mos.odb $(PNR) flow/east_global_route.tcl \
	  > $(LITE)/global_route/global_route.log 2>&1 || { tail -20 $(LITE)/global_route/global_route.log; exit 1; }
	@cat $(LITE)/global_route/summary.rpt

$(LITE)/clock/mos.odb: $(LITE)/clock/inputs.sha256
	$(call lite_stage,clock,clock.tcl,$(LITE)/cts/mos.odb)
	@cat $(@D)/clock.rpt

$(LITE)/route/mos.odb: $(LITE)/route/inputs.sha256
	$(call lite_stage,route,route.tcl,$(LITE)/clock/mos.odb)
	@cat $(@D)/summary.rpt

$(LITE)/eco/mos.odb: $(LITE)/eco/inputs.sha256
	$(call lite_stage,eco,eco.tcl,$(LITE)/route/mos.odb)
	@cat $(@D)/summary.rpt

$(LITE)/final/mos.odb: $(LITE)/final/inputs.sha256
	$(call lite_stage,final,final.tcl,$(LITE)/eco/mos.odb)

$(LITE)/final/mos.gds: $(LITE)/final/mos.odb
	$(KLAYOUT) -zz -r flow/stream.py -rd design_def=$(LITE)/final/mos.def -rd out=$@ \
	  -rd lefs="$(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(LITE_ANTENNA_LEF))" \
	  -rd gds="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(LITE_SRAM_GDS)" -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt \
	  > $(LITE)/final/stream.log 2>&1 || { tail -20 $(LITE)/final/stream.log; exit 1; }
	@tail -3 $(LITE)/final/stream.log
