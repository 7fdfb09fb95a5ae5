# REDUCED OUTLINE
# The east neighbour takes the east 5% of the length. The revision is an ECO on the signed-off base
# layout: eco_east.tcl moves, places, builds the clock tree again and repairs, and the base's route and
# final stages run on it.
EAST := $(BUILD)/mos_east
EAST_SIGNED := final
EAST_SIGNED_SPEF := eco
EAST_COMMON := $(COMMON) flow/east.mk

.PHONY: east east-place east-route east-eco east-global-route east-handoff check-east-pins

east: $(EAST)/final/mos.gds
east-place: $(EAST)/place/mos.odb
east-route: $(EAST)/route/mos.odb
east-eco: $(EAST)/eco/mos.odb

define east_stamp
$(EAST)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$new || { rm -f $$$$new; exit 1; }; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call east_stamp,place,$(EAST_COMMON) flow/eco_east.tcl flow/east_reset_tree.tcl flow/reset_tree.tcl flow/east_cts.tcl flow/outline.tcl flow/grid.tcl $(SDC) $(MOS)/final/mos.odb))
$(eval $(call east_stamp,clock,$(EAST_COMMON) flow/clock.tcl $(SDC) $(EAST)/place/mos.odb))
$(eval $(call east_stamp,route,$(EAST_COMMON) flow/route.tcl flow/decap_report.tcl $(SDC) $(ANTENNA_LEF) $(EAST)/clock/mos.odb))
$(eval $(call east_stamp,eco,$(EAST_COMMON) flow/eco.tcl flow/decap_report.tcl $(SDC) $(ANTENNA_LEF) $(EAST)/route/mos.odb))
$(eval $(call east_stamp,final,$(EAST_COMMON) flow/final.tcl flow/stream.py $(ANTENNA_LEF) $(SRAM_GDS) $(EAST)/eco/mos.odb))

$(EAST)/place/mos.odb: $(EAST)/place/inputs.sha256
	$(call run_stage,place,eco_east.tcl,$(MOS)/final/mos.odb)
	@head -3 $(@D)/timing.rpt

# A placement is judged on its global routes and their timing before the detailed router is started.
east-global-route: $(EAST)/place/mos.odb flow/east_global_route.tcl
	@mkdir -p $(EAST)/global_route
	@$(STAGE_ENV) STAGE_DIR=$(EAST)/global_route STAGE_INPUT=$(EAST)/place/mos.odb $(PNR) flow/east_global_route.tcl \
	  > $(EAST)/global_route/global_route.log 2>&1 || { tail -20 $(EAST)/global_route/global_route.log; exit 1; }
	@cat $(EAST)/global_route/summary.rpt

# The base's clock stage on the rebuilt tree.
$(EAST)/clock/mos.odb: $(EAST)/clock/inputs.sha256
	$(call run_stage,clock,clock.tcl,$(EAST)/place/mos.odb)
	@cat $(@D)/clock.rpt

$(EAST)/route/mos.odb: $(EAST)/route/inputs.sha256
	$(call run_stage,route,route.tcl,$(EAST)/clock/mos.odb)
	@cat $(@D)/summary.rpt

$(EAST)/eco/mos.odb: $(EAST)/eco/inputs.sha256
	$(call run_stage,eco,eco.tcl,$(EAST)/route/mos.odb)
	@cat $(@D)/summary.rpt

$(EAST)/final/mos.odb: $(EAST)/final/inputs.sha256
	$(call run_stage,final,final.tcl,$(EAST)/eco/mos.odb)

$(EAST)/final/mos.gds: $(EAST)/final/mos.odb
	$(KLAYOUT) -zz -r flow/stream.py -rd design_def=$(EAST)/final/mos.def -rd out=$@ \
	  -rd lefs="$(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(ANTENNA_LEF))" \
	  -rd gds="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)" -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt \
	  > $(EAST)/final/stream.log 2>&1 || { tail -20 $(EAST)/final/stream.log; exit 1; }
	@tail -3 $(EAST)/final/stream.log

# HAND-OFF VIEWS
# The hand-off scripts take their paths from the environment, so they serve both revisions. The rules of
# handoff.mk name the base's folders, hence the copies here.
EAST_HANDOFF := $(EAST)/handoff
EAST_HANDOFF_SPEF := $(HANDOFF_CORNERS:%=$(EAST_HANDOFF)/mos_%.spef)
EAST_HANDOFF_LIB := $(HANDOFF_CORNERS:%=$(EAST_HANDOFF)/mos_%.lib)
EAST_HANDOFF_FILES := $(EAST_HANDOFF)/mos.gds $(EAST_HANDOFF)/mos.v $(EAST_HANDOFF)/mos.lef $(EAST_HANDOFF_SPEF) \
  $(EAST_HANDOFF_LIB) $(EAST_HANDOFF)/mos_func.sdc $(EAST_HANDOFF)/mos_shift.sdc $(EAST_HANDOFF)/mos_pins.csv
EAST_HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_VIEWS=$(MACRO_VIEWS) HANDOFF_DIR=$(EAST_HANDOFF)

east-handoff: $(EAST_HANDOFF_FILES) check-east-handoff check-east-pins

$(EAST_HANDOFF)/mos.gds: $(EAST)/$(EAST_SIGNED)/mos.gds
	@mkdir -p $(@D)
	cp $< $@

$(EAST_HANDOFF)/mos.lef: $(EAST)/$(EAST_SIGNED)/mos.odb
	@mkdir -p $(@D)
	cp $(EAST)/$(EAST_SIGNED)/mos.lef $@

$(EAST_HANDOFF)/mos.v $(EAST_HANDOFF_SPEF) &: $(EAST)/$(EAST_SIGNED)/mos.odb flow/handoff.tcl flow/settings.tcl
	@mkdir -p $(EAST_HANDOFF)/work
	@echo "east handoff: netlist and parasitics"
	@$(EAST_HANDOFF_ENV) FINAL_DEF=$(EAST)/$(EAST_SIGNED)/mos.def $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
	  flow/handoff.tcl > $(EAST_HANDOFF)/work/handoff.log 2>&1 || { tail -20 $(EAST_HANDOFF)/work/handoff.log; exit 1; }

$(EAST_HANDOFF)/mos_%.sdc: constraints/mos_%.sdc constraints/mos_common.sdc
	@mkdir -p $(@D)
	$(call inline_common,$<) > $@

$(EAST_HANDOFF)/work/view.sdc: constraints/mos_func.sdc constraints/mos_common.sdc
	@mkdir -p $(@D)
	$(call inline_common,$<) | grep -v '^set_driving_cell' > $@

$(EAST_HANDOFF_LIB) &: $(EAST_HANDOFF_SPEF) $(EAST_HANDOFF)/work/view.sdc $(EAST)/$(EAST_SIGNED)/mos.odb flow/timing_view.tcl flow/settings.tcl
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "east handoff: timing model $$corner"; \
	  $(EAST_HANDOFF_ENV) HANDOFF_CORNER=$$corner FINAL_ODB=$(EAST)/$(EAST_SIGNED)/mos.odb VIEW_SDC=$(EAST_HANDOFF)/work/view.sdc \
	    $(PNR) flow/timing_view.tcl > $(EAST_HANDOFF)/work/view_$$corner.log 2>&1 \
	    || { tail -20 $(EAST_HANDOFF)/work/view_$$corner.log; exit 1; }; \
	  grep -A3 '^worst\|^tns' $(EAST_HANDOFF)/work/view_$$corner.log | grep -v '^--' | tr '\n' ' '; echo; \
	done

$(EAST_HANDOFF)/mos_pins.csv: $(EAST)/$(EAST_SIGNED)/mos.odb flow/pin_table.py
	@mkdir -p $(@D)
	$(PYTHON) flow/pin_table.py $(EAST)/$(EAST_SIGNED)/mos.def -o $@

# CHECKS
# The views read back, and the pins match the base's: north, south and west in place, east moved with the edge.
.PHONY: check-east-handoff
check-east-handoff: $(EAST_HANDOFF_FILES)
	@PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(EAST_HANDOFF) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/handoff_check.tcl > $(EAST_HANDOFF)/work/check_views.log 2>&1 \
	  || { tail -20 $(EAST_HANDOFF)/work/check_views.log; exit 1; }
	@grep '^handoff' $(EAST_HANDOFF)/work/check_views.log

check-east-pins: $(HANDOFF)/mos_pins.csv $(EAST_HANDOFF)/mos_pins.csv
	$(COMPARE_PINS) $(HANDOFF)/mos_pins.csv $(EAST_HANDOFF)/mos_pins.csv

# CLOCK TARGETS AND SIGN-OFF
# The tree is built again on the reduced layout and held to the base's skew and insertion limits.
.PHONY: check-east-clocks scan-sim-east signoff-east

check-east-clocks: $(EAST)/$(EAST_SIGNED)/mos.gds
	$(STAGE_ENV) STAGE_INPUT=$(EAST)/$(EAST_SIGNED)/mos.odb SPEF=$(EAST)/$(EAST_SIGNED_SPEF)/mos_ss.spef STAGE_DIR=$(EAST)/$(EAST_SIGNED) \
	  CLOCK_SKEW_LIMIT=0.5 CLOCK_LATENCY_LIMIT=4.0 \
	  $(PNR) flow/clock_report.tcl > $(EAST)/$(EAST_SIGNED)/clocks.log 2>&1 || { tail -12 $(EAST)/$(EAST_SIGNED)/clocks.log; exit 1; }
	cat $(EAST)/$(EAST_SIGNED)/clocks.rpt

scan-sim-east: $(EAST)/$(EAST_SIGNED)/mos.gds
	$(MAKE) scan-sim-run SCAN_NETLIST=$(EAST)/$(EAST_SIGNED)/mos.v SCAN_DIR=$(EAST)/scan

signoff-east: east equivalence-east scan-sim-east \
  check-east-clocks east-handoff
	$(MAKE) check-east-models east-sram-paths east-noise
	$(call record_run,signoff/mos_east.toml,mos_east)
	$(SIGNOFF) run signoff/mos_east.toml $(SIGNOFF_FLAGS) -j $(THREADS)
	$(MAKE) tidy-mos_east

# PICTURES
# The routed reduced revision and the overflow of its first global route; committed.
.PHONY: east-picture
east-picture: $(EAST)/$(EAST_SIGNED)/mos.gds
	mkdir -p doc/pictures
	$(STAGE_ENV) PICTURE_DEF=$(EAST)/$(EAST_SIGNED)/mos.def PICTURE_FILE=doc/pictures/east_routed.png PICTURE_RESOLUTION=3.2 \
		$(PICTURE) flow/picture.tcl > $(EAST)/east_picture.log 2>&1
	$(PYTHON) scripts/congestion_map.py --def $(EAST)/$(EAST_SIGNED)/mos.def --lef $(SRAM_LEF) \
		--report $(EAST)/route/congestion.rpt --out doc/pictures/east_congestion.png
