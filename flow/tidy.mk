# BUILD TIDY
# Once a level's sign-off run has given its verdict, the files listed here are removed by name: nothing
# later in a whole sign-off, no other rule and no document reads them. Every stage database stays, since
# a changed stage restarts from its predecessor's, and so do the logs, which are small. A failed sign-off
# run stops make before its tidy step, so its folder is kept whole. TIDY= keeps everything.
TIDY ?= 1
TIDY_LEVELS := mos mos_east mos_fast mos_lite mos_lp

# SIGN-OFF RUN FOLDERS
# Each level's folder under build/signoff, and its record_ twin from RECORD=1, loses the command's
# working copies and intermediates:
# - layout/final.* and frozen/*.def, frozen/*.v, the layout and the frozen start as the command read
#   them, which the level's own folders keep
# - parasitics/*.spef, the command's extraction, whose figures stand in report.json and timing/
# - drc/checked.gds, lvs/extracted.gds and lvs/mos.ext, the layouts streamed and extracted for the decks
# - routing/nets.def, routing/shapes.tsv, decks/database.tsv and placement/survey.tsv, dumps that the
#   command's own checks read
# - the compiled benches (obj) and the flat sources of the simulator runs
# It keeps report.json, every script, log and report, timing/ (the documents cite its sta.tsv) and
# power/ (scripts/power_units.py reads instances.tsv).
SIGNOFF_RUN_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SIGNOFF_RUN_BULK := layout/final.odb layout/final.def layout/final.v layout/final.pg.v \
  frozen/start.def frozen/final.def frozen/start.v frozen/final.v \
  $(SIGNOFF_RUN_CORNERS:%=parasitics/%.spef) drc/checked.gds lvs/extracted.gds lvs/mos.ext \
  routing/nets.def routing/shapes.tsv decks/database.tsv placement/survey.tsv \
  bench/obj coverage/line0/obj coverage/alone/obj mutants/bench0/obj design/obj \
  gatesim/synth/obj gatesim/synth/flat.sv gatesim/final/obj gatesim/final/flat.sv \
  activity/obj activity/flat.sv activity/activity.tcl

# LEVEL FOLDERS
# Each level's own folder loses:
# - the DEF beside the database of its pdn, ports, cts, clock, route and eco stages. Stages pass
#   databases to each other, and only the floorplan, place and final DEFs are read (pictures, early and
#   floorplan checks, stream, hand-off, sign-off).
# - the noise bound's two extractions, which only its own rule reads
# - the proofs' copies of the netlist and the synthesis stages (in/netlist.v, in/stages), whose verdicts
#   stay in run.log and report.json
stage_defs = $(foreach stage,$(2),$(1)/$(stage)/mos.def)
noise_extractions = $(1)/mos_ff.spef $(1)/mos_coupling.spef
proof_copies = $(foreach proof,$(2),$(1)/$(proof)/in/netlist.v $(1)/$(proof)/in/stages)

TIDY_mos = $(call stage_defs,$(MOS),pdn cts clock route eco) $(call noise_extractions,$(MOS)/$(SIGNED)/noise) \
  $(call proof_copies,$(MOS),equivalence_final)
TIDY_mos_east = $(call stage_defs,$(EAST),clock route eco) $(call noise_extractions,$(EAST_NOISE_DIR)) \
  $(call proof_copies,$(EAST),equivalence_final)
TIDY_mos_fast = $(call stage_defs,$(FAST),pdn ports cts clock route eco) $(call noise_extractions,$(FAST_NOISE)) \
  $(call proof_copies,$(FAST),equivalence_final)
TIDY_mos_lite = $(call stage_defs,$(LITE),pdn cts clock route eco) $(call noise_extractions,$(LITE_NOISE)) \
  $(call proof_copies,$(LITE),equivalence_final)
TIDY_mos_lp = $(call stage_defs,$(LP),pdn cts clock route eco) $(call noise_extractions,$(LP_NOISE)) \
  $(call proof_copies,$(LP),equivalence_final equivalence_cases/changed equivalence_cases/budget) \
  $(LP)/equivalence_cases/mos.v

# STEPS
# tidy-NAME follows the level's sign-off run and tidy-record-NAME its recording run. tidy-sizes removes
# nothing and lists what the steps would remove from the build folder as it stands.
.PHONY: tidy-sizes $(TIDY_LEVELS:%=tidy-%) $(TIDY_LEVELS:%=tidy-record-%)

# $(1) label, $(2) paths
define remove_named
	@if [ -z "$(TIDY)" ]; then echo "tidy $(1): kept, since TIDY is empty"; exit 0; fi; \
	freed=0; \
	for path in $(2); do \
	  [ -e "$$path" ] || continue; \
	  size=$$(du -sb -- "$$path" | cut -f1) && rm -rf -- "$$path" || exit 1; \
	  freed=$$(( freed + size )); \
	done; \
	echo "tidy $(1): $$(( freed / 1048576 )) MB removed"
endef

$(TIDY_LEVELS:%=tidy-%): tidy-%:
	$(call remove_named,$*,$(addprefix $(BUILD)/signoff/$*/,$(SIGNOFF_RUN_BULK)) $(TIDY_$*))

$(TIDY_LEVELS:%=tidy-record-%): tidy-record-%:
	$(call remove_named,record_$*,$(addprefix $(BUILD)/signoff/record_$*/,$(SIGNOFF_RUN_BULK)))

tidy-sizes:
	@set -o pipefail; for path in $(foreach level,$(TIDY_LEVELS),$(addprefix $(BUILD)/signoff/$(level)/,$(SIGNOFF_RUN_BULK)) \
	    $(addprefix $(BUILD)/signoff/record_$(level)/,$(SIGNOFF_RUN_BULK)) $(TIDY_$(level))); do \
	  if [ -e "$$path" ]; then du -sb -- "$$path" || exit 1; fi; \
	done | awk '{ total += $$1; printf "%9.1f MB  %s\n", $$1 / 1048576, $$2 } END { printf "%9.1f MB  in all\n", total / 1048576 }'
