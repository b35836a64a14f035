# ---------------------------------------------------------------------------
# unit.mk : unit testbenches of the RTL units
# ---------------------------------------------------------------------------
UNIT_DIR    := $(BUILD_DIR)/unit
UNIT_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_MODELS := tb/models/sg13g2_slgcp_1.sv \
               $(UNIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(UNIT_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
               $(UNIT_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(UNIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# Benches with an INTERP_COLUMNS parameter are built at every supported
# column count. The benches with random stimulus run once a seed, the others
# once at the first seed, which sets only the initial values of the flops.
UNIT_COLUMNS ?= 4 6
UNIT_SEEDS   ?= 1 2 3 4
UNIT_FLAGS   ?=
UNIT_PLAIN   := addr_map_tb list_builder_tb axi_reader_tb
UNIT_SIZED   := interp_tb weight_tb ref_cache_tb
UNIT_SEEDED  := axi_reader_tb interp_tb weight_tb ref_cache_tb
UNIT_BUILDS  := $(UNIT_PLAIN) $(foreach bench,$(UNIT_SIZED),$(foreach columns,$(UNIT_COLUMNS),$(bench)-c$(columns)))

# Build folder, bench and extra Verilator options
define unit_build
$(UNIT_DIR)/$(1)/V$(2): $(RTL) tests/unit/$(2).sv $(UNIT_MODELS)
	mkdir -p $$(@D)
	verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -j 4 -Wno-fatal -Wno-lint \
	    -Wno-style -DFUNCTIONAL $(UNIT_FLAGS) $(3) --top-module $(2) -Mdir $$(@D) -o $$(@F) $(RTL) $(UNIT_MODELS) \
	    tests/unit/$(2).sv > $$(@D)/build.log 2>&1 || { tail -20 $$(@D)/build.log; exit 1; }
endef

$(foreach bench,$(UNIT_PLAIN),$(eval $(call unit_build,$(bench),$(bench),)))
$(foreach bench,$(UNIT_SIZED),$(foreach columns,$(UNIT_COLUMNS),\
    $(eval $(call unit_build,$(bench)-c$(columns),$(bench),-GINTERP_COLUMNS=$(columns)))))
$(eval $(call unit_build,addr_map_tb-fault,addr_map_tb,-DUNIT_FAULT))
$(eval $(call unit_build,ref_cache_tb-fault,ref_cache_tb,-DUNIT_FAULT))

unit_bench = $(firstword $(subst -c, ,$(1)))
unit_seeds = $(if $(filter $(call unit_bench,$(1)),$(UNIT_SEEDED)),$(UNIT_SEEDS),$(firstword $(UNIT_SEEDS)))

.PHONY: unit unit-fault

# A run passes when it exits with 0, prints no error, and its last line
# before Verilator's report is the bench's own pass line. Every run goes
# ahead when one fails, and the target then fails.
unit: $(foreach build,$(UNIT_BUILDS),$(UNIT_DIR)/$(build)/V$(call unit_bench,$(build)))
	@failed=0; \
	$(foreach build,$(UNIT_BUILDS),\
	for seed in $(call unit_seeds,$(build)); do \
	    bench=$(call unit_bench,$(build)); \
	    log=$(UNIT_DIR)/$(build)/seed$$seed.log; \
	    status=0; \
	    $(UNIT_DIR)/$(build)/V$$bench +seed=$$seed +verilator+seed+$$seed > $$log 2>&1 || status=$$?; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [[ "$$last" == "$$bench PASS"* ]] && ! grep -q 'ERROR\|FAIL\|%Error' $$log; then \
	        echo "PASS $(build) seed $$seed: $$last"; \
	    else \
	        echo "FAIL $(build) seed $$seed ($$log): $$last"; failed=1; \
	    fi; \
	done;) \
	exit $$failed

# Each fault build must fail on its own check: addr_map_tb with the chroma
# free-slot input tied to 1, ref_cache_tb with the luma plane base of store 9
# given for store 8.
unit-fault: $(UNIT_DIR)/addr_map_tb-fault/Vaddr_map_tb $(UNIT_DIR)/ref_cache_tb-fault/Vref_cache_tb
	log=$(UNIT_DIR)/addr_map_tb-fault/run.log; \
	if $(UNIT_DIR)/addr_map_tb-fault/Vaddr_map_tb > $$log 2>&1 && grep -q '^addr_map_tb PASS' $$log; then \
	    echo "unit-fault: addr_map_tb passed a mapper that ignores chroma_job_ready"; exit 1; fi; \
	grep -m1 'job_load with job_ready 1 (luma) and 0 (chroma)' $$log; \
	grep '^addr_map_tb FAIL' $$log
	log=$(UNIT_DIR)/ref_cache_tb-fault/run.log; \
	if $(UNIT_DIR)/ref_cache_tb-fault/Vref_cache_tb > $$log 2>&1 && grep -q '^ref_cache_tb PASS' $$log; then \
	    echo "unit-fault: ref_cache_tb passed a cache that reads the wrong plane base"; exit 1; fi; \
	grep -m1 'luma bank .* word .*, expected' $$log; \
	grep '^ref_cache_tb FAIL' $$log
	@echo "unit-fault: both fault builds failed as they must"
