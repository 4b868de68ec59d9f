# BITTERN-MC-2L
# The two-lane derivative for the 8K30 SoC. The top-level Makefile reads this
# file when it is called with VARIANT=2l, and the flow's configuration reads
# it as the outline. Everything else is shared with the four-lane product.

# PRODUCT
VARIANT_VIEW := bittern_mc_2l
VARIANT_BUILD := build/flow_2l
VARIANT_DESIGN := variants/2l/design.json
VARIANT_CONFIG := signoff/bittern_mc_2l.toml

# SOURCES
# The released RTL and testbench with the release 1.1 patches, then the
# derivative's own patch, in that order.
VARIANT_RTL_PATCHES := eco/rlast/rtl.patch variants/2l/rtl.patch
VARIANT_TB_PATCHES := eco/rlast/tb.patch

# OUTLINE
# Fixed at the derivative's RTL freeze from its trial synthesis at 66%
# starting utilization, height to width 1.6:1, core 2.16 um inside the die.
export CORE_AREA = 2.160 2.160 191.808 305.640
export DIE_AREA = 0 0 193.968 307.800
export MACRO_CHANNEL = 10

# CLOCK TREE AND REPAIR
# The shorter register tree, and the balance of the lanes' stage slacks at
# two lanes, see flow/cts_repair.tcl and flow/grt_setup.tcl.
export REGISTER_TREE_DELAYS = 5
export LANE_SKEW_BUFFERS = 2
export HOLD_KEEP_D_NETS = g_lane*.u_lane.h_s07*
