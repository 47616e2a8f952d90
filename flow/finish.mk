# FILL AND STREAM
# The register files ship without a layout, so the merge takes them as empty cells.
export GDS_ALLOW_EMPTY = fake.*

# Fill gives each gap the flavour of the cell on its left, so the gaps after the RVT reset flops
# are filled with RVT cells. Leaving RVT out of FILL_CELLS does not help, because the fill step then
# stops for want of an RVT filler. With 1 the ECO step swaps those fillers for their LVT twins.
# Releases 2.0 and 2.1 were laid out with 0, which their rebuilds at their own commits keep.
export FILL_RVT_TO_LVT ?= 1

# ECO
# Sign-off's extraction read FF hold up to 11 ps worse than the flow's own on the same layout
# (runs 008 and 009), so the round keeps 15 ps in hand. Scan links keep their own margin
# (SCAN_HOLD_MARGIN in cts.mk).
export ECO_HOLD_MARGIN = 15
export ECO_ROUNDS = 2
# Setup slack (ps) kept on every path when the first round sizes cells down for area, tried in
# turn until a sizing is kept. With the cells under x1 drive free in that sizing, 20 and 30 ps were
# taken back for ends 0.6 and 1.3 ps under the margin, and 40 ps took the cell area from 14,168 to
# 13,813 um2 (run 047).
export ECO_RECOVER_MARGINS = 20 30 40 45 50
# Slew (ps) over which a net takes back the sizes that the sizing for area gave its cells: Liberty
# allows 320 ps, and the sign-off command extracts the layout on its own.
export ECO_SLEW_LIMIT = 290
# Passes of the stronger drivers after the clock steps, each over the nets into the cells that the
# pass before made stronger.
export ECO_SLEW_PASSES = 4
# Hold slack (ps) beyond ECO_HOLD_MARGIN that a path keeps when one of its hold buffers is taken
# out. In run 047 this took out 545 buffers (38 um2), and hold at FF stayed at +8.4 ps by the flow's
# extraction.
export ECO_HOLD_REMOVE_ROOM = 3

# CLOCK TREES ON THE ROUTED LAYOUT
# Clock nets are held to 48 ps of slew at SS on the extracted layout, 2 ps inside the flow SDC's
# 50 ps, since the ECO round's routing of its new cells reroutes a few clock nets beside them (a
# net at 48.7 ps here read 50.4 in the final extraction). Leaves are set again where a sink stands
# within 6 ps of the window's edges, 1 ps more than release 2.0's 5 ps guard: on the release 2.0
# layout this left 257 pins within the guard against 1,128 with a margin of 1 ps, with the tree
# and routing steps unchanged (run 035). A net over the target hands the loads within 40 um of its
# farthest one to a copy of its driver.
export CLOCK_ECO_SLEW_TARGET = 48
export CLOCK_ECO_WINDOW_MARGIN = 6
# Leaves are lifted or hung from an earlier trunk only past this margin (ps) inside the high edge.
export CLOCK_ECO_LIFT_MARGIN = 2
export CLOCK_ECO_GROUP_REACH = 40
# Buffer that repeats a clock net near a group of far loads where a copy could not stand near them.
export CLOCK_ECO_REPEATER = BUFx12f_ASAP7_75t_SL
# Pads that the clock step may also swap in where a pad of the list comes out too slow on extracted
# wires.
export CLOCK_ECO_FAST_PADS = BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
# Buffers that may stand between an SRAM clock gate and its pin where the pin is still early
# (flow/clock_eco.tcl), in the order tried. On the release 2.0 layout, by estimate, a BUFx12f there
# put data macro 8's pin at 306 ps early and 363 ps late against 300 and 380, and a BUFx8 at 315 and
# 373; the round kept a BUFx16f (306.9 and 364.4), and the extracted layout has the pin at 307.1 and
# 364.6 ps (run 032).
export CLOCK_ECO_GATE_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
# A late branch may hang from a trunk net this near (um). A clock gate hung 47 um from its trunk
# came out 35 ps later, not 11 ps earlier as estimated.
export CLOCK_ECO_REHANG_REACH = 20
# A trunk whose slew is within this much (ps) of the slew target takes no rehung branch.
export CLOCK_ECO_LOAD_ROOM = 8
export CLOCK_ECO_PASSES = 6
# Smaller cells tried for clock gates and leaf buffers on the routed layout (FROM:TO:TO, each in its
# own threshold voltage), and the room (ps) that a branch keeps inside the ECO window margin. In run
# 047, 500 of 1,183 such cells took a smaller size, 53 um2 in all.
export CLOCK_ECO_SMALLER = ICGx8DC:ICGx5 ICGx6p67DC:ICGx5 ICGx5p33DC:ICGx5 ICGx4DC:ICGx5 \
    BUFx16f:BUFx10:BUFx12f BUFx12f:BUFx8:BUFx10 BUFx12:BUFx8:BUFx10 BUFx10:BUFx8
export CLOCK_ECO_SMALLER_ROOM = 2
# Stronger cells tried, in turn, for the driver of a clock net still over the slew target after the
# rounds (FROM:TO:TO, each in its own threshold voltage).
export CLOCK_ECO_STRONGER = BUFx2:BUFx3:BUFx4 BUFx3:BUFx4:BUFx5 BUFx4:BUFx5:BUFx6f BUFx4f:BUFx5:BUFx6f \
    BUFx5:BUFx6f:BUFx8 BUFx6f:BUFx8:BUFx10 BUFx8:BUFx10:BUFx12f BUFx10:BUFx12f:BUFx16f BUFx12:BUFx12f:BUFx16f \
    BUFx12f:BUFx16f:BUFx24 BUFx16f:BUFx24 HB1xp67:HB2xp67:BUFx2 HB2xp67:HB3xp67:BUFx2 HB3xp67:HB4xp67:BUFx3 \
    HB4xp67:BUFx3:BUFx4 ICGx1:ICGx2:ICGx3 ICGx2:ICGx3:ICGx4 ICGx2p67DC:ICGx3:ICGx4 ICGx3:ICGx4:ICGx5 \
    ICGx4:ICGx5:ICGx6p67DC ICGx4DC:ICGx5:ICGx6p67DC ICGx5:ICGx6p67DC:ICGx8DC ICGx5p33DC:ICGx6p67DC:ICGx8DC \
    ICGx6p67DC:ICGx8DC
