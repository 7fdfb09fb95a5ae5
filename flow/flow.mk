# LAYOUT FLOW
THREADS ?= 8
BUILD ?= build
PYTHON ?= python3
MOS := $(BUILD)/mos
NETLIST ?= $(MOS)/synth/mos.v
SDC ?= constraints/mos_func.sdc
MACRO_VIEWS := $(MOS)/macros
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib

ifndef PNR
include tools/pnr.mk
endif

STAGE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_VIEWS=$(MACRO_VIEWS) NETLIST=$(NETLIST) SDC=$(SDC)
COMMON := flow/settings.tcl flow/procs.tcl tools/pnr.mk flow/flow.mk

.PHONY: floorplan pdn place reduced-trial layout-picture FORCE

floorplan: $(MOS)/floorplan/mos.odb
pdn: $(MOS)/pdn/mos.odb
place: $(MOS)/place/mos.odb
reduced-trial: $(MOS)/reduced/mos.odb

# CONTENT STAMPS
# A stage's stamp is rewritten only when the hash of its inputs changes, so a new date alone
# redoes nothing. A missing input stops make here.
define stamp
$(MOS)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$new || { rm -f $$$$new; exit 1; }; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call stamp,macros,$(SRAM_LIB)))
$(eval $(call stamp,floorplan,$(COMMON) flow/floorplan.tcl flow/outline.tcl flow/scan_swap.tcl $(NETLIST) $(MACRO_VIEWS)/$(SRAM)_TT_1p8V_25C.lib))
$(eval $(call stamp,pdn,$(COMMON) flow/pdn.tcl flow/grid.tcl $(MOS)/floorplan/mos.odb))
$(eval $(call stamp,place,$(COMMON) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/reset_tree.tcl $(SDC) $(MOS)/pdn/mos.odb))
$(eval $(call stamp,reduced,$(COMMON) flow/reduced_trial.tcl flow/outline.tcl flow/grid.tcl $(SDC) $(MOS)/place/mos.odb))

# RUN-TIME VIEWS
# The SRAM's 0.04 ns slew limit on address and mask pins is met by no cell and stops repair.
$(MACRO_VIEWS)/$(SRAM)_TT_1p8V_25C.lib: $(MOS)/macros/inputs.sha256
	sed 's/max_transition *: 0.04;/max_transition : 0.5;/' $(SRAM_LIB) > $@

# STAGES
define run_stage
	@echo "$(1): $(2)"
	@$(STAGE_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(3) $(PNR) flow/$(2) > $(@D)/$(1).log 2>&1 \
	  || { tail -20 $(@D)/$(1).log; exit 1; }
endef

$(MOS)/floorplan/mos.odb: $(MOS)/floorplan/inputs.sha256
	$(call run_stage,floorplan,floorplan.tcl,)

$(MOS)/pdn/mos.odb: $(MOS)/pdn/inputs.sha256
	$(call run_stage,pdn,pdn.tcl,$(MOS)/floorplan/mos.odb)

$(MOS)/place/mos.odb: $(MOS)/place/inputs.sha256
	$(call run_stage,place,place.tcl,$(MOS)/pdn/mos.odb)
	@head -3 $(@D)/timing.rpt

$(MOS)/reduced/mos.odb: $(MOS)/reduced/inputs.sha256
	$(call run_stage,reduced,reduced_trial.tcl,$(MOS)/place/mos.odb)
	@cat $(@D)/trial.rpt

# PICTURES
layout-picture: $(MOS)/floorplan/mos.odb $(MOS)/place/mos.odb
	@mkdir -p $(MOS)/pictures
	$(STAGE_ENV) PICTURE_DEF=$(MOS)/floorplan/mos.def PICTURE_FILE=$(MOS)/pictures/floorplan.png $(PICTURE) flow/picture.tcl > $(MOS)/pictures/floorplan.log 2>&1
	$(STAGE_ENV) PICTURE_DEF=$(MOS)/place/mos.def PICTURE_FILE=$(MOS)/pictures/place.png $(PICTURE) flow/picture.tcl > $(MOS)/pictures/place.log 2>&1
	@if [ -f $(MOS)/reduced/mos.def ]; then \
	  $(STAGE_ENV) PICTURE_DEF=$(MOS)/reduced/mos.def PICTURE_FILE=$(MOS)/pictures/reduced.png $(PICTURE) flow/picture.tcl > $(MOS)/pictures/reduced.log 2>&1; \
	fi

# CLOCK TREE, ROUTING AND GDS
.PHONY: cts clock route eco final

cts: $(MOS)/cts/mos.odb
clock: $(MOS)/clock/mos.odb
route: $(MOS)/route/mos.odb
eco: $(MOS)/eco/mos.odb
final: $(MOS)/final/mos.gds

KLAYOUT ?= klayout
SRAM_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
ANTENNA_LEF := $(MACRO_VIEWS)/$(SRAM).lef

$(eval $(call stamp,cts,$(COMMON) flow/cts.tcl $(SDC) $(MOS)/place/mos.odb))
$(eval $(call stamp,clock,$(COMMON) flow/clock.tcl $(SDC) $(MOS)/cts/mos.odb))
$(eval $(call stamp,route,$(COMMON) flow/route.tcl flow/decap_report.tcl $(SDC) $(ANTENNA_LEF) $(MOS)/clock/mos.odb))
$(eval $(call stamp,eco,$(COMMON) flow/eco.tcl flow/decap_report.tcl $(SDC) $(ANTENNA_LEF) $(MOS)/route/mos.odb))
$(eval $(call stamp,final,$(COMMON) flow/final.tcl flow/stream.py $(ANTENNA_LEF) $(SRAM_GDS) $(MOS)/eco/mos.odb))

# The SRAM's LEF gives its pins no antenna values, so the router would not protect the nets into them.
# Each input gets a gate area in a run-time copy.
$(ANTENNA_LEF): $(MOS)/macros/inputs.sha256 $(SRAM_LEF)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $(SRAM_LEF) > $@
	@grep -c ANTENNAGATEAREA $@ | grep -qv '^0$$' || { echo "no input pin in $(SRAM_LEF)"; exit 1; }

$(MOS)/cts/mos.odb: $(MOS)/cts/inputs.sha256
	$(call run_stage,cts,cts.tcl,$(MOS)/place/mos.odb)
	@head -3 $(@D)/timing.rpt

# Late links, late branches and early leaves on global routes, and the SRAM clocks at double spacing.
$(MOS)/clock/mos.odb: $(MOS)/clock/inputs.sha256
	$(call run_stage,clock,clock.tcl,$(MOS)/cts/mos.odb)
	@cat $(@D)/clock.rpt

$(MOS)/route/mos.odb: $(MOS)/route/inputs.sha256
	$(call run_stage,route,route.tcl,$(MOS)/clock/mos.odb)
	@cat $(@D)/summary.rpt

$(MOS)/eco/mos.odb: $(MOS)/eco/inputs.sha256
	$(call run_stage,eco,eco.tcl,$(MOS)/route/mos.odb)
	@cat $(@D)/summary.rpt

$(MOS)/final/mos.odb: $(MOS)/final/inputs.sha256
	$(call run_stage,final,final.tcl,$(MOS)/eco/mos.odb)

# LEF paths are made absolute, since the reader takes relative ones from the DEF's folder.
$(MOS)/final/mos.gds: $(MOS)/final/mos.odb
	$(KLAYOUT) -zz -r flow/stream.py -rd design_def=$(MOS)/final/mos.def -rd out=$@ \
	  -rd lefs="$(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(ANTENNA_LEF))" \
	  -rd gds="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)" -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt \
	  > $(MOS)/final/stream.log 2>&1 || { tail -20 $(MOS)/final/stream.log; exit 1; }
	@tail -3 $(MOS)/final/stream.log

# The routed picture joins the others once the final DEF exists.
.PHONY: routed-picture
layout-picture: routed-picture
routed-picture:
	@mkdir -p $(MOS)/pictures
	@if [ -f $(MOS)/final/mos.def ]; then \
	  $(STAGE_ENV) PICTURE_DEF=$(MOS)/final/mos.def PICTURE_FILE=$(MOS)/pictures/routed.png $(PICTURE) flow/picture.tcl > $(MOS)/pictures/routed.log 2>&1; \
	fi
