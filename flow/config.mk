export DESIGN_NAME = bittern_mc
export DESIGN_NICKNAME = bittern_mc
export PLATFORM = asap7

# DESIGN
# The netlist and the outline come from the top-level Makefile, which sets
# NETLIST and OUTLINE.
export VERILOG_FILES = $(NETLIST)
export SYNTH_NETLIST_FILES = $(NETLIST)
export SDC_FILE = $(DESIGN_DIR)/bittern_mc.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# LIBRARIES
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
-include $(OUTLINE)
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(DESIGN_DIR)/taps.tcl
export PDN_TCL = $(DESIGN_DIR)/grid.tcl
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/place_repair.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# REPAIR
# The floorplan's timing repair reads the margins too, so they are settings of
# every stage. Setup repair keeps 80 ps in hand, so that no filter stage is
# left far below the others: with 10 ps, stage s08 of the lanes ended 95 ps
# behind stage s11 after routing, and with 60 ps 75 ps behind, where 80 ps
# are allowed.
export SETUP_SLACK_MARGIN = 80
# Hold repair keeps 10 ps in hand at the fast corner. With 2 ps the routed
# layout's worst hold was 1.5 ps (AXI read data into the beat buffer) when
# timed one corner a session, as sign-off times it.
export HOLD_SLACK_MARGIN = 10

# REPORTS
export SKIP_REPORT_METRICS = 1

# CLOCK TREE, ROUTING AND FINISH
# Kept apart, so that a change after placement does not place the design
# again. No stage before the tree reads these settings.
include $(dir $(DESIGN_CONFIG))post_place.mk
