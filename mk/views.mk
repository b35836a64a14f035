# ---------------------------------------------------------------------------
# views.mk : hand-off views of the routed block
# ---------------------------------------------------------------------------
HANDOFF_DIR           := $(BUILD_DIR)/handoff
HANDOFF_CORNERS       := slow typ fast
HANDOFF_SHIFT_CORNERS := slow fast
HANDOFF_LIBS          := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ardara_mc_$(corner).lib) \
                         $(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(HANDOFF_DIR)/ardara_mc_shift_$(corner).lib)
HANDOFF_SDCS          := $(HANDOFF_DIR)/ardara_mc_func.sdc $(HANDOFF_DIR)/ardara_mc_shift.sdc
HANDOFF_CHECK         := python3 scripts/check_views.py --odb $(FINAL) --sources $(BUILD_DIR)/pdn/power_sources.toml

# Named in the hand-off SDCs, for example HANDOFF_RUN="route run 10b"
HANDOFF_RUN ?=
export HANDOFF_RUN

.PHONY: handoff handoff-check handoff-fault

# One session a corner, so that no view carries another corner's delays.
# The slow session also writes the abstract and the netlist, and each
# functional session the parasitics that the shift session of its corner
# reads.
$(HANDOFF_DIR)/ardara_mc_%.lib: $(FINAL) flow/views.tcl flow/kit.tcl $(FUNC_SDC)
	mkdir -p $(@D)
	KIT_CORNERS=$* $(call run,$(OPENROAD) flow/views.tcl,$(@D)/$*.log)
	@grep '^handoff:' $(@D)/$*.log

$(HANDOFF_DIR)/ardara_mc_shift_%.lib: $(HANDOFF_DIR)/ardara_mc_%.lib flow/views.tcl flow/kit.tcl $(SHIFT_SDC)
	VIEW_MODE=shift KIT_CORNERS=$* $(call run,$(OPENROAD) flow/views.tcl,$(@D)/shift_$*.log)
	@grep '^handoff:' $(@D)/shift_$*.log

$(HANDOFF_DIR)/ardara_mc.lef: $(HANDOFF_DIR)/ardara_mc_slow.lib

# Sign-off SDC with its procedures' answers on the final database
$(HANDOFF_DIR)/ardara_mc_%.sdc: constraints/ardara_mc_%.sdc $(FINAL) flow/handoff_sdc.tcl flow/kit.tcl
	mkdir -p $(@D)
	HANDOFF_MODE=$* $(call run,$(OPENROAD) flow/handoff_sdc.tcl,$(@D)/sdc_$*.log)
	@grep '^handoff_sdc:' $(@D)/sdc_$*.log

handoff: $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_DIR)/ardara_mc.lef $(GDS)
	cp $(GDS) $(HANDOFF_DIR)/ardara_mc.gds
	@ls $(HANDOFF_DIR)

# Each view read back, the port timing of each Liberty model held to the
# flat analysis of the final database at its mode and corner, and each
# hand-off SDC read in plain OpenSTA and held to the sign-off SDC
handoff-check: handoff
	@mkdir -p $(HANDOFF_DIR)/check
	$(HANDOFF_CHECK) --views $(HANDOFF_DIR) --out $(HANDOFF_DIR)/check | tee $(HANDOFF_DIR)/check/check.log

# The check must fail on a fast view with one clock-to-output arc scaled, on
# an abstract with one pin removed, on a hand-off SDC with one budget
# changed and on one that calls a sign-off procedure again. The flat and
# sign-off figures of the last handoff-check are reused.
HANDOFF_FAULTS := lib:models lef:lef budget:sdc procedure:sdc

handoff-fault:
	test -s $(HANDOFF_DIR)/check/flat.json || { echo "handoff-fault: run make handoff-check first"; exit 1; }
	@for fault in $(HANDOFF_FAULTS); do \
	    kind=$${fault%%:*}; part=$${fault##*:}; folder=$(HANDOFF_DIR)/fault_$$kind; \
	    $(HANDOFF_CHECK) --views $(HANDOFF_DIR) --out $$folder --damage $$kind || exit 1; \
	    if $(HANDOFF_CHECK) --views $$folder --out $$folder --only $$part --flat $(HANDOFF_DIR)/check/flat.json \
	            > $$folder/check.log 2>&1; then \
	        echo "handoff-fault: the check passed the damaged $$kind view"; exit 1; fi; \
	done
	grep -E '^check_views: FAIL func fast: pred_valid clock-to-output max' $(HANDOFF_DIR)/fault_lib/check.log
	grep -E '^check_views: FAIL LEF pin cmd_valid missing' $(HANDOFF_DIR)/fault_lef/check.log
	grep -E '^check_views: FAIL func slow: port pred_valid setup' $(HANDOFF_DIR)/fault_budget/check.log
	grep -E '^check_views: FAIL ardara_mc_func.sdc names .*at_mean_arrival' $(HANDOFF_DIR)/fault_procedure/check.log
	grep -E '^check_views: FAIL func slow: the hand-off session had sign-off procedures after' $(HANDOFF_DIR)/fault_procedure/check.log
	@echo "handoff-fault: the damaged views failed as they must"
