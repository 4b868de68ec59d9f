# SYNTHESIS
# gatesyn runs tools/synth.tcl; the words are the output folder and the RTL.
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTH_CMD = gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2)

# LAYOUT
# laypnr takes OpenROAD's commands and the ORFS flow's scripts.
LAYOUT_EXE := $(shell command -v laypnr)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
LAYOUT_CMD = $(LAYOUT_EXE) -threads $(THREADS) -exit
LAYOUT_CMD_AT = $(LAYOUT_EXE) -threads $(1) -exit

# EQUIVALENCE
# eqcheck proves the last netlist against the RTL (tools/eqcheck.sh), with
# the stages of synthesis as hints.
EQUIV_CMD = tools/eqcheck.sh $(1) $(2) $(3) $(4)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)

# Two synthesized netlists compared register by register, with a clock gate
# standing for the enable of its flops (tools/eqcheck_paired.sh).
PAIRED_EQUIV_CMD = tools/eqcheck_paired.sh $(1) $(2) $(3)

TOOL_VERSIONS = $(SYNTH_VERSION) / $(LAYOUT_VERSION) / $(EQUIV_VERSION)
