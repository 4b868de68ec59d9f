# SCAN SHIFT SIMULATION
# A run passes when poppy exits with 0 and the bench printed SCAN PASS.

SCAN_DIR := build/scan
SCAN_BENCH := tb/scan_shift_tb.sv
SCAN_TOP := bittern_mc_scan_tb
SCAN_SEED ?= 1
SCAN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The Makefile's NETLIST is the synthesized netlist, so only a NETLIST given
# on the command line replaces the placed one here.
SCAN_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),build/flow/place/bittern_mc.v)

SCAN_SIM = poppy sim -f $(1) --top $(SCAN_TOP) --seed $(SCAN_SEED) --timescale 1ns/1ps \
           -nospecify --threads 4 --build-threads 4

# Words: netlist, run folder. Prints the chains and the bench's own lines,
# and leaves the exit status in status.
define SCAN_RUN
test -f "$(1)" || { echo "scan: no netlist at $(1)"; exit 1; }; \
  mkdir -p $(2); \
  $(PYTHON) flow/scan_chains.py $(1) $(2) > $(2)/chains.txt || { cat $(2)/chains.txt; exit 1; }; \
  cat $(2)/chains.txt; \
  printf '%s\n' $(1) $(SCAN_DIR)/cells/*.v tb/models/fakeram_256x128.sv $(SCAN_BENCH) > $(2)/files.f; \
  start=$$(date +%s%N); $(call SCAN_SIM,$(2)/files.f) +params=$(2)/chains.hex > $(2)/scan.log 2>&1; status=$$?; \
  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  grep -h -e '^SCAN' -e '^chain ' -e '^FATAL' $(2)/scan.log; \
  echo "scan: exit $$status after $$milliseconds ms, log in $(2)/scan.log"
endef

.PHONY: scan-cells scan-sim scan-sim-test

# The kit has behavioural models of its RVT cells only, so the models are
# copied with the LVT and SLVT suffixes.
scan-cells:
	rm -rf $(SCAN_DIR)/cells
	mkdir -p $(SCAN_DIR)/cells
	for vt in L SL; do \
	  for model in $(SCAN_CELLS)/asap7sc7p5t_*_RVT_*.v $(SCAN_CELLS)/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(SCAN_DIR)/cells/$${vt}_$$(basename $$model); \
	  done; \
	done

scan-sim: scan-cells
	@$(call SCAN_RUN,$(SCAN_NETLIST),$(SCAN_DIR)/netlist); \
	  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/netlist/scan.log

# A copy with two SI connections of chain 3 swapped and one SE pin of chain 9
# tied low must fail. The swap leaves chain 3 whole but shorter, so only the
# total of the chain lengths shows it.
SCAN_FAULT := $(SCAN_DIR)/fault

scan-sim-test: scan-cells
	@test -f "$(SCAN_NETLIST)" || { echo "scan: no netlist at $(SCAN_NETLIST)"; exit 1; }
	rm -rf $(SCAN_FAULT)
	$(PYTHON) flow/scan_chains.py $(SCAN_NETLIST) $(SCAN_FAULT)/source --damage $(SCAN_FAULT)/bittern_mc.v \
	  | sed -n '/^damaged copy/,$$p'
	@$(call SCAN_RUN,$(SCAN_FAULT)/bittern_mc.v,$(SCAN_FAULT)/run); \
	  failed=$$(grep -o '^SCAN FAIL chain [0-9]*' $(SCAN_FAULT)/run/scan.log | sort -u | awk '{print $$4}' | tr '\n' ' '); \
	  [ $$status -ne 0 ] && grep -q '^SCAN FAIL total' $(SCAN_FAULT)/run/scan.log && [ "$$failed" = "9 " ] \
	  && echo "scan-sim-test: the damaged copy fails in the total and in chain 9 alone, as it should" \
	  || { echo "scan-sim-test: the damaged copy did not fail as expected (chains failed: $${failed:-none})"; exit 1; }

CI_EXTRA += scan-sim-test scan-sim
