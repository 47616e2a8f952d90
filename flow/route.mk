# GLOBAL ROUTE
export MIN_CLK_ROUTING_LAYER = M4
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64
