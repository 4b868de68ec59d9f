SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
PYTHON ?= python3

# PRODUCT
# Without VARIANT the targets build BITTERN-MC, release 1.1. VARIANT=2l
# builds the two-lane derivative in its own folder from the settings in
# variants/2l/variant.mk, with the same scripts.
VARIANT ?=
ifneq ($(VARIANT),)
include variants/$(VARIANT)/variant.mk
endif
VIEW := $(or $(VARIANT_VIEW),bittern_mc)
DESIGN_FILE := $(or $(VARIANT_DESIGN),design.json)

BUILD := $(or $(VARIANT_BUILD),build/flow)
STAMPS := $(BUILD)/stamps
ORFS_WORK := $(abspath $(BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/bittern_mc/base

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/bmc_pkg.sv $(filter-out rtl/bmc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

include tools/tools.mk
include tools/layout.mk
include tools/eco.mk
include tools/views.mk
-include tb/sim.mk
-include model/cases.mk
-include model/coef.mk
-include model/murphi/model.mk
-include tools/xcheck.mk
-include tools/scan.mk

.PHONY: power-assert-test power-enables-equiv power-enables-equiv-test gate-report layout power-check power-groups power-groups-test all variant-src synth synth-lanes2 floorplan place cts route final eco views ci signoff signoff-early \
        reports report-timing reports-test check-route check-route-test route-overflow-test \
        variant-sim variant-sim-one check-place check-place-test check-outline check-outline-test check-floorplan check-floorplan-test equiv run-signoff signoff-product ci-bench ci-flow ci-2l ci-variant ci-variant-bench ci-power check-eco clean FORCE

all: place views

# STAMPS
# A stamp holds the hash of a stage's inputs and changes only when their
# content does, so a stage is redone for changed content and not for dates.
# The thread count is an input too, because the placer and the router may
# order their work by it.
RUN_SETTINGS = $(LAYOUT_VERSION) threads $(THREADS)
LAYOUT_TOOL_FILES := tools/layout.mk tools/failing_paths.tcl
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/bittern_mc.v

# A variant synthesizes a patched copy of the RTL and testbench.
ifneq ($(VARIANT),)
VARIANT_SRC := $(BUILD)/src
VARIANT_SRC_STAMP := $(VARIANT_SRC)/stamp

$(STAMPS)/variant_src: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(VARIANT_RTL_PATCHES) $(VARIANT_TB_PATCHES),$(VARIANT))

$(VARIANT_SRC_STAMP): $(STAMPS)/variant_src
	rm -rf $(VARIANT_SRC)
	mkdir -p $(VARIANT_SRC)
	cp -r rtl tb $(VARIANT_SRC)/
	for patch in $(VARIANT_RTL_PATCHES) $(VARIANT_TB_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(VARIANT_SRC) < $$patch || exit 1; \
	done
	for file in $(RTL_FILES); do test -f $$file || { echo "$(DESIGN_FILE) names $$file, which the copy lacks"; exit 1; }; done
	touch $@
endif

variant-src: $(VARIANT_SRC_STAMP)

$(STAMPS)/synth: FORCE | $(VARIANT_SRC_STAMP)
	$(call stamp,$(sort $(RTL_FILES) $(wildcard rtl/*.sv)) tools/synth.tcl tools/tools.mk flow/bittern_mc.sdc,$(RTL_FILES) $(SYNTH_VERSION) threads $(THREADS))

$(NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(THREADS) $(call SYNTH_CMD,$(SYNTH_DIR),$(RTL_FILES)) > $(BUILD)/synth.log 2>&1 || { tail -30 $(BUILD)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/synth.log || true
	echo "rtl $$(cat $(RTL_FILES) | sha256sum | cut -c1-12)" > $(SYNTH_DIR)/summary.txt
	$(PYTHON) flow/cell_report.py $(SYNTH_DIR)/bittern_mc.v >> $(SYNTH_DIR)/summary.txt
	@cat $(SYNTH_DIR)/summary.txt

synth: $(NETLIST)

# The record run at two lanes, from a copy of the package.
LANES2_DIR := $(BUILD)/synth_lanes2
synth-lanes2:
	mkdir -p $(LANES2_DIR)/rtl $(LANES2_DIR)/out
	sed 's/localparam int LANES = 4;/localparam int LANES = 2;/' rtl/bmc_pkg.sv > $(LANES2_DIR)/rtl/bmc_pkg.sv
	grep -q 'LANES = 2;' $(LANES2_DIR)/rtl/bmc_pkg.sv
	SYNTH_THREADS=$(THREADS) $(call SYNTH_CMD,$(LANES2_DIR)/out,$(subst rtl/bmc_pkg.sv,$(LANES2_DIR)/rtl/bmc_pkg.sv,$(RTL_FILES))) > $(LANES2_DIR)/synth.log 2>&1 || { tail -30 $(LANES2_DIR)/synth.log; exit 1; }
	$(PYTHON) flow/cell_report.py $(LANES2_DIR)/out/bittern_mc.v | tee $(LANES2_DIR)/summary.txt

# LAYOUT
# The ORFS stages run on the synthesized netlist, each from its own do- target.
# The outline follows the netlist until RTL freeze, when build/flow/outline.mk
# is committed as flow/outline.mk.
ifneq ($(VARIANT),)
OUTLINE := variants/$(VARIANT)/variant.mk
else ifneq ($(wildcard flow/outline.mk),)
OUTLINE := flow/outline.mk
else
OUTLINE := $(BUILD)/outline.mk
endif
# A variant in another product's outline names that outline file, which our
# scripts read for the die and core.
OUTLINE_VALUES := $(or $(VARIANT_OUTLINE),$(OUTLINE))
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
       WORK_HOME=$(ORFS_WORK) NETLIST=$(ORFS_RESULTS)/1_2_yosys.v OUTLINE=$(abspath $(OUTLINE)) \
       OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS)
EXPORT = ODB_FILE=$(ORFS_RESULTS)/$(1).odb SDC_FILE=$(ORFS_RESULTS)/$(1).sdc OUT=$(abspath $(2)) $(3) \
         $(LAYOUT_CMD) flow/export.tcl > $(2)_export.log 2>&1 || { tail -30 $(2)_export.log; exit 1; }

FLOORPLAN_DEF := $(BUILD)/floorplan/bittern_mc.def
FLOORPLAN_INPUTS := $(NETLIST) $(wildcard $(OUTLINE) $(VARIANT_OUTLINE)) flow/bittern_mc.sdc flow/config.mk flow/outline.py flow/macros.tcl \
                    flow/dont_use.tcl flow/taps.tcl flow/grid.tcl flow/scan_swap.tcl flow/export.tcl

$(STAMPS)/floorplan: FORCE | $(NETLIST)
	$(call stamp,$(FLOORPLAN_INPUTS) $(LAYOUT_TOOL_FILES),$(RUN_SETTINGS))

# The floorplan starts a new ORFS work folder, so every later stage is redone
# on it rather than left on results that are gone.
$(FLOORPLAN_DEF): $(STAMPS)/floorplan
	rm -rf $(ORFS_WORK) $(BUILD)/floorplan $(addprefix $(STAMPS)/,place cts route final eco)
	mkdir -p $(ORFS_RESULTS)
	$(PYTHON) flow/outline.py $(NETLIST) $(BUILD)/outline.mk
	cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp flow/bittern_mc.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan > $(BUILD)/floorplan.log 2>&1 || { tail -30 $(BUILD)/floorplan.log; exit 1; }
	$(call EXPORT,2_floorplan,$(BUILD)/floorplan)

floorplan: $(FLOORPLAN_DEF)

PLACE_DEF := $(BUILD)/place/bittern_mc.def
PLACE_INPUTS := $(FLOORPLAN_DEF) flow/config.mk flow/bittern_mc.sdc flow/scan_stitch.tcl flow/pins.tcl flow/place_repair.tcl flow/export.tcl \
                $(PIN_ABSTRACT)

$(STAMPS)/place: FORCE | $(FLOORPLAN_DEF)
	$(call stamp,$(PLACE_INPUTS) $(LAYOUT_TOOL_FILES),$(RUN_SETTINGS))

$(PLACE_DEF): $(STAMPS)/place
	rm -rf $(BUILD)/place
	$(ORFS) do-place > $(BUILD)/place.log 2>&1 || { tail -30 $(BUILD)/place.log; exit 1; }
	$(call EXPORT,3_place,$(BUILD)/place)
	$(PYTHON) flow/slack_by_unit.py $(BUILD)/place/failing.tsv > $(BUILD)/place/slack_by_unit.txt
	@cat $(BUILD)/place/timing.txt

place: $(PLACE_DEF)

CTS_DEF := $(BUILD)/cts/bittern_mc.def
CTS_INPUTS := $(PLACE_DEF) flow/config.mk flow/post_place.mk flow/bittern_mc.sdc flow/cts_setup.tcl flow/cts_repair.tcl flow/export.tcl

$(STAMPS)/cts: FORCE | $(PLACE_DEF)
	$(call stamp,$(CTS_INPUTS) $(LAYOUT_TOOL_FILES),$(RUN_SETTINGS))

$(CTS_DEF): $(STAMPS)/cts
	rm -rf $(BUILD)/cts
	$(ORFS) do-cts > $(BUILD)/cts.log 2>&1 || { tail -30 $(BUILD)/cts.log; exit 1; }
	$(call EXPORT,4_cts,$(BUILD)/cts,TREE=1 SDC_FILE=$(abspath flow/bittern_mc.sdc))
	@cat $(BUILD)/cts/timing.txt

cts: $(CTS_DEF)

# The clock gates' enable slack and the tree's buffers after the tree.
gate-report: $(CTS_DEF)
	ODB_FILE=$(ORFS_RESULTS)/4_cts.odb SDC_FILE=$(abspath flow/bittern_mc.sdc) OUT=$(abspath $(BUILD)/cts) \
	  $(LAYOUT_CMD) flow/gate_report.tcl > $(BUILD)/gate_report.log 2>&1 || { tail -20 $(BUILD)/gate_report.log; exit 1; }
	grep -h -E "CTS-0018|CTS-0901" $(BUILD)/cts.log >> $(BUILD)/cts/gates.txt
	@cat $(BUILD)/cts/gates.txt

ROUTE_DEF := $(BUILD)/route/bittern_mc.def
ROUTE_INPUTS := $(CTS_DEF) flow/config.mk flow/post_place.mk flow/bittern_mc.sdc flow/grt_setup.tcl flow/export.tcl

$(STAMPS)/route: FORCE | $(CTS_DEF)
	$(call stamp,$(ROUTE_INPUTS) $(LAYOUT_TOOL_FILES),$(RUN_SETTINGS))

# A full global route stops on overflow, but the incremental routes after
# its repairs accept some, so the route summary counts what the saved global
# route still has.
$(ROUTE_DEF): $(STAMPS)/route
	rm -rf $(BUILD)/grt $(BUILD)/route $(ORFS_WORK)/reports/asap7/bittern_mc/base/congestion*.rpt
	$(ORFS) do-5_1_grt > $(BUILD)/grt.log 2>&1 || { tail -30 $(BUILD)/grt.log; exit 1; }
	$(call EXPORT,5_1_grt,$(BUILD)/grt,TREE=1 SDC_FILE=$(abspath flow/bittern_mc.sdc))
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BUILD)/route.log 2>&1 || { tail -30 $(BUILD)/route.log; exit 1; }
	$(call EXPORT,5_route,$(BUILD)/route,TREE=1 ROUTED=1 SDC_FILE=$(abspath flow/bittern_mc.sdc))

ROUTE_SUMMARY := $(BUILD)/route/route_summary.txt
OVERFLOW_DIR := $(BUILD)/route/overflow
$(ROUTE_SUMMARY): $(ROUTE_DEF) flow/grt_overflow.tcl flow/grt_setup.tcl flow/route_summary.py
	rm -rf $(OVERFLOW_DIR)
	ODB_FILE=$(ORFS_RESULTS)/5_1_grt.odb OUT=$(abspath $(OVERFLOW_DIR)) \
	  $(LAYOUT_CMD) flow/grt_overflow.tcl > $(BUILD)/route/overflow.log 2>&1 || { tail -20 $(BUILD)/route/overflow.log; exit 1; }
	$(PYTHON) flow/route_summary.py $(ORFS_WORK)/logs/asap7/bittern_mc/base $(ORFS_WORK)/reports/asap7/bittern_mc/base \
	  $(OVERFLOW_DIR)/overflow.txt > $@
	@cat $(BUILD)/route/timing.txt $@

route: $(ROUTE_SUMMARY)

# The count must see overflow on the same routes once the layer adjustment
# takes three more points of every layer's tracks.
route-overflow-test: $(ROUTE_DEF)
	rm -rf $(BUILD)/overflow_test
	ODB_FILE=$(ORFS_RESULTS)/5_1_grt.odb OUT=$(abspath $(BUILD)/overflow_test) OVERFLOW_TEST_ADJUSTMENT=0.13 \
	  $(LAYOUT_CMD) flow/grt_overflow.tcl > $(BUILD)/overflow_test.log 2>&1 || { tail -20 $(BUILD)/overflow_test.log; exit 1; }
	if grep -qx 'grt_overflow 0' $(BUILD)/overflow_test/overflow.txt; then \
	  echo "route-overflow-test: no overflow counted at the raised adjustment"; exit 1; fi
	@echo "route-overflow-test: $$(cat $(BUILD)/overflow_test/overflow.txt) at the raised adjustment, as it should"

FINAL_DIR := $(BUILD)/final
FINAL_DEF := $(FINAL_DIR)/bittern_mc.def

$(STAMPS)/final: FORCE | $(ROUTE_DEF)
	$(call stamp,$(ROUTE_DEF) flow/config.mk flow/post_place.mk flow/bittern_mc.sdc flow/final_setup.tcl $(LAYOUT_TOOL_FILES),$(RUN_SETTINGS))

$(FINAL_DEF): $(STAMPS)/final
	rm -rf $(FINAL_DIR)
	mkdir -p $(FINAL_DIR)
	$(ORFS) do-finish do-gds > $(BUILD)/final.log 2>&1 || { tail -30 $(BUILD)/final.log; exit 1; }
	cp $(ORFS_RESULTS)/6_final.odb $(FINAL_DIR)/bittern_mc.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(FINAL_DIR)/bittern_mc.sdc
	cp $(ORFS_RESULTS)/6_final.v $(FINAL_DIR)/bittern_mc.v
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL_DIR)/bittern_mc.gds
	cp $(ORFS_RESULTS)/6_final.def $(FINAL_DEF)

final: $(FINAL_DEF)

# ECO
# The routed layout is timed as sign-off times it, and what still fails is
# mended in place. A clean layout passes through unchanged. A changed one is
# reported and streamed again as the eco variant of the ORFS run.
ECO_DIR := $(BUILD)/eco
ECO_DEF := $(ECO_DIR)/bittern_mc.def
ECO_RESULTS := $(ORFS_WORK)/results/asap7/bittern_mc/eco

$(STAMPS)/eco: FORCE | $(FINAL_DEF)
	$(call stamp,$(FINAL_DEF) flow/bittern_mc.sdc flow/eco.tcl flow/mode_slack.tcl flow/timing_setup.tcl flow/final_setup.tcl $(LAYOUT_TOOL_FILES),$(RUN_SETTINGS))

# The shift mode is timed in a session of its own first, at the slow corner.
$(ECO_DEF): $(STAMPS)/eco
	rm -rf $(ECO_DIR) $(ECO_RESULTS)
	mkdir -p $(ECO_DIR)/shift $(ECO_RESULTS)
	ODB_FILE=$(abspath $(FINAL_DIR)/bittern_mc.odb) SDC_FILE=$(abspath flow/bittern_mc.sdc) MODE=shift CORNER=slow \
	  OUT=$(abspath $(ECO_DIR)/shift) $(LAYOUT_CMD) flow/mode_slack.tcl > $(BUILD)/eco_shift.log 2>&1 \
	  || { tail -30 $(BUILD)/eco_shift.log; exit 1; }
	cp $(FINAL_DIR)/bittern_mc.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FINAL_DIR)/bittern_mc.sdc $(ECO_RESULTS)/6_final.sdc
	ODB_FILE=$(abspath $(FINAL_DIR)/bittern_mc.odb) SDC_FILE=$(abspath flow/bittern_mc.sdc) \
	  SHIFT_SETUP_WNS=$$(awk '$$1 == "setup_wns_ps" { print $$2 }' $(ECO_DIR)/shift/slack.txt) \
	  ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb OUT=$(abspath $(ECO_DIR)) \
	  DONT_USE_CELLS="$$($(ORFS) print-DONT_USE_CELLS | sed -n 's/^DONT_USE_CELLS: //p')" \
	  FILL_CELLS="$$($(ORFS) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')" \
	  $(LAYOUT_CMD) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || { tail -30 $(BUILD)/eco.log; exit 1; }
	@cat $(ECO_DIR)/eco.txt
	if grep -q "^changed 1" $(ECO_DIR)/eco.txt; then \
	  $(ORFS) FLOW_VARIANT=eco do-6_report do-gds > $(BUILD)/eco_final.log 2>&1 || { tail -30 $(BUILD)/eco_final.log; exit 1; }; \
	  for kind in odb sdc v gds def; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_DIR)/bittern_mc.$$kind; done; \
	else \
	  for kind in odb sdc v gds def; do cp $(FINAL_DIR)/bittern_mc.$$kind $(ECO_DIR)/bittern_mc.$$kind; done; \
	fi

eco: $(ECO_DEF)

# FINAL LAYOUT
# Reports, hand-off, pictures and sign-off take the layout of release 1.1,
# the functional ECO on the 1.0 layout. The derivative has no functional ECO:
# its layout is that of its own ECO round.
ifeq ($(VARIANT),)
include eco/eco.mk
LAYOUT_DIR := $(RLAST_DIR)
LAYOUT_DEF := $(RLAST_DEF)
SIGNOFF_CONFIG := $(RLAST_CONFIG)
SIGNOFF_SRC := $(RLAST_SRC)/stamp
EARLY_CONFIG := signoff/bittern_mc.toml
else
LAYOUT_DIR := $(ECO_DIR)
LAYOUT_DEF := $(ECO_DEF)
SIGNOFF_CONFIG := $(VARIANT_CONFIG)
SIGNOFF_SRC := $(VARIANT_SRC_STAMP)
EARLY_CONFIG := $(VARIANT_CONFIG)
endif

# The sign-off command's output folder of this product.
SIGNOFF_NAME := $(if $(VARIANT),$(basename $(notdir $(VARIANT_CONFIG))),bittern_mc-rlast)

# POWER
# Sign-off's power report summed by cell kind and register group. The power
# check alone runs on the final layout in a folder of its own, so that it
# leaves the whole run's folder as it is.
POWER_CHECK := $(BUILD)/power_check
power-check: $(LAYOUT_DEF) $(SIGNOFF_SRC)
	signoff run $(SIGNOFF_CONFIG) --only power --out $(POWER_CHECK) -j 4
	$(PYTHON) flow/power_groups.py $(POWER_CHECK)/power/instances.tsv --out $(BUILD)/power_groups.txt

power-groups:
	$(PYTHON) flow/power_groups.py build/signoff/$(SIGNOFF_NAME)/power/instances.tsv --out $(BUILD)/power_groups.txt

# A copy of the report with one row cut short must fail.
power-groups-test:
	mkdir -p $(BUILD)/power_groups_test
	awk -F'\t' -v OFS='\t' 'NR == 1000 { NF = 5 } { print }' build/signoff/$(SIGNOFF_NAME)/power/instances.tsv \
	  > $(BUILD)/power_groups_test/instances.tsv
	if $(PYTHON) flow/power_groups.py $(BUILD)/power_groups_test/instances.tsv > $(BUILD)/power_groups_test/result.txt; then \
	  echo "power-groups-test: the damaged report passed"; exit 1; fi
	@echo "power-groups-test: the damaged report fails as it should"

# RELEASE 1.2: ENABLE GATES
# The gates of the first part of the power patch take the place of enable
# multiplexers. Like every gate they are held open while the core's reset is
# asserted, where release 1.1 held these registers, none of which has a
# reset. The proof copy is the RTL with that part of the patch and the new
# gates' reset input tied low. It is synthesized as release 1.1 is and proved
# in two steps: its netlist against release 1.1's netlist register by
# register, a gate standing for the enable of its flops, and its netlist
# against its own RTL. Release 1.1's netlist is proved against its RTL in CI
# (rlast-equiv).
ifeq ($(VARIANT),power)
ENABLES_BUILD := $(BUILD)/enables
ENABLES_SRC := $(ENABLES_BUILD)/src
ENABLES_RTL := $(patsubst $(VARIANT_SRC)/%,$(ENABLES_SRC)/%,$(RTL_FILES))
ENABLES_SYNTH := $(ENABLES_BUILD)/synth
ENABLES_NETLIST := $(ENABLES_SYNTH)/bittern_mc.v
ENABLES_PATCH := variants/power/enables.patch
RELEASE_11_NETLIST := build/flow/rlast/synth/bittern_mc.v

$(STAMPS)/enables_src: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv)) eco/rlast/rtl.patch $(ENABLES_PATCH),enables)

# Each gate that the patch adds has its reset line tied low, and no other.
$(ENABLES_SRC)/stamp: $(STAMPS)/enables_src
	rm -rf $(ENABLES_SRC)
	mkdir -p $(ENABLES_SRC)
	cp -r rtl $(ENABLES_SRC)/
	sed "s/^\(+ *\.reset *\)(rst),$$/\1(1'b0),/" $(ENABLES_PATCH) > $(ENABLES_BUILD)/proof.patch
	test $$(grep -c "^+ *bmc_clock_gate " $(ENABLES_PATCH)) -eq $$(grep -c "^+ *\.reset *(1'b0),$$" $(ENABLES_BUILD)/proof.patch)
	test $$(diff $(ENABLES_PATCH) $(ENABLES_BUILD)/proof.patch | grep -c "^>") -eq $$(grep -c "^+ *bmc_clock_gate " $(ENABLES_PATCH))
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ENABLES_SRC) < eco/rlast/rtl.patch
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ENABLES_SRC) < $(ENABLES_BUILD)/proof.patch
	touch $@

$(STAMPS)/enables_synth: FORCE | $(ENABLES_SRC)/stamp
	$(call stamp,$(sort $(wildcard rtl/*.sv)) eco/rlast/rtl.patch $(ENABLES_BUILD)/proof.patch tools/synth.tcl tools/tools.mk flow/bittern_mc.sdc,$(SYNTH_VERSION) threads $(THREADS))

$(ENABLES_NETLIST): $(STAMPS)/enables_synth
	rm -rf $(ENABLES_SYNTH)
	mkdir -p $(ENABLES_SYNTH)
	SYNTH_THREADS=$(THREADS) $(call SYNTH_CMD,$(ENABLES_SYNTH),$(ENABLES_RTL)) > $(ENABLES_BUILD)/synth.log 2>&1 \
	  || { tail -30 $(ENABLES_BUILD)/synth.log; exit 1; }

$(RELEASE_11_NETLIST): FORCE
	$(MAKE) --no-print-directory VARIANT= rlast-synth

power-enables-equiv: $(ENABLES_NETLIST) $(RELEASE_11_NETLIST)
	$(call PAIRED_EQUIV_CMD,$(ENABLES_BUILD)/paired,$(RELEASE_11_NETLIST),$(ENABLES_NETLIST))
	$(call EQUIV_CMD,$(ENABLES_BUILD)/rtl,$(ENABLES_NETLIST),$(ENABLES_SYNTH)/stages,$(ENABLES_RTL))

# A copy of the netlist in which two V history gates of one row take each
# other's slot enable must fail the first step.
ENABLES_FAULT_GATE := \g_lane[0].u_lane.g_history[0].g_slot[0].u_history_gate.u_icg
ENABLES_FAULT_OTHER := \g_lane[0].u_lane.g_history[0].g_slot[1].u_history_gate.u_icg
power-enables-equiv-test: $(ENABLES_NETLIST) $(RELEASE_11_NETLIST)
	mkdir -p $(ENABLES_BUILD)/fault
	$(PYTHON) flow/damage_netlist.py $(ENABLES_NETLIST) '$(ENABLES_FAULT_GATE)' ENA '$(ENABLES_FAULT_OTHER)/ENA' \
	  --out $(ENABLES_BUILD)/fault/damaged.v
	if $(call PAIRED_EQUIV_CMD,$(ENABLES_BUILD)/fault/paired,$(RELEASE_11_NETLIST),$(ENABLES_BUILD)/fault/damaged.v); then \
	  echo "power-enables-equiv-test: the damaged netlist was proved equal"; exit 1; fi
	grep -q "points that differ.*g_lane\[0\]\.u_lane\.history_s08\[[01]\]\[0\]" $(ENABLES_BUILD)/fault/paired/run.log \
	  || { echo "power-enables-equiv-test: the check did not name the damaged history rows"; exit 1; }
	@echo "power-enables-equiv-test: the damaged netlist fails on its history rows, as it should"
endif

# RELEASE 1.2: VALID GATES
# Each fault in variants/power/faults wires one valid gate's enable wrongly.
# The bench run on the patched copy with the fault must fail by an assertion
# of the module that the fault changes. The OBMC s14 fault opens the gate
# only for samples that leave, which the basic run never tells apart.
ifeq ($(VARIANT),power)
POWER_FAULTS := $(basename $(notdir $(wildcard variants/power/faults/*.patch)))
POWER_FAULT_RUN_obmc_s14 := obmc
POWER_FAULT_DIR := $(BUILD)/faults

power-assert-test: $(VARIANT_SRC_STAMP)
	@test -n "$(POWER_FAULTS)" || { echo "power-assert-test: no faults in variants/power/faults"; exit 1; }
	$(MAKE) --no-print-directory -j4 $(addprefix $(POWER_FAULT_DIR)/,$(addsuffix .result,$(POWER_FAULTS)))
	@cat $(addprefix $(POWER_FAULT_DIR)/,$(addsuffix .result,$(POWER_FAULTS)))

$(POWER_FAULT_DIR)/%.result: variants/power/faults/%.patch $(VARIANT_SRC_STAMP)
	rm -rf $(POWER_FAULT_DIR)/$* $@
	mkdir -p $(POWER_FAULT_DIR)/$*
	cp -r $(VARIANT_SRC)/rtl $(VARIANT_SRC)/tb $(POWER_FAULT_DIR)/$*/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(POWER_FAULT_DIR)/$* < $<
	module=$$(sed -n 's|^+++ b/rtl/\(.*\)\.sv.*|\1|p' $< | head -1); \
	if $(MAKE) --no-print-directory sim-one SIM_DIR=$(POWER_FAULT_DIR)/$*/tb \
	  SIM_RTL="$(patsubst $(VARIANT_SRC)/%,$(POWER_FAULT_DIR)/$*/%,$(RTL_FILES))" \
	  SIM_BENCH=$(POWER_FAULT_DIR)/$*/tb/bittern_mc_tb.sv SIM_PROBES=$(POWER_FAULT_DIR)/$*/tb/bittern_mc_probes.sv \
	  TEST=$(or $(POWER_FAULT_RUN_$*),basic) > $(POWER_FAULT_DIR)/$*/run.txt 2>&1; then \
	  echo "power-assert-test: $* passed the $(or $(POWER_FAULT_RUN_$*),basic) run"; exit 1; fi; \
	message=$$(grep -h -m 1 "$$module\.sv:[0-9]*: Assertion failed" $(POWER_FAULT_DIR)/$*/tb/*.log); \
	test -n "$$message" || { echo "power-assert-test: $* failed without an assertion of $$module"; exit 1; }; \
	echo "$*: $$message" > $@
endif

# REPORTS
# Our own reports time the final layout once for each mode and corner, two
# sessions at a time, and the checks read them.
REPORTS := $(BUILD)/reports
REPORT_SCENES := func_slow func_fast shift_slow shift_fast
REPORT_THREADS := 4

$(REPORTS)/%/summary.tsv: $(LAYOUT_DEF) flow/bittern_mc.sdc flow/timing_report.tcl flow/timing_setup.tcl
	@mkdir -p $(REPORTS)
	ODB_FILE=$(abspath $(LAYOUT_DIR)/bittern_mc.odb) SDC_FILE=$(abspath flow/bittern_mc.sdc) \
	  MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) OUT=$(abspath $(REPORTS)/$*) \
	  $(call LAYOUT_CMD_AT,$(REPORT_THREADS)) flow/timing_report.tcl > $(REPORTS)/$*.log 2>&1 || { tail -20 $(REPORTS)/$*.log; exit 1; }

report-timing: $(foreach scene,$(REPORT_SCENES),$(REPORTS)/$(scene)/summary.tsv)

reports:
	$(MAKE) -j2 report-timing
	status=0; \
	$(PYTHON) flow/check_stages.py $(REPORTS)/func_slow/endpoints.tsv --out $(REPORTS)/stages.txt || status=1; \
	$(PYTHON) flow/check_clones.py $(REPORTS)/func_slow/fanout.tsv --out $(REPORTS)/clones.txt || status=1; \
	$(PYTHON) flow/check_slvt.py $(LAYOUT_DIR)/bittern_mc.v --out $(REPORTS)/slvt.txt || status=1; \
	$(PYTHON) flow/check_utilization.py $(LAYOUT_DEF) $(OUTLINE_VALUES) --out $(REPORTS)/utilization.txt || status=1; \
	$(PYTHON) flow/check_clocks.py $(addprefix $(REPORTS)/,$(REPORT_SCENES)) --sdc flow/bittern_mc.sdc \
	  --out $(REPORTS)/clocks.txt || status=1; \
	exit $$status

# Damaged copies of the reports, the netlist and the layout must fail every check.
reports-test:
	$(PYTHON) flow/test_checks.py $(REPORTS) $(LAYOUT_DIR) $(OUTLINE_VALUES) flow/bittern_mc.sdc

check-route: $(ROUTE_SUMMARY)
	$(PYTHON) flow/check_route.py $(BUILD)/route/timing.txt $(ROUTE_SUMMARY) signoff/pending

# Router violations that no pending row lists must fail the check.
check-route-test: $(ROUTE_SUMMARY)
	mkdir -p $(BUILD)/check_route_test
	sed 's/^drt_violations .*/drt_violations 3/' $(BUILD)/route/route_summary.txt > $(BUILD)/check_route_test/route_summary.txt
	grep -v '^bittern_mc:routing' signoff/pending > $(BUILD)/check_route_test/pending || true
	if $(PYTHON) flow/check_route.py $(BUILD)/route/timing.txt $(BUILD)/check_route_test/route_summary.txt \
	  $(BUILD)/check_route_test/pending; then echo "check-route-test: the damaged summary passed"; exit 1; fi
	@echo "check-route-test: the damaged summary fails as it should"

# VIEWS
VIEWS := $(BUILD)/views
$(VIEWS)/%.png: $(BUILD)/%/bittern_mc.def flow/views.tcl
	@mkdir -p $(VIEWS)
	DEF_FILE=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/views.tcl > $(VIEWS)/$*.log 2>&1

include flow/handoff.mk

doc/$(VIEW)_layout.png: $(LAYOUT_DEF) flow/views.tcl
	@mkdir -p $(VIEWS)
	DEF_FILE=$< IMAGE=$@ WIDTH=400 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/views.tcl > $(VIEWS)/layout.log 2>&1

views: $(VIEWS)/floorplan.png $(VIEWS)/place.png doc/$(VIEW)_layout.png handoff

# CHECKS
check-place: $(PLACE_DEF)
	ODB_FILE=$(ORFS_RESULTS)/3_place.odb TIMING=$(abspath $(BUILD)/place/timing.txt) PENDING=$(abspath signoff/pending) \
	  $(LAYOUT_CMD) flow/check_place.tcl > $(BUILD)/check_place.log 2>&1; status=$$?; \
	  grep -h "^check_place:" $(BUILD)/check_place.log; \
	  if sed -n '/^check_place: reading/,/^check_place: read /p' $(BUILD)/check_place.log | grep -E "STA-0(363|366|367|471)"; then \
	    echo "check_place: FAIL constraints above match nothing"; status=1; fi; \
	  exit $$status

# A copy of the placement with a turned, overlapping SRAM and a cell off VSS
# must fail the check.
check-place-test: $(PLACE_DEF)
	mkdir -p $(BUILD)/check_place_test
	ODB_FILE=$(ORFS_RESULTS)/3_place.odb DAMAGED=$(abspath $(BUILD)/check_place_test/damaged.odb) \
	  $(LAYOUT_CMD) flow/damage_place.tcl > $(BUILD)/check_place_test/damage.log 2>&1
	ODB_FILE=$(abspath $(BUILD)/check_place_test/damaged.odb) TIMING=$(abspath $(BUILD)/place/timing.txt) \
	  PENDING=$(abspath signoff/pending) $(LAYOUT_CMD) flow/check_place.tcl > $(BUILD)/check_place_test/check.log 2>&1; \
	  status=$$?; grep -h "^check_place: FAIL" $(BUILD)/check_place_test/check.log; \
	  for kind in "has orientation R180" "overlaps" "supply pins are on no supply net"; do \
	    grep -q "$$kind" $(BUILD)/check_place_test/check.log || { echo "check_place missed: $$kind"; exit 1; }; done; \
	  test $$status -ne 0 && echo "check-place-test: the damaged placement fails as it should"

# The derivative's outline was frozen before its own patch, so its netlist
# must still start at 66% within half a percent on it. A copy of the outline
# with a core 8 um wider must fail.
check-outline: $(NETLIST)
	$(PYTHON) flow/outline.py $(NETLIST) $(BUILD)/check_outline.txt --fixed $(OUTLINE_VALUES)

check-outline-test: $(NETLIST)
	mkdir -p $(BUILD)/check_outline_test
	awk '/^export CORE_AREA/ { $$6 += 8 } { print }' $(OUTLINE_VALUES) > $(BUILD)/check_outline_test/outline.mk
	if $(PYTHON) flow/outline.py $(NETLIST) $(BUILD)/check_outline_test/result.txt --fixed $(BUILD)/check_outline_test/outline.mk; \
	  then echo "check-outline-test: the wider core passed"; exit 1; fi
	@echo "check-outline-test: the wider core fails as it should"

check-floorplan: $(PLACE_DEF)
	$(PYTHON) flow/check_floorplan.py $(PLACE_DEF)

check-floorplan-test: $(PLACE_DEF)
	$(PYTHON) flow/test_check_floorplan.py $(PLACE_DEF)

# CI proves the routed netlist, the last that its flow builds.
EQUIV_DIR := $(BUILD)/equiv
equiv: $(ROUTE_DEF)
	$(call EQUIV_CMD,$(EQUIV_DIR),$(BUILD)/route/bittern_mc.v,$(SYNTH_DIR)/stages,$(RTL_FILES))

# SIGN-OFF
# make signoff builds the three products from a clean checkout: release 1.1
# (1.0 and its functional ECO), the two-lane derivative and release 1.2. For
# each it runs the command on the product's configuration and every own check
# on its final layout. Every step runs even when an earlier one or the
# command fails, and the target fails at the end if any did. The hand-off
# comes first, because sign-off compares the committed views with the ones
# just built. The four-state reset check runs on the product's RTL, and the
# two netlist simulations take the final netlist from the command line.
ifeq ($(VARIANT),)
SIGNOFF_STEPS := rlast-digests handoff run-signoff power-groups power-groups-test reports reports-test handoff-check \
                 handoff-test rlast-equiv-test rlast-sim-test views
SIGNOFF_RTL := $(RLAST_RTL_FILES)
else
SIGNOFF_STEPS := $(if $(VARIANT_OUTLINE),,check-outline check-outline-test) $(VARIANT_SIGNOFF_STEPS) handoff run-signoff power-groups reports reports-test handoff-check handoff-test views
SIGNOFF_RTL := $(RTL_FILES)
endif

layout: $(LAYOUT_DEF) $(ROUTE_SUMMARY)

signoff-product: $(LAYOUT_DEF) $(ROUTE_SUMMARY)
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $(VIEW): $$step"; \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	echo "signoff: $(VIEW): xcheck"; \
	$(MAKE) xcheck XCHECK_RTL="$(SIGNOFF_RTL)" XCHECK_DIR=$(BUILD)/xcheck || failed="$$failed xcheck"; \
	for step in xcheck-netlist scan-sim; do \
	  echo "signoff: $(VIEW): $$step"; \
	  $(MAKE) $$step NETLIST=$(LAYOUT_DIR)/bittern_mc.v XCHECK_RTL="$(SIGNOFF_RTL)" XCHECK_DIR=$(BUILD)/xcheck SCAN_DIR=$(BUILD)/scan \
	    || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: $(VIEW): FAILED:$$failed"; exit 1; fi; \
	echo "signoff: $(VIEW): every step passed"

# The layouts build first, side by side in folders of their own, because the
# final layout of release 1.1 is the frozen start of release 1.2. The
# products then sign off in two slots, each with its log in build/. The
# main process of a sign-off run of the 4-lane block grows to 16.5 GB, and
# the machine's memory holds one such run beside the derivative's, not two:
# with release 1.1 and 1.2 at once the kernel stopped release 1.1's run for
# memory. Release 1.1 and then release 1.2 take one slot, the derivative the
# other.
SIGNOFF_PRODUCTS := $(if $(VARIANT),$(VARIANT),1.1 2l power)
SIGNOFF_SLOTS := $(if $(VARIANT),$(VARIANT),1.1:power 2l)
SIGNOFF_LAYOUTS := $(sort $(SIGNOFF_PRODUCTS) $(if $(filter power,$(SIGNOFF_PRODUCTS)),1.1))

signoff:
	@mkdir -p build; \
	variant_of() { if [ $$1 = 1.1 ]; then echo ""; else echo $$1; fi; }; \
	pids=""; \
	for product in $(SIGNOFF_LAYOUTS); do \
	  echo "signoff: layout of $$product, log build/layout_$$product.log"; \
	  $(MAKE) VARIANT=$$(variant_of $$product) layout > build/layout_$$product.log 2>&1 & pids="$$pids $$!:$$product"; \
	done; \
	failed=""; \
	for entry in $$pids; do \
	  wait $${entry%%:*} || failed="$$failed layout_$${entry#*:}"; \
	done; \
	rm -f $(foreach product,$(SIGNOFF_PRODUCTS),build/signoff_$(product).status); \
	pids=""; \
	for slot in $(SIGNOFF_SLOTS); do \
	  ( for product in $$(echo $$slot | tr ':' ' '); do \
	      echo "signoff: product $$product, log build/signoff_$$product.log"; \
	      if $(MAKE) VARIANT=$$(variant_of $$product) signoff-product > build/signoff_$$product.log 2>&1; then \
	        echo pass > build/signoff_$$product.status; else echo fail > build/signoff_$$product.status; fi; \
	    done ) & pids="$$pids $$!"; \
	done; \
	wait $$pids; \
	for product in $(SIGNOFF_PRODUCTS); do \
	  grep -E '^(signoff: |SIGNOFF )' build/signoff_$$product.log; \
	  grep -qx pass build/signoff_$$product.status 2>/dev/null || failed="$$failed $$product"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	echo "signoff: every step of every product passed"

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the main figures. Six jobs keep a whole run within the machine's memory.
# SIGNOFF_CONFIG=signoff/bittern_mc.toml runs the 1.0 configuration on its
# own layout.
SIGNOFF_JOBS ?= 6
run-signoff: $(SIGNOFF_SRC)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-early: $(PLACE_DEF) $(SIGNOFF_SRC)
	signoff run $(EARLY_CONFIG) --early $(PLACE_DEF)

# Fragments add their own tests to CI_EXTRA. CI judges release 1.1: the
# bench, coverage and mutants on the patched RTL, the flow through the ECO,
# and the ECO's netlist proved equal to the patched RTL. The four-state
# reset check runs on the patched RTL, and its fault test on a damaged copy
# of the 1.0 RTL, whose files it maps. It judges the derivative too: its
# lock, design and bench, its flow through detailed routing with the early
# sign-off and the floorplan checks, and its routed netlist proved equal to
# its patched RTL. Release 1.2 gets the derivative's checks.
CI_EXTRA := $(filter-out sim,$(CI_EXTRA)) rlast-sim rlast-sim-test
ci:
	signoff validate signoff/bittern_mc.toml
	signoff validate $(RLAST_CONFIG)
	signoff validate signoff/bittern_mc_2l.toml
	signoff validate signoff/bittern_mc_power.toml
	$(MAKE) rlast-src
	$(MAKE) VARIANT=2l variant-src
	$(MAKE) VARIANT=power variant-src
	$(MAKE) -j4 ci-bench ci-flow ci-2l ci-power
	$(MAKE) $(filter-out xcheck,$(CI_EXTRA))
	$(MAKE) xcheck XCHECK_RTL="$(RLAST_RTL_FILES)"

# The sign-off command's bench checks run beside the two flows, so that CI
# stays within 30 minutes. Each flow's own steps stay one at a time, since
# the ORFS stages of one work folder must not run side by side.
ci-bench:
	signoff run $(RLAST_CONFIG) --only lock,design,bench,mutants,coverage -j 6
	$(MAKE) VARIANT=2l ci-variant-bench
	$(MAKE) VARIANT=power ci-variant-bench

ci-flow:
	$(MAKE) -j1 place
	$(MAKE) -j1 check-place
	$(MAKE) -j1 check-place-test
	$(MAKE) -j1 check-floorplan
	$(MAKE) -j1 check-floorplan-test
	$(MAKE) -j1 signoff-early
	$(MAKE) -j1 check-route
	$(MAKE) -j1 check-route-test
	$(MAKE) -j1 route-overflow-test
	$(MAKE) -j1 rlast
	$(MAKE) -j1 rlast-digests
	$(MAKE) -j1 rlast-equiv

ci-2l:
	$(MAKE) -j1 VARIANT=2l ci-variant

ci-power:
	$(MAKE) -j1 VARIANT=power ci-variant

# The derivative keeps the D nets of its s07 registers out of hold repair
# until the ECO round, so its route stage may miss hold by a few ps. CI
# takes it through the ECO round and judges the layout after it, with the
# route stage's overflow and router violations.
check-eco: $(ECO_DEF) $(ROUTE_SUMMARY)
	awk '/^changed 1/ { changed = 1 } { value[$$1] = $$2 } END { prefix = changed ? "after_" : "before_"; \
	  print "setup_wns_ps", value[prefix "setup_wns_ps"]; print "hold_wns_ps", value[prefix "hold_wns_ps"] }' \
	  $(ECO_DIR)/eco.txt > $(ECO_DIR)/timing.txt
	$(PYTHON) flow/check_route.py $(ECO_DIR)/timing.txt $(BUILD)/route/route_summary.txt signoff/pending

# The testbench's runs on a variant's patched copy, as sign-off runs them.
VARIANT_SIM := SIM_DIR=$(BUILD)/tb SIM_RTL="$(RTL_FILES)" SIM_BENCH=$(VARIANT_SRC)/tb/bittern_mc_tb.sv \
               SIM_PROBES=$(VARIANT_SRC)/tb/bittern_mc_probes.sv SIM_TESTS="$(SIM_TESTS) rlast" SIM_ARGS_rlast=+then=basic
variant-sim: $(VARIANT_SRC_STAMP)
	$(MAKE) --no-print-directory sim $(VARIANT_SIM)

variant-sim-one: $(VARIANT_SRC_STAMP)
	$(MAKE) --no-print-directory sim-one $(VARIANT_SIM) TEST=$(TEST)

ci-variant-bench: $(SIGNOFF_SRC)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 4

# A variant in another product's outline has no outline check of its own.
ci-variant:
	$(MAKE) -j1 place
ifeq ($(VARIANT_OUTLINE),)
	$(MAKE) -j1 check-outline
	$(MAKE) -j1 check-outline-test
endif
	$(MAKE) -j1 check-place
	$(MAKE) -j1 check-floorplan
	$(MAKE) -j1 signoff-early
	$(MAKE) -j1 check-eco
	$(MAKE) -j1 equiv

clean:
	rm -rf $(BUILD)
