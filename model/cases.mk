PYTHON ?= python3

.PHONY: cases model-check

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-check:
	$(PYTHON) model/test_model.py
