# ---------------------------------------------------------------------------
# clock.mk : clock insertion delay and skew on the routed layout
# ---------------------------------------------------------------------------
CLOCK_ODB ?= $(BUILD_DIR)/final/final.odb
CLOCK_DIR := $(BUILD_DIR)/clock

.PHONY: clock-report clock-report-fault

# Requirement: core insertion delay at most 3.0 ns at the slow corner, with
# the late derate. One session for each corner.
clock-report:
	@mkdir -p $(CLOCK_DIR)
	python3 scripts/clock_report.py --odb $(CLOCK_ODB) --out $(CLOCK_DIR) | tee $(CLOCK_DIR)/report.log

# The report must fail on a copy whose tree has delay cells in the branch
# ahead of a unit gate.
clock-report-fault:
	@mkdir -p $(CLOCK_DIR)/fault
	$(call run,$(PYROAD) scripts/clock_fault.py --odb $(CLOCK_ODB) --out $(CLOCK_DIR)/fault/damaged.odb,$(CLOCK_DIR)/fault/damage.log)
	@grep '^clock_fault:' $(CLOCK_DIR)/fault/damage.log
	if python3 scripts/clock_report.py --odb $(CLOCK_DIR)/fault/damaged.odb --out $(CLOCK_DIR)/fault --corners slow \
	    > $(CLOCK_DIR)/fault/report.log 2>&1; then \
	    echo "clock-report-fault: the report passed a damaged tree"; exit 1; fi
	grep 'clock_report: FAIL core_clk insertion delay' $(CLOCK_DIR)/fault/report.log
	@echo "clock-report-fault: the damaged tree failed as it must"
