# ---------------------------------------------------------------------------
# victim.mk : victim choice state check in the testbench runs
# ---------------------------------------------------------------------------
VICTIM_DIR    := $(BUILD_DIR)/victim_choice
VICTIM_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
VICTIM_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
VICTIM_RUNS   := $(shell python3 -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')

.PHONY: victim-choice victim-choice-fault

$(VICTIM_DIR)/%/Vardara_tb: $(RTL) tb/ardara_tb.sv tb/victim_choice_check.sv tb/models/sg13g2_slgcp_1.sv
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	    $(if $(filter fault,$*),-DVICTIM_CHOICE_FAULT) \
	    --top-module ardara_tb -Mdir $(@D) -o $(@F) \
	    $(RTL) tb/models/sg13g2_slgcp_1.sv \
	    $(VICTIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(VICTIM_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	    $(VICTIM_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(VICTIM_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	    tb/ardara_tb.sv tb/victim_choice_check.sv > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# Every run of the sign-off testbench must pass with both lookup checkers
# counting compares.
victim-choice: $(VICTIM_DIR)/clean/Vardara_tb
	for run in $(VICTIM_RUNS); do \
	    log=$(VICTIM_DIR)/clean/$$run.log; \
	    $< +test=$$run +period_ns=$(VICTIM_PERIOD) > $$log 2>&1 || true; \
	    grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log || { tail -5 $$log; echo "victim-choice: $$run fails"; exit 1; }; \
	    test $$(grep -c '^VICTIM CHOICE .* compare cycles [1-9]' $$log) -eq 2 || { echo "victim-choice: $$run has no compare in a lookup checker"; exit 1; }; \
	done
	cat $(foreach run,$(VICTIM_RUNS),$(VICTIM_DIR)/clean/$(run).log) | \
	    awk '/^VICTIM CHOICE / { engine = $$3; sub(/\.u_lookup.*/, "", engine); sub(/.*\./, "", engine); \
	            compares[engine] += $$6; misses[engine] += $$9; lru[engine] += $$13; other[engine] += $$17 } \
	        END { for (engine in compares) \
	                printf "victim-choice: %s over %d runs, %d compare cycles, %d miss cycles, %d with the LRU way locked, %d with the other way locked\n", \
	                       engine, $(words $(VICTIM_RUNS)), compares[engine], misses[engine], lru[engine], other[engine] }'

# The run with the chroma LRU writes held off must fail with the checker's
# message.
victim-choice-fault: $(VICTIM_DIR)/fault/Vardara_tb
	log=$(VICTIM_DIR)/fault/workload.log; \
	if $< +test=workload +period_ns=$(VICTIM_PERIOD) > $$log 2>&1 && grep -q '^BENCH PASS' $$log; then \
	    echo "victim-choice-fault: the check passed a lookup that never writes its LRU bits"; exit 1; fi; \
	grep -m1 'BENCH FAIL.*u_chroma.u_lookup.u_victim_check: set .* has its LRU way 0 locked and way 1 free' $$log
	@echo "victim-choice-fault: the LRU way locked with the other way free failed the run as it must"
