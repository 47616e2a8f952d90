# TREE
# The trees are built in the hook before the stock step, from SLVT buffers, which reached the
# registers about 90 ps sooner than LVT ones. The stock step keeps them (CTS_ARGS in tools/).
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
# Trunks get a buffer every 100 um. Unbounded, the builder left trunks of up to 238 um, and SRAM
# clock buffers at their far ends saw over 50 ps of slew at SS; at 50 um the tree came out too late.
export CLOCK_BUFFER_DISTANCE = 100
# The trees from the clock muxes take 150 um, and the sink clusters behind the gates span at most
# 30 um. With the 100 um of the gated trees and no bound on the clusters, revision 04's layout
# came out with the muxes' tree 26 ps later than revision 03's (295.9 to 326.5 ps at the tree step,
# 4,182 pins past the window's high edge at SS); the wide data registers' gated trees took a fifth
# level. With these two bounds the tree step gave 274.9 to 308.8 ps, and 57 leaves past their
# target after the first padding against 511.
export CLOCK_ROOT_BUFFER_DISTANCE = 150
export CLOCK_GATED_CLUSTER_DIAMETER = 30
export CTS_CLOCK_GATE = ICGx4_ASAP7_75t_SL
export CLOCK_GATE_REACH = 20
# A gate whose registers stand in two groups this far apart (um), each of at least this many, gets a
# copy for the farther group, and each part is split again in the same way (the wide data registers
# in the channels beside the middle macro columns). A smaller group is split off only across the
# far distance.
export CLOCK_GATE_SPLIT_GAP = 40
export CLOCK_GATE_SPLIT_LEAST = 16
export CLOCK_GATE_SPLIT_FAR = 100
# The gate of an SRAM clock pin drives the pin's 25 fF alone, where ICGx4 gave about 60 ps of slew at
# SS. ICGx8DC gives about 35 ps, with a late delay of about 27 ps.
export CTS_MACRO_GATE = ICGx8DC_ASAP7_75t_SL
export CLOCK_MACRO_GATE_DELAY = 27
export PRE_CTS_TCL = $(HOOKS)/cts_setup.tcl
export POST_CTS_TCL = $(HOOKS)/cts_schedule.tcl

# SCHEDULED OFFSETS
# The ck_core insertion window at the slow corner, early arrival at or after the low edge and late
# arrival at or before the high edge, with a margin for the difference between the placement
# estimate and the extracted layout. The clock step of the ECO round sets the leaves again on
# extracted wires. Aimed 5 ps inside each edge (305 to 375 ps, margin 2), the steps left clock nets
# at 68 ps of slew and 377 pins outside the window on the layout with the scan and spare-cell
# changes, against 49 ps and 237 pins with the specification's window (run 029).
export CLOCK_WINDOW_LOW = 300
export CLOCK_WINDOW_HIGH = 380
export CLOCK_WINDOW_MARGIN = 4
export CTS_LAUNCH_BUFFER = BUFx8_ASAP7_75t_SL
export CTS_MACRO_BUFFER = BUFx8_ASAP7_75t_SL

# Pads at the input of a leaf cell, with their late delay at the slow corner when they drive one
# leaf. Delay cells of more than one stage are left out, because their output slew passes 50 ps.
export CLOCK_PAD_CELLS = BUFx2_ASAP7_75t_SL 20.5 BUFx2_ASAP7_75t_L 24.5 HB1xp67_ASAP7_75t_SL 31.6 \
    HB1xp67_ASAP7_75t_L 37.5

# The leaves are set once more on a trial global route, with the routing stage's own settings.
# The tree step does not see the routing layers, so they are passed on here.
export CLOCK_TRIAL_ROUTE_TCL = $(HOOKS)/route_layers.tcl
export CLOCK_TRIAL_ROUTE_LAYERS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

# Clock nets are built to 45 ps of slew on global routes, 5 ps inside the flow SDC's 50 ps at SS,
# which leaves room for the routed wires.
export CLOCK_SLEW_TARGET = 45

# A register still early after padding may take its clock from another leaf this near (um).
export CLOCK_MOVE_REACH = 30

# A late leaf is lifted past the buffer above it only within this reach (um) of the driver above
# that buffer (flow/clock_leaves.tcl).
export CLOCK_LIFT_REACH = 40

# A late leaf buffer that its clock gate drives alone, with at most this many registers, gives them
# to the gate and is removed (flow/clock_leaves.tcl).
export CLOCK_COLLAPSE_SINKS = 24

# SCAN ORDER
# Chains are ordered again along the tree, leaf by leaf, so that shift needs few hold buffers.
export SCAN_ORDER_TCL = $(HOOKS)/scan_reorder.tcl

# REPAIR AFTER THE TREE
# Port budgets follow the built tree, so timing is repaired in the hook after the constraints are
# read again, and not by the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# HOLD MARGINS
# Hold repair pads every end under its margin, and unless told to pad misses only, also ends that
# meet it narrowly. At 10 ps here and in the global-routing stage, which takes HOLD_SLACK_MARGIN too,
# that padded about 12,000 scan links that met hold at FF with no pad. A link between two flops of
# one leaf keeps 8.5 ps or more unpadded on the extracted layout, and sign-off read links near that
# slack at most 5.4 ps worse than the flow. So scan links are padded only where they miss 8 ps, here
# and in the ECO round, and the other ends keep 10 ps here and 15 ps in the ECO round (finish.mk).
# Global routing gets a margin just under 0, at which its repair leaves ends that meet hold alone. At
# 0 it still added 1,304 cells at 466 ends that met hold, 836 of the cells on scan links.
export HOLD_SLACK_MARGIN = -0.1
export FUNCTIONAL_HOLD_MARGIN = 10
export SCAN_HOLD_MARGIN = 8
