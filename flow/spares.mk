# SPARE CELLS
# Groups for metal-only changes, added on the globally placed database before repair
# (flow/spare_cells.tcl). The flop is a plain one, since no chain takes it. This file comes after
# the tree's settings, because it wraps their scan order step.
export PRE_RESIZE_TCL = $(HOOKS)/spare_cells.tcl
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_L
export SPARE_CELLS = inv_0 INVx1_ASAP7_75t_L inv_1 INVx1_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L \
    nor2 NOR2x1_ASAP7_75t_L aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L buffer BUFx2_ASAP7_75t_L \
    flop DFFHQNx1_ASAP7_75t_L

# Groups are spread until every sample of the rows lies within 40 um of one. That leaves 10 um of
# the 50 um allowed for the sampling grid and for legalization.
export SPARE_REACH = 40
export SPARE_GRID = 4

# The scan order step of the tree stage removes buffers and inverters that drive nothing, so it
# runs with the spares held out (flow/spare_scan_order.tcl).
export SPARE_SCAN_ORDER_TCL := $(SCAN_ORDER_TCL)
export SCAN_ORDER_TCL = $(HOOKS)/spare_scan_order.tcl
