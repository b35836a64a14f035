# ---------------------------------------------------------------------------
# ir.mk : static IR drop of each rail on the routed layout
# ---------------------------------------------------------------------------
IR_ODB      ?= $(BUILD_DIR)/final/final.odb
IR_DIR      := $(BUILD_DIR)/ir

# Full load is the workload run's activity on the final netlist, which
# power.mk dumps.
IR_ACTIVITY ?= $(BUILD_DIR)/power/workload.vcd
IR_SCOPE    ?= power_tb/bench/dut
IR_ARGS     := --odb $(IR_ODB) --activity $(IR_ACTIVITY) --scope $(IR_SCOPE)

.PHONY: ir-report ir-report-fault

# Requirement: at most 2% on each rail at 1.25 times full-load power, fed at
# the six TopMetal2 taps of each rail.
ir-report: $(IR_ACTIVITY)
	@mkdir -p $(IR_DIR)
	$(call run,$(PYROAD) scripts/ir_report.py $(IR_ARGS) --out $(IR_DIR),$(IR_DIR)/ir.log)
	@grep '^ir_report:' $(IR_DIR)/ir.log

# The report must fail when each rail keeps only one of its feed points.
ir-report-fault: $(IR_ACTIVITY)
	@mkdir -p $(IR_DIR)/fault
	python3 scripts/drop_feed_points.py signoff/ardara_mc.toml $(IR_DIR)/fault/ardara_mc.toml
	if $(PYROAD) scripts/ir_report.py $(IR_ARGS) --config $(IR_DIR)/fault/ardara_mc.toml --out $(IR_DIR)/fault \
	    > $(IR_DIR)/fault/ir.log 2>&1; then \
	    echo "ir-report-fault: the report passed a grid fed at one point a rail"; exit 1; fi
	grep -E '^ir_report: FAIL (VDD|VSS) drops' $(IR_DIR)/fault/ir.log
	@echo "ir-report-fault: the grid fed at one point a rail failed as it must"

# Picture of the drop of both rails, from the pin voltages of ir-report
.PHONY: ir-map
ir-map:
	test -s $(IR_DIR)/VDD.voltage.csv -a -s $(IR_DIR)/VSS.voltage.csv || { echo "ir-map: run make ir-report first"; exit 1; }
	python3 scripts/ir_map.py --def $(BUILD_DIR)/final/final.def --vdd $(IR_DIR)/VDD.voltage.csv --vss $(IR_DIR)/VSS.voltage.csv --out $(IR_DIR)/ir_map.png
