# PATCHED SOURCES
# The bench is release 1.3's, patched in a copy beside the RTL. METAL_SRC keeps its name from the metal
# revision of release 1.3, whose layout rules are in flow/metal_patch.mk outside the build.
METAL := $(BUILD)/metal
METAL_ECO := eco/max_sources
METAL_SRC := $(METAL)/src
METAL_DESIGN := $(METAL_ECO)/design.json
METAL_PATCHES := $(METAL_ECO)/bench.patch

.PHONY: metal-src

metal-src: $(METAL_SRC)/stamp

$(METAL_SRC)/stamp: $(wildcard rtl/*.sv) tb/mos_tb.sv $(METAL_PATCHES)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -p1 -s -d $(METAL_SRC) < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF THE COPY
# The copy is synthesised on its own for the sign-off command's design description.
# The sub-make's own rule redoes it when the copy changes.
.PHONY: metal-synth
metal-synth: $(METAL_SRC)/stamp
	$(MAKE) synth DESIGN_JSON=$(METAL_DESIGN) SYNTH_DIR=$(METAL)/synth

# FOUR-STATE CHECKS
# On the patched RTL and bench, with their fault cases broken in the patched copy.
.PHONY: four-state-metal
four-state-metal: metal-src
	$(MAKE) four-state bench-four-state DESIGN_JSON=$(METAL_DESIGN) FAULT_RTL=$(METAL_SRC)/rtl
