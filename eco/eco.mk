# FUNCTIONAL ECO: RELEASE 1.1
# Release 1.0 stays as it is built above, up to its own ECO round. Release
# 1.1 patches a copy of the RTL and the testbench, synthesizes the copy, and
# brings the cones of the registers that the patch changes or adds into the
# routed 1.0 database.
RLAST := eco/rlast
RLAST_BUILD := $(BUILD)/rlast
RLAST_SRC := $(RLAST_BUILD)/src
RLAST_RTL_FILES := $(patsubst rtl/%,$(RLAST_SRC)/rtl/%,$(RTL_FILES))
RLAST_BENCH := $(RLAST_SRC)/tb/bittern_mc_tb.sv
RLAST_SYNTH := $(RLAST_BUILD)/synth
RLAST_NETLIST := $(RLAST_SYNTH)/bittern_mc.v
RLAST_PATCH := $(RLAST_BUILD)/patch
RLAST_DIR := $(RLAST_BUILD)/layout
RLAST_DEF := $(RLAST_DIR)/bittern_mc.def
RLAST_RESULTS := $(ORFS_WORK)/results/asap7/bittern_mc/rlast
RLAST_CONFIG := signoff/bittern_mc_rlast.toml

.PHONY: rlast-src rlast-synth rlast-patch rlast rlast-digests rlast-equiv rlast-equiv-test rlast-sim rlast-sim-one rlast-sim-test

# SOURCES
# The copy holds the whole RTL and testbench folders, patched.
$(STAMPS)/rlast_src: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(RLAST)/rtl.patch $(RLAST)/tb.patch,rlast)

$(RLAST_SRC)/stamp: $(STAMPS)/rlast_src
	rm -rf $(RLAST_SRC)
	mkdir -p $(RLAST_SRC)
	cp -r rtl tb $(RLAST_SRC)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(RLAST_SRC) < $(RLAST)/rtl.patch
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(RLAST_SRC) < $(RLAST)/tb.patch
	touch $@

rlast-src: $(RLAST_SRC)/stamp

# SYNTHESIS
# The patched RTL is synthesized as the released RTL was.
$(STAMPS)/rlast_synth: FORCE | $(RLAST_SRC)/stamp
	$(call stamp,$(RLAST_SRC)/stamp $(RLAST)/rtl.patch $(sort $(wildcard rtl/*.sv)) tools/synth.tcl tools/tools.mk flow/bittern_mc.sdc,$(SYNTH_VERSION) threads $(THREADS))

$(RLAST_NETLIST): $(STAMPS)/rlast_synth
	rm -rf $(RLAST_SYNTH)
	mkdir -p $(RLAST_SYNTH)
	SYNTH_THREADS=$(THREADS) $(call SYNTH_CMD,$(RLAST_SYNTH),$(RLAST_RTL_FILES)) > $(RLAST_BUILD)/synth.log 2>&1 \
	  || { tail -30 $(RLAST_BUILD)/synth.log; exit 1; }
	$(PYTHON) flow/cell_report.py $@ > $(RLAST_SYNTH)/summary.txt
	@cat $(RLAST_SYNTH)/summary.txt

rlast-synth: $(RLAST_NETLIST)

# PATCH
# The registers that the patch changes are named in eco/rlast/registers; the
# new ones are found by name.
$(RLAST_PATCH)/patch.tcl: $(RLAST_NETLIST) $(NETLIST) $(RLAST)/registers flow/eco_patch.py
	mkdir -p $(RLAST_PATCH)
	$(PYTHON) flow/eco_patch.py $(NETLIST) $(RLAST_NETLIST) --registers $(RLAST)/registers \
	  --tcl $@ --report $(RLAST_PATCH)/patch.txt --prefix rlast_eco

rlast-patch: $(RLAST_PATCH)/patch.tcl

# LAYOUT
# The patch goes into the routed and hold-mended 1.0 layout. The result is
# reported and streamed as the rlast variant of the ORFS run.
$(STAMPS)/rlast: FORCE | $(ECO_DEF) $(RLAST_PATCH)/patch.tcl
	$(call stamp,$(ECO_DEF) $(RLAST_PATCH)/patch.tcl flow/bittern_mc.sdc flow/eco_patch.tcl flow/timing_setup.tcl \
	  flow/final_setup.tcl tools/eco.mk $(LAYOUT_TOOL_FILES),$(RUN_SETTINGS))

$(RLAST_DEF): $(STAMPS)/rlast
	rm -rf $(RLAST_DIR) $(RLAST_RESULTS)
	mkdir -p $(RLAST_DIR) $(RLAST_RESULTS)
	cp $(ECO_DIR)/bittern_mc.sdc $(RLAST_RESULTS)/6_1_fill.sdc
	cp $(ECO_DIR)/bittern_mc.sdc $(RLAST_RESULTS)/6_final.sdc
	ODB_FILE=$(abspath $(ECO_DIR)/bittern_mc.odb) SDC_FILE=$(abspath flow/bittern_mc.sdc) \
	  PATCH_TCL=$(abspath $(RLAST_PATCH)/patch.tcl) ECO_PREFIX=rlast_eco \
	  ECO_ODB=$(RLAST_RESULTS)/6_1_fill.odb OUT=$(abspath $(RLAST_DIR)) \
	  DONT_USE_CELLS="$$($(ORFS) print-DONT_USE_CELLS | sed -n 's/^DONT_USE_CELLS: //p')" \
	  FILL_CELLS="$$($(ORFS) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')" \
	  $(LAYOUT_CMD) flow/eco_patch.tcl > $(BUILD)/rlast.log 2>&1 || { tail -30 $(BUILD)/rlast.log; exit 1; }
	$(ORFS) FLOW_VARIANT=rlast do-6_report do-gds > $(BUILD)/rlast_final.log 2>&1 || { tail -30 $(BUILD)/rlast_final.log; exit 1; }
	for kind in odb sdc v gds def; do cp $(RLAST_RESULTS)/6_final.$$kind $(RLAST_DIR)/bittern_mc.$$kind; done
	@cat $(RLAST_DIR)/eco.txt

rlast: $(RLAST_DEF)

# The 1.0 stages of a clean build must equal those of release 1.0.
rlast-digests: $(RLAST_DEF)
	$(PYTHON) flow/layout_digest.py $(BUILD) --expect runs/r06_stage_digests.txt | tee $(RLAST_BUILD)/digests.txt

# EQUIVALENCE
# The layout's netlist is proved equal to the patched RTL in two steps: the
# patched synthesis against the patched RTL, with the stages of that
# synthesis as hints, and the layout against the patched synthesis. In one
# step, with either synthesis's stages as hints, the check gave no answer
# after 17 minutes, because the layout mixes the structure of the two.
RLAST_EQUIV_DIR := $(RLAST_BUILD)/equiv
rlast-equiv: $(RLAST_DEF)
	$(call EQUIV_CMD,$(RLAST_EQUIV_DIR)/synth,$(RLAST_NETLIST),$(RLAST_SYNTH)/stages,$(RLAST_RTL_FILES))
	$(call EQUIV_CMD,$(RLAST_EQUIV_DIR)/layout,$(RLAST_DIR)/bittern_mc.v,$(RLAST_SYNTH)/stages,--netlist $(RLAST_NETLIST))

# A copy of the ECO netlist with two inputs of one patch gate swapped must
# fail the second step.
rlast-equiv-test: $(RLAST_DEF)
	mkdir -p $(RLAST_BUILD)/equiv_fault
	$(PYTHON) flow/damage_netlist.py $(RLAST_DIR)/bittern_mc.v rlast_eco_cell_104 A1 B1 \
	  --out $(RLAST_BUILD)/equiv_fault/damaged.v
	if $(call EQUIV_CMD,$(RLAST_EQUIV_DIR)/fault,$(RLAST_BUILD)/equiv_fault/damaged.v,$(RLAST_SYNTH)/stages,--netlist $(RLAST_NETLIST)); \
	  then echo "rlast-equiv-test: the damaged netlist was proved equal"; exit 1; fi
	@echo "rlast-equiv-test: the damaged netlist fails as it should"

# SIMULATION
# The testbench's runs on the patched RTL, with the run of the new check. As
# in sign-off, that run plays the basic case after its own, and basic also
# runs alone here.
RLAST_SIM := SIM_DIR=$(RLAST_BUILD)/tb SIM_RTL="$(RLAST_RTL_FILES)" SIM_BENCH=$(RLAST_BENCH) \
             SIM_PROBES=$(RLAST_SRC)/tb/bittern_mc_probes.sv SIM_TESTS="$(SIM_TESTS) rlast" \
             SIM_ARGS_rlast=+then=basic
rlast-sim: $(RLAST_SRC)/stamp
	$(MAKE) --no-print-directory sim $(RLAST_SIM)

rlast-sim-one: $(RLAST_SRC)/stamp
	$(MAKE) --no-print-directory sim-one $(RLAST_SIM) TEST=$(TEST)

# The run of the new check must fail on the released RTL.
rlast-sim-test: $(RLAST_SRC)/stamp
	if $(MAKE) --no-print-directory sim-one SIM_DIR=$(RLAST_BUILD)/tb_release SIM_BENCH=$(RLAST_BENCH) \
	  SIM_PROBES=$(RLAST_SRC)/tb/bittern_mc_probes.sv TEST=rlast; then \
	  echo "rlast-sim-test: the run passed on the released RTL"; exit 1; fi
	@echo "rlast-sim-test: the run fails on the released RTL, as it should"
