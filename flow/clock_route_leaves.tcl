source [file join [file dirname [info script]] clock_leaves.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set window_low $::env(CLOCK_WINDOW_LOW)
set window_high $::env(CLOCK_WINDOW_HIGH)
set window_margin $::env(CLOCK_WINDOW_MARGIN)

# LEAVES AFTER REPAIR
# The tree step sets the leaves on a trial global route that lacks the buffers and hold buffers
# which repair puts in here. They load the trunk nets across the macro columns, and 23 registers
# behind one clock gate came out up to 7 ps past the high edge once routed. This stage's own global
# routes came within 4 ps of extraction, so the leaves are measured and set once more on them.
set_case_analysis 0 [get_ports {scan_mode ck_scan}]

# The stage's own wire values put the registers 16 ps later than the extraction rules on the same
# global routes, and the leaves are set by the rules, as in the tree step.
eval $::env(CTS_ESTIMATE_SETUP)
estimate_parasitics -global_routing

set core_pins [register_clock_pins ck_core]
set core_macro_pins [core_macro_clock_pins $block]

# The tree step names the buffers of the launch registers.
set macro_buffers [macro_leaf_drivers $core_macro_pins]
set launch_buffers {}
foreach inst [$block getInsts] {
    if {[string match clock_launch_delay* [$inst getName]]} {
        dict set launch_buffers [$inst getName] 1
    }
}
set leaves [core_leaves [concat $core_pins $core_macro_pins] $macro_buffers $launch_buffers]

set sampled {}
foreach pin $core_pins {
    lassign [slow_arrivals $pin] early late
    lappend sampled [expr {$early / $late}]
}
set early_ratio [median $sampled]
set window [list $window_low $window_high $window_margin $early_ratio]
window_summary "ck_core registers" $core_pins $window_low $window_high
window_summary "ck_core macro clock pins" $core_macro_pins $window_low $window_high

# The whole stage is routed again after each edit, as in the tree step.
proc settle {} {
    detailed_placement
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
}

# LIFTS AND PADS
hold_clock_network $block 0
set lifts [lift_late_leaves $block $leaves [expr {$window_high - $window_margin}]]
set leaves [core_leaves [concat $core_pins $core_macro_pins] $macro_buffers $launch_buffers]
settle
estimate_parasitics -global_routing
puts "leaves after repair: $lifts cells lifted"

set pad_cells [pad_cell_list]
for {set round 1} {$round <= 2} {incr round} {
    lassign [pad_leaves $leaves [dict keys $leaves] $pad_cells $window $dbu settle] pads late
    estimate_parasitics -global_routing
    set resized [tune_leaves $leaves [dict keys $leaves] $db $window]
    puts "leaf padding after repair, round $round: $pads pads, $resized resized, $late leaves past their target"
}
settle
estimate_parasitics -global_routing
set moved [move_early_sinks $leaves $window $dbu $::env(CLOCK_MOVE_REACH)]
settle
estimate_parasitics -global_routing
puts "early registers moved to a later leaf: $moved"
hold_clock_network $block 1

window_summary "ck_core registers" $core_pins $window_low $window_high
window_summary "ck_core macro clock pins" $core_macro_pins $window_low $window_high
unset_case_analysis [get_ports {scan_mode ck_scan}]

# The detailed router follows the guides, which must match the edited nets.
write_guides $::env(RESULTS_DIR)/route.guide
