# FUNCTIONAL ECO OPTIONS
# Options that only laypnr takes, for the repair of a functional ECO on a
# routed layout. The repair must move no cell of the start layout: with
# these, setup repair neither moves cells along late paths nor places a
# crowded region again, and hold repair keeps no margin at ends that meet it.
export ECO_SETUP_REPAIR_ARGS = -skip_cell_moves -skip_placing_again
export ECO_HOLD_REPAIR_ARGS = -hold_missed_only -skip_cell_moves -skip_placing_again
