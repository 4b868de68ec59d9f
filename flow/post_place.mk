# CLOCK TREE
export PRE_CTS_TCL = $(DESIGN_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/cts_repair.tcl
export CTS_SDC_FILE = $(DESIGN_DIR)/bittern_mc.sdc
export SKIP_CTS_REPAIR_TIMING = 1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/grt_setup.tcl
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_setup.tcl
