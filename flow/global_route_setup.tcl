# GLOBAL ROUTING STAGE
# Layer reserves and the strips at the die edge, as in the tree step's trial route.
source [file join [file dirname [info script]] route_layers.tcl]

# HOLD REPAIR WITH DELAY CELLS
# The stage's repair after global routing sets the platform's list of barred cells again, and that
# list bars every fractional-drive cell, the delay cells among them. Its hold repair then padded
# with BUFx2: 5,078 of them on the layout of ed7f573, over a third of all hold cells. As at the
# tree step (cts_schedule.tcl), setup is repaired first with the platform's list, and hold repair
# then may use the LVT delay cells: HB1xp67 takes 0.058 um2 where BUFx2 takes 0.073.
if {[info procs ::stock_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::stock_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::stock_repair_timing_helper -setup {*}$args
        unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
        ::stock_repair_timing_helper -hold {*}$args
        set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
    }
}
