# ---------------------------------------------------------------------------
# xcheck.mk : four-state reset simulation in Icarus
# ---------------------------------------------------------------------------
XCHECK_DIR   := build/ardara_mc/xcheck
XCHECK_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XCHECK_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: reset-x reset-x-fault

$(XCHECK_DIR)/reset_x.vvp: $(XCHECK_RTL) tests/xcheck/reset_x_tb.sv tb/models/sg13g2_slgcp_1.sv
	mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -DFUNCTIONAL -o $@ -s reset_x_tb tb/models/sg13g2_slgcp_1.sv \
	    $(XCHECK_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(XCHECK_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	    $(XCHECK_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(XCHECK_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	    $(XCHECK_RTL) tests/xcheck/reset_x_tb.sv > $(XCHECK_DIR)/build.log 2>&1 || { tail -20 $(XCHECK_DIR)/build.log; exit 1; }

reset-x: $(XCHECK_DIR)/reset_x.vvp
	vvp -n $< | tee $(XCHECK_DIR)/reset_x.log | grep -E "RESET X"
	grep -q "RESET X PASS" $(XCHECK_DIR)/reset_x.log

# With the resets never driven the outputs stay unknown, and the check must fail.
reset-x-fault: $(XCHECK_DIR)/reset_x.vvp
	! vvp -n $< +skip_reset > $(XCHECK_DIR)/reset_x_fault.log 2>&1
	grep -q "RESET X FAIL" $(XCHECK_DIR)/reset_x_fault.log
