# ---------------------------------------------------------------------------
# antenna.mk : antenna ratios on the GDS, the SRAMs' own metal and gates in
# ---------------------------------------------------------------------------
# The sign-off command's antenna check reads the routed database, where an
# SRAM is its LEF abstract, and the kit's antenna deck on the GDS counts a
# driver or diode that only a higher metal joins. This check runs the kit's
# deck with three edits, made at run time from the installed deck (nothing
# of the kit is kept in the repository): a diode counts on a layer only when
# the metal up to that layer joins it, the deck's diode bonus is off, and
# the deck's script folder points at the kit. The report is judged by
# scripts/antenna_report.py: it fails on a cumulative metal ratio over 220
# (10% over the deck's limit of 200), on any via-ratio or other item, and on
# a report that is missing or incomplete.
ANTENNA_DIR     := $(BUILD_DIR)/antenna
ANTENNA_DECKS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 4
ANTENNA_DECK    := $(ANTENNA_DIR)/strict.drc
# klayout exits with 0 when it cannot write its report, so the report is
# removed first and the judge fails on its absence. The report's path is
# absolute, since klayout takes a relative one from the input's folder.
antenna_run = rm -f $(3); klayout -b -r $(ANTENNA_DECK) -rd input=$(1) -rd topcell=$(2) -rd report=$(abspath $(3)) \
              -rd threads=$(ANTENNA_THREADS) > $(4) 2>&1 || { tail -30 $(4); exit 1; }

.PHONY: check-antenna check-antenna-fault

# Each edit must take, or the deck is not made.
$(ANTENNA_DECK): $(ANTENNA_DECKS)/antenna.drc mk/antenna.mk
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	grep -q "put('has_diode', 0)" $@.new
	grep -q '{ "d" => diode, var => eval' $@.new
	grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" $@.new
	grep -q "^script_dir = '$(ANTENNA_DECKS)'" $@.new
	mv $@.new $@

# About half an hour on the final GDS at 4 threads
check-antenna: $(ANTENNA_DECK) $(FINAL)
	test -s $(GDS) || { echo "check-antenna: no GDS at $(GDS)"; exit 1; }
	$(call antenna_run,$(GDS),ardara_mc,$(ANTENNA_DIR)/antenna.lyrdb,$(ANTENNA_DIR)/klayout.log)
	$(call run,$(PYROAD) scripts/antenna_report.py $(ANTENNA_DIR)/antenna.lyrdb --odb $(FINAL) \
	    --out $(ANTENNA_DIR)/summary.txt,$(ANTENNA_DIR)/report.log)
	@grep '^antenna_report: PASS' $(ANTENNA_DIR)/report.log

# A small GDS with an input on a 90 x 90 um Metal1 plate, and a second one
# on such a plate with a diode, must fail on the first gate's two
# transistors and nothing else.
check-antenna-fault: $(ANTENNA_DECK)
	@mkdir -p $(ANTENNA_DIR)/fault
	$(PYTHON_EXE) scripts/antenna_fault_gds.py $(ANTENNA_DIR)/fault/fault.gds
	$(call antenna_run,$(ANTENNA_DIR)/fault/fault.gds,antenna_fault,$(ANTENNA_DIR)/fault/fault.lyrdb,$(ANTENNA_DIR)/fault/klayout.log)
	if python3 scripts/antenna_report.py $(ANTENNA_DIR)/fault/fault.lyrdb > $(ANTENNA_DIR)/fault/report.log 2>&1; then \
	    echo "check-antenna-fault: the check passed an input on a bare plate"; exit 1; fi
	grep -q '^antenna_report: FAIL 14 items, 2 gates at or over the metal ratio limit of 200, 2 of them over 220, 0 items of other rules$$' \
	    $(ANTENNA_DIR)/fault/report.log || { cat $(ANTENNA_DIR)/fault/report.log; exit 1; }
	test $$(grep -c '^antenna_report: gate at (200\.72, [0-9.]*) in -: cumulative ratio' $(ANTENNA_DIR)/fault/report.log) -eq 2
	@echo "check-antenna-fault: the bare plate failed as it must, and the plate with a diode passed"
