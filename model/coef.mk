PYTHON ?= python3

.PHONY: coef coef-check

coef:
	$(PYTHON) model/gen_coef_pkg.py -o rtl/bmc_coef_pkg.sv

coef-check:
	$(PYTHON) model/gen_coef_pkg.py -o /dev/stdout | cmp - rtl/bmc_coef_pkg.sv
