# CORE
# A 1.2:1 core at 62% of the synthesized cells and macros.
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 0.8333
export CORE_MARGIN = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FLOORPLAN_TCL = $(HOOKS)/floorplan_setup.tcl
export POST_FLOORPLAN_TCL = $(HOOKS)/scan_swap.tcl
export IO_CONSTRAINTS = $(HOOKS)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# MACROS AND REGIONS
export MACRO_PLACEMENT_TCL = $(HOOKS)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_CHANNEL = 20
export WEST_BAND_SHARE = 0.6
export DIRECTORY_DENSITY = 0.62

# POWER GRID
export PDN_TCL = $(HOOKS)/pdn.tcl
