# CLOCK TREE
export PRE_CTS_TCL = $(DESIGN_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/cts_repair.tcl
export CTS_SDC_FILE = $(DESIGN_DIR)/bittern_mc.sdc
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 60 -max_sink_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
# Setup repair keeps 60 ps in hand. With 10 ps, stage s08 of the lanes ended
# 95 ps behind stage s11 after routing, where 80 ps are allowed.
export SETUP_SLACK_MARGIN = 60
export HOLD_SLACK_MARGIN = 2

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/grt_setup.tcl
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_setup.tcl
