# ---------------------------------------------------------------------------
# latency.mk : hit latency from command acceptance to the data banks
# ---------------------------------------------------------------------------
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LATENCY_DIR := build/ardara_mc/latency
LATENCY_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: hit-latency hit-latency-fault

$(LATENCY_DIR)/Vhit_latency_tb: $(LATENCY_RTL) tests/latency/hit_latency_tb.sv tb/models/sg13g2_slgcp_1.sv
	mkdir -p $(LATENCY_DIR)
	verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module hit_latency_tb \
	    -Mdir $(LATENCY_DIR) -o Vhit_latency_tb $(LATENCY_RTL) tb/models/sg13g2_slgcp_1.sv \
	    $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	    $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	    tests/latency/hit_latency_tb.sv > $(LATENCY_DIR)/build.log 2>&1 || { tail -20 $(LATENCY_DIR)/build.log; exit 1; }

# Requirement: at most 7 cycles from the acceptance of the macroblock header
# to the first word out of a bank. The hit16 window starts 52 samples into its
# line; shifted by 10 its first row of the first strip spans two lines (two
# tag words).
# Both cases run before the target fails, so each gives its figure.
hit-latency: $(LATENCY_DIR)/Vhit_latency_tb
	status=0; \
	$(LATENCY_DIR)/Vhit_latency_tb +limit=7 > $(LATENCY_DIR)/hit_latency.log 2>&1 || status=1; \
	$(LATENCY_DIR)/Vhit_latency_tb +limit=7 +shift=10 > $(LATENCY_DIR)/hit_latency_two_lines.log 2>&1 || status=1; \
	grep -E "FIGURE|HIT LATENCY" $(LATENCY_DIR)/hit_latency.log $(LATENCY_DIR)/hit_latency_two_lines.log; \
	exit $$status

# The same run held to a bound the design cannot meet must fail.
hit-latency-fault: $(LATENCY_DIR)/Vhit_latency_tb
	! $(LATENCY_DIR)/Vhit_latency_tb +limit=2 > $(LATENCY_DIR)/hit_latency_fault.log 2>&1
	grep -q "HIT LATENCY FAIL" $(LATENCY_DIR)/hit_latency_fault.log
