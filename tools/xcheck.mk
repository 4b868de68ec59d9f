# RESET X CHECK
# poppy runs tb/reset_xcheck_tb.sv in four states. A run passes when poppy
# exits with 0 and the bench printed XCHECK PASS.

XCHECK_DIR := build/xcheck
XCHECK_BENCH := tb/reset_xcheck_tb.sv
XCHECK_TOP := bittern_mc_xcheck_tb
XCHECK_SEED ?= 1
XCHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
XCHECK_MODELS := $(sort $(wildcard tb/models/*.sv))
NETLIST ?= build/flow/synth/bittern_mc.v

XCHECK_SIM = poppy sim -f $(1) --top $(XCHECK_TOP) --seed $(XCHECK_SEED) --timescale 1ns/1ps \
             --threads 4 --build-threads 4

# Words: file list, log, further options. Prints the bench's own lines and
# leaves the exit status in status.
define XCHECK_RUN
start=$$(date +%s%N); $(call XCHECK_SIM,$(1)) $(3) > $(2) 2>&1; status=$$?; \
  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  grep -h -e '^XCHECK' -e '^FATAL' $(2); \
  echo "xcheck: exit $$status after $$milliseconds ms, log in $(2)"
endef

.PHONY: xcheck xcheck-netlist xcheck-test

xcheck:
	@mkdir -p $(XCHECK_DIR)/rtl
	@printf '%s\n' $(XCHECK_RTL) $(XCHECK_MODELS) $(XCHECK_BENCH) > $(XCHECK_DIR)/rtl/files.f
	@$(call XCHECK_RUN,$(XCHECK_DIR)/rtl/files.f,$(XCHECK_DIR)/rtl/xcheck.log); \
	  [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK_DIR)/rtl/xcheck.log

# The kit has behavioural models of its RVT cells only. The netlist uses the
# LVT and SLVT cells of the same functions, so the models are copied with the
# suffix changed. The SRAM comes from tb/models, and the clock gates from the
# kit.
XCHECK_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The design's package goes first, since the bench takes the lane count from it.
xcheck-netlist:
	@test -f "$(NETLIST)" || { echo "xcheck: no netlist at $(NETLIST)"; exit 1; }
	rm -rf $(XCHECK_DIR)/netlist
	mkdir -p $(XCHECK_DIR)/netlist/cells
	for vt in L SL; do \
	  for model in $(XCHECK_CELLS)/asap7sc7p5t_*_RVT_*.v $(XCHECK_CELLS)/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(XCHECK_DIR)/netlist/cells/$${vt}_$$(basename $$model); \
	  done; \
	done
	printf '%s\n' $(firstword $(XCHECK_RTL)) $(NETLIST) $(XCHECK_DIR)/netlist/cells/*.v tb/models/fakeram_256x128.sv $(XCHECK_BENCH) \
	  > $(XCHECK_DIR)/netlist/files.f
	@$(call XCHECK_RUN,$(XCHECK_DIR)/netlist/files.f,$(XCHECK_DIR)/netlist/xcheck.log,-nospecify); \
	  [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK_DIR)/netlist/xcheck.log

# A copy of the RTL whose apb_pslverr register has lost its reset must fail,
# with apb_pslverr unknown after the release. The bench's last step holds
# pred_ready low across a core reset, so a pred_valid register without reset
# fails it as well (an extra beat), but that copy is not run here.
XCHECK_FAULT := $(XCHECK_DIR)/fault

xcheck-test:
	rm -rf $(XCHECK_FAULT)
	mkdir -p $(XCHECK_FAULT)/rtl
	cp $(XCHECK_RTL) $(XCHECK_FAULT)/rtl/
	sed -i "/^      apb_pslverr <= 1'b0;$$/d" $(XCHECK_FAULT)/rtl/bmc_apb.sv
	test $$(diff rtl/bmc_apb.sv $(XCHECK_FAULT)/rtl/bmc_apb.sv | grep -c '^<') -eq 1
	@printf '%s\n' $(patsubst rtl/%,$(XCHECK_FAULT)/rtl/%,$(XCHECK_RTL)) $(XCHECK_MODELS) $(XCHECK_BENCH) \
	  > $(XCHECK_FAULT)/files.f
	@$(call XCHECK_RUN,$(XCHECK_FAULT)/files.f,$(XCHECK_FAULT)/xcheck.log); \
	  [ $$status -ne 0 ] && grep -q '^XCHECK FAIL' $(XCHECK_FAULT)/xcheck.log \
	  && grep -q '^XCHECK: apb_pslverr unknown after reset' $(XCHECK_FAULT)/xcheck.log \
	  && echo "xcheck-test: the copy without the apb_pslverr reset fails as it should"

CI_EXTRA += xcheck-test xcheck
