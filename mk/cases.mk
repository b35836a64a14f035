# ---------------------------------------------------------------------------
# cases.mk : testbench case files and reference model tests
# ---------------------------------------------------------------------------
PYTHON    ?= python3
CASES_DIR ?= tests/cases

.PHONY: cases model-test

cases:
	$(PYTHON) model/gen_cases.py --out $(CASES_DIR)

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py
