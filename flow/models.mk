# TIMING MODELS AGAINST THE LAYOUT
# Each revision is timed flat at the slow and the fast corner, one corner a session, and its model in a
# wrapper with the same port constraints. Every port's worst setup and hold slack must agree, and the
# model may read better than the layout by 20 ps at most.
STA ?= sta
MODEL_THREADS ?= 4
MODEL_CORNERS := ss_100C_1v60 ff_n40C_1v95
MODEL_CHECK := $(MOS)/model_check
EAST_MODEL_CHECK := $(EAST)/model_check
COMPARE_MODELS = $(PYTHON) scripts/compare_models.py
# Bad input for the optimism bound: the hold arcs of one pin 40 ps short, more than the bound and less
# than the 50 ps floor of the pessimism allowance.
SHIFTED_PIN := snap_valid
SHIFTED_HOLD_NS := -0.040

.PHONY: check-models check-east-models

# $(1) check folder, $(2) hand-off folder. The views are taken as the hand-off folder holds them, never
# rebuilt from here, and a session reruns when the hash of its inputs changes. A missing view fails.
define model_check_rules
$(1)/%/block_inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2)/mos.v $(2)/mos_$$*.spef $(2)/mos_func.sdc flow/settings.tcl flow/model_check_block.tcl \
	  flow/model_check_ports.tcl > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/%/model_inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2)/mos_$$*.lib flow/model_check_model.tcl flow/model_check_ports.tcl > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/%/block_ports.tsv: $(1)/%/block_inputs.sha256
	@echo "model check: $(2) flat at $$*"
	@MODEL_CORNER=$$* HANDOFF_DIR=$(2) CHECK_DIR=$$(@D) PLATFORM_DIR=$(PLATFORM_DIR) MACRO_VIEWS=$(MACRO_VIEWS) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(MODEL_THREADS) flow/model_check_block.tcl > $$(@D)/block.log 2>&1 \
	  || { tail -20 $$(@D)/block.log; rm -f $$@; exit 1; }

$(1)/%/model_ports.tsv: $(1)/%/block_ports.tsv $(1)/%/model_inputs.sha256
	@echo "model check: $(2)/mos_$$*.lib in its wrapper"
	@MODEL_CORNER=$$* MODEL_LIB=$(2)/mos_$$*.lib WRAPPER_DIR=$$(@D) CHECK_DIR=$$(@D) \
	  $(STA) -no_init -no_splash -threads $(MODEL_THREADS) -exit flow/model_check_model.tcl > $$(@D)/model.log 2>&1 \
	  || { tail -20 $$(@D)/model.log; rm -f $$@; exit 1; }

$(1)/slow_model_fast_layout/model_ports.tsv: $(1)/ff_n40C_1v95/block_ports.tsv $(1)/ss_100C_1v60/model_inputs.sha256
	@mkdir -p $$(@D)
	@MODEL_CORNER=ff_n40C_1v95 MODEL_LIB=$(2)/mos_ss_100C_1v60.lib WRAPPER_DIR=$(1)/ff_n40C_1v95 CHECK_DIR=$$(@D) \
	  $(STA) -no_init -no_splash -threads $(MODEL_THREADS) -exit flow/model_check_model.tcl > $$(@D)/model.log 2>&1 \
	  || { tail -20 $$(@D)/model.log; rm -f $$@; exit 1; }

$(1)/hold_shifted/mos_ss_100C_1v60.lib: $(1)/ss_100C_1v60/model_inputs.sha256 flow/model_check_shift.tcl
	@mkdir -p $$(@D)
	@tclsh flow/model_check_shift.tcl $(2)/mos_ss_100C_1v60.lib $(SHIFTED_PIN) $(SHIFTED_HOLD_NS) $$@

$(1)/hold_shifted/model_ports.tsv: $(1)/ss_100C_1v60/block_ports.tsv $(1)/hold_shifted/mos_ss_100C_1v60.lib
	@MODEL_CORNER=ss_100C_1v60 MODEL_LIB=$$(@D)/mos_ss_100C_1v60.lib WRAPPER_DIR=$(1)/ss_100C_1v60 CHECK_DIR=$$(@D) \
	  $(STA) -no_init -no_splash -threads $(MODEL_THREADS) -exit flow/model_check_model.tcl > $$(@D)/model.log 2>&1 \
	  || { tail -20 $$(@D)/model.log; rm -f $$@; exit 1; }

$(1)/ff_n40C_1v95/view_inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2)/mos.v $(2)/mos_ff_n40C_1v95.spef $(2)/work/view.sdc flow/settings.tcl flow/model_check_view.tcl \
	  > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# The router's command is expanded when the rule runs, so that it takes the thread count given here.
$(1)/ff_n40C_1v95/view_hold.rpt: override THREADS = $(MODEL_THREADS)
$(1)/ff_n40C_1v95/view_hold.rpt: $(1)/ff_n40C_1v95/view_inputs.sha256
	@echo "model check: hold in the model session of $(2)"
	@MODEL_CORNER=ff_n40C_1v95 HANDOFF_DIR=$(2) CHECK_DIR=$$(@D) PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_VIEWS=$(MACRO_VIEWS) $$(PNR) flow/model_check_view.tcl > $$(@D)/view.log 2>&1 \
	  || { tail -20 $$(@D)/view.log; rm -f $$@; exit 1; }

.PRECIOUS: $(1)/%/block_inputs.sha256 $(1)/%/model_inputs.sha256 $(1)/%/block_ports.tsv \
  $(1)/hold_shifted/mos_ss_100C_1v60.lib
endef

$(eval $(call model_check_rules,$(MODEL_CHECK),$(HANDOFF)))
$(eval $(call model_check_rules,$(EAST_MODEL_CHECK),$(EAST_HANDOFF)))

# $(1) check folder, $(2) revision. The hold report of the model session is for the notes and checks nothing.
# Each bad model must fail on its own side: the slow model against the fast layout as pessimistic, and
# the shifted hold arcs as optimistic at that pin.
define compare_models
	@grep -m1 '^worst slack min' $(1)/ff_n40C_1v95/view.log | sed 's/^/model session at ff_n40C_1v95: /'
	@status=0; \
	for corner in $(MODEL_CORNERS); do \
	  $(COMPARE_MODELS) $(1)/$$corner/block_ports.tsv $(1)/$$corner/model_ports.tsv --label "$(2) $$corner" \
	    --table $(1)/$$corner/compare.tsv > $(1)/$$corner/compare.log; result=$$?; \
	  cat $(1)/$$corner/compare.log; [ $$result -eq 0 ] || status=1; \
	done; \
	$(COMPARE_MODELS) $(1)/ff_n40C_1v95/block_ports.tsv $(1)/slow_model_fast_layout/model_ports.tsv \
	  --label "$(2) slow model against the fast layout" > $(1)/slow_model_fast_layout/compare.log; result=$$?; \
	if [ $$result -eq 1 ] && grep -q '^FAULT .* model pessimistic by .* beyond ' $(1)/slow_model_fast_layout/compare.log; then \
	  echo "compare_models fails the slow model against the fast layout as pessimistic, as it should"; \
	else \
	  cat $(1)/slow_model_fast_layout/compare.log; echo "compare_models did not fail the slow model against the fast layout"; status=1; \
	fi; \
	$(COMPARE_MODELS) $(1)/ss_100C_1v60/block_ports.tsv $(1)/hold_shifted/model_ports.tsv \
	  --label "$(2) ss_100C_1v60, $(SHIFTED_PIN) hold arcs moved by $(SHIFTED_HOLD_NS) ns" > $(1)/hold_shifted/compare.log; result=$$?; \
	if [ $$result -eq 1 ] && grep -q '^FAULT $(SHIFTED_PIN) hold: .* model optimistic by .* beyond ' $(1)/hold_shifted/compare.log; then \
	  echo "compare_models fails $(SHIFTED_PIN) hold with shifted arcs as optimistic, as it should"; \
	else \
	  cat $(1)/hold_shifted/compare.log; echo "compare_models did not fail $(SHIFTED_PIN) hold with shifted arcs as optimistic"; status=1; \
	fi; \
	exit $$status
endef

check-models: $(MODEL_CORNERS:%=$(MODEL_CHECK)/%/model_ports.tsv) $(MODEL_CHECK)/slow_model_fast_layout/model_ports.tsv \
  $(MODEL_CHECK)/hold_shifted/model_ports.tsv $(MODEL_CHECK)/ff_n40C_1v95/view_hold.rpt
	$(call compare_models,$(MODEL_CHECK),mos)

check-east-models: $(MODEL_CORNERS:%=$(EAST_MODEL_CHECK)/%/model_ports.tsv) $(EAST_MODEL_CHECK)/slow_model_fast_layout/model_ports.tsv \
  $(EAST_MODEL_CHECK)/hold_shifted/model_ports.tsv $(EAST_MODEL_CHECK)/ff_n40C_1v95/view_hold.rpt
	$(call compare_models,$(EAST_MODEL_CHECK),mos_east)
