# BITTERN-MC RELEASE 1.2
# The four-lane block with clock gates on the register groups that load in
# some cycles only, in the outline, pins and function of release 1.1. The
# top-level Makefile reads this file when it is called with VARIANT=power,
# and the flow's configuration reads it as the outline.

VARIANT_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# PRODUCT
VARIANT_VIEW := bittern_mc_power
VARIANT_BUILD := build/flow_power
VARIANT_DESIGN := variants/power/design.json
VARIANT_CONFIG := signoff/bittern_mc_power.toml

# SOURCES
# The released RTL and testbench with the release 1.1 patches, then the power
# patch in two parts: gates that take the place of an enable multiplexer,
# which are proved equal to release 1.1 register by register, and gates that
# a valid bit opens, which are covered by assertions.
VARIANT_RTL_PATCHES := eco/rlast/rtl.patch variants/power/enables.patch variants/power/valid.patch
VARIANT_TB_PATCHES := eco/rlast/tb.patch

# OUTLINE
# Die, core and macro channel of release 1.1.
VARIANT_OUTLINE := flow/outline.mk
include $(VARIANT_DIR)../../$(VARIANT_OUTLINE)

# PINS AND HAND-OFF
# Every signal pin takes its place from release 1.1's abstract, and the
# abstract of release 1.2 must repeat that one's size and pins.
export PIN_ABSTRACT = $(abspath $(VARIANT_DIR)../../views/bittern_mc.lef)
VARIANT_SAME_LEF := views/bittern_mc.lef

# OWN CHECKS
# The proof of the enable gates against release 1.1, and the assertions of
# the valid gates, each seen to fail on a damaged netlist or a wrongly wired
# gate.
VARIANT_SIGNOFF_STEPS := power-enables-equiv power-enables-equiv-test power-assert-test

# CLOCK TREE
# The s10 registers of the lanes sit behind their valid gate, so they leave
# the group that one skew buffer delays (see flow/cts_repair.tcl). On that
# buffer the gated branch reached 78 ps of clock slew at SS, and s10 keeps
# 136 ps of setup without the borrowed time.
export LANE_SKEW_REGISTERS = h_s07|v_(one|two|neg|fix)_s08|window_s08
