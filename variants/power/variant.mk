# BITTERN-MC RELEASE 1.2
# The four-lane block with clock gates on the register groups that load in
# some cycles only, in the outline, pins and function of release 1.1. The
# top-level Makefile reads this file when it is called with VARIANT=power,
# and the flow's configuration reads it as the outline.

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
include $(dir $(lastword $(MAKEFILE_LIST)))../../$(VARIANT_OUTLINE)

# HAND-OFF
# The abstract must repeat release 1.1's size and pins.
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
