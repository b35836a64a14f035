# ---------------------------------------------------------------------------
# views.mk : hand-off views of the routed block
# ---------------------------------------------------------------------------
HANDOFF_DIR     := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ardara_mc_$(corner).lib)
HANDOFF_CHECK   := python3 scripts/check_views.py --odb $(FINAL) --sources $(BUILD_DIR)/pdn/power_sources.toml

.PHONY: handoff handoff-check handoff-fault

# One session a corner, so that no view carries another corner's delays.
# The slow session also writes the abstract, the netlist and the SDCs.
$(HANDOFF_DIR)/ardara_mc_%.lib: $(FINAL) flow/views.tcl flow/kit.tcl $(FUNC_SDC) $(SHIFT_SDC)
	mkdir -p $(@D)
	KIT_CORNERS=$* $(call run,$(OPENROAD) flow/views.tcl,$(@D)/$*.log)
	@grep '^handoff:' $(@D)/$*.log

$(HANDOFF_DIR)/ardara_mc.lef: $(HANDOFF_DIR)/ardara_mc_slow.lib

handoff: $(HANDOFF_LIBS) $(HANDOFF_DIR)/ardara_mc.lef $(GDS)
	cp $(GDS) $(HANDOFF_DIR)/ardara_mc.gds
	@ls $(HANDOFF_DIR)

# Each view read back, and the port timing of each Liberty model held to
# the flat analysis of the final database at its corner
handoff-check: handoff
	@mkdir -p $(HANDOFF_DIR)/check
	$(HANDOFF_CHECK) --views $(HANDOFF_DIR) --out $(HANDOFF_DIR)/check | tee $(HANDOFF_DIR)/check/check.log

# The check must fail on a fast view with one clock-to-output arc scaled and
# on an abstract with one pin removed. The flat figures of the last
# handoff-check are reused.
handoff-fault:
	test -s $(HANDOFF_DIR)/check/flat.json || { echo "handoff-fault: run make handoff-check first"; exit 1; }
	@for kind in lib lef; do \
	    folder=$(HANDOFF_DIR)/fault_$$kind; \
	    $(HANDOFF_CHECK) --views $(HANDOFF_DIR) --out $$folder --damage $$kind || exit 1; \
	    if $(HANDOFF_CHECK) --views $$folder --out $$folder --flat $(HANDOFF_DIR)/check/flat.json > $$folder/check.log 2>&1; then \
	        echo "handoff-fault: the check passed the damaged $$kind view"; exit 1; fi; \
	done
	grep -E '^check_views: FAIL fast: pred_valid clock-to-output max' $(HANDOFF_DIR)/fault_lib/check.log
	grep -E '^check_views: FAIL LEF pin cmd_valid missing' $(HANDOFF_DIR)/fault_lef/check.log
	@echo "handoff-fault: the damaged views failed as they must"
