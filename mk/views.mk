# ---------------------------------------------------------------------------
# views.mk : hand-off views of the routed block
# ---------------------------------------------------------------------------
HANDOFF_DIR     := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ardara_mc_$(corner).lib)

.PHONY: handoff

# One session a corner, so that no view carries another corner's delays.
$(HANDOFF_DIR)/ardara_mc_%.lib: $(BUILD_DIR)/final/final.odb flow/views.tcl flow/kit.tcl $(FUNC_SDC)
	mkdir -p $(@D)
	KIT_CORNERS=$* $(call run,$(OPENROAD) flow/views.tcl,$(@D)/$*.log)

handoff: $(HANDOFF_LIBS) $(BUILD_DIR)/final/final.gds
	cp $(BUILD_DIR)/final/final.gds $(HANDOFF_DIR)/ardara_mc.gds
	@ls $(HANDOFF_DIR)
