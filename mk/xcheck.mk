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

# ---------------------------------------------------------------------------
# Asynchronous clear with both clocks stopped
# ---------------------------------------------------------------------------
ASYNC_DIR     := $(XCHECK_DIR)/reset_async
ASYNC_MODELS  := tb/models/sg13g2_slgcp_1.sv \
                 $(XCHECK_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(XCHECK_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                 $(XCHECK_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(XCHECK_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v
ASYNC_FAULTY  := $(ASYNC_DIR)/fault/sync_2ff.sv $(ASYNC_DIR)/fault/chroma_interp.sv
ASYNC_FAULT_RTL := $(patsubst rtl/sync_2ff.sv,$(ASYNC_DIR)/fault/sync_2ff.sv,\
                   $(patsubst rtl/chroma_interp.sv,$(ASYNC_DIR)/fault/chroma_interp.sv,$(XCHECK_RTL)))

.PHONY: reset-async reset-async-fault

$(ASYNC_DIR)/clean/reset_async.vvp: $(XCHECK_RTL) tests/xcheck/reset_async_tb.sv $(ASYNC_MODELS)
	mkdir -p $(@D)
	iverilog -g2012 -DFUNCTIONAL -o $@ -s reset_async_tb $(ASYNC_MODELS) $(XCHECK_RTL) tests/xcheck/reset_async_tb.sv \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# Copies with the reset lost from the synchronizer output flop and from the
# chroma sample valid flag. Each of them then loads its input on every edge,
# so it is cleared only by the first clock edge inside the reset.
$(ASYNC_DIR)/fault/sync_2ff.sv: rtl/sync_2ff.sv
	mkdir -p $(@D)
	perl -0pe 's/\n\s*q\s*<= RESET_VALUE;//; s/\n\s*q\s*<= stage1;//; s/\nendmodule/\n    always_ff \@(posedge clk) begin\n        q <= stage1;\n    end\n\nendmodule/' $< > $@
	! cmp -s $< $@ && grep -q 'q <= stage1' $@ && ! grep -q 'q *<= RESET_VALUE' $@

$(ASYNC_DIR)/fault/chroma_interp.sv: rtl/chroma_interp.sv
	mkdir -p $(@D)
	perl -0pe 's/always_ff \@\(posedge clk or negedge rst_n\) begin\s*if \(!rst_n\) begin\s*sample_valid <= 1.b0;\s*end else begin\s*sample_valid <= blend_valid;\s*end\s*end/always_ff \@(posedge clk) begin\n        sample_valid <= blend_valid;\n    end/' $< > $@
	! cmp -s $< $@ && ! grep -q 'sample_valid <= 1.b0' $@

$(ASYNC_DIR)/fault/reset_async.vvp: $(ASYNC_FAULT_RTL) tests/xcheck/reset_async_tb.sv $(ASYNC_MODELS)
	mkdir -p $(@D)
	iverilog -g2012 -DFUNCTIONAL -o $@ -s reset_async_tb $(ASYNC_MODELS) $(ASYNC_FAULT_RTL) tests/xcheck/reset_async_tb.sv \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

reset-async: $(ASYNC_DIR)/clean/reset_async.vvp
	vvp -n $< > $(ASYNC_DIR)/clean/reset_async.log 2>&1 || true
	grep -E "^RESET ASYNC" $(ASYNC_DIR)/clean/reset_async.log | head -20
	grep -q "^RESET ASYNC PASS" $(ASYNC_DIR)/clean/reset_async.log

# Both lost resets must fail the check, the synchronizer one also with a
# stale 1 in the AXI reset alone.
reset-async-fault: $(ASYNC_DIR)/fault/reset_async.vvp
	! vvp -n $< > $(ASYNC_DIR)/fault/reset_async.log 2>&1
	grep "^RESET ASYNC FAIL" $(ASYNC_DIR)/fault/reset_async.log
	grep "u_axi_reader.u_core_running_sync.q is x, not 0, after power-up" $(ASYNC_DIR)/fault/reset_async.log
	grep "u_axi_reader.u_core_running_sync.q is 1, not 0, with axi_rst_n asserted alone" $(ASYNC_DIR)/fault/reset_async.log
	grep "u_chroma_interp.sample_valid is x, not 0, after power-up" $(ASYNC_DIR)/fault/reset_async.log
	@echo "reset-async-fault: the lost resets failed the check as they must"
