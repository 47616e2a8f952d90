# GLOBAL PLACEMENT
# Standard cells fill about 30% of the rows left between the macros. At 68% the placer packed the
# read path into the foot of the centre channel, and global routing overflowed on M6 over the
# centre pair. A local density of 45% spreads it along the channel.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(HOOKS)/clock_sources.tcl
export CLOCK_PORT_BUFFER = BUFx16f_ASAP7_75t_SL
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/scan_stitch.tcl
export SCAN_CHAINS_CORE = 14
export SCAN_CHAINS_LINK = 1
export SCAN_CHAINS_REG = 1

# REPAIR
# Setup is repaired at placement too, so that the placement is judged and the tree is built on
# paths that already meet.
export POST_DETAIL_PLACE_TCL = $(HOOKS)/place_repair.tcl

# SLEW MARGIN
# Repair keeps every net 15% inside the Liberty slew limit. Routed wires came out longer than the
# placement estimate, and one scan-enable net reached 333 ps at SS against 320.
export SLEW_MARGIN = 15
