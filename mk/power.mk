# ---------------------------------------------------------------------------
# power.mk : idle and partial-load power from testbench activity
# ---------------------------------------------------------------------------
POWER_STAGE ?= final
POWER_DIR   ?= $(BUILD_DIR)/power
POWER_CELLS ?= $(BUILD_DIR)/gatesim/cells.v
POWER_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POWER_RUNS  := workload partial idle
POWER_VCDS  := $(addprefix $(POWER_DIR)/,$(addsuffix .vcd,$(POWER_RUNS)))
POWER_SIM   := $(POWER_DIR)/sim/Vpower_tb

# The routed design is extracted. POWER_STAGE=place measures the placed
# design with estimated wires and ideal clocks, for work before routing.
ifeq ($(POWER_STAGE),final)
POWER_ODB        ?= $(BUILD_DIR)/final/final.odb
POWER_NETLIST    ?= $(BUILD_DIR)/final/final.v
POWER_PARASITICS := extracted
else ifeq ($(POWER_STAGE),place)
POWER_ODB        ?= $(PLACE)
POWER_NETLIST    ?= $(POWER_DIR)/place.v
POWER_PARASITICS := placement
else
$(error POWER_STAGE must be final or place)
endif

POWER_ENV := POWER_DIR=$(POWER_DIR) POWER_ODB=$(POWER_ODB) POWER_NETLIST=$(POWER_NETLIST) POWER_PARASITICS=$(POWER_PARASITICS)

.PHONY: power-activity power-report power-report-fault

# ---------------------------------------------------------------------------
# Gate-level testbench
# ---------------------------------------------------------------------------
$(POWER_DIR)/place.v: $(PLACE)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\nexit\n' $< $@ | openroad -no_init -threads 4 > $(@D)/place_netlist.log 2>&1

# Depth 3 keeps the pins of every cell and macro and leaves out the memory
# arrays. Nets that the netlist names _123_ are traced only with
# --trace-underscore. The clock gate model comes from tb/models only when
# the cell models lack one.
$(POWER_SIM): $(POWER_NETLIST) $(POWER_CELLS) tb/ardara_tb.sv tests/power/power_tb.sv
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -j 4 --trace --trace-depth 3 --trace-underscore \
	    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module power_tb -Mdir $(@D) -o $(@F) \
	    $(POWER_CELLS) $$(grep -q '^module sg13g2_slgcp_1' $(POWER_CELLS) || echo tb/models/sg13g2_slgcp_1.sv) \
	    $(POWER_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(POWER_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	    $(POWER_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(POWER_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	    $(POWER_NETLIST) tb/ardara_tb.sv tests/power/power_tb.sv > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# ---------------------------------------------------------------------------
# Activity of each run
# ---------------------------------------------------------------------------
# A first run on the netlist must pass and print the window (FIGURE
# steady_* for workload and partial, idle_* for idle). The second dumps the
# window alone.
power_window = $(if $(filter idle,$(1)),idle,steady)

$(POWER_DIR)/%.vcd: $(POWER_SIM)
	$(POWER_SIM) +test=$* > $(POWER_DIR)/$*.window.log 2>&1
	grep -q '^BENCH PASS' $(POWER_DIR)/$*.window.log || { tail -5 $(POWER_DIR)/$*.window.log; echo "power-activity: $* fails on the netlist"; exit 1; }
	from=$$(sed -n 's/^FIGURE $(call power_window,$*)_from_ns //p' $(POWER_DIR)/$*.window.log); \
	to=$$(sed -n 's/^FIGURE $(call power_window,$*)_to_ns //p' $(POWER_DIR)/$*.window.log); \
	if [ -z "$$from" ] || [ -z "$$to" ]; then echo "power-activity: $* printed no window"; exit 1; fi; \
	echo "$$from $$to" > $(POWER_DIR)/$*.window; \
	$(POWER_SIM) +test=$* +activity=$@.part +activity_from_ns=$$from +activity_to_ns=$$to > $(POWER_DIR)/$*.activity.log 2>&1
	! grep -q 'BENCH FAIL' $(POWER_DIR)/$*.activity.log
	grep '^ACTIVITY to' $(POWER_DIR)/$*.activity.log
	mv $@.part $@

power-activity: $(POWER_VCDS)

# ---------------------------------------------------------------------------
# Report and its fault test
# ---------------------------------------------------------------------------
power-report: $(POWER_VCDS) $(POWER_ODB)
	$(call run,$(POWER_ENV) $(OPENROAD) scripts/power_report.tcl,$(POWER_DIR)/power.log)
	@cat $(POWER_DIR)/power.rpt

# With the workload's activity given as the idle activity the check must fail.
power-report-fault: $(POWER_VCDS) $(POWER_ODB)
	mkdir -p $(POWER_DIR)/fault
	for run in workload partial; do \
	    ln -sf ../$$run.vcd $(POWER_DIR)/fault/$$run.vcd; ln -sf ../$$run.window $(POWER_DIR)/fault/$$run.window; done
	ln -sf ../workload.vcd $(POWER_DIR)/fault/idle.vcd
	ln -sf ../workload.window $(POWER_DIR)/fault/idle.window
	if $(POWER_ENV) POWER_DIR=$(POWER_DIR)/fault $(OPENROAD) scripts/power_report.tcl > $(POWER_DIR)/fault/power.log 2>&1; then \
	    echo "power-report-fault: the check passed idle activity taken from the workload"; exit 1; fi
	grep -E '^FAIL  idle standard cells' $(POWER_DIR)/fault/power.rpt
	@echo "power-report-fault: the damaged activity failed as it must"
