# ---------------------------------------------------------------------------
# gates.mk : clock-gate structure and unit gate enables
# ---------------------------------------------------------------------------
GATES_ODB ?= $(BUILD_DIR)/final/final.odb
GATES_DIR := $(BUILD_DIR)/gates

.PHONY: clock-gates clock-gates-fault gate-enables

# Every register behind a register-group gate, synchronizers and the scan
# lockup latch exempt (rule in the script's header)
clock-gates:
	@mkdir -p $(GATES_DIR)
	$(call run,$(PYROAD) scripts/clock_gates.py --odb $(GATES_ODB) --out $(GATES_DIR),$(GATES_DIR)/clock_gates.log)
	@grep '^clock_gates:' $(GATES_DIR)/clock_gates.log

# The check must fail on a copy with one gated register on the root net.
clock-gates-fault:
	@mkdir -p $(GATES_DIR)/fault
	$(call run,$(PYROAD) scripts/clock_gates.py --odb $(GATES_ODB) --out $(GATES_DIR)/fault \
	    --damage $(GATES_DIR)/fault/damaged.odb,$(GATES_DIR)/fault/damage.log)
	@grep '^clock_gates:' $(GATES_DIR)/fault/damage.log
	victim=$$(sed -n 's/^clock_gates: \(\S*\) clock moved onto .*/\1/p' $(GATES_DIR)/fault/damage.log); \
	if $(PYROAD) scripts/clock_gates.py --odb $(GATES_DIR)/fault/damaged.odb --out $(GATES_DIR)/fault \
	    > $(GATES_DIR)/fault/check.log 2>&1; then \
	    echo "clock-gates-fault: the check passed a damaged tree"; exit 1; fi; \
	grep -F "  $$victim " $(GATES_DIR)/fault/clock_gates.txt | grep -q ' none '
	@grep '^clock_gates: FAIL' $(GATES_DIR)/fault/check.log
	@echo "clock-gates-fault: the damaged tree failed as it must"

# Clock-gating setup and hold at the enable pin of every unit gate, in a
# session with the slow corner alone and the final stage's extraction
gate-enables:
	@mkdir -p $(GATES_DIR)
	KIT_CORNERS=slow GATES_ODB=$(GATES_ODB) GATES_DIR=$(GATES_DIR) \
	    $(call run,$(OPENROAD) scripts/gate_enables.tcl,$(GATES_DIR)/gate_enables.log)
	@grep -A16 '^Unit gate enables' $(GATES_DIR)/gate_enables.log

# ---------------------------------------------------------------------------
# SRAM deselect in idle windows
# ---------------------------------------------------------------------------
MACRO_IDLE_DIR    := $(BUILD_DIR)/macro_idle
MACRO_IDLE_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MACRO_IDLE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
MACRO_IDLE_RUNS   := idle partial

.PHONY: macro-idle macro-idle-fault gate-idle-fault gate-phase-fault

# The sign-off testbench with the bound checkers of SRAM selects and clock
# gate enables added, built once as it stands, once with one output buffer
# held selected and once with the busy flag of pred_out held set
$(MACRO_IDLE_DIR)/%/Vardara_tb: $(RTL) tb/ardara_tb.sv tb/macro_idle_check.sv tb/gate_idle_check.sv tb/models/sg13g2_slgcp_1.sv
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	    $(if $(filter fault,$*),-DMACRO_IDLE_FAULT) $(if $(filter gate_fault,$*),-DGATE_IDLE_FAULT) $(if $(filter phase_fault,$*),-DGATE_PHASE_FAULT) \
	    --top-module ardara_tb -Mdir $(@D) -o $(@F) \
	    $(RTL) tb/models/sg13g2_slgcp_1.sv \
	    $(MACRO_IDLE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(MACRO_IDLE_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	    $(MACRO_IDLE_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(MACRO_IDLE_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	    tb/ardara_tb.sv tb/macro_idle_check.sv tb/gate_idle_check.sv > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# Both runs must pass with every checker counting a checked cycle.
macro-idle: $(MACRO_IDLE_DIR)/clean/Vardara_tb
	for run in $(MACRO_IDLE_RUNS); do \
	    log=$(MACRO_IDLE_DIR)/clean/$$run.log; \
	    $< +test=$$run +period_ns=$(MACRO_IDLE_PERIOD) > $$log 2>&1 || true; \
	    grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log || { tail -5 $$log; echo "macro-idle: $$run fails"; exit 1; }; \
	    awk -v run=$$run '/^(MACRO IDLE|GATE IDLE|GATE PHASE) / { kind = $$1 $$2; count_ = $$(NF - 1); \
	            if (!(kind in count) || count_ < fewest[kind]) fewest[kind] = count_; count[kind]++ } \
	        END { printf "macro-idle: %s checked %d macros and %d clock gates, at least %d and %d idle cycles each\n", \
	                     run, count["MACROIDLE"], count["GATEIDLE"], fewest["MACROIDLE"], fewest["GATEIDLE"]; \
	              printf "macro-idle: %s checked the phase of %d clock gates, at least %d rising edges each\n", \
	                     run, count["GATEPHASE"], fewest["GATEPHASE"]; \
	              exit !(count["MACROIDLE"] > 0 && count["GATEIDLE"] > 0 && fewest["MACROIDLE"] > 0 && fewest["GATEIDLE"] > 0 && \
	                     count["GATEPHASE"] == count["GATEIDLE"] && fewest["GATEPHASE"] > 0) }' $$log || exit 1; \
	done

# The run with one macro held selected must fail with the checker's message.
macro-idle-fault: $(MACRO_IDLE_DIR)/fault/Vardara_tb
	log=$(MACRO_IDLE_DIR)/fault/idle.log; \
	if $< +test=idle +period_ns=$(MACRO_IDLE_PERIOD) > $$log 2>&1 && grep -q '^BENCH PASS' $$log; then \
	    echo "macro-idle-fault: the check passed a selected macro"; exit 1; fi; \
	grep 'BENCH FAIL.*A_MEN 1 in an idle window' $$log
	@echo "macro-idle-fault: the selected macro failed the run as it must"

# The run with pred_out's busy flag held set must fail with the gate
# checker's message.
gate-idle-fault: $(MACRO_IDLE_DIR)/gate_fault/Vardara_tb
	log=$(MACRO_IDLE_DIR)/gate_fault/idle.log; \
	if $< +test=idle +period_ns=$(MACRO_IDLE_PERIOD) > $$log 2>&1 && grep -q '^BENCH PASS' $$log; then \
	    echo "gate-idle-fault: the check passed a unit gate held open"; exit 1; fi; \
	grep 'BENCH FAIL.*u_cg_pred_out.*enable 1 in an idle window' $$log
	@echo "gate-idle-fault: the gate held open failed the run as it must"

# The run with the luma aligner's unit gate clocked inverted must fail with
# the phase checker's message.
gate-phase-fault: $(MACRO_IDLE_DIR)/phase_fault/Vardara_tb
	log=$(MACRO_IDLE_DIR)/phase_fault/partial.log; \
	if $< +test=partial +period_ns=$(MACRO_IDLE_PERIOD) > $$log 2>&1 && grep -q '^BENCH PASS' $$log; then \
	    echo "gate-phase-fault: the check passed an inverted gate clock"; exit 1; fi; \
	grep -m1 'BENCH FAIL.*u_cg_luma_align.*output rose with its clock input at 0' $$log
	@echo "gate-phase-fault: the inverted gate clock failed the run as it must"
