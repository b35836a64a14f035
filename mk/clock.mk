# ---------------------------------------------------------------------------
# clock.mk : clock insertion delay and skew on the routed layout
# ---------------------------------------------------------------------------
CLOCK_ODB  ?= $(BUILD_DIR)/final/final.odb
# --parasitics placement times an unrouted database, and then fails as unsigned
CLOCK_ARGS ?=
CLOCK_DIR := $(BUILD_DIR)/clock

.PHONY: clock-report clock-report-fault

# Requirement: core insertion delay at most 3.0 ns at the slow corner, with
# the late derate. The report also holds the register spread to the skew
# budget and the clock-pin slew to 150 ps at the typical corner, and prints
# the stages of the latest and the median register. One session for each
# corner.
clock-report:
	@mkdir -p $(CLOCK_DIR)
	python3 scripts/clock_report.py --odb $(CLOCK_ODB) --out $(CLOCK_DIR) $(CLOCK_ARGS) | tee $(CLOCK_DIR)/report.log

# The report must fail on a copy whose tree has delay cells in the branch
# of the register behind the most buffers. Because an undamaged tree can
# already be over the limit, the damaged one must also be at least 0.5 ns
# later than the slow corner of the last clock-report.
clock-report-fault:
	@mkdir -p $(CLOCK_DIR)/fault
	test -s $(CLOCK_DIR)/slow.json -a -s $(CLOCK_DIR)/nominal.spef || { echo "clock-report-fault: run make clock-report first"; exit 1; }
	$(call run,$(PYROAD) scripts/clock_fault.py --odb $(CLOCK_ODB) --out $(CLOCK_DIR)/fault/damaged.odb,$(CLOCK_DIR)/fault/damage.log)
	@grep '^clock_fault:' $(CLOCK_DIR)/fault/damage.log
	if python3 scripts/clock_report.py --odb $(CLOCK_DIR)/fault/damaged.odb --out $(CLOCK_DIR)/fault --corners slow \
	    --spef $(CLOCK_DIR)/nominal.spef \
	    > $(CLOCK_DIR)/fault/report.log 2>&1; then \
	    echo "clock-report-fault: the report passed a damaged tree"; exit 1; fi
	grep 'clock_report: FAIL core_clk insertion delay' $(CLOCK_DIR)/fault/report.log
	python3 -c 'import json, sys; \
	    before, after = (json.load(open(path))["clocks"]["core_clk"]["max"] for path in sys.argv[1:]); \
	    print(f"clock-report-fault: core_clk insertion {before:.3f} ns undamaged, {after:.3f} ns damaged"); \
	    sys.exit(after - before < 0.5)' $(CLOCK_DIR)/slow.json $(CLOCK_DIR)/fault/slow.json
	@echo "clock-report-fault: the damaged tree failed as it must"
