# ---------------------------------------------------------------------------
# model.mk : Murphi protocol models, run outside CI
# ---------------------------------------------------------------------------

BUILD_DIR     ?= build
MODEL_BUILD   := $(BUILD_DIR)/model
MODELS        := cache_messages lookup_pipeline
# Three jobs in flight, as in the RTL's slots, at one set: with two sets the
# state space does not end within the time-out.
JOBS3_MODELS  := lookup_pipeline_jobs3 lookup_pipeline_jobs3_tags4
RUMUR_FLAGS   := --threads 4 --deadlock-detection off
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
MODEL_TIMEOUT := 300

# Seeded faults of each model, listed at SEEDED_FAULT in the model
FAULTS_cache_messages  := 1 2 3 4
FAULTS_lookup_pipeline := 1 2 3 4

FAULT_RUNS := $(foreach m,$(MODELS),$(foreach f,$(FAULTS_$(m)),$(m)_fault$(f)))

MODEL_RUNS := $(MODELS) $(FAULT_RUNS)

.PHONY: model model-faults
.SECONDARY: $(foreach r,$(MODEL_RUNS) $(JOBS3_MODELS),$(MODEL_BUILD)/$(r).m $(MODEL_BUILD)/$(r).c $(MODEL_BUILD)/$(r).bin)

model: $(MODELS:%=$(MODEL_BUILD)/%.pass) $(JOBS3_MODELS:%=$(MODEL_BUILD)/%.pass)

model-faults: $(FAULT_RUNS:%=$(MODEL_BUILD)/%.caught)

$(MODEL_BUILD):
	mkdir -p $@

# ---------------------------------------------------------------------------
# Verifiers
# ---------------------------------------------------------------------------

$(MODEL_BUILD)/%.m: model/%.m | $(MODEL_BUILD)
	cp $< $@

define seeded_model
$(MODEL_BUILD)/$(1)_fault$(2).m: model/$(1).m | $(MODEL_BUILD)
	sed 's/^\( *SEEDED_FAULT *\): 0;/\1: $(2);/' $$< > $$@
	grep -q 'SEEDED_FAULT *: $(2);' $$@
endef

$(foreach m,$(MODELS),$(foreach f,$(FAULTS_$(m)),$(eval $(call seeded_model,$(m),$(f)))))

$(MODEL_BUILD)/lookup_pipeline_jobs3.m: model/lookup_pipeline.m | $(MODEL_BUILD)
	sed -e 's/^\( *SETS *\): 2;/\1: 1;/' -e 's/^\( *JOBS *\): 2;/\1: 3;/' $< > $@
	grep -q 'SETS *: 1;' $@ && grep -q 'JOBS *: 3;' $@

$(MODEL_BUILD)/lookup_pipeline_jobs3_tags4.m: $(MODEL_BUILD)/lookup_pipeline_jobs3.m
	sed 's/^\( *TAGS *\): 3;/\1: 4;/' $< > $@
	grep -q 'TAGS *: 4;' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# A run that times out fails like a run that finds an error.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -E 'cover|states,' $(MODEL_BUILD)/$*.log
	touch $@

# The verifier exits with 1 when it finds an error and 124 on the timeout.
$(MODEL_BUILD)/%.caught: $(MODEL_BUILD)/%.bin
	rm -f $@
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "$*: seeded fault not caught (exit status $$status)"; exit 1; fi
	@grep -A 2 'error trace for' $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*/$*: /'
	touch $@
