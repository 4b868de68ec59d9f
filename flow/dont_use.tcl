# The floorplan's first timing repair runs before any step sets the cells
# that ORFS bars, and would otherwise fill the netlist with xp cells.
set_dont_use $::env(DONT_USE_CELLS)
