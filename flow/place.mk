# GLOBAL PLACEMENT
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(HOOKS)/clock_sources.tcl
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/scan_stitch.tcl
export SCAN_CHAINS_CORE = 14
export SCAN_CHAINS_LINK = 1
export SCAN_CHAINS_REG = 1

# REPAIR
# Setup is repaired at placement too, so that the placement is judged and the tree is built on
# paths that already meet.
export POST_DETAIL_PLACE_TCL = $(HOOKS)/place_repair.tcl
