# CORE
# The chip keeps release 1.3's outline: a 1.2:1 core that release 1.2 sized at 62% of its
# synthesized cells and macros (CORE_UTILIZATION 62, CORE_ASPECT_RATIO 0.8333, CORE_MARGIN 2).
export DIE_AREA = 0 0 333.801 278.823
export CORE_AREA = 2.052 2.16 331.776 276.75
# Every signal pin stands where release 1.3 has it (pins.tcl).
export FROZEN_PINS_DEF = $(PROJECT_ROOT)/signoff/release_1.3_pins.def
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
# Channels of 24 um: at 20 um the foot of the centre channel overflowed on M2 to M4 in global
# routing (81 edges against 8, with the channel AND-OR kept per channel).
export MACRO_CHANNEL = 24
# The columns stand 5.4 um (20 rows) above the core's lower edge with no cell under them, so that
# wires leaving a channel's foot sideways have M2 to M4 there; at the core's edge 26 of 29 edges over
# capacity stood at the east channel's foot (run 020). Stacked macros stand 1.08 um apart, so that
# M2 and M4 also cross each column at its joints, where the next edges stood.
export MACRO_FOOT_STRIP = 5.4
export MACRO_JOINT_GAP = 1.08
# The ends of the lowest joint of each double column are kept clear of cells for the wires that cross it.
export MACRO_JOINT_MOUTH_WIDTH = 6
export MACRO_JOINT_MOUTH_HEIGHT = 12
export MACRO_PAIR_GAP = 1.08
export WEST_BAND_SHARE = 0.6
export DIRECTORY_DENSITY = 0.62

# POWER GRID
export PDN_TCL = $(HOOKS)/pdn.tcl
