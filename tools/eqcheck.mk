# EQUIVALENCE
# The netlist is proved against the RTL in functional mode, flat and in one job. Scan and the test-mode
# paths are held off, and the scan outputs, which the RTL ties low, are taken off both sides.
BUILD ?= build
PYTHON ?= python3
EQ_NETLIST ?= $(BUILD)/mos/place/mos.v
EQ_DIR ?= $(BUILD)/mos/equivalence
EQ_WALL_S ?= 600
EQ_THREADS ?= 4
EQ_KIT := $(PDK_ROOT)/sky130A/libs.ref
# The SRAM macro is the design description's.
EQ_SRAM ?= $(firstword $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(or $(DESIGN_JSON),design.json)"))["macros"]))'))
EQ_LIBS := $(EQ_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(EQ_KIT)/sky130_sram_macros/lib/$(EQ_SRAM)_TT_1p8V_25C.lib
EQ_STAGES ?= $(BUILD)/mos/synth/stages
# The reference is the RTL, or another netlist when two layouts of one design are compared.
EQ_SOURCES ?= $(DESIGN_FILES)
EQ_DROP_CELLS ?=
comma := ,
empty :=
space := $(empty) $(empty)

# The budget inside the job ends the search with exit 2. The outer limit only catches a checker that
# hangs past it, and gives exit 124.
EQ_HARD_LIMIT_S = $(shell echo $$(( $(EQ_WALL_S) + 120 )))

ifndef DESIGN_TOP
DESIGN_JSON ?= design.json
design_field = $(shell $(PYTHON) -c 'import json; value = json.load(open("$(DESIGN_JSON)"))$(1); print(" ".join(value) if isinstance(value, list) else value)')
DESIGN_TOP := $(call design_field,["top"])
DESIGN_FILES := $(call design_field,["files"])
endif

.PHONY: equivalence
equivalence:
	test -f $(EQ_NETLIST) || { echo "equivalence: no netlist $(EQ_NETLIST)"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out --threads $(EQ_THREADS) \
		--findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/reference.v $(EQ_SOURCES) > $(EQ_DIR)/ref.log 2>&1 \
		|| { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	grep -E '^(z|undriven|full_case|parallel_case|latch) |^warning .*(pass the end|past the end)' \
		$(EQ_DIR)/in/findings.txt || true
	$(PYTHON) tools/drop_outputs.py --top $(DESIGN_TOP) --port scan_out $(addprefix --drop-cell ,$(EQ_DROP_CELLS)) \
		$(EQ_NETLIST) $(EQ_DIR)/in/netlist.v
	if [ -d $(EQ_STAGES) ]; then cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages; fi
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk]"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "control_rule: on"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	  if [ -d $(EQ_DIR)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	} > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) || exit 5; start=$$(date +%s); \
		timeout --kill-after=30 $(EQ_HARD_LIMIT_S) eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		echo "eqcheck: $$(( $$(date +%s) - start )) s wall, budget $(EQ_WALL_S) s" >> run.log; \
		if [ $$status -eq 0 ] && ! grep -q 'Verdict: EQUIVALENT (exit 0)' run.log; then status=5; fi; \
		grep -E 'Verdict|diagnosis' run.log | cut -c1-400; tail -n 1 run.log; \
		echo "eqcheck: exit $$status"; exit $$status

# BAD CASES
# The rule must find a difference in a copy of the netlist whose first nand2 in EQ_CASE_SCOPE is made a
# nor2 (exit 1), and must fail without an answer on the netlist itself with a 3 s budget (exit 2).
EQ_CASE_DIR ?= $(EQ_DIR)_cases
EQ_CASE_SCOPE ?= u_regs

.PHONY: equivalence-cases
equivalence-cases:
	@test -f $(EQ_NETLIST) || { echo "equivalence: no netlist $(EQ_NETLIST)"; exit 1; }
	@mkdir -p $(EQ_CASE_DIR)
	@awk -v scope='\\$(EQ_CASE_SCOPE).' -v changed=$(EQ_CASE_DIR)/changed.txt \
	  '!done && $$1 == "sky130_fd_sc_hd__nand2_1" && index($$2, scope) == 1 { sub(/nand2_1/, "nor2_1"); print $$2 > changed; done = 1 } { print }' \
	  $(EQ_NETLIST) > $(EQ_CASE_DIR)/mos.v
	@test -s $(EQ_CASE_DIR)/changed.txt || { echo "equivalence: no nand2 in $(EQ_CASE_SCOPE) of $(EQ_NETLIST)"; exit 1; }
	@changed=$$(cat $(EQ_CASE_DIR)/changed.txt); \
	if $(MAKE) --no-print-directory equivalence EQ_NETLIST=$(EQ_CASE_DIR)/mos.v EQ_DIR=$(EQ_CASE_DIR)/changed \
	  > $(EQ_CASE_DIR)/changed.log 2>&1; then \
	  echo "equivalence: passed $(EQ_NETLIST) with $$changed made a nor2"; exit 1; \
	elif grep -q '^eqcheck: exit 1$$' $(EQ_CASE_DIR)/changed.log; then \
	  echo "equivalence: fails on $$changed made a nor2 as it should, $$(grep -m1 -o 'Found difference for PO: [^ ]*' $(EQ_CASE_DIR)/changed/run.log), $$(grep -m1 -o '^eqcheck: [0-9]* s wall' $(EQ_CASE_DIR)/changed/run.log)"; \
	else \
	  tail -n 20 $(EQ_CASE_DIR)/changed.log; exit 1; \
	fi
	@if $(MAKE) --no-print-directory equivalence EQ_DIR=$(EQ_CASE_DIR)/budget EQ_WALL_S=3 > $(EQ_CASE_DIR)/budget.log 2>&1; then \
	  echo "equivalence: passed $(EQ_NETLIST) within a 3 s budget"; exit 1; \
	elif grep -q '^eqcheck: exit 2$$' $(EQ_CASE_DIR)/budget.log; then \
	  echo "equivalence: fails without an answer within a 3 s budget as it should"; \
	else \
	  tail -n 20 $(EQ_CASE_DIR)/budget.log; exit 1; \
	fi
