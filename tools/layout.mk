# LAYOUT TOOL OPTIONS
# Options that only laypnr takes. The flow scripts pass them through by
# name, so that another layout tool needs only this file changed.

# Clock tree: the stock CTS step, the register tree built again against the
# port budgets, and the SRAM branch.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 60 -max_sink_slew 60
export TREE_ARGS = -useful_skew 120
export SRAM_TREE_ARGS = -max_sink_slew 60

# Timing repair: the price in area per ps, and registers kept one to one with
# the RTL.
export PLACE_REPAIR_CONFIG = -area_per_period 10
export PLACE_REPAIR_ARGS = -copy_registers off
export REPAIR_CONFIG = -area_per_period 10 -copy_registers off

# The failing endpoints of a stage as a table, for flow/slack_by_unit.py.
export FAILING_PATHS_TCL = $(abspath tools/failing_paths.tcl)
