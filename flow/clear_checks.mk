# CHECKS OF THE LATE CHANGE (release 1.7)

# EQUIVALENCE WITH THE RELEASES
# Each changed netlist is proved against its release's final netlist, which was proved against the
# level's RTL, and the reduced outline's also against the base's.
.PHONY: equivalence-east-clear equivalence-fast-clear equivalence-lite-clear
equivalence-east-clear: $(EAST)/clear_final/mos.gds
	$(MAKE) equivalence DESIGN_JSON=$(METAL_DESIGN) EQ_SOURCES=$(EAST)/metal_final/mos.v \
	  EQ_NETLIST=$(EAST)/clear_final/mos.v EQ_DIR=$(EAST)/equivalence_clear EQ_STAGES=none

equivalence-fast-clear: fast-layout-current
	$(MAKE) equivalence DESIGN_JSON=$(FAST_DESIGN) EQ_SOURCES=$(FAST)/final/mos.v \
	  EQ_NETLIST=$(FAST)/clear_final/mos.v EQ_DIR=$(FAST)/equivalence_clear EQ_STAGES=none

equivalence-lite-clear: lite-layout-current
	$(MAKE) equivalence DESIGN_JSON=$(LITE_DESIGN) EQ_SOURCES=$(LITE)/final/mos.v \
	  EQ_NETLIST=$(LITE)/clear_final/mos.v EQ_DIR=$(LITE)/equivalence_clear EQ_STAGES=none

# PICTURES
# irq's clear-arc path on each level's released and changed layout: its cells over the die and the banks,
# from the synchroniser (green) to irq's flop (red) and the irq port (white), new buffers in magenta and,
# in the grade, the active sets' flops in cyan. Committed.
irq_chain = $$(awk '/^path through u_regs.irq/ { on = 1; next } on && /^  required/ { exit } on && $$1 != "pin" { print $$1 }' \
  $(1)/clear_arc_paths.rpt | sed -n 's|/[^/]*$$||p' | uniq)
SETS_PATTERN := u_regs\.set_(floor_shift|criterion)
# $(1) DEF, $(2) SRAM LEF, $(3) paths folder, $(4) picture, $(5) more options
clear_picture = $(PYTHON) scripts/path_map.py --def $(1) --lef $(2) --chain "$(call irq_chain,$(3))" \
  --end 'u_regs.irq$$_DFF_PP0_' --port irq --new 'clear_eco_' $(5) --out $(4)

.PHONY: clear-eco-pictures
clear-eco-pictures: clear-arc-paths clear-arc-paths-changed
	$(call clear_picture,$(MOS)/$(SIGNED)/mos.def,$(SRAM_LEF),$(MOS)/clear_arc_paths,doc/pictures/clear_mos.png)
	$(call clear_picture,$(EAST)/metal_final/mos.def,$(SRAM_LEF),$(EAST)/clear_arc_paths,doc/pictures/clear_east_released.png)
	$(call clear_picture,$(EAST)/$(EAST_SIGNED)/mos.def,$(SRAM_LEF),$(EAST)/clear_arc_paths_changed,doc/pictures/clear_east_changed.png)
	$(call clear_picture,$(FAST)/final/mos.def,$(SRAM_LEF),$(FAST)/clear_arc_paths,doc/pictures/clear_fast_released.png,--extra '$(SETS_PATTERN)')
	$(call clear_picture,$(FAST)/$(FAST_SIGNED)/mos.def,$(SRAM_LEF),$(FAST)/clear_arc_paths_changed,doc/pictures/clear_fast_changed.png,--extra '$(SETS_PATTERN)')
	$(call clear_picture,$(LITE)/final/mos.def,$(LITE_SRAM_LEF),$(LITE)/clear_arc_paths,doc/pictures/clear_lite_released.png)
	$(call clear_picture,$(LITE)/$(LITE_SIGNED)/mos.def,$(LITE_SRAM_LEF),$(LITE)/clear_arc_paths_changed,doc/pictures/clear_lite_changed.png)
