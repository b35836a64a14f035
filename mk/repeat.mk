# ---------------------------------------------------------------------------
# repeat.mk : one stage built twice and compared by dump
# ---------------------------------------------------------------------------
STAGE      ?= cts
REPEAT_DIR := $(BUILD_DIR)/repeat/$(STAGE)

# Files that each stage reads from the build, its input database first
repeat_inputs_synth     :=
repeat_inputs_floorplan := synth/synth.v
repeat_inputs_scan      := floorplan/floorplan.odb
repeat_inputs_pdn       := scan/scan.odb
repeat_inputs_place     := pdn/pdn.odb
repeat_inputs_stitch    := place/place.odb
repeat_inputs_cts       := stitch/stitch.odb
repeat_inputs_groute    := cts/cts.odb
repeat_inputs_detour    := groute/groute.odb
repeat_inputs_droute    := detour/detour.odb
repeat_inputs_eco       := droute/droute.odb
repeat_inputs_resize    := eco/eco.odb eco/eco_slow.spef eco/eco_fast.spef
repeat_inputs_final     := resize/resize.odb
repeat_inputs_gds       := final/final.odb final/final.def

REPEAT_STAGES := synth floorplan scan pdn place stitch cts groute detour droute eco resize final gds
REPEAT_INPUTS := $(repeat_inputs_$(STAGE))
REPEAT_OUTPUT := $(if $(filter synth,$(STAGE)),synth/synth.v,$(if $(filter gds,$(STAGE)),final/final.gds,$(STAGE)/$(STAGE).odb))

# Detailed routing takes 12 or 8 threads, so those stages build one copy
# at a time.
REPEAT_SERIAL := droute eco resize

# One copy of the stage, from the inputs copied into its own build folder.
# The input database is taken as it is (make -o), so nothing before the
# stage is rebuilt.
define repeat_build
mkdir -p $(REPEAT_DIR)/$(1); \
for file in $(REPEAT_INPUTS); do mkdir -p $(REPEAT_DIR)/$(1)/$$(dirname $$file); cp $(BUILD_DIR)/$$file $(REPEAT_DIR)/$(1)/$$file; done; \
$(MAKE) --no-print-directory BUILD_DIR=$(REPEAT_DIR)/$(1) $(if $(REPEAT_INPUTS),-o $(REPEAT_DIR)/$(1)/$(firstword $(REPEAT_INPUTS))) \
    $(REPEAT_DIR)/$(1)/$(REPEAT_OUTPUT) > $(REPEAT_DIR)/$(1).log 2>&1 || { tail -20 $(REPEAT_DIR)/$(1).log; echo "repeat-check: copy $(1) of $(STAGE) failed"; exit 1; }
endef

# Canonical dump of one output
repeat_dump = $(if $(filter synth,$(STAGE)),cp $(1) $(2),$(if $(filter gds,$(STAGE)),$(PYTHON_EXE) scripts/dump_gds.py $(1) $(2) > $(2).log,$(PYROAD) scripts/dump_db.py $(1) $(2) > $(2).log 2>&1))

# Two dumps must be equal, or the first differing lines are shown.
define repeat_compare
if cmp -s $(1) $(2); then \
    echo "repeat-check: $(3) identical, $$(wc -l < $(1)) lines"; \
else \
    echo "repeat-check: $(3) differs"; \
    diff $(1) $(2) | head -20 || true; \
    exit 1; \
fi
endef

.PHONY: repeat-check repeat-check-fault

repeat-check:
	@test -n "$(filter $(STAGE),$(REPEAT_STAGES))" || { echo "repeat-check: STAGE must be one of $(REPEAT_STAGES)"; exit 1; }
	@for file in $(REPEAT_INPUTS); do test -f $(BUILD_DIR)/$$file || { echo "repeat-check: $(BUILD_DIR)/$$file is missing"; exit 1; }; done
	rm -rf $(REPEAT_DIR)
ifneq ($(filter $(STAGE),$(REPEAT_SERIAL)),)
	( $(call repeat_build,a) )
	( $(call repeat_build,b) )
else
	status=0; ( $(call repeat_build,a) ) & first=$$!; \
	( $(call repeat_build,b) ) || status=1; \
	wait $$first || status=1; exit $$status
endif
	for copy in a b; do $(call repeat_dump,$(REPEAT_DIR)/$$copy/$(REPEAT_OUTPUT),$(REPEAT_DIR)/$$copy.dump); done
	@$(call repeat_compare,$(REPEAT_DIR)/a.dump,$(REPEAT_DIR)/b.dump,$(STAGE) built twice)

# The comparison must fail on a dump of the placed database with one cell
# moved by a site.
REPEAT_FAULT_DB  ?= $(PLACE)
REPEAT_FAULT_DIR := $(BUILD_DIR)/repeat/fault

repeat-check-fault:
	@test -f $(REPEAT_FAULT_DB) || { echo "repeat-check-fault: $(REPEAT_FAULT_DB) is missing"; exit 1; }
	mkdir -p $(REPEAT_FAULT_DIR)
	$(PYROAD) scripts/dump_db.py $(REPEAT_FAULT_DB) $(REPEAT_FAULT_DIR)/clean.dump > $(REPEAT_FAULT_DIR)/clean.log 2>&1
	$(PYROAD) scripts/dump_db.py --damage $(REPEAT_FAULT_DB) $(REPEAT_FAULT_DIR)/damaged.dump > $(REPEAT_FAULT_DIR)/damaged.log 2>&1
	if ( $(call repeat_compare,$(REPEAT_FAULT_DIR)/clean.dump,$(REPEAT_FAULT_DIR)/damaged.dump,damaged copy) ) > $(REPEAT_FAULT_DIR)/compare.log; then \
	    cat $(REPEAT_FAULT_DIR)/compare.log; echo "repeat-check-fault: the comparison passed a moved cell"; exit 1; fi
	cat $(REPEAT_FAULT_DIR)/compare.log
	moved=$$(sed -n 's/^dump_db: moved \([^ ]*\) .*/\1/p' $(REPEAT_FAULT_DIR)/damaged.log); \
	test -n "$$moved" && grep -qF "> inst $$moved " $(REPEAT_FAULT_DIR)/compare.log
	@echo "repeat-check-fault: the dump with a moved cell failed the comparison as it must"

# ---------------------------------------------------------------------------
# Two whole builds compared stage by stage
# ---------------------------------------------------------------------------
# make compare-builds OTHER=path/to/ardara_mc compares the output of every
# stage in BUILD_DIR with the same output in OTHER by canonical dump, and
# fails if any differs or is missing. It uses the dump and the comparison of
# repeat-check, whose fault case is repeat-check-fault.
COMPARE_DIR := $(BUILD_DIR)/compare

.PHONY: compare-builds
compare-builds:
	@test -n "$(OTHER)" || { echo "compare-builds: name the other build folder as OTHER="; exit 1; }
	rm -rf $(COMPARE_DIR); mkdir -p $(COMPARE_DIR)
	@status=0; for stage in $(REPEAT_STAGES); do \
	    $(MAKE) --no-print-directory -f Makefile compare-stage STAGE=$$stage OTHER=$(OTHER) || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "compare-builds: every stage identical"; else echo "compare-builds: FAIL"; fi; exit $$status

.PHONY: compare-stage
compare-stage:
	@for folder in $(BUILD_DIR) $(OTHER); do test -f $$folder/$(REPEAT_OUTPUT) || { echo "compare-builds: $$folder/$(REPEAT_OUTPUT) is missing"; exit 1; }; done
	@$(call repeat_dump,$(BUILD_DIR)/$(REPEAT_OUTPUT),$(COMPARE_DIR)/$(STAGE).a.dump)
	@$(call repeat_dump,$(OTHER)/$(REPEAT_OUTPUT),$(COMPARE_DIR)/$(STAGE).b.dump)
	@$(call repeat_compare,$(COMPARE_DIR)/$(STAGE).a.dump,$(COMPARE_DIR)/$(STAGE).b.dump,$(STAGE) of both builds)
