# ---------------------------------------------------------------------------
# extra.mk : testbench runs beyond the twelve of sign-off
# ---------------------------------------------------------------------------
# The sign-off bench holds at most twelve runs, so the runs added after those
# were fixed run here, on the same testbench top, at both supported column
# counts. The 6-column build takes a copy of the top with its parameter
# default changed, because the bench sets no parameter.
EXTRA_DIR  := build/ardara_mc/extra
EXTRA_RTL  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EXTRA_TOP  := rtl/ardara_mc.sv
EXTRA_COLUMNS ?= 4 6

# One run a line: a name and its plusargs. Every run must end in BENCH PASS.
EXTRA_RUNS := tests/extra/runs.txt

.PHONY: bench-extra
.SECONDARY: $(foreach columns,$(EXTRA_COLUMNS),$(EXTRA_DIR)/c$(columns)/ardara_mc.sv)

$(EXTRA_DIR)/c%/ardara_mc.sv: $(EXTRA_TOP)
	mkdir -p $(@D)
	sed 's/parameter int INTERP_COLUMNS = 4/parameter int INTERP_COLUMNS = $*/' $< > $@
	grep -q 'parameter int INTERP_COLUMNS = $*' $@

$(EXTRA_DIR)/c%/Vardara_tb: $(EXTRA_DIR)/c%/ardara_mc.sv $(EXTRA_RTL) tb/ardara_tb.sv tb/models/sg13g2_slgcp_1.sv
	verilator --binary --timing --timescale 1ns/1ps -j 4 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style --top-module ardara_tb \
	    -Mdir $(@D) -o Vardara_tb $(filter-out $(EXTRA_TOP),$(EXTRA_RTL)) $(EXTRA_DIR)/c$*/ardara_mc.sv \
	    tb/models/sg13g2_slgcp_1.sv $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	    $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v tb/ardara_tb.sv > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# A run passes when it exits with 0 and its last line before Verilator's
# report is BENCH PASS. The recipe runs under -e and pipefail, so the run and
# the FIGURE filter must not end the loop when a run fails or prints no
# figure.
bench-extra: $(foreach columns,$(EXTRA_COLUMNS),$(EXTRA_DIR)/c$(columns)/Vardara_tb)
	@failed=0; \
	for columns in $(EXTRA_COLUMNS); do \
	    while read -r name plusargs; do \
	        case "$$name" in ''|'#'*) continue;; esac; \
	        log=$(EXTRA_DIR)/c$$columns/$$name.log; \
	        status=0; \
	        $(EXTRA_DIR)/c$$columns/Vardara_tb $$plusargs > $$log 2>&1 || status=$$?; \
	        if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	            echo "PASS $$columns columns $$name"; \
	        else \
	            echo "FAIL $$columns columns $$name ($$log)"; failed=1; \
	        fi; \
	        grep '^FIGURE' $$log | sed "s/^/    /" || true; \
	    done < $(EXTRA_RUNS); \
	done; \
	exit $$failed
