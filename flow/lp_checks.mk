# LOW-POWER REVISION'S OWN CHECKS
# Run on the revision's layout in its build folder; the rules rebuild nothing after their layout stage.
LP_STAGE ?= place

# CLOCK GATE ENABLES
# The setup slack of every clock gate's enable at ss, by gate group: at placement on estimated wires, on
# the built tree's global routes, or on the routed layout.
lp_stage_input = $(if $(filter place,$(1)),$(LP)/place/mos.odb,$(if $(filter global,$(1)),$(LP)/cts/mos.odb,$(LP)/final/mos.odb))

.PHONY: lp-gate-enables lp-path-classes-place lp-path-classes

lp-gate-enables: $(call lp_stage_input,$(LP_STAGE))
	@mkdir -p $(LP)/gate_enables_$(LP_STAGE)
	@$(LP_ENV) STAGE_DIR=$(LP)/gate_enables_$(LP_STAGE) STAGE_INPUT=$< PATH_STAGE=$(LP_STAGE) SPEF=$(LP)/eco/mos_ss.spef \
	  $(PNR) flow/gate_enables.tcl > $(LP)/gate_enables_$(LP_STAGE)/gate_enables.log 2>&1 \
	  || { tail -5 $(LP)/gate_enables_$(LP_STAGE)/gate_enables.log; exit 1; }
	@cat $(LP)/gate_enables_$(LP_STAGE)/gate_enables.rpt

# PATH CLASSES
# Worst setup slack by class at ss against release 1.3's base: at placement against the base's own
# placement, and routed against its signed-off layout.
lp-path-classes-place: $(LP)/place/mos.odb $(MOS)/place/mos.odb
	@mkdir -p $(LP)/path_classes_place/release_1_3
	$(LP_ENV) STAGE_DIR=$(LP)/path_classes_place STAGE_INPUT=$(LP)/place/mos.odb PATH_STAGE=place \
	  $(PNR) flow/path_classes.tcl > $(LP)/path_classes_place/classes.log 2>&1 \
	  || { tail -5 $(LP)/path_classes_place/classes.log; exit 1; }
	$(STAGE_ENV) STAGE_DIR=$(LP)/path_classes_place/release_1_3 STAGE_INPUT=$(MOS)/place/mos.odb PATH_STAGE=place \
	  $(PNR) flow/path_classes.tcl > $(LP)/path_classes_place/release_1_3/classes.log 2>&1 \
	  || { tail -5 $(LP)/path_classes_place/release_1_3/classes.log; exit 1; }
	@paste -d '|' $(LP)/path_classes_place/release_1_3/path_classes.rpt $(LP)/path_classes_place/path_classes.rpt \
	  | awk -F'|' '{ printf "%-30s %10s %10s\n", substr($$1, 1, 30), substr($$1, 32, 10), substr($$2, 32, 10) }' \
	  | tee $(LP)/path_classes_place/comparison.rpt

lp-path-classes: $(LP)/final/mos.gds
	@mkdir -p $(LP)/path_classes/release_1_3
	$(LP_ENV) STAGE_DIR=$(LP)/path_classes STAGE_INPUT=$(LP)/final/mos.odb PATH_STAGE=routed \
	  SPEF=$(LP)/eco/mos_ss.spef $(PNR) flow/path_classes.tcl > $(LP)/path_classes/classes.log 2>&1 \
	  || { tail -5 $(LP)/path_classes/classes.log; exit 1; }
	$(STAGE_ENV) STAGE_DIR=$(LP)/path_classes/release_1_3 STAGE_INPUT=$(MOS)/$(SIGNED)/mos.odb PATH_STAGE=routed \
	  SPEF=$(MOS)/$(SIGNED_SPEF)/mos_ss.spef $(PNR) flow/path_classes.tcl > $(LP)/path_classes/release_1_3/classes.log 2>&1 \
	  || { tail -5 $(LP)/path_classes/release_1_3/classes.log; exit 1; }
	@paste -d '|' $(LP)/path_classes/release_1_3/path_classes.rpt $(LP)/path_classes/path_classes.rpt \
	  | awk -F'|' '{ printf "%-30s %10s %10s\n", substr($$1, 1, 30), substr($$1, 32, 10), substr($$2, 32, 10) }' \
	  | tee $(LP)/path_classes/comparison.rpt
