# METAL REVISION 1.3
# The release 1.2 sources and flow stay as they are and rebuild the release 1.2 layouts. The change is
# a patch on a copy of the RTL and the testbench, and a metal-only ECO on each revision's final layout.
METAL := $(BUILD)/metal
METAL_ECO := eco/max_sources
METAL_SRC := $(METAL)/src
METAL_DESIGN := $(METAL_ECO)/design.json
METAL_PATCHES := $(wildcard $(METAL_ECO)/*.patch)

.PHONY: metal-src metal-start

# PATCHED SOURCES
metal-src: $(METAL_SRC)/stamp

$(METAL_SRC)/stamp: $(wildcard rtl/*.sv) tb/mos_tb.sv $(METAL_PATCHES)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -p1 -s -d $(METAL_SRC) < $$patch || exit 1; done
	touch $@

# START
# Each revision's final layout, rebuilt from the committed release 1.2 sources, must hash the same as
# release 1.2's own final DEF and netlist before the patch is applied.
metal-start: $(MOS)/final/mos.gds $(BUILD)/mos_east/final/mos.gds
	sha256sum --check $(METAL_ECO)/release_1_2.sha256
