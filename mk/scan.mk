# ---------------------------------------------------------------------------
# scan.mk : gate-level cell models and scan-shift simulation
# ---------------------------------------------------------------------------
GATESIM_DIR := $(BUILD_DIR)/gatesim
CELL_MODELS := $(GATESIM_DIR)/cells.v
SLOW_LIB    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: cell-models

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# read_liberty gives no model for the two latch clock gates, whose state is
# an internal pin. The local sg13g2_slgcp_1 model is appended instead, and
# sg13g2_lgcp_1 is never used by the flow.
$(CELL_MODELS): $(SLOW_LIB) tb/models/sg13g2_slgcp_1.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/cells.log -p "read_liberty -ignore_miss_func $(SLOW_LIB); write_verilog -noattr $@.lib"
	cat $@.lib tb/models/sg13g2_slgcp_1.sv > $@
	rm $@.lib

cell-models: $(CELL_MODELS)

# ---------------------------------------------------------------------------
# Scan-shift simulation
# ---------------------------------------------------------------------------
# Verilator, because Icarus with zero-delay cells loses bits behind a clock
# tree.
NETLIST      ?= $(BUILD_DIR)/final/final.v
CHAINS       ?= $(BUILD_DIR)/stitch/chains.rpt
FAULT_CHAIN  ?= 3
SCAN_DIR     := $(BUILD_DIR)/scan_shift
SCAN_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_MODELS  := $(CELL_MODELS) $(SCAN_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SCAN_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SCAN_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(SCAN_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v
SCAN_VERILATOR := verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
                  -j 4 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module scan_shift_tb

.PHONY: scan-shift scan-shift-fault

# build_scan_shift: folder, netlist
define build_scan_shift
	mkdir -p $(1)
	$(SCAN_VERILATOR) -Mdir $(1) -o Vscan_shift_tb $(SCAN_MODELS) $(2) tests/scan/scan_shift_tb.sv \
	    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

$(SCAN_DIR)/pass/Vscan_shift_tb: $(NETLIST) $(CELL_MODELS) tests/scan/scan_shift_tb.sv
	$(call build_scan_shift,$(@D),$(NETLIST))

$(SCAN_DIR)/chains.hex: $(CHAINS) scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py --chains $(CHAINS) --table $@

scan-shift: $(SCAN_DIR)/pass/Vscan_shift_tb $(SCAN_DIR)/chains.hex
	$< +chains=$(SCAN_DIR)/chains.hex > $(SCAN_DIR)/scan_shift.log 2>&1 || true
	grep -E "^chain|^SCAN SHIFT" $(SCAN_DIR)/scan_shift.log
	grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/scan_shift.log

# The same run on a copy with one link of FAULT_CHAIN broken must fail on
# that chain alone.
$(SCAN_DIR)/fault/broken.v: $(NETLIST) $(CHAINS) scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py --chains $(CHAINS) --netlist $(NETLIST) --break-chain $(FAULT_CHAIN) --output $@

$(SCAN_DIR)/fault/Vscan_shift_tb: $(SCAN_DIR)/fault/broken.v $(CELL_MODELS) tests/scan/scan_shift_tb.sv
	$(call build_scan_shift,$(@D),$<)

scan-shift-fault: $(SCAN_DIR)/fault/Vscan_shift_tb $(SCAN_DIR)/chains.hex
	! $< +chains=$(SCAN_DIR)/chains.hex > $(SCAN_DIR)/scan_shift_fault.log 2>&1
	grep -E "^chain|^SCAN SHIFT" $(SCAN_DIR)/scan_shift_fault.log
	grep -q "^SCAN SHIFT FAIL" $(SCAN_DIR)/scan_shift_fault.log
	grep -qE "^chain +$(FAULT_CHAIN) .* FAIL$$" $(SCAN_DIR)/scan_shift_fault.log
	test "$$(grep -cE '^chain +[0-9]+ .* FAIL$$' $(SCAN_DIR)/scan_shift_fault.log)" -eq 1
	@echo "scan-shift-fault: chain $(FAULT_CHAIN) failed alone, as it must"
