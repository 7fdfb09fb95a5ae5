# METAL REVISION 1.3
# Release 1.3's metal-only patch on the release 1.2 final layouts of both revisions, and its checks. The
# layouts of release 1.8 on are laid out from the sources in a new run, so the build does not include
# this file. It runs at commit 79ec1f4, where it was last part of the build.
METAL_ECO := eco/max_sources

.PHONY: metal-start

# START
# Each revision's final layout, rebuilt from the committed release 1.2 sources, must hash the same as
# release 1.2's own final DEF and netlist before the patch is applied.
metal-start: $(MOS)/metal/start.ok $(EAST)/metal/start.ok

# PATCH
# The change description is mapped onto each revision's spares by function, so one description
# serves both. Each revision's patch is then applied by the layout tool, and only the nets whose pins
# change are routed again. The final stage writes the views of the patched layout.
METAL_MAP := $(PYTHON) scripts/metal_patch.py --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  --change $(METAL_ECO)/change.py
METAL_COMMON := $(COMMON) flow/metal.mk flow/metal.tcl scripts/metal_patch.py $(METAL_ECO)/change.py $(METAL_ECO)/release_1_2.sha256

.PHONY: metal east-metal metal-patch

metal: $(MOS)/metal_final/mos.gds
east-metal: $(EAST)/metal_final/mos.gds

define metal_rules
$(1)/metal/start.ok: $(1)/final/mos.gds $(METAL_ECO)/release_1_2.sha256
	@mkdir -p $$(@D)
	grep ' $(1)/final/' $(METAL_ECO)/release_1_2.sha256 | sha256sum --check
	@touch $$@

$(1)/metal/patch.tcl: $(1)/metal/start.ok $(METAL_COMMON)
	$(METAL_MAP) --netlist $(1)/final/mos.v --def $(1)/final/mos.def --tcl $$@ --report $(1)/metal/patch.rpt

$(1)/metal/inputs.sha256: $(METAL_COMMON) $(SDC) $(ANTENNA_LEF) $(1)/metal/patch.tcl $(1)/final/mos.odb FORCE
	@new=$$@.new.$$$$$$$$; sha256sum $(METAL_COMMON) $(SDC) $(ANTENNA_LEF) $(1)/metal/patch.tcl $(1)/final/mos.odb > $$$$new || { rm -f $$$$new; exit 1; }; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(1)/metal/mos.odb: $(1)/metal/inputs.sha256
	@echo "metal: metal.tcl"
	@$(STAGE_ENV) STAGE_DIR=$(1)/metal STAGE_INPUT=$(1)/final/mos.odb METAL_PATCH=$(1)/metal/patch.tcl \
	  $(PNR) flow/metal.tcl > $(1)/metal/metal.log 2>&1 || { tail -20 $(1)/metal/metal.log; exit 1; }
	@cat $(1)/metal/summary.rpt

$(1)/metal_final/inputs.sha256: $(COMMON) flow/final.tcl $(ANTENNA_LEF) $(1)/metal/mos.odb FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; sha256sum $(COMMON) flow/final.tcl $(ANTENNA_LEF) $(1)/metal/mos.odb > $$$$new || { rm -f $$$$new; exit 1; }; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(1)/metal_final/mos.odb: $(1)/metal_final/inputs.sha256
	@echo "metal final: final.tcl"
	@$(STAGE_ENV) STAGE_DIR=$(1)/metal_final STAGE_INPUT=$(1)/metal/mos.odb $(PNR) flow/final.tcl \
	  > $(1)/metal_final/final.log 2>&1 || { tail -20 $(1)/metal_final/final.log; exit 1; }

$(1)/metal_final/mos.gds: $(1)/metal_final/mos.odb
	$(KLAYOUT) -zz -r flow/stream.py -rd design_def=$(1)/metal_final/mos.def -rd out=$$@ \
	  -rd lefs="$(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(ANTENNA_LEF))" \
	  -rd gds="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)" -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt \
	  > $(1)/metal_final/stream.log 2>&1 || { tail -20 $(1)/metal_final/stream.log; exit 1; }
	@tail -3 $(1)/metal_final/stream.log
endef

$(eval $(call metal_rules,$(MOS)))
$(eval $(call metal_rules,$(EAST)))

# EQUIVALENCE
# Each patched netlist is proved against the patched RTL, and the reduced revision's against the
# base's, which is where the two revisions' relation to each other rests after the patch.
.PHONY: equivalence-metal equivalence-east-metal equivalence-revisions
equivalence-metal: metal metal-synth
	$(MAKE) equivalence DESIGN_JSON=$(METAL_DESIGN) EQ_NETLIST=$(MOS)/metal_final/mos.v \
	  EQ_DIR=$(MOS)/equivalence_metal EQ_STAGES=$(METAL)/synth/stages

equivalence-east-metal: east-metal metal-synth
	$(MAKE) equivalence DESIGN_JSON=$(METAL_DESIGN) EQ_NETLIST=$(EAST)/metal_final/mos.v \
	  EQ_DIR=$(EAST)/equivalence_metal EQ_STAGES=$(METAL)/synth/stages

# Antenna diodes differ between the revisions and carry no logic, so both sides leave them out.
equivalence-revisions: metal east-metal
	@mkdir -p $(EAST)/equivalence_reference
	$(PYTHON) tools/drop_outputs.py --top mos --drop-cell sky130_fd_sc_hd__diode_2 $(MOS)/metal_final/mos.v \
	  $(EAST)/equivalence_reference/mos.v
	$(MAKE) equivalence EQ_SOURCES=$(EAST)/equivalence_reference/mos.v EQ_NETLIST=$(EAST)/metal_final/mos.v \
	  EQ_DIR=$(EAST)/equivalence_revisions EQ_STAGES=none EQ_DROP_CELLS=sky130_fd_sc_hd__diode_2

# PICTURES
# The patch's nets over the logic region, every other wire hidden; committed.
PICTURE_MARKED = QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_init -threads $(THREADS)
.PHONY: metal-picture
metal-picture: $(MOS)/metal_final/mos.gds $(EAST)/metal_final/mos.gds
	$(STAGE_ENV) PICTURE_DEF=$(MOS)/metal_final/mos.def PICTURE_FILE=doc/pictures/metal_patch.png PICTURE_RESOLUTION=1.0 \
	  PICTURE_NETS="metal_* $$(sed -n 's/^spaced: \([^,]*\),.*/\1/p' $(MOS)/metal/patch.rpt)" PICTURE_AREA="680 0 1300 1006" \
	  $(PICTURE_MARKED) flow/picture.tcl > $(MOS)/metal_picture.log 2>&1
	$(STAGE_ENV) PICTURE_DEF=$(EAST)/metal_final/mos.def PICTURE_FILE=doc/pictures/east_metal_patch.png PICTURE_RESOLUTION=1.0 \
	  PICTURE_NETS="metal_* $$(sed -n 's/^spaced: \([^,]*\),.*/\1/p' $(EAST)/metal/patch.rpt)" PICTURE_AREA="680 0 1300 1006" \
	  $(PICTURE_MARKED) flow/picture.tcl > $(EAST)/metal_picture.log 2>&1
