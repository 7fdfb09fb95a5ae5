# OWN SIMULATIONS
# Both checks run in poppy in four states. Each is followed by its fault case, which must fail, so a
# check that has lost its teeth fails too. A run past SIM_LIMIT_S is killed and fails.
BUILD ?= build
PYTHON ?= python3
OWN_SIMS ?= $(BUILD)/own_sims
DESIGN_JSON ?= design.json
SIM_THREADS ?= 4
SIM_LIMIT_S ?= 300
SIM_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
# The SRAM model is the design description's macro's.
SIM_SRAM = tb/models/$(firstword $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')).v
SIM = timeout --kill-after=10 $(SIM_LIMIT_S) poppy sim --threads $(SIM_THREADS) \
	-DFUNCTIONAL -DUNIT_DELAY= $(SIM_CELLS)/primitives.v -v $(SIM_CELLS)/sky130_fd_sc_hd.v $(SIM_SRAM)

ifndef DESIGN_FILES
DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
endif

.PHONY: scan-sim scan-sim-run scan-sim-fault four-state four-state-run four-state-fault

# SCAN SHIFT
SCAN_NETLIST ?= $(BUILD)/mos/place/mos.v
SCAN_DIR ?= $(OWN_SIMS)/scan
SCAN_FAULT_DIR := $(OWN_SIMS)/scan_fault

scan-sim: scan-sim-run scan-sim-fault

# The trace and the simulation both run, so a broken chain shows in each.
scan-sim-run:
	@test -f $(SCAN_NETLIST) || { echo "scan-sim: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@start=$$(date +%s); \
	$(PYTHON) tests/scan/trace_chains.py $(SCAN_NETLIST) --out $(SCAN_DIR)/chains.txt --order $(SCAN_DIR)/order.txt \
		> $(SCAN_DIR)/trace.log 2>&1; trace=$$?; \
	$(SIM) --top scan_shift_tb $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv +chains=$(SCAN_DIR)/chains.txt \
		> $(SCAN_DIR)/sim.log 2>&1; sim=$$?; \
	grep -E '^(chains|flops|trace|FAULT)' $(SCAN_DIR)/trace.log | head -n 12; \
	grep -E '^(scan_out|unknown|SCAN)|^ERROR: .*SCAN' $(SCAN_DIR)/sim.log | head -n 12; \
	echo "scan-sim: $(SCAN_NETLIST), trace exit $$trace, simulation exit $$sim, $$(( $$(date +%s) - start )) s"; \
	[ $$trace -eq 0 ] && [ $$sim -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/sim.log

# Chains 2 and 5 swap their second halves: both checks must name them.
scan-sim-fault:
	@test -f $(SCAN_NETLIST) || { echo "scan-sim: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_FAULT_DIR)
	@$(PYTHON) tests/scan/trace_chains.py $(SCAN_NETLIST) --out $(SCAN_FAULT_DIR)/good_chains.txt \
		--order $(SCAN_FAULT_DIR)/good_order.txt > $(SCAN_FAULT_DIR)/good_trace.log 2>&1 \
		|| { cat $(SCAN_FAULT_DIR)/good_trace.log; exit 1; }
	@$(PYTHON) tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_FAULT_DIR)/good_order.txt $(SCAN_FAULT_DIR)/mos.v --swap 2 5
	@if $(MAKE) --no-print-directory scan-sim-run SCAN_NETLIST=$(SCAN_FAULT_DIR)/mos.v SCAN_DIR=$(SCAN_FAULT_DIR) \
		> $(SCAN_FAULT_DIR)/run.log 2>&1; then \
	  echo "scan-sim: passed a netlist with swapped chains"; exit 1; \
	elif grep -q 'FAULT chain 2: reaches port scan_in\[5\]' $(SCAN_FAULT_DIR)/trace.log \
		&& grep -q '^scan_out\[2\] at shift' $(SCAN_FAULT_DIR)/sim.log && grep -q 'SCAN FAIL' $(SCAN_FAULT_DIR)/sim.log; then \
	  echo "scan-sim: fails on $(SCAN_FAULT_DIR)/mos.v as it should"; \
	else \
	  cat $(SCAN_FAULT_DIR)/run.log; exit 1; \
	fi

# FOUR-STATE RESET
FOUR_STATE_SOURCES ?= $(DESIGN_FILES)
# folder of the RTL that the fault cases copy and break
FAULT_RTL ?= rtl
FOUR_STATE_DIR ?= $(OWN_SIMS)/four_state
FOUR_STATE_FAULT_DIR := $(OWN_SIMS)/four_state_fault

four-state: four-state-run four-state-fault

four-state-run:
	@mkdir -p $(FOUR_STATE_DIR)
	@start=$$(date +%s); \
	$(SIM) --top four_state_tb $(FOUR_STATE_SOURCES) tests/four_state/four_state_tb.sv +cases=tests/cases \
		> $(FOUR_STATE_DIR)/sim.log 2>&1; sim=$$?; \
	grep -E '^(unknown|checked|FOUR-STATE)|^ERROR' $(FOUR_STATE_DIR)/sim.log | head -n 14; \
	echo "four-state: simulation exit $$sim, $$(( $$(date +%s) - start )) s"; \
	[ $$sim -eq 0 ] && grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/sim.log

# The result stream's valid loses its reset value in a copy of the RTL.
four-state-fault:
	@$(PYTHON) tests/four_state/drop_reset.py --design $(DESIGN_JSON) --file $(FAULT_RTL)/mos_stream.sv --register res_valid \
		--out $(FOUR_STATE_FAULT_DIR)/rtl
	@if $(MAKE) --no-print-directory four-state-run FOUR_STATE_DIR=$(FOUR_STATE_FAULT_DIR) \
		FOUR_STATE_SOURCES="$$(tr '\n' ' ' < $(FOUR_STATE_FAULT_DIR)/rtl/files.f)" > $(FOUR_STATE_FAULT_DIR)/run.log 2>&1; then \
	  echo "four-state: passed an RTL copy without the reset of res_valid"; exit 1; \
	elif grep -q '^unknown res_valid' $(FOUR_STATE_FAULT_DIR)/sim.log && grep -q 'FOUR-STATE FAIL' $(FOUR_STATE_FAULT_DIR)/sim.log; then \
	  echo "four-state: fails on the RTL copy in $(FOUR_STATE_FAULT_DIR)/rtl as it should"; \
	else \
	  cat $(FOUR_STATE_FAULT_DIR)/run.log; exit 1; \
	fi

# TESTBENCH IN FOUR STATES
# Every run of design.json's bench on the RTL. A run passes on exit 0 with BENCH PASS, so an assertion
# of the RTL that fires fails it even where the bench's own checks pass. BENCH_FOUR_STATE_RUNS limits
# the runs by name (regs, resets_0 and so on).
BENCH_FOUR_STATE_SOURCES ?= $(DESIGN_FILES)
BENCH_FOUR_STATE_DIR ?= $(OWN_SIMS)/bench_four_state
BENCH_FOUR_STATE_FAULT_DIR := $(OWN_SIMS)/bench_four_state_fault
BENCH_FOUR_STATE_RUNS ?=
BENCH_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

.PHONY: bench-four-state bench-four-state-run bench-four-state-fault
bench-four-state: bench-four-state-run bench-four-state-fault

bench-four-state-run:
	@mkdir -p $(BENCH_FOUR_STATE_DIR)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' \
		> $(BENCH_FOUR_STATE_DIR)/runs.txt
	@failed=0; runs=0; begin=$$(date +%s); \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/+test=//; s/ +part=/_/'); \
	  if [ -n "$(BENCH_FOUR_STATE_RUNS)" ] && ! echo " $(BENCH_FOUR_STATE_RUNS) " | grep -q " $$name "; then continue; fi; \
	  runs=$$((runs + 1)); \
	  start=$$(date +%s); \
	  $(SIM) --top $(BENCH_TOP) $(BENCH_FOUR_STATE_SOURCES) $(BENCH_FILES) $$args \
		> $(BENCH_FOUR_STATE_DIR)/$$name.log 2>&1 < /dev/null; sim=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_FOUR_STATE_DIR)/$$name.log | tail -n 1); \
	  fired=$$(grep -c 'immediate assertion failed' $(BENCH_FOUR_STATE_DIR)/$$name.log); \
	  first=$$(grep -m 1 -A 1 'immediate assertion failed' $(BENCH_FOUR_STATE_DIR)/$$name.log | tr -s ' \n' ' '); \
	  echo "$$name: exit $$sim, $${verdict:-no verdict}, $$fired assertions fired, $$(( $$(date +%s) - start )) s $$first"; \
	  if [ $$sim -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || [ $$fired -ne 0 ]; then failed=$$((failed + 1)); fi; \
	done < $(BENCH_FOUR_STATE_DIR)/runs.txt; \
	echo "bench-four-state: $$runs runs, $$failed failed, $$(( $$(date +%s) - begin )) s"; \
	[ $$runs -gt 0 ] && [ $$failed -eq 0 ]

# The streamer's checks lose their known-operand term in a copy of the RTL. They then fire on the
# registers that no reset has reached yet, in a run that starts from random resets, while the bench
# itself passes.
bench-four-state-fault:
	@$(PYTHON) tests/four_state/reset_only_checks.py --design $(DESIGN_JSON) --file $(FAULT_RTL)/mos_stream.sv \
		--out $(BENCH_FOUR_STATE_FAULT_DIR)/rtl
	@if $(MAKE) --no-print-directory bench-four-state-run BENCH_FOUR_STATE_DIR=$(BENCH_FOUR_STATE_FAULT_DIR) \
		BENCH_FOUR_STATE_RUNS=regs BENCH_FOUR_STATE_SOURCES="$$(tr '\n' ' ' < $(BENCH_FOUR_STATE_FAULT_DIR)/rtl/files.f)" \
		> $(BENCH_FOUR_STATE_FAULT_DIR)/run.log 2>&1; then \
	  echo "bench-four-state: passed an RTL copy whose streamer checks read unknown operands"; exit 1; \
	elif grep -q 'mos_stream.sv:[0-9]*: .*immediate assertion failed' $(BENCH_FOUR_STATE_FAULT_DIR)/regs.log \
		&& grep -q '^BENCH PASS' $(BENCH_FOUR_STATE_FAULT_DIR)/regs.log; then \
	  echo "bench-four-state: fails on the RTL copy in $(BENCH_FOUR_STATE_FAULT_DIR)/rtl as it should"; \
	else \
	  cat $(BENCH_FOUR_STATE_FAULT_DIR)/run.log; exit 1; \
	fi

# WRITE-BACK TO HEADER DISTANCE
# The latency run with a probe bound into the design, which times the eigensolver's 72 result words
# against each result header. The bench gets the first clock's period, as sign-off runs it.
WRITE_BACK_DIR ?= $(OWN_SIMS)/write_back
WRITE_BACK_CASE_DIR := $(OWN_SIMS)/write_back_case
WRITE_BACK_PROBE := tb/probes/write_back_probe.sv
WRITE_BACK_ARGS ?=
WRITE_BACK_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

.PHONY: write-back-distance write-back-distance-case

write-back-distance:
	@mkdir -p $(WRITE_BACK_DIR)
	@start=$$(date +%s); \
	$(SIM) --top $(BENCH_TOP) $(DESIGN_FILES) $(BENCH_FILES) $(WRITE_BACK_PROBE) +test=latency $(WRITE_BACK_ARGS) \
		+period_ns=$(WRITE_BACK_PERIOD) > $(WRITE_BACK_DIR)/sim.log 2>&1 < /dev/null; sim=$$?; \
	grep -E '^(write_back_summary|FIGURE latency_cycles|BENCH)|^ERROR' $(WRITE_BACK_DIR)/sim.log | head -n 12; \
	echo "write-back-distance: $(DESIGN_JSON) at $(WRITE_BACK_PERIOD) ns, simulation exit $$sim, $$(( $$(date +%s) - start )) s"; \
	[ $$sim -eq 0 ] && grep -q '^BENCH PASS' $(WRITE_BACK_DIR)/sim.log && grep -q '^write_back_summary' $(WRITE_BACK_DIR)/sim.log

# The probe is told to wait for a 73rd word, which no write-back has, so it must fail while the bench passes.
write-back-distance-case:
	@mkdir -p $(WRITE_BACK_CASE_DIR)
	@if $(MAKE) --no-print-directory write-back-distance WRITE_BACK_DIR=$(WRITE_BACK_CASE_DIR) \
		WRITE_BACK_ARGS=+write_back_words=73 > $(WRITE_BACK_CASE_DIR)/run.log 2>&1; then \
	  echo "write-back-distance: passed a probe that waits for a 73rd result word"; exit 1; \
	elif grep -q 'no write-back of 73 result words seen' $(WRITE_BACK_CASE_DIR)/sim.log \
		&& grep -q '^BENCH PASS' $(WRITE_BACK_CASE_DIR)/sim.log; then \
	  echo "write-back-distance: fails on a probe that waits for a 73rd result word as it should"; \
	else \
	  cat $(WRITE_BACK_CASE_DIR)/run.log; exit 1; \
	fi

# REGISTER-PORT RESET LAUNCHES
# The register block alone, driven so that irq, both criteria and both floor shifts hold values other than
# their reset values when the register port's reset asserts, with a probe that counts the transitions that
# the tree's clear and preset arcs then launch, bit by bit. A register that the clear-arc report excuses
# (RESET_LAUNCH_EXCUSED, by default the registers of the exception list) must launch none.
RESET_LAUNCH_DESIGN ?= $(DESIGN_JSON)
RESET_LAUNCH_DIR ?= $(OWN_SIMS)/reset_launch
RESET_LAUNCH_CASE_DIR ?= $(OWN_SIMS)/reset_launch_case
RESET_LAUNCH_EXCEPTIONS ?= $(CLEAR_ARCS_EXCEPTIONS)
RESET_LAUNCH_EXCUSED ?= $(shell sed -n 's/^\([^# ][^ ]*\) .*/\1/p' $(RESET_LAUNCH_EXCEPTIONS) | paste -sd, -)
RESET_LAUNCH_MODULES := mos_clock_gate.sv mos_reset_sync.sv mos_clock_reset.sv mos_regs.sv
RESET_LAUNCH_SOURCES = $(shell $(PYTHON) -c 'import json; files = json.load(open("$(RESET_LAUNCH_DESIGN)"))["files"]; \
	print(" ".join(f for f in files if f.rsplit("/", 1)[-1] in "$(RESET_LAUNCH_MODULES)".split()))')
RESET_LAUNCH_FILES := tb/probes/reset_launch_probe.sv tb/probes/reset_launch_tb.sv

.PHONY: reset-launch reset-launch-run reset-launch-case
reset-launch: reset-launch-run reset-launch-case

reset-launch-run:
	@test -f $(RESET_LAUNCH_EXCEPTIONS) || { echo "reset-launch: no exception list $(RESET_LAUNCH_EXCEPTIONS)"; exit 1; }
	@sources="$(RESET_LAUNCH_SOURCES)"; \
	[ $$(echo $$sources | wc -w) -eq 4 ] || { echo "reset-launch: $(RESET_LAUNCH_DESIGN) names '$$sources', not the 4 modules"; exit 1; }; \
	for file in $$sources; do test -f $$file || { echo "reset-launch: $$file is missing; it is not rebuilt here"; exit 1; }; done; \
	mkdir -p $(RESET_LAUNCH_DIR); \
	start=$$(date +%s); \
	$(SIM) --top reset_launch_tb $$sources $(RESET_LAUNCH_FILES) +excused=$(RESET_LAUNCH_EXCUSED) \
		> $(RESET_LAUNCH_DIR)/sim.log 2>&1 < /dev/null; sim=$$?; \
	grep -E '^reset_launch (u_regs|run)|^reset_launch_(state|summary)|^ERROR' $(RESET_LAUNCH_DIR)/sim.log | head -n 24; \
	echo "reset-launch: $(RESET_LAUNCH_DESIGN), excused '$(RESET_LAUNCH_EXCUSED)', simulation exit $$sim, $$(( $$(date +%s) - start )) s"; \
	[ $$sim -eq 0 ] && grep -q '^reset_launch run done' $(RESET_LAUNCH_DIR)/sim.log \
		&& grep -q '^reset_launch_summary assertions [1-9]' $(RESET_LAUNCH_DIR)/sim.log

# irq stays high into the reset, so a probe that excuses it must fail.
reset-launch-case:
	@mkdir -p $(RESET_LAUNCH_CASE_DIR)
	@if $(MAKE) --no-print-directory reset-launch-run RESET_LAUNCH_DIR=$(RESET_LAUNCH_CASE_DIR) \
		RESET_LAUNCH_EXCUSED=u_regs.irq > $(RESET_LAUNCH_CASE_DIR)/run.log 2>&1; then \
	  echo "reset-launch: passed a probe that excuses u_regs.irq"; exit 1; \
	elif grep -q 'reset_launch: u_regs.irq launched a transition' $(RESET_LAUNCH_CASE_DIR)/sim.log \
		&& grep -q '^reset_launch run done' $(RESET_LAUNCH_CASE_DIR)/sim.log; then \
	  echo "reset-launch: fails on a probe that excuses u_regs.irq as it should"; \
	else \
	  cat $(RESET_LAUNCH_CASE_DIR)/run.log; exit 1; \
	fi

# CORE RESET DEPOSITS
# The bench's three reset runs with a probe bound into the design, which makes every register of the
# core reset's clear-arc exception list unknown just after the first edge of each assertion of the core
# reset. A run passes on exit 0 with BENCH PASS and a probe summary of one or more assertions and no
# unknown output. The list's registers are written into the probe as an include.
CORE_DEPOSIT_DIR ?= $(OWN_SIMS)/core_deposit
CORE_DEPOSIT_CASE_DIR ?= $(OWN_SIMS)/core_deposit_case
CORE_DEPOSIT_EXCEPTIONS ?= $(CORE_CLEAR_ARCS_EXCEPTIONS)
CORE_DEPOSIT_PROBE := tb/probes/core_reset_probe.sv
CORE_DEPOSIT_RUNS := 0 1 2
CORE_DEPOSIT_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

.PHONY: core-reset-deposit core-reset-deposit-run core-reset-deposit-case
core-reset-deposit: core-reset-deposit-run core-reset-deposit-case

core-reset-deposit-run:
	@test -f $(CORE_DEPOSIT_EXCEPTIONS) || { echo "core-reset-deposit: no exception list $(CORE_DEPOSIT_EXCEPTIONS)"; exit 1; }
	@mkdir -p $(CORE_DEPOSIT_DIR)
	@sed -n "s/^\([^# ][^ ]*\) .*/      force \1 = 'x;\n      release \1;/p" $(CORE_DEPOSIT_EXCEPTIONS) \
		> $(CORE_DEPOSIT_DIR)/core_reset_deposits.svh
	@test -s $(CORE_DEPOSIT_DIR)/core_reset_deposits.svh || { echo "core-reset-deposit: $(CORE_DEPOSIT_EXCEPTIONS) lists no register"; exit 1; }
	@failed=0; begin=$$(date +%s); \
	for part in $(CORE_DEPOSIT_RUNS); do \
	  log=$(CORE_DEPOSIT_DIR)/resets_$$part.log; \
	  $(SIM) -I $(CORE_DEPOSIT_DIR) --top $(BENCH_TOP) $(DESIGN_FILES) $(BENCH_FILES) $(CORE_DEPOSIT_PROBE) \
		+test=resets +part=$$part +period_ns=$(CORE_DEPOSIT_PERIOD) > $$log 2>&1 < /dev/null; sim=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  summary=$$(grep '^core_reset_probe assertions' $$log | tail -n 1); \
	  echo "resets part $$part: exit $$sim, $${verdict:-no verdict}, $${summary:-no probe summary}"; \
	  grep -m 3 -E '^ERROR|core_reset_probe: ' $$log; \
	  if [ $$sim -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || ! echo "$$summary" | grep -q 'assertions [1-9][0-9]* unknown 0$$'; then \
	    failed=1; \
	  fi; \
	done; \
	echo "core-reset-deposit: $(DESIGN_JSON), $$(grep -c '^[^#]' $(CORE_DEPOSIT_EXCEPTIONS)) registers of $(CORE_DEPOSIT_EXCEPTIONS), $$(( $$(date +%s) - begin )) s"; \
	exit $$failed

# MAX_SOURCES keeps its value through the core reset and every detection reads it, so a probe that lists
# it must fail.
core-reset-deposit-case:
	@mkdir -p $(CORE_DEPOSIT_CASE_DIR)
	@echo "u_regs.max_sources_n kept through the core reset" > $(CORE_DEPOSIT_CASE_DIR)/exceptions.txt
	@if $(MAKE) --no-print-directory core-reset-deposit-run CORE_DEPOSIT_DIR=$(CORE_DEPOSIT_CASE_DIR) \
		CORE_DEPOSIT_EXCEPTIONS=$(CORE_DEPOSIT_CASE_DIR)/exceptions.txt > $(CORE_DEPOSIT_CASE_DIR)/run.log 2>&1; then \
	  echo "core-reset-deposit: passed a probe that makes u_regs.max_sources_n unknown"; exit 1; \
	elif grep -q '^BENCH FAIL result beat unknown' $(CORE_DEPOSIT_CASE_DIR)/resets_0.log \
		&& grep -q '^core_reset_probe assertions [1-9]' $(CORE_DEPOSIT_CASE_DIR)/resets_0.log; then \
	  echo "core-reset-deposit: fails on a probe that makes u_regs.max_sources_n unknown as it should"; \
	else \
	  cat $(CORE_DEPOSIT_CASE_DIR)/run.log; exit 1; \
	fi

# LOW-POWER CLOCK GATES
# The gate probe drives the low-power revision's RTL from its ports and watches every new clock gate
# and the flops behind it: idle, the first load after idle and after each reset, capture and shift.
# Each case tb/probes/lp_*.patch breaks one enable in a copy of that RTL, and the probe must fail on it
# with the message on the patch's "Expected:" line.
LP_PROBE := tb/probes/lp_gate_probe.sv
LP_PROBE_RTL ?= $(BUILD)/mos_lp/src/rtl
LP_PROBE_DIR ?= $(OWN_SIMS)/lp_gate_probe
LP_PROBE_CASE_DIR := $(OWN_SIMS)/lp_gate_probe_case
LP_PROBE_CASES := $(wildcard tb/probes/lp_*.patch)
LP_PROBE_FILES = $(subst build/mos_lp/src/rtl/,$(LP_PROBE_RTL)/,$(shell $(PYTHON) -c \
	'import json; print(" ".join(json.load(open("lp/design.json"))["files"]))'))

.PHONY: lp-gate-probe lp-gate-probe-run lp-gate-probe-cases

lp-gate-probe: lp-gate-probe-run lp-gate-probe-cases

lp-gate-probe-run: lp-src
	@mkdir -p $(LP_PROBE_DIR)
	@start=$$(date +%s); \
	$(SIM) --top lp_gate_probe $(LP_PROBE_FILES) $(LP_PROBE) +cases=tests/cases \
		> $(LP_PROBE_DIR)/sim.log 2>&1 < /dev/null; sim=$$?; \
	grep -E '^(lp_probe summary|LP PROBE)|lp_probe: ' $(LP_PROBE_DIR)/sim.log | head -n 12; \
	echo "lp-gate-probe: $(LP_PROBE_RTL), simulation exit $$sim, $$(( $$(date +%s) - start )) s"; \
	[ $$sim -eq 0 ] && grep -q '^LP PROBE PASS' $(LP_PROBE_DIR)/sim.log

lp-gate-probe-cases: lp-src
	@test -n "$(LP_PROBE_CASES)" || { echo "lp-gate-probe: no case in tb/probes"; exit 1; }
	@for case in $(LP_PROBE_CASES); do \
	  name=$$(basename $$case .patch); folder=$(LP_PROBE_CASE_DIR)/$$name; \
	  expected=$$(sed -n 's/^Expected: //p' $$case); \
	  test -n "$$expected" || { echo "lp-gate-probe: $$case has no Expected: line"; exit 1; }; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r $(LP_PROBE_RTL) $$folder/rtl; \
	  patch -p1 -s -d $$folder < $$case || exit 1; \
	  if $(MAKE) --no-print-directory lp-gate-probe-run LP_PROBE_RTL=$$folder/rtl LP_PROBE_DIR=$$folder \
		> $$folder/run.log 2>&1; then \
	    echo "lp-gate-probe: passed the broken enable of $$case"; exit 1; \
	  elif grep -qF "$$expected" $$folder/sim.log && grep -q 'LP PROBE FAIL' $$folder/sim.log; then \
	    echo "lp-gate-probe: fails on $$name as it should: $$(grep -m 1 -F "$$expected" $$folder/sim.log)"; \
	  else \
	    cat $$folder/run.log; exit 1; \
	  fi; \
	done

# REGISTER-PORT RESET ACROSS SCORING
# tb/reset_sweep_tb.sv on the RTL of a level's description, or on a copy of it in RESET_SWEEP_RTL, with
# the description's SRAM model and first clock's period. The vectors are model/gen_sweep.py's.
RESET_SWEEP_DIR ?= $(OWN_SIMS)/reset_sweep
RESET_SWEEP_CASES ?= $(BUILD)/reset_sweep/cases
RESET_SWEEP_RTL ?=
RESET_SWEEP_FILES = $(if $(RESET_SWEEP_RTL),$(addprefix $(RESET_SWEEP_RTL)/,$(notdir $(DESIGN_FILES))),$(DESIGN_FILES))
RESET_SWEEP_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

.PHONY: reset-sweep-run

reset-sweep-run:
	@test -f $(RESET_SWEEP_CASES)/sweep_results.hex || { echo "reset-sweep: no vectors in $(RESET_SWEEP_CASES)"; exit 1; }
	@for file in $(RESET_SWEEP_FILES); do test -f $$file || { echo "reset-sweep: $$file is missing"; exit 1; }; done
	@mkdir -p $(RESET_SWEEP_DIR)
	@start=$$(date +%s); \
	$(SIM) --top reset_sweep_tb $(RESET_SWEEP_FILES) tb/reset_sweep_tb.sv +cases=$(RESET_SWEEP_CASES) \
		+period_ns=$(RESET_SWEEP_PERIOD) > $(RESET_SWEEP_DIR)/sim.log 2>&1 < /dev/null; sim=$$?; \
	grep -E '^(sweep (calibration|error)|FIGURE|first_eigenvalue_lead|SWEEP)|^ERROR' $(RESET_SWEEP_DIR)/sim.log | head -n 16; \
	echo "reset-sweep: $(DESIGN_JSON)$(if $(RESET_SWEEP_RTL), with $(RESET_SWEEP_RTL)) at $(RESET_SWEEP_PERIOD) ns, simulation exit $$sim, $$(( $$(date +%s) - start )) s"; \
	[ $$sim -eq 0 ] && grep -q '^SWEEP PASS' $(RESET_SWEEP_DIR)/sim.log
