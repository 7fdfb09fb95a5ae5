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
