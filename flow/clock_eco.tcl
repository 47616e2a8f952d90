# CLOCK TREES ON THE ROUTED LAYOUT
source [file join [file dirname [info script]] clock_leaves.tcl]

# The ECO script may be sourced inside a procedure, so what the procedures below share is global.
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set block $::block
set dbu $::dbu
set ::db [ord::get_db]
set db $::db
set window_low $::env(CLOCK_WINDOW_LOW)
set window_high $::env(CLOCK_WINDOW_HIGH)
set window_margin $::env(CLOCK_WINDOW_MARGIN)
set eco_slew_target $::env(CLOCK_ECO_SLEW_TARGET)
set eco_window_margin $::env(CLOCK_ECO_WINDOW_MARGIN)

# PARASITICS
# The layout is extracted with the rules that the final report uses, and each corner reads the
# file on its own.
proc clock_eco_parasitics {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# EDITS AND THEIR WIRES
# An edit opens with the state of every cell and of the clock nets' pins, and closes by placing
# the new and changed cells around the locked rest, taking the wires off every net at a changed
# cell and every clock net whose pins changed, and routing those nets again. Only cells whose master
# and place are unchanged are locked: a driver moved towards its loads is placed with the new cells,
# since one that stayed locked where the move put it stood off the site grid and stopped the final
# placement check (DPL-0033).
proc clock_eco_begin {} {
    global block
    set ::clock_eco_cells {}
    foreach inst [$block getInsts] {
        dict set ::clock_eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set ::clock_eco_nets {}
    foreach net [clock_network_nets $block] {
        dict set ::clock_eco_nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
    }
    global_route -start_incremental
}

proc clock_eco_end {spef} {
    global block
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::clock_eco_cells $name]
            && [dict get $::clock_eco_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::clock_eco_cells $name]
            && [dict get $::clock_eco_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [clock_network_nets $block] {
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
        if {![dict exists $::clock_eco_nets $name] || [dict get $::clock_eco_nets $name] ne $pins} {
            dict set nets $name $net
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_clock_eco_drc.rpt -verbose 0
    clock_eco_parasitics $spef
    return [dict size $nets]
}

# SLEW
# Clock nets over the target, read with the scan clock's tree released from its case analysis so
# that the shift mode's tree is judged too.
proc clock_eco_slew_misses {target} {
    global block
    unset_case_analysis [get_ports {scan_mode ck_scan}]
    set misses {}
    set worst 0.0
    foreach net [clock_network_nets $block] {
        set slew [net_slew $net]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $target} {
            lappend misses [list $net $slew]
        }
    }
    set_case_analysis 0 [get_ports {scan_mode ck_scan}]
    list $misses $worst
}

proc inside_macro {block x y} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

# The place for a copy: of the points on the two L-shaped paths from the cell ahead to the loads'
# centre, the one clear of the macros whose longer distance to either end is least, or the cell
# ahead's own place where none is clear. Wires across the macro columns run on M5 to M7 and take
# no cell, so the straight line between the ends lay on macros for its whole middle.
proc clock_eco_clear_point {from_x from_y to_x to_y} {
    global block
    set best [list $from_x $from_y]
    set best_reach {}
    foreach corner [list [list $from_x $to_y] [list $to_x $from_y]] {
        lassign $corner corner_x corner_y
        for {set step 0} {$step <= 100} {incr step} {
            set t [expr {$step / 50.0}]
            if {$t <= 1} {
                set x [expr {$from_x + $t * ($corner_x - $from_x)}]
                set y [expr {$from_y + $t * ($corner_y - $from_y)}]
            } else {
                set x [expr {$corner_x + ($t - 1) * ($to_x - $corner_x)}]
                set y [expr {$corner_y + ($t - 1) * ($to_y - $corner_y)}]
            }
            set reach [expr {max(abs($x - $from_x) + abs($y - $from_y), abs($x - $to_x) + abs($y - $to_y))}]
            if {($best_reach eq "" || $reach < $best_reach) && ![inside_macro $block $x $y]} {
                set best [list $x $y]
                set best_reach $reach
            }
        }
    }
    return $best
}

# The point nearest a place (to) that is clear of the macros, on the two L-shaped paths to it from
# another (from).
proc clock_eco_near_point {from_x from_y to_x to_y} {
    global block
    foreach corner [list [list $from_x $to_y] [list $to_x $from_y]] {
        lassign $corner corner_x corner_y
        for {set step 0} {$step <= 100} {incr step} {
            set t [expr {$step / 50.0}]
            if {$t <= 1} {
                set x [expr {$to_x + $t * ($corner_x - $to_x)}]
                set y [expr {$to_y + $t * ($corner_y - $to_y)}]
            } else {
                set x [expr {$corner_x + ($t - 1) * ($from_x - $corner_x)}]
                set y [expr {$corner_y + ($t - 1) * ($from_y - $corner_y)}]
            }
            if {![inside_macro $block $x $y]} {
                lappend found [list [expr {abs($x - $to_x) + abs($y - $to_y)}] $x $y]
                break
            }
        }
    }
    if {![info exists found]} {
        return [list $from_x $from_y]
    }
    lrange [lindex [lsort -real -index 0 $found] 0] 1 2
}

# A net over the target with several loads: the load farthest from the driver and every other load
# within the group reach of it that is also more than half as far from the driver. They move to a
# copy of the driver (a buffer, or a clock gate with its own enable) fed from the driver's own
# input, which stands halfway from the cell ahead to their centre, where that is clear of the macros. A repeater in front of them put 15 ps onto a
# gated branch's registers (395 ps against the window's 380), which no pad can take back, while
# the copy takes the driver's place in the path and leaves them about as early as before, or
# earlier, where pads can set them again.
proc clock_eco_copy {net} {
    global block dbu
    set driver_iterm [$net getFirstOutput]
    if {$driver_iterm eq "NULL"} {
        return 0
    }
    set driver [$driver_iterm getInst]
    set load_count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr load_count
        }
    }
    if {$load_count == 1} {
        return [clock_eco_single $net]
    }
    if {![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
        puts "clock eco: [$net getName] is driven by [[$driver getMaster] getName], no copy"
        return 0
    }
    set input_net [[clock_eco_input $driver] getNet]
    # The copy is fed from above the pads that feed the driver alone. A pad that drove a copy as well
    # came out about 30 ps slower, and put the copy's registers at up to 403 ps.
    while {1} {
        set pad [$input_net getFirstOutput]
        if {$pad eq "NULL" || ![string match clock_pad* [[$pad getInst] getName]]
            || [llength [clock_eco_input_loads $input_net]] != 1} {
            break
        }
        set input_net [[[$pad getInst] findITerm A] getNet]
    }
    set source [$input_net getFirstOutput]
    if {$source eq "NULL"} {
        puts "clock eco: [$net getName] is fed from a port, no copy"
        return 0
    }
    # A copy made in this pass must be routed and judged before a copy is fed from it.
    if {[dict exists $::clock_eco_new_nets [$input_net getName]]} {
        puts "clock eco: [$net getName] is fed from a copy of this pass, left for the next"
        return 0
    }
    set before [expr {max([net_slew $net], [net_slew $input_net])}]
    lassign [centre_of_box [[$source getInst] getBBox]] source_x source_y
    lassign [centre_of_box [$driver getBBox]] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [centre_of_box [[$iterm getInst] getBBox]] x y
            lappend loads [list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
        }
    }
    set loads [lsort -real -decreasing -index 3 $loads]
    lassign [lindex $loads 0] far_iterm far_x far_y far_reach
    set group_reach [expr {$::env(CLOCK_ECO_GROUP_REACH) * $dbu}]
    set group {}
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign $load iterm x y reach
        if {$reach > $far_reach / 2 && abs($x - $far_x) + abs($y - $far_y) <= $group_reach} {
            lappend group $iterm
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    set centre_x [expr {$sum_x / double([llength $group])}]
    set centre_y [expr {$sum_y / double([llength $group])}]
    lassign [clock_eco_clear_point $source_x $source_y $centre_x $centre_y] x y

    # A copy that would stand farther than the group reach from its loads would only move the long
    # wire to itself: a copy placed halfway to two FIFO gates 150 um from the cell ahead stood 74 um
    # from them, and its net came out at 71 ps. A repeater on the net near the loads takes them
    # instead, at the cost of one buffer's delay on their branch, which the leaves then take up.
    #
    # A copy fed from a clock gate stands next to the gate instead, since the gate has no stronger
    # cell: copies of a gated tree's root buffer placed halfway to their loads lengthened the gate's
    # own net to 62 ps. Where the far loads lie beyond the group reach of the gate, such a copy keeps
    # the long wire (a fill writer root at 98.9 ps with a copy 95.6 um from its far load), so they
    # take a repeater on the root's net, which leaves the gate's own net as it is.
    set from_gate [string match ICG* [[[$source getInst] getMaster] getName]]
    if {$from_gate} {
        lassign [clock_eco_near_point $centre_x $centre_y $source_x $source_y] x y
    }

    # A repeater in front of cells that this step made only adds their delay again: three repeaters
    # stood in a row on one spot in front of a gated branch, which then came out 55 ps late. A single
    # far load, whose input alone takes the long wire, gets its repeater halfway along that wire.
    set made_here 1
    foreach iterm $group {
        if {![string match clock_eco_copy_* [[$iterm getInst] getName]]} {
            set made_here 0
        }
    }
    if {!$made_here && [llength $group] < [llength $loads] && abs($x - $centre_x) + abs($y - $centre_y) > $group_reach} {
        if {[llength $group] == 1} {
            lassign [clock_eco_clear_point $driver_x $driver_y $centre_x $centre_y] x y
        } else {
            lassign [clock_eco_near_point $driver_x $driver_y $centre_x $centre_y] x y
        }
        incr ::clock_eco_count
        while {[$block findInst clock_eco_copy_$::clock_eco_count] ne "NULL"} {
            incr ::clock_eco_count
        }
        set name clock_eco_copy_$::clock_eco_count
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ECO_REPEATER)] $name]
        $repeater setLocation [expr {int($x)}] [expr {int($y)}]
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $net
        set repeater_net [odb::dbNet_create $block ${name}_net]
        $repeater_net setSigType CLOCK
        [$repeater findITerm Y] connect $repeater_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $repeater_net
        }
        lappend ::clock_eco_copies [list $repeater $repeater_net $net $net $group [net_slew $net]]
        dict set ::clock_eco_new_nets [$repeater_net getName] 1
        puts [format "clock eco: repeater on %s for %d of %d loads, %.1f um from the driver and %.1f um from their centre" \
            [$net getName] [llength $group] [llength $loads] \
            [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}] [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}]]
        return 1
    }

    # Where every load is far, the driver itself moves to that place.
    if {[llength $group] == [llength $loads]} {
        lassign [$driver getLocation] old_x old_y
        $driver setLocation [expr {int($x)}] [expr {int($y)}]
        lappend ::clock_eco_moves [list $driver $old_x $old_y $net $input_net $before]
        puts [format "clock eco: %s moved towards its loads, %.1f um from the cell ahead and %.1f um from their centre" \
            [$driver getName] [expr {(abs($x - $source_x) + abs($y - $source_y)) / $dbu}] \
            [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}]]
        return 1
    }
    # Names run on over both clock steps of the ECO round.
    incr ::clock_eco_count
    while {[$block findInst clock_eco_copy_$::clock_eco_count] ne "NULL"} {
        incr ::clock_eco_count
    }
    set name clock_eco_copy_$::clock_eco_count
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    [clock_eco_input $copy] connect $input_net
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$driver_iterm getMTerm] getName]] connect $copy_net

    # A clock gate's copy takes the gate's own enable and scan enable.
    foreach iterm [$driver getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {ENA SE} && [$iterm getNet] ne "NULL"} {
            [$copy findITerm $pin] connect [$iterm getNet]
        }
    }
    foreach iterm $group {
        $iterm disconnect
        $iterm connect $copy_net
    }
    lappend ::clock_eco_copies [list $copy $copy_net $net $input_net $group $before]
    dict set ::clock_eco_new_nets [$copy_net getName] 1
    puts [format "clock eco: copy of %s for %d of %d loads of %s, %.1f um from the cell ahead and %.1f um from their centre" \
        [$driver getName] [llength $group] [llength $loads] [$net getName] \
        [expr {(abs($x - $source_x) + abs($y - $source_y)) / $dbu}] [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}]]
    return 1
}

# A net with one load over the target is a pad or a buffer in front of one leaf cell. The pair is
# set to the copies of both cells that bring both nets under the target with the least change of
# the leaf's arrival: a smaller leaf loads the pad less, a pad of the faster flavour drives it
# harder.
proc clock_eco_single {net} {
    global db
    set driver [[$net getFirstOutput] getInst]
    set load {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set load [$iterm getInst]
        }
    }
    set output {}
    foreach iterm [$load getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [$iterm getNet]
        }
    }
    if {$output eq ""} {
        puts "clock eco: [$net getName] drives a pin without a net behind it, left"
        return 0
    }
    set probe {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            set probe [sta::db_to_sta_pin $iterm]
            break
        }
    }
    if {$probe eq ""} {
        puts "clock eco: [$net getName] drives [$load getName], whose output reaches no input, left"
        return 0
    }
    set driver_masters [list [$driver getMaster]]
    if {[regexp {^(HB[0-9]xp67|BUFx2)_ASAP7_75t_(L|SL)$} [[$driver getMaster] getName] -> kind vt]} {
        foreach other {L SL} {
            set master [$db findMaster ${kind}_ASAP7_75t_$other]
            if {$master ne "NULL" && $master ne [$driver getMaster]} {
                lappend driver_masters $master
            }
        }
    }
    set original_driver [$driver getMaster]
    set original_load [$load getMaster]
    set base [late_arrival $probe]
    set best {}
    set best_change {}
    foreach driver_master $driver_masters {
        foreach load_master [leaf_variants $db [$original_load getName]] {
            $driver swapMaster $driver_master
            $load swapMaster $load_master
            if {max([net_slew $net], [net_slew $output]) > $::env(CLOCK_ECO_SLEW_TARGET)} {
                continue
            }
            set change [expr {abs([late_arrival $probe] - $base)}]
            if {$best eq "" || $change < $best_change} {
                set best [list $driver_master $load_master]
                set best_change $change
            }
        }
    }
    if {$best eq ""} {
        $driver swapMaster $original_driver
        $load swapMaster $original_load
        puts "clock eco: no copies of [$driver getName] and [$load getName] bring [$net getName] under the target"
        return 0
    }
    $driver swapMaster [lindex $best 0]
    $load swapMaster [lindex $best 1]
    puts [format "clock eco: %s and %s made %s and %s (%.1f ps later or earlier)" [$driver getName] [$load getName] \
        [[lindex $best 0] getName] [[lindex $best 1] getName] $best_change]
    return 1
}

proc centre_of_box {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# WINDOW
# The leaves with a sink outside the window, narrowed by the ECO margin, and the count of such sinks.
proc clock_eco_window_misses {leaves low high margin} {
    set outside {}
    set pins 0
    dict for {name leaf} $leaves {
        lassign $leaf driver output input kind
        set missed 0
        foreach pin [leaf_sinks $driver $output] {
            lassign [slow_arrivals $pin] early late
            if {$early < $low + $margin || $late > $high - $margin} {
                incr missed
            }
        }
        if {$missed} {
            lappend outside $name
            incr pins $missed
        }
    }
    list $outside $pins
}

proc clock_eco_leaves {} {
    global block
    set launch_buffers {}
    foreach inst [$block getInsts] {
        if {[string match clock_launch_delay* [$inst getName]]} {
            dict set launch_buffers [$inst getName] 1
        }
    }
    set core_macro_pins [core_macro_clock_pins $block]
    core_leaves [concat [register_clock_pins ck_core] $core_macro_pins] [macro_leaf_drivers $core_macro_pins] $launch_buffers
}

# Leaves of a list that are still leaves after an edit (a lift removes the cell above a leaf, not
# the leaf itself, but a lifted clock gate's pad goes).
proc clock_eco_present {leaves names} {
    set present {}
    foreach name $names {
        if {[dict exists $leaves $name]} {
            lappend present $name
        }
    }
    return $present
}

# EARLIER TRUNKS
# A leaf still past the high edge once nothing above it can be lifted hangs from a nearby trunk net
# that reaches it earlier by its excess. The branch moves whole: a leaf behind a clock gate moves the
# gate, and a leaf or gate behind pads that drive it alone moves with its pads. Main's layout ended
# with 289 registers past 380 ps on 16 such leaves, most behind clock gates whose own branch spans
# up to 85 um.
proc clock_eco_input {inst} {
    expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}
}

proc clock_eco_input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# The input pin that moves for a leaf: the nearest clock gate above it, if any, else the leaf
# itself, in each case at the top of the pads that feed it alone.
proc clock_eco_branch_input {leaf_inst} {
    set point [clock_eco_input $leaf_inst]
    set iterm $point
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set point [$inst findITerm CLK]
            break
        }
        if {![regexp {^(BUF|HB)} $master]} {
            break
        }
        set iterm [$inst findITerm A]
    }
    while {1} {
        set net [$point getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [clock_eco_input_loads $net]] != 1
            || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return $point
        }
        set point [[$driver getInst] findITerm A]
    }
}

# Clock pins of registers and SRAMs below a cell of the tree, with their early and late arrival.
proc clock_eco_branch_span {inst} {
    set earliest {}
    set latest {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach iterm [clock_eco_input_loads [$output getNet]] {
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC)} [$master getName]]} {
                    lassign [slow_arrivals [sta::db_to_sta_pin $iterm]] early late
                    if {$earliest eq "" || $early < $earliest} {
                        set earliest $early
                    }
                    if {$latest eq "" || $late > $latest} {
                        set latest $late
                    }
                } elseif {[regexp {^(BUF|HB|ICG)} [$master getName]]} {
                    lappend queue $load
                }
            }
        }
    }
    list $earliest $latest
}

# Trunk nets of the ck_core tree ahead of every clock gate, which drive buffers and gates only.
proc clock_eco_trunks {block} {
    set trunks {}
    set queue [list [[$block findBTerm ck_core] getNet]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set trunk 1
        set next {}
        foreach iterm [clock_eco_input_loads $net] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|OA222|AO222)} $master]} {
                lappend next [[$iterm getInst] findITerm Y]
            } elseif {![regexp {^(HB|ICG)} $master]} {
                set trunk 0
            }
        }
        # A pad belongs to its own leaf, and takes no second load.
        set driver [$net getFirstOutput]
        if {$trunk && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
            && ![string match clock_pad* [[$driver getInst] getName]]} {
            lassign [centre_of_box [[$driver getInst] getBBox]] x y
            lappend trunks [list $net [late_arrival [sta::db_to_sta_pin $driver]] $x $y]
        }
        foreach output $next {
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return $trunks
}

# A late leaf far below its clock gate, on a branch that no trunk can feed earlier, takes a copy of
# the gate of its own beside it, with the gate's enable and scan enable, fed from a trunk within
# CLOCK_LIFT_REACH of the leaf that reaches it in time or up to 40 ps early, which a pad at the leaf
# then takes up. A read serializer gate stood in one channel with 9 of its registers in the other, 90 um away,
# behind a trunk out and back that put them 14 ps past the window.
proc clock_eco_gate_copy_target {block trunks leaf output input latest_allowed dbu} {
    set gate_name [gate_above $leaf $input]
    if {$gate_name eq ""} {
        return {}
    }
    set gate [$block findInst $gate_name]
    set reach $::env(CLOCK_LIFT_REACH)
    lassign [centre_of_box [$gate getBBox]] gate_x gate_y
    lassign [centre_of_box [$leaf getBBox]] leaf_x leaf_y
    if {(abs($leaf_x - $gate_x) + abs($leaf_y - $gate_y)) / double($dbu) <= $reach} {
        return {}
    }
    set leaf_latest [tcl::mathfunc::max {*}[lmap pin [leaf_sinks $leaf $output] { late_arrival $pin }]]
    if {$leaf_latest <= $latest_allowed} {
        return {}
    }
    set leaf_input [$leaf findITerm $input]
    set arrival [late_arrival [sta::db_to_sta_pin $leaf_input]]
    set wanted [expr {$arrival - ($leaf_latest - $latest_allowed) - 2 - $::env(CLOCK_MACRO_GATE_DELAY)}]
    set best {}
    foreach trunk $trunks {
        lassign $trunk net net_arrival x y
        set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
        set predicted [expr {$net_arrival + $distance * 0.35}]
        if {$distance > $reach || $predicted > $wanted || $predicted < $wanted - 40} {
            continue
        }
        if {[net_slew $net] > $::env(CLOCK_ECO_SLEW_TARGET) - $::env(CLOCK_ECO_LOAD_ROOM)} {
            continue
        }
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    if {$best eq ""} {
        puts [format "clock eco: no trunk within %s um of %s reaches a copy of %s by %.1f ps" $reach [$leaf getName] \
            [$gate getName] $wanted]
        return {}
    }
    return [list $gate $leaf_input [lindex $best 0] $leaf_x $leaf_y]
}

proc clock_eco_gate_copy {block copy} {
    lassign $copy gate leaf_input trunk x y
    incr ::clock_eco_count
    while {[$block findInst clock_eco_copy_$::clock_eco_count] ne "NULL"} {
        incr ::clock_eco_count
    }
    set name clock_eco_copy_$::clock_eco_count
    set new_gate [odb::dbInst_create $block [$gate getMaster] $name]
    $new_gate setLocation [expr {int($x)}] [expr {int($y)}]
    $new_gate setPlacementStatus PLACED
    foreach pin {ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$new_gate findITerm $pin] connect $net
        }
    }
    [$new_gate findITerm CLK] connect $trunk
    set gated_net [odb::dbNet_create $block ${name}_net]
    $gated_net setSigType CLOCK
    [$new_gate findITerm GCLK] connect $gated_net
    $leaf_input disconnect
    $leaf_input connect $gated_net
    dict set ::clock_eco_new_nets [$gated_net getName] 1
    puts [format "clock eco: copy %s of %s beside %s, fed from %s" $name [$gate getName] \
        [[$leaf_input getInst] getName] [$trunk getName]]
}

proc clock_eco_rehang {block leaves names latest_allowed dbu reach} {
    set trunks [clock_eco_trunks $block]
    set wire_delay_per_um 0.35
    set moves {}
    set gate_copies {}
    set rehung {}
    foreach name $names {
        lassign [dict get $leaves $name] driver output input kind
        set point [clock_eco_branch_input $driver]
        set cell [$point getInst]
        if {[dict exists $rehung [$cell getName]]} {
            continue
        }
        dict set rehung [$cell getName] 1
        lassign [clock_eco_branch_span $cell] earliest latest
        if {$latest eq "" || $latest <= $latest_allowed} {
            continue
        }
        # The branch aims 2 ps inside the allowed arrival, and pads take back up to 12 ps more.
        set arrival [late_arrival [sta::db_to_sta_pin $point]]
        set wanted [expr {$arrival - ($latest - $latest_allowed) - 2}]
        lassign [centre_of_box [$cell getBBox]] pin_x pin_y
        set best {}
        foreach trunk $trunks {
            lassign $trunk net net_arrival x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            set predicted [expr {$net_arrival + $distance * $wire_delay_per_um}]
            if {$net eq [$point getNet] || $distance > $reach || $predicted > $wanted || $predicted < $wanted - 12} {
                continue
            }
            # A trunk near the slew target takes no more loads: a branch hung from the write
            # assembly's gated root net took it from 48 to 68 ps.
            if {[net_slew $net] > $::env(CLOCK_ECO_SLEW_TARGET) - $::env(CLOCK_ECO_LOAD_ROOM)} {
                continue
            }
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $net $distance $predicted]
            }
        }
        if {$best eq ""} {
            puts [format "clock eco: %s (latest %.1f ps) has no trunk within %s um that reaches it by %.1f ps" \
                [$cell getName] $latest $reach $wanted]
            set copy [clock_eco_gate_copy_target $block $trunks $driver $output $input \
                [expr {$::env(CLOCK_WINDOW_HIGH) - $::env(CLOCK_WINDOW_MARGIN)}] $dbu]
            if {$copy ne ""} {
                lappend gate_copies $copy
            }
            continue
        }
        lappend moves [list $point [lindex $best 0]]
        puts [format "clock eco: %s hangs from %s, %.1f um away, %.1f ps earlier by estimate (latest %.1f ps)" \
            [$cell getName] [[lindex $best 0] getName] [lindex $best 1] [expr {$arrival - [lindex $best 2]}] $latest]
    }
    foreach move $moves {
        lassign $move point net
        $point disconnect
        $point connect $net
    }
    foreach copy $gate_copies {
        clock_eco_gate_copy $block $copy
    }
    return [expr {[llength $moves] + [llength $gate_copies]}]
}

# PADS AND LEAVES TOGETHER
# On extracted wires a pad that stands far from the trunk feeding it came out up to 28 ps off its
# table delay, and a leaf lifted off such a pad and padded again swung past the other edge in the
# next pass. A leaf behind a pad of its own is therefore set first by the pair of pad and leaf cells,
# from the pad list, the faster buffers of CLOCK_ECO_FAST_PADS and the leaf's own copies, that comes
# nearest its target.
proc clock_eco_tune_pairs {leaves names window} {
    global db
    set pad_masters [lmap cell [concat [lmap entry [pad_cell_list] { lindex $entry 0 }] $::env(CLOCK_ECO_FAST_PADS)] {
        $db findMaster $cell
    }]
    set tuned 0
    set deficits [leaf_deficits $leaves $names $window]
    foreach name $names {
        lassign [dict get $leaves $name] driver output input kind
        set deficit [dict get $deficits $name]
        if {abs($deficit) < 1} {
            continue
        }
        set above [[$driver findITerm $input] getNet]
        set output_net [[$driver findITerm $output] getNet]
        set pad {}
        set pad_options [list {}]
        set pad_driver [$above getFirstOutput]
        if {$pad_driver ne "NULL" && [string match clock_pad* [[$pad_driver getInst] getName]]
            && [llength [clock_eco_input_loads $above]] == 1} {
            set pad [$pad_driver getInst]
            set pad_options [lsort -unique [concat [list [$pad getMaster]] $pad_masters]]
        }
        set probe [lindex [leaf_sinks $driver $output] 0]
        set base [late_arrival $probe]
        set original [list [expr {$pad eq "" ? {} : [$pad getMaster]}] [$driver getMaster]]
        set best $original
        set best_error [expr {abs($deficit)}]
        foreach pad_master $pad_options {
            if {$pad ne ""} {
                $pad swapMaster $pad_master
            }
            foreach leaf_master [leaf_variants $db [[lindex $original 1] getName]] {
                $driver swapMaster $leaf_master
                if {max([net_slew $above], [net_slew $output_net]) > $::env(CLOCK_ECO_SLEW_TARGET)} {
                    continue
                }
                set error [expr {abs($deficit - [late_arrival $probe] + $base)}]
                if {$error < $best_error - 0.5} {
                    set best [list $pad_master $leaf_master]
                    set best_error $error
                }
            }
        }
        lassign $best pad_master leaf_master
        if {$pad ne ""} {
            $pad swapMaster $pad_master
        }
        $driver swapMaster $leaf_master
        if {$best ne $original} {
            incr tuned
        }
    }
    return $tuned
}

# FAST PADS
# A leaf that is early by less than about half the smallest pad keeps no pad, and where its own cell
# has no slower copy within the slew target it stays in the guard (two leaves of a fill writer gate
# copy, 29 registers at 303.4 to 304.0 ps early). Such a leaf without a pad of its own takes the
# faster pad of CLOCK_ECO_FAST_PADS that brings its probe register nearest its target, and keeps it
# only if that comes nearer than no pad, by estimate. The pair of pad and leaf cells is then set as
# for the other leaves.
proc clock_eco_fast_pads {leaves names window} {
    global db dbu
    set masters [lmap cell $::env(CLOCK_ECO_FAST_PADS) { $db findMaster $cell }]
    set deficits [leaf_deficits $leaves $names $window]
    set kept 0
    foreach name $names {
        lassign [dict get $leaves $name] driver output input kind
        set deficit [dict get $deficits $name]
        if {$kind ne "register" || $deficit < 2} {
            continue
        }
        set above [[$driver findITerm $input] getNet]
        set pad_driver [$above getFirstOutput]
        if {$pad_driver ne "NULL" && [string match clock_pad* [[$pad_driver getInst] getName]]} {
            continue
        }
        set probe [lindex [leaf_sinks $driver $output] 0]
        set base [late_arrival $probe]
        lassign [microns $dbu [$driver getLocation]] x y
        insert_buffer -buffer_cell [[lindex $masters 0] getName] -load_pins [sta::db_to_sta_pin [$driver findITerm $input]] \
            -location [list $x $y] -buffer_name clock_pad -net_name clock_pad
        set pad [[[[$driver findITerm $input] getNet] getFirstOutput] getInst]
        set output_net [[$driver findITerm $output] getNet]
        set best {}
        set best_error [expr {abs($deficit)}]
        foreach master $masters {
            $pad swapMaster $master
            if {max([net_slew $above], [net_slew [[$driver findITerm $input] getNet]], [net_slew $output_net]) \
                > $::env(CLOCK_ECO_SLEW_TARGET)} {
                continue
            }
            set error [expr {abs($deficit - [late_arrival $probe] + $base)}]
            if {$error < $best_error - 1} {
                set best $master
                set best_error $error
            }
        }
        if {$best eq ""} {
            remove_buffers [sta::db_to_sta_inst $pad]
            continue
        }
        $pad swapMaster $best
        puts [format "clock eco: %s before %s, %.1f ps from its target against %.1f without, by estimate" \
            [$best getName] [$driver getName] $best_error [expr {abs($deficit)}]]
        incr kept
    }
    return $kept
}

# BUFFERS AFTER SRAM CLOCK GATES
# The gate of a gated SRAM clock pin drives the pin alone, so a pad can stand only at the gate's
# input, and there the smallest pad came out 28 ps later at the pin (a BUFx2 into the gate's clock
# pin), where data macro 8's pin needed 8 ps and had 24 ps of room to the high edge. A gated SRAM
# pin still early after the pads and leaves are set is therefore driven through a buffer beside its
# gate: the gate then drives one buffer input, and the buffer's delay into the pin's 25 fF sets the
# arrival. Of the buffers of CLOCK_ECO_GATE_BUFFERS, the one whose early arrival comes nearest the
# leaf's target (the low edge plus twice the margin, as leaf_deficit aims SRAM pins), with the nets
# of gate and buffer under the slew target and the late arrival inside the margin at the high edge,
# is kept; where none is, the buffer is taken out again. Returns the buffers kept and the leaves
# tried.
proc clock_eco_gate_buffers {leaves names window} {
    global db dbu
    lassign $window low high margin early_ratio
    set target [expr {$low + 2 * $margin}]
    set masters [lmap cell $::env(CLOCK_ECO_GATE_BUFFERS) { $db findMaster $cell }]
    set kept 0
    set tried 0
    foreach name $names {
        lassign [dict get $leaves $name] driver output input kind
        if {$kind ne "macro" || ![string match ICG* [[$driver getMaster] getName]]} {
            continue
        }
        set sinks [leaf_sinks $driver $output]
        if {[llength $sinks] != 1} {
            continue
        }
        set sink [lindex $sinks 0]
        lassign [slow_arrivals $sink] early late
        if {$early >= $low + $::env(CLOCK_ECO_WINDOW_MARGIN)} {
            continue
        }
        incr tried
        set gate_net [[$driver findITerm $output] getNet]
        lassign [microns $dbu [$driver getLocation]] x y
        insert_buffer -buffer_cell [[lindex $masters 0] getName] -load_pins $sink -location [list $x $y] \
            -buffer_name clock_gate_buffer -net_name clock_gate_buffer
        set buffer [[[[sta::sta_to_db_pin $sink] getNet] getFirstOutput] getInst]
        set buffer_net [[sta::sta_to_db_pin $sink] getNet]
        set best {}
        set best_error {}
        set best_arrivals {}
        foreach master $masters {
            $buffer swapMaster $master
            if {max([net_slew $gate_net], [net_slew $buffer_net]) > $::env(CLOCK_ECO_SLEW_TARGET)} {
                continue
            }
            lassign [slow_arrivals $sink] new_early new_late
            if {$new_late > $high - $margin} {
                continue
            }
            set error [expr {abs($new_early - $target)}]
            if {$best eq "" || $error < $best_error} {
                set best $master
                set best_error $error
                set best_arrivals [list $new_early $new_late]
            }
        }
        if {$best eq ""} {
            remove_buffers [sta::db_to_sta_inst $buffer]
            puts [format "clock eco: no buffer after %s brings %s (early %.1f ps) inside the window" \
                [$driver getName] [get_full_name $sink] $early]
            continue
        }
        $buffer swapMaster $best
        puts [format "clock eco: %s after %s, %s early %.1f -> %.1f ps, late %.1f -> %.1f ps by estimate" \
            [$best getName] [$driver getName] [get_full_name $sink] $early [lindex $best_arrivals 0] \
            $late [lindex $best_arrivals 1]]
        incr kept
    }
    list $kept $tried
}

# SMALLER CLOCK CELLS
# The tree step sizes most clock gates up to the 0.70 um2 cells (ICGx8DC, ICGx6p67DC), over twice
# the area of ICGx5 (0.32 um2), and most leaf buffers are BUFx12f or BUFx16f, where many branches
# would meet the window and the slew target with less. On the routed layout each gate that does not
# drive an SRAM clock pin, and each buffer that drives ck_core registers alone, is tried with the
# smaller cells that CLOCK_ECO_SMALLER lists for it (FROM:TO:TO), in turn and in its own threshold
# voltage. It keeps the first with which every net of its branch stays within the slew target and
# its latest register at least CLOCK_ECO_SMALLER_ROOM inside the ECO margin. The passes then set the
# leaves as usual.
proc clock_eco_branch {cell_inst} {
    set nets {}
    set pins {}
    set leaf 1
    set queue [list $cell_inst]
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            lappend nets [$output getNet]
            foreach iterm [clock_eco_input_loads [$output getNet]] {
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[$master isBlock]} {
                    return {}
                }
                if {[regexp {^(SDF|DFF|ASYNC)} [$master getName]]} {
                    lappend pins [sta::db_to_sta_pin $iterm]
                } elseif {[regexp {^(BUF|HB|ICG)} [$master getName]]} {
                    lappend queue $load
                    set leaf 0
                } else {
                    return {}
                }
            }
        }
    }
    list $nets $pins $leaf
}

proc clock_eco_smaller_cells {core_pins high margin} {
    global block db
    set latest_allowed [expr {$high - $margin}]
    set smaller {}
    foreach entry $::env(CLOCK_ECO_SMALLER) {
        set cells [split $entry :]
        dict set smaller [lindex $cells 0] [lrange $cells 1 end]
    }
    set core {}
    foreach pin $core_pins {
        dict set core [get_full_name $pin] 1
    }
    set clock_cells {}
    foreach net [clock_network_nets $block] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            dict set clock_cells [[$driver getInst] getName] [$driver getInst]
        }
    }
    set area_before 0.0
    set area_after 0.0
    set kept 0
    set tried 0
    set over_slew 0
    set too_late 0
    dict for {name inst} $clock_cells {
        set original [$inst getMaster]
        if {![regexp {^(ICG|BUF)(x[0-9p]+(DC|f)?)_ASAP7_75t_([A-Z]+)$} [$original getName] -> kind size suffix flavour]} {
            continue
        }
        if {![dict exists $smaller $kind$size] || [regexp {^clock_(pad|gate_buffer|launch)} $name]} {
            continue
        }
        set branch [clock_eco_branch $inst]
        if {![llength $branch]} {
            continue
        }
        lassign $branch nets pins leaf
        if {![llength $pins] || ($kind eq "BUF" && !$leaf)} {
            continue
        }
        set foreign 0
        foreach pin $pins {
            if {![dict exists $core [get_full_name $pin]]} {
                set foreign 1
                break
            }
        }
        if {$foreign} {
            continue
        }
        incr tried
        set chosen {}
        foreach cell [dict get $smaller $kind$size] {
            set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
            if {$master eq "NULL"} {
                error "no cell ${cell}_ASAP7_75t_$flavour"
            }
            $inst swapMaster $master
            set slew 0.0
            foreach net $nets {
                set slew [expr {max($slew, [net_slew $net])}]
            }
            if {$slew > $::env(CLOCK_ECO_SLEW_TARGET)} {
                incr over_slew
                continue
            }
            set latest 0.0
            foreach pin $pins {
                set latest [expr {max($latest, [lindex [slow_arrivals $pin] 1])}]
            }
            if {$latest <= $latest_allowed} {
                set chosen $master
                break
            }
            incr too_late
        }
        set area [expr {[$original getWidth] * [$original getHeight] / 1.0e6}]
        set area_before [expr {$area_before + $area}]
        if {$chosen eq ""} {
            $inst swapMaster $original
            set area_after [expr {$area_after + $area}]
            continue
        }
        set area_after [expr {$area_after + [$chosen getWidth] * [$chosen getHeight] / 1.0e6}]
        incr kept
    }
    puts [format "clock eco: %d of %d clock cells made smaller, %.1f to %.1f um2 (%d tries over the slew target, %d too late)" \
        $kept $tried $area_before $area_after $over_slew $too_late]
    return $kept
}

# STRONGER DRIVERS
# Clock pins of registers and macros anywhere below a cell of the tree.
proc clock_eco_sinks_below {inst} {
    set pins {}
    set seen {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach iterm [clock_eco_input_loads [$output getNet]] {
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC)} [$master getName]]} {
                    lappend pins [sta::db_to_sta_pin $iterm]
                } elseif {![dict exists $seen [$load getName]]} {
                    dict set seen [$load getName] 1
                    lappend queue $load
                }
            }
        }
    }
    return $pins
}

# The last step on a clock net still over the slew target: its driver takes the next cell that
# CLOCK_ECO_STRONGER lists for it (FROM:TO:TO, in its own threshold voltage) while the net and the
# driver's input stay within the target and every ck_core sink below it stays inside the window. A
# stronger driver moves its branch earlier, so the low edge is the one that can refuse it. A net
# whose driver has no stronger cell that serves hands its far loads to a copy of the driver, as in
# the passes.
# Where no stronger cell brings a net within the target, the strongest one within limit (if one
# is given) is taken before a copy, whose extra stage can push the sinks below it past the window.
proc clock_eco_stronger_drivers {target core_pins low high {limit 0}} {
    global block db
    set stronger {}
    foreach entry $::env(CLOCK_ECO_STRONGER) {
        set cells [split $entry :]
        dict set stronger [lindex $cells 0] [lrange $cells 1 end]
    }
    set core {}
    foreach pin $core_pins {
        dict set core [get_full_name $pin] 1
    }
    lassign [clock_eco_slew_misses $target] misses worst
    set ::clock_eco_new_nets {}
    set ::clock_eco_copies {}
    set ::clock_eco_moves {}
    set kept 0
    foreach miss $misses {
        lassign $miss net slew
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set original [$inst getMaster]
        if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} [$original getName] -> base flavour] || ![dict exists $stronger $base]} {
            puts [format "clock eco: %s at %.1f ps, no stronger cell listed for %s" [$net getName] $slew [$original getName]]
            incr kept [clock_eco_copy $net]
            continue
        }
        set input_nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend input_nets [$iterm getNet]
            }
        }
        set sinks {}
        foreach pin [clock_eco_sinks_below $inst] {
            if {[dict exists $core [get_full_name $pin]]} {
                lappend sinks $pin
            }
        }
        set chosen {}
        set within_limit {}
        foreach cell [dict get $stronger $base] {
            set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
            if {$master eq "NULL"} {
                error "no cell ${cell}_ASAP7_75t_$flavour"
            }
            $inst swapMaster $master

            # Window in functional mode, slew in both modes.
            set inside 1
            foreach pin $sinks {
                lassign [slow_arrivals $pin] early late
                if {$early < $low || $late > $high} {
                    set inside 0
                    break
                }
            }
            unset_case_analysis [get_ports {scan_mode ck_scan}]
            set after [net_slew $net]
            foreach input_net $input_nets {
                set after [expr {max($after, [net_slew $input_net])}]
            }
            set_case_analysis 0 [get_ports {scan_mode ck_scan}]
            puts [format "clock eco: %s at %.1f ps, driver %s as %s gives %.1f ps%s" [$net getName] $slew \
                [$inst getName] [$master getName] $after [expr {$inside ? "" : ", a sink outside the window"}]]
            if {$after <= $target && $inside} {
                set chosen $master
                break
            }
            if {$after <= $limit && $inside} {
                set within_limit $master
            }
        }
        if {$chosen eq "" && $within_limit ne ""} {
            $inst swapMaster $within_limit
            puts [format "clock eco: %s takes %s, within the limit of %.1f ps" [$net getName] [$within_limit getName] $limit]
            set chosen $within_limit
        }
        if {$chosen eq ""} {
            $inst swapMaster $original
            incr kept [clock_eco_copy $net]
            continue
        }
        incr kept
    }
    return $kept
}

# PASSES
set_case_analysis 0 [get_ports {scan_mode ck_scan}]
hold_clock_network $block 0
set ::clock_eco_spef $::env(RESULTS_DIR)/6_0_clock_eco.spef
set spef $::clock_eco_spef
set ::clock_eco_edits 0
clock_eco_parasitics $spef
set core_pins [register_clock_pins ck_core]
set sampled {}
foreach pin $core_pins {
    lassign [slow_arrivals $pin] early late
    lappend sampled [expr {$early / $late}]
}
set early_ratio [median $sampled]
set window [list $window_low $window_high $window_margin $early_ratio]
set pad_cells [pad_cell_list]

# Clock cells are made smaller once, on the first call, ahead of the passes that set the leaves.
if {![info exists ::clock_cells_sized]} {
    set ::clock_cells_sized 1
    clock_eco_begin
    set smaller [clock_eco_smaller_cells $core_pins $window_high [expr {$eco_window_margin + $::env(CLOCK_ECO_SMALLER_ROOM)}]]
    if {$smaller} {
        clock_eco_end $spef
        incr ::clock_eco_edits $smaller
    } else {
        global_route -end_incremental
    }
}
set edits_total 0
if {![info exists ::clock_eco_count]} {
    set ::clock_eco_count 0
}
set ::clock_eco_copies {}
set ::clock_eco_moves {}
for {set pass 1} {$pass <= $::env(CLOCK_ECO_PASSES)} {incr pass} {
    lassign [clock_eco_slew_misses $eco_slew_target] slew_misses worst_slew
    set leaves [clock_eco_leaves]
    lassign [clock_eco_window_misses $leaves $window_low $window_high $eco_window_margin] outside outside_pins
    puts [format "clock eco pass %d: %d clock nets over %s ps (worst %.1f), %d window pins on %d leaves within %s ps of the edges or outside" \
        $pass [llength $slew_misses] $eco_slew_target $worst_slew $outside_pins [llength $outside] $eco_window_margin]
    if {![llength $slew_misses] && ![llength $outside]} {
        break
    }

    # Stronger drivers and copies first, since they move the leaves below them. A copy of a buffer
    # is fed from the buffer's own input and lengthens that net, so a stronger cell is tried first:
    # copies of the root buffers of two gated trees had put their clock gates' nets at 62 ps.
    if {[llength $slew_misses]} {
        clock_eco_begin
        set edits [clock_eco_stronger_drivers $eco_slew_target $core_pins $window_low $window_high]
        set routed [clock_eco_end $spef]

        # A copy or move that leaves its nets, its input's included, worse than before by more than
        # half a picosecond is taken back. Routing the same net again moves its slew by about that
        # much, and taking back edits within it only made the net come and go from pass to pass.
        set judged {}
        foreach entry $::clock_eco_copies {
            lassign $entry copy copy_net net input_net group before
            lappend judged [concat $entry [expr {max([net_slew $copy_net], [net_slew $net], [net_slew $input_net])}]]
        }
        set moved_judged {}
        foreach entry $::clock_eco_moves {
            lassign $entry driver old_x old_y net input_net before
            lappend moved_judged [concat $entry [expr {max([net_slew $net], [net_slew $input_net])}]]
        }
        clock_eco_begin
        set undone 0
        foreach entry $judged {
            lassign $entry copy copy_net net input_net group before after
            if {$after <= $before + 0.5} {
                continue
            }
            puts [format "clock eco: %s taken back, %.1f ps on its nets against %.1f before" [$copy getName] $after $before]
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
            odb::dbInst_destroy $copy
            odb::dbNet_destroy $copy_net
            incr undone
            incr edits -1
        }
        set ::clock_eco_copies {}
        foreach entry $moved_judged {
            lassign $entry driver old_x old_y net input_net before after
            if {$after <= $before + 0.5} {
                continue
            }
            puts [format "clock eco: %s moved back, %.1f ps on its nets against %.1f before" [$driver getName] $after $before]
            $driver setLocation $old_x $old_y
            incr undone
            incr edits -1
        }
        set ::clock_eco_moves {}
        if {$undone} {
            incr routed [clock_eco_end $spef]
        } else {
            global_route -end_incremental
        }
        incr edits_total $edits
        incr ::clock_eco_edits $edits
        puts "clock eco pass $pass: $edits copies, moves or resized pairs kept, $routed nets routed again"
        set leaves [clock_eco_leaves]
        lassign [clock_eco_window_misses $leaves $window_low $window_high $eco_window_margin] outside outside_pins
    }
    if {![llength $outside]} {
        continue
    }

    # Pads and leaves are set first. Leaves still late then take their clock one cell further up or
    # from an earlier trunk, early ones get pads, every leaf outside is set by its pad and its own
    # cell, and registers still early move to a later leaf.
    clock_eco_begin
    set paired [clock_eco_tune_pairs $leaves $outside $window]
    set routed [clock_eco_end $spef]
    set leaves [clock_eco_leaves]
    lassign [clock_eco_window_misses $leaves $window_low $window_high $eco_window_margin] outside outside_pins
    puts "clock eco pass $pass: $paired pads and leaves set, $outside_pins window pins on [llength $outside] leaves left"
    incr ::clock_eco_edits $paired
    if {![llength $outside]} {
        continue
    }
    set selected {}
    foreach name $outside {
        dict set selected $name [dict get $leaves $name]
    }
    # A leaf that a pad has put within the margin of the high edge stays where it is, since a lift
    # or a rehang would take it back past the low edge: the smallest pad (20.5 ps) is wider than the
    # band that the margins leave, and bank tracker timer gates went back and forth by it.
    clock_eco_begin
    set lifts [lift_late_leaves $block $selected [expr {$window_high - $::env(CLOCK_ECO_LIFT_MARGIN)}]]
    set routed [clock_eco_end $spef]
    set leaves [clock_eco_leaves]
    set names [clock_eco_present $leaves $outside]
    clock_eco_begin
    set rehung [clock_eco_rehang $block $leaves $names [expr {$window_high - $::env(CLOCK_ECO_LIFT_MARGIN)}] $dbu \
        $::env(CLOCK_ECO_REHANG_REACH)]
    set routed [clock_eco_end $spef]
    set leaves [clock_eco_leaves]
    set names [clock_eco_present $leaves $outside]
    clock_eco_begin
    lassign [pad_leaves $leaves $names $pad_cells $window $dbu [list clock_eco_end $::clock_eco_spef]] pads late
    set leaves [clock_eco_leaves]
    set names [clock_eco_present $leaves $outside]
    clock_eco_begin
    incr pads [clock_eco_fast_pads $leaves $names $window]
    clock_eco_end $::clock_eco_spef
    set leaves [clock_eco_leaves]
    set names [clock_eco_present $leaves $outside]
    clock_eco_begin
    set resized [clock_eco_tune_pairs $leaves $names $window]
    set selected {}
    foreach name $names {
        dict set selected $name [dict get $leaves $name]
    }
    set moved [move_early_sinks $selected $window $dbu $::env(CLOCK_MOVE_REACH)]
    set routed [clock_eco_end $spef]
    # Gated SRAM pins still early get a buffer after their gate.
    set leaves [clock_eco_leaves]
    lassign [clock_eco_window_misses $leaves $window_low $window_high $eco_window_margin] outside outside_pins
    set gate_buffers 0
    if {[llength $outside]} {
        clock_eco_begin
        lassign [clock_eco_gate_buffers $leaves $outside $window] gate_buffers gate_tried
        if {$gate_tried} {
            set routed [clock_eco_end $spef]
        } else {
            global_route -end_incremental
        }
    }
    puts "clock eco pass $pass: $lifts lifts, $rehung branches hung from earlier trunks, $pads pads, $resized resized, $moved registers moved, $gate_buffers buffers after SRAM gates, $late leaves past their target"
    if {$lifts + $rehung + $pads + $resized + $moved + $gate_buffers == 0 && ![llength $slew_misses]} {
        break
    }
    incr ::clock_eco_edits [expr {$lifts + $rehung + $pads + $resized + $moved + $gate_buffers}]
}
lassign [clock_eco_slew_misses $eco_slew_target] slew_misses worst_slew
set leaves [clock_eco_leaves]
lassign [clock_eco_window_misses $leaves $window_low $window_high 0] outside outside_pins
puts [format "clock eco: %d copies, moves or resized pairs; %d clock nets over %s ps (worst %.1f), %d window pins outside" \
    $edits_total [llength $slew_misses] $eco_slew_target $worst_slew $outside_pins]
window_summary "ck_core registers" [register_clock_pins ck_core] $window_low $window_high
unset_case_analysis [get_ports {scan_mode ck_scan}]
hold_clock_network $block 1
