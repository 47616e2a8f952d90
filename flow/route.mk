# GLOBAL ROUTE
# Reserves by layer (route_layers.tcl) and delay cells for hold repair, set in the hook before
# global routing (global_route_setup.tcl).
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/global_route_setup.tcl
export ROUTE_LOWER_ADJUSTMENT = 0.15
export ROUTE_UPPER_ADJUSTMENT = 0.10
export ROUTE_M6_ADJUSTMENT = 0.10
# A handful of edges one track over is left to the detailed router, which settles them locally;
# the run records give the count.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose -allow_congestion

# Repair in this stage adds buffers and hold buffers along the clock trunks, so the ck_core leaves
# are measured and set again on its global routes before detailed routing.
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/clock_route_leaves.tcl

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64
