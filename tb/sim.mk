# TESTBENCH SIMULATION

SIM_DIR := build/tb
SIM_BIN := $(SIM_DIR)/obj/Vbittern_mc_tb
SIM_PERIOD_NS := 0.7407
SIM_VERILATOR ?= verilator

SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(SIM_RTL)),)
SIM_RTL := rtl/bmc_pkg.sv $(filter-out rtl/bmc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
SIM_INC := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))' 2>/dev/null)
SIM_MODELS := $(sort $(wildcard tb/models/*.sv))
SIM_BENCH := tb/bittern_mc_tb.sv
SIM_PROBES := tb/bittern_mc_probes.sv

# RUNS
# The errors run plays the config case after its own, to keep sign-off's runs
# within twelve. The name of a run is that of its first case.
SIM_TESTS := basic workload warp obmc edges ring errors resets random footprints holds coefs
SIM_ARGS_errors := +then=config
SIM_ARGS_resets := +verilator+rand+reset+2 +seed=5
SIM_ARGS_random := +seed=11

# BUILD
# Unique X values let +verilator+rand+reset+2 randomize the start state. The
# folders of the RTL files are searched too, as sign-off does, so a module
# missing from the file list is still found. The probe file binds itself into
# the bench, which sign-off builds without it.
$(SIM_BIN): $(SIM_RTL) $(wildcard rtl/*.sv) $(SIM_MODELS) $(SIM_BENCH) $(SIM_PROBES)
	@mkdir -p $(SIM_DIR)
	$(SIM_VERILATOR) --binary --timing -j 4 --assert -Wno-fatal --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique --top-module bittern_mc_tb \
	  $(addprefix -I,$(SIM_INC) $(sort $(dir $(SIM_RTL)))) -Mdir $(SIM_DIR)/obj -o Vbittern_mc_tb \
	  $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(SIM_PROBES) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(SIM_DIR)/build.log; exit 1; }

# ONE RUN
# Expects name and args in the shell. The simulator's own closing lines and
# the probes line are skipped, so the verdict is the last line that the bench
# printed. The probes report after it, from a final block. A run without their
# line fails, and so does a missed target through its BENCH FAIL line.
SIM_RUN = start=$$(date +%s%N); \
	$(SIM_BIN) +test=$$name $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$name.log 2>&1; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^probes: ' -e '^[[:space:]]*$$' $(SIM_DIR)/$$name.log | tail -n 1); \
	result=FAIL; \
	if [ "$$verdict" = "BENCH PASS" ] && grep -q '^probes: ' $(SIM_DIR)/$$name.log \
	  && ! grep -q -e 'BENCH FAIL' -e '%Error' $(SIM_DIR)/$$name.log; then result=pass; fi; \
	label=$$name$$(echo " $$args" | sed -n 's/.* +then=\([^ ]*\).*/+\1/p'); \
	printf '%-14s %-4s %7d ms  %s\n' "$$label" "$$result" "$$milliseconds" \
	  "$$(grep -h -m 1 'BENCH FAIL' $(SIM_DIR)/$$name.log || grep -h -m 1 '^FIGURE cycles' $(SIM_DIR)/$$name.log)"; \
	[ "$$result" = pass ]

.PHONY: sim sim-one

sim: $(SIM_BIN)
	@failed=0; \
	for run in $(foreach test,$(SIM_TESTS),"$(test) $(SIM_ARGS_$(test))"); do \
	  set -- $$run; name=$$1; shift; args="$$*"; \
	  { $(SIM_RUN); } || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "$$failed of $(words $(SIM_TESTS)) runs failed, logs in $(SIM_DIR)"; exit 1; fi

sim-one: $(SIM_BIN)
	@if [ -z "$(TEST)" ]; then echo "give the run as TEST=name"; exit 2; fi
	@name=$(TEST); args="$(SIM_ARGS_$(TEST))"; $(SIM_RUN)

CI_EXTRA += sim
