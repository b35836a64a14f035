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

.PHONY: all synth floorplan scan pdn place ci-flow check-floorplan check-floorplan-fault FORCE
FORCE:

all: place
synth: $(SYNTH)
floorplan: $(FLOORPLAN)
scan: $(SCAN)
pdn: $(PDN)
place: $(PLACE)

# CI runs the flow through global placement.
ci-flow: place

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------------------
CHECK := $(PYROAD) scripts/check_floorplan.py --stat $(BUILD_DIR)/synth/stat.json \
         --plan $(BUILD_DIR)/scan/dft_plan.rpt --sources $(BUILD_DIR)/pdn/power_sources.toml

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
	@echo "check-floorplan-fault: the damaged floorplan failed as it must"

include $(wildcard mk/*.mk)

# ---------------------------------------------------------------------------
# Landing test
# ---------------------------------------------------------------------------
.PHONY: ci
ci:
	scripts/ci_steps.sh
