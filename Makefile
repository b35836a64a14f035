# ---------------------------------------------------------------------------
# Makefile : Ardara-MC implementation flow
# ---------------------------------------------------------------------------
SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

DESIGN_JSON    ?= design.json
BUILD_DIR      ?= build/ardara_mc
INTERP_COLUMNS ?= 4

ifeq ($(PDK_ROOT),)
$(error PDK_ROOT is not set)
endif

export DESIGN_JSON BUILD_DIR INTERP_COLUMNS PDK_ROOT
# Yosys's ABC hangs with a long TMPDIR.
export TMPDIR := /tmp

OPENROAD := openroad -no_init -threads 4 -exit
PYROAD   := openroad -no_init -threads 4 -python -exit

RTL      := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FUNC_SDC := constraints/ardara_mc_func.sdc

SYNTH     := $(BUILD_DIR)/synth/synth.v
FLOORPLAN := $(BUILD_DIR)/floorplan/floorplan.odb
SCAN      := $(BUILD_DIR)/scan/scan.odb
PDN       := $(BUILD_DIR)/pdn/pdn.odb
PLACE     := $(BUILD_DIR)/place/place.odb
STITCH    := $(BUILD_DIR)/stitch/stitch.odb
CTS       := $(BUILD_DIR)/cts/cts.odb
GROUTE    := $(BUILD_DIR)/groute/groute.odb
DETOUR    := $(BUILD_DIR)/detour/detour.odb
DROUTE    := $(BUILD_DIR)/droute/droute.odb
ECO       := $(BUILD_DIR)/eco/eco.odb
RESIZE    := $(BUILD_DIR)/resize/resize.odb
FINAL     := $(BUILD_DIR)/final/final.odb
GDS       := $(BUILD_DIR)/final/final.gds
SHIFT_SDC := constraints/ardara_mc_shift.sdc
# The GDS is streamed by a Python that has the klayout module.
PYTHON_EXE ?= python3

# ---------------------------------------------------------------------------
# Content hashes
# ---------------------------------------------------------------------------
# Each stage depends on a hash of its committed inputs and settings. The hash
# file is rewritten only when the content changes, so a fresh checkout or a
# touched file alone rebuilds nothing.
define content_hash
$(BUILD_DIR)/$(1)/inputs.sha: FORCE
	@mkdir -p $$(@D)
	@{ echo "$(3)"; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_hash,synth,$(DESIGN_JSON) $(RTL) flow/synth.tcl,INTERP_COLUMNS=$(INTERP_COLUMNS)))
$(eval $(call content_hash,floorplan,$(DESIGN_JSON) flow/kit.tcl flow/floorplan.tcl $(FUNC_SDC),))
$(eval $(call content_hash,scan,$(DESIGN_JSON) flow/kit.tcl flow/scan.tcl $(FUNC_SDC),))
$(eval $(call content_hash,pdn,$(DESIGN_JSON) flow/kit.tcl flow/pdn.tcl,))
$(eval $(call content_hash,place,$(DESIGN_JSON) flow/kit.tcl flow/place.tcl $(FUNC_SDC),))
$(eval $(call content_hash,stitch,$(DESIGN_JSON) flow/kit.tcl flow/stitch.tcl $(FUNC_SDC),))
$(eval $(call content_hash,cts,$(DESIGN_JSON) flow/kit.tcl flow/cts.tcl $(FUNC_SDC),))
$(eval $(call content_hash,groute,$(DESIGN_JSON) flow/kit.tcl flow/diodes.tcl flow/groute.tcl $(FUNC_SDC),))
$(eval $(call content_hash,detour,$(DESIGN_JSON) flow/kit.tcl flow/diodes.tcl flow/detour.tcl $(FUNC_SDC),))
$(eval $(call content_hash,droute,$(DESIGN_JSON) flow/kit.tcl flow/droute.tcl,))
$(eval $(call content_hash,eco,$(DESIGN_JSON) flow/kit.tcl flow/diodes.tcl flow/eco.tcl $(FUNC_SDC),))
$(eval $(call content_hash,resize,$(DESIGN_JSON) flow/kit.tcl flow/diodes.tcl flow/ports.tcl flow/resize.tcl $(FUNC_SDC),))
$(eval $(call content_hash,final,$(DESIGN_JSON) flow/kit.tcl flow/ports.tcl flow/final.tcl scripts/margins.py $(FUNC_SDC) $(SHIFT_SDC),))
$(eval $(call content_hash,gds,$(DESIGN_JSON) scripts/stream_gds.py,))

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
# A failing stage prints the end of its log.
run = $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

$(SYNTH): $(BUILD_DIR)/synth/inputs.sha
	SYNTH_DIR=$(@D) $(call run,yosys -c flow/synth.tcl,$(@D)/synth.log)
	@grep cells_without_buffers $(@D)/cells.txt

$(FLOORPLAN): $(SYNTH) $(BUILD_DIR)/floorplan/inputs.sha
	$(call run,$(OPENROAD) flow/floorplan.tcl,$(@D)/floorplan.log)
	@grep '^floorplan: core' $(@D)/floorplan.log

$(SCAN): $(FLOORPLAN) $(BUILD_DIR)/scan/inputs.sha
	$(call run,$(OPENROAD) flow/scan.tcl,$(@D)/scan.log)
	@grep '^scan:' $(@D)/scan.log

$(PDN): $(SCAN) $(BUILD_DIR)/pdn/inputs.sha
	$(call run,$(OPENROAD) flow/pdn.tcl,$(@D)/pdn.log)
	@grep 'PSM-0040' $(@D)/pdn.log

$(PLACE): $(PDN) $(BUILD_DIR)/place/inputs.sha
	$(call run,$(OPENROAD) flow/place.tcl,$(@D)/place.log)
	@grep '^place:' $(@D)/place.log

$(STITCH): $(PLACE) $(BUILD_DIR)/stitch/inputs.sha
	$(call run,$(OPENROAD) flow/stitch.tcl,$(@D)/stitch.log)
	@grep '^stitch:' $(@D)/stitch.log

$(CTS): $(STITCH) $(BUILD_DIR)/cts/inputs.sha
	$(call run,$(OPENROAD) flow/cts.tcl,$(@D)/cts.log)
	@grep '^cts:' $(@D)/cts.log

$(GROUTE): $(CTS) $(BUILD_DIR)/groute/inputs.sha
	$(call run,$(OPENROAD) flow/groute.tcl,$(@D)/groute.log)
	$(call run,$(PYROAD) scripts/layout_picture.py $@ $(@D)/groute.png,$(@D)/picture.log)
	@grep '^groute:' $(@D)/groute.log

# Nets that the last global routes left over their limits
$(DETOUR): $(GROUTE) $(BUILD_DIR)/detour/inputs.sha
	$(call run,$(OPENROAD) flow/detour.tcl,$(@D)/detour.log)
	@grep '^detour:' $(@D)/detour.log

# Detailed routing raises its own session to 12 threads.
$(DROUTE): $(DETOUR) $(BUILD_DIR)/droute/inputs.sha
	$(call run,$(OPENROAD) flow/droute.tcl,$(@D)/droute.log)
	@grep '^droute:' $(@D)/droute.log

# Repair on the routed database, with 8 threads for its detailed routing.
$(ECO): $(DROUTE) $(BUILD_DIR)/eco/inputs.sha
	$(call run,$(OPENROAD) flow/eco.tcl,$(@D)/eco.log)
	@grep '^eco:' $(@D)/eco.log

# Sizing on the extraction of the ECO stage's route, with 8 threads for its
# detailed routing unless RESIZE_THREADS names fewer
$(RESIZE): $(ECO) $(BUILD_DIR)/resize/inputs.sha
	$(call run,$(OPENROAD) flow/resize.tcl,$(@D)/resize.log)
	@grep '^resize:' $(@D)/resize.log

# Each mode is timed in a session of its own, and the typical corner in a
# third. The database is removed when a later pass fails, so that the stage
# runs again. A missed flow target is printed with the margins table and
# left to sign-off.
$(FINAL): $(RESIZE) $(BUILD_DIR)/final/inputs.sha
	$(call run,$(OPENROAD) flow/final.tcl,$(@D)/final.log)
	TIMING_MODE=shift $(OPENROAD) flow/final.tcl > $(@D)/final_shift.log 2>&1 || \
	    { tail -30 $(@D)/final_shift.log; rm -f $@; exit 1; }
	KIT_CORNERS=typ $(OPENROAD) flow/final.tcl > $(@D)/final_typ.log 2>&1 || \
	    { tail -30 $(@D)/final_typ.log; rm -f $@; exit 1; }
	@grep -h '^final:' $(@D)/final.log $(@D)/final_shift.log $(@D)/final_typ.log
	python3 scripts/margins.py $(@D) || { rm -f $@; exit 1; }

$(GDS): $(FINAL) $(BUILD_DIR)/gds/inputs.sha
	$(call run,$(PYTHON_EXE) scripts/stream_gds.py $(<D)/final.def $@,$(BUILD_DIR)/gds/stream.log)
	@grep '^stream_gds: wrote' $(BUILD_DIR)/gds/stream.log

.PHONY: all synth floorplan scan pdn place ci-flow check-floorplan check-floorplan-fault FORCE
FORCE:

all: place
synth: $(SYNTH)
floorplan: $(FLOORPLAN)
scan: $(SCAN)
pdn: $(PDN)
place: $(PLACE)

.PHONY: stitch cts groute detour droute eco resize final gds
stitch: $(STITCH)
cts: $(CTS)
groute: $(GROUTE)
detour: $(DETOUR)
droute: $(DROUTE)
eco: $(ECO)
resize: $(RESIZE)
final: $(FINAL)
gds: $(GDS)

# CI runs the flow through global placement.
ci-flow: place

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------------------
CHECK := $(PYROAD) scripts/check_floorplan.py --stat $(BUILD_DIR)/synth/stat.json \
         --plan $(BUILD_DIR)/scan/dft_plan.rpt --sources $(BUILD_DIR)/pdn/power_sources.toml \
         --channels $(BUILD_DIR)/floorplan/channels.rpt

check-floorplan: $(PLACE)
	@mkdir -p $(BUILD_DIR)/check
	$(call run,$(CHECK) --odb $(PLACE),$(BUILD_DIR)/check/check.log)
	@grep -E '^(PASS|FAIL|NOTE|floorplan check)' $(BUILD_DIR)/check/check.log

# The check must fail on a copy with a bank turned and moved.
check-floorplan-fault: $(PLACE)
	@mkdir -p $(BUILD_DIR)/fault
	$(call run,$(CHECK) --odb $(PLACE) --damage $(BUILD_DIR)/fault/damaged.odb,$(BUILD_DIR)/fault/damage.log)
	if $(CHECK) --odb $(BUILD_DIR)/fault/damaged.odb > $(BUILD_DIR)/fault/check.log 2>&1; then \
	    echo "check-floorplan-fault: the check passed a damaged floorplan"; exit 1; fi
	grep -E '^FAIL  (macro orientation|bank cluster)' $(BUILD_DIR)/fault/check.log
	$(call run,$(CHECK) --odb $(PLACE) --damage-outline $(BUILD_DIR)/fault/old_outline.odb,$(BUILD_DIR)/fault/damage_outline.log)
	if $(CHECK) --odb $(BUILD_DIR)/fault/old_outline.odb > $(BUILD_DIR)/fault/check_outline.log 2>&1; then \
	    echo "check-floorplan-fault: the check passed the RTL-freeze outline"; exit 1; fi
	grep -E '^FAIL  outline ' $(BUILD_DIR)/fault/check_outline.log
	@echo "check-floorplan-fault: the damaged floorplan and the old outline failed as they must"

# Standard cells and macros over the core of the final database
.PHONY: check-utilization check-utilization-fault
check-utilization: $(FINAL)
	@mkdir -p $(BUILD_DIR)/check
	$(call run,$(CHECK) --odb $(PLACE) --final $(FINAL),$(BUILD_DIR)/check/utilization.log)
	@grep -E '^(FAIL|PASS  utilization|floorplan check)' $(BUILD_DIR)/check/utilization.log

# The band must fail on the final database at the RTL-freeze outline.
check-utilization-fault: $(FINAL)
	@mkdir -p $(BUILD_DIR)/fault
	$(call run,$(CHECK) --odb $(FINAL) --damage-outline $(BUILD_DIR)/fault/old_final.odb,$(BUILD_DIR)/fault/damage_final.log)
	if $(CHECK) --odb $(PLACE) --final $(BUILD_DIR)/fault/old_final.odb > $(BUILD_DIR)/fault/utilization.log 2>&1; then \
	    echo "check-utilization-fault: the check passed the final layout at the old outline"; exit 1; fi
	grep -E '^FAIL  utilization final ' $(BUILD_DIR)/fault/utilization.log
	@echo "check-utilization-fault: the final layout at the old outline failed as it must"

include $(wildcard mk/*.mk)

# ---------------------------------------------------------------------------
# Landing test
# ---------------------------------------------------------------------------
.PHONY: ci
ci:
	scripts/ci_steps.sh
