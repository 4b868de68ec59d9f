PYTHON ?= python3

.PHONY: cases model-check cases-test

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-check:
	$(PYTHON) model/test_model.py

# CASE GENERATOR TEST
# The coefs case with one filter row counted as not reached must stop the
# generator, and the message must name exactly that row.
CASES_TEST_DIR := build/cases-test
CASES_TEST_ROW := 2:V:warp:147

cases-test:
	@mkdir -p $(CASES_TEST_DIR)
	@if $(PYTHON) model/gen_cases.py --out $(CASES_TEST_DIR) --only coefs \
	  --leave-out $(CASES_TEST_ROW) > $(CASES_TEST_DIR)/coefs.log 2>&1; then \
	  echo "cases-test: FAIL, the generator passed without $(CASES_TEST_ROW)"; exit 1; \
	fi
	@if grep -qx 'coefs: filter rows not reached: 4/$(CASES_TEST_ROW)' $(CASES_TEST_DIR)/coefs.log; then \
	  echo "cases-test: pass, $$(grep -h 'not reached' $(CASES_TEST_DIR)/coefs.log)"; \
	else \
	  tail -n 5 $(CASES_TEST_DIR)/coefs.log; \
	  echo "cases-test: FAIL, the generator stopped for another reason"; exit 1; \
	fi

CI_EXTRA += cases-test
