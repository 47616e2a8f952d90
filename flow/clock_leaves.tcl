proc late_arrival {pin} {
    get_property $pin arrival_max_rise
}

# Early and late arrival of the rising edge at the slow corner, derates included. With both
# corners loaded, the pin's own early arrival would be the fast corner's.
proc slow_arrivals {pin} {
    sta::redirect_string_begin
    report_arrival -scene slow -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising arrival at [get_full_name $pin]"
    }
    list $early $late
}

proc median {values} {
    lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc microns {dbu values} {
    lmap value $values { expr {$value / double($dbu)} }
}

# Pads with their late delay at the slow corner, fastest first.
proc pad_cell_list {} {
    set pad_cells {}
    foreach {cell delay} $::env(CLOCK_PAD_CELLS) {
        lappend pad_cells [list $cell $delay]
    }
    lsort -real -index 1 $pad_cells
}

proc leaf_sinks {driver output_name} {
    set sinks {}
    foreach iterm [[[$driver findITerm $output_name] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC)} [$master getName]]} {
            lappend sinks [sta::db_to_sta_pin $iterm]
        }
    }
    return $sinks
}

# SRAM clock pins that ck_core reaches. The search for registers misses the write clocks of the tx
# FIFO macros, so the pins are taken from the macros and kept where ck_core arrives.
proc core_macro_clock_pins {block} {
    set pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [sta::db_to_sta_pin $iterm]
            if {[sta::is_clock $pin] && "ck_core" in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Cells that drive SRAM clock pins: the buffers that the tree step put beside the macros, and the
# clock gates of gated pins.
proc macro_leaf_drivers {pins} {
    set drivers {}
    foreach pin $pins {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            dict set drivers [[$driver getInst] getName] 1
        }
    }
    return $drivers
}

# Drivers of the ck_core sinks, each with its output pin, input pin and kind of target.
proc core_leaves {pins macro_buffers launch_buffers} {
    set leaves {}
    foreach pin $pins {
        set driver_iterm [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        set driver [$driver_iterm getInst]
        set name [$driver getName]
        if {[dict exists $leaves $name]} {
            continue
        }
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set input A
        } elseif {[string match ICG* $master]} {
            set input CLK
        } else {
            puts "leaf driver $name ($master) is left as it is"
            continue
        }
        if {[dict exists $macro_buffers $name]} {
            set kind macro
        } elseif {[dict exists $launch_buffers $name]} {
            set kind launch
        } else {
            set kind register
        }
        dict set leaves $name [list $driver [[$driver_iterm getMTerm] getName] $input $kind]
    }
    return $leaves
}

# The late delay that a leaf lacks. Plain registers sit in the middle of the window, so that their
# earliest early arrival and their latest late arrival keep the same distance to its edges. SRAM
# pins sit at the low edge and launch registers at the high edge, each inside twice the margin. SRAM
# pin wires came out up to 7 ps earlier once routed, and launch leaves up to 8 ps later, since their
# pads stand far from the trunk that feeds them.
proc leaf_deficit {leaf window_low window_high window_margin early_ratio} {
    lassign $leaf driver output input kind
    set earliest {}
    set latest {}
    foreach pin [leaf_sinks $driver $output] {
        lassign [slow_arrivals $pin] early late
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
        }
        if {$latest eq "" || $late > $latest} {
            set latest $late
        }
    }
    switch $kind {
        macro {
            expr {($window_low + 2 * $window_margin - $earliest) / $early_ratio}
        }
        launch {
            expr {$window_high - 2 * $window_margin - $latest}
        }
        default {
            expr {($window_high - $latest - $earliest + $window_low) / (1 + $early_ratio)}
        }
    }
}

# Deficits are all read before any edit, because every edit makes the timer start again.
proc leaf_deficits {leaves names window} {
    set deficits {}
    foreach name $names {
        dict set deficits $name [leaf_deficit [dict get $leaves $name] {*}$window]
    }
    return $deficits
}

proc pad_leaves {leaves names pad_cells window dbu estimate} {
    set pads 0
    set late 0
    set deficits [leaf_deficits $leaves $names $window]
    foreach name $names {
        set leaf [dict get $leaves $name]
        lassign $leaf driver output input kind
        set missing [dict get $deficits $name]
        if {$missing < 0} {
            incr late
            continue
        }
        # No pad, one or two, whichever comes nearest; a second pad must gain more than 2 ps.
        set chosen {}
        set best_error [expr {abs($missing)}]
        foreach first $pad_cells {
            set error [expr {abs($missing - [lindex $first 1])}]
            if {$error < $best_error - 1} {
                set chosen [list [lindex $first 0]]
                set best_error $error
            }
        }
        foreach first $pad_cells {
            foreach second $pad_cells {
                set error [expr {abs($missing - [lindex $first 1] - [lindex $second 1])}]
                if {$error < $best_error - 2} {
                    set chosen [list [lindex $first 0] [lindex $second 0]]
                    set best_error $error
                }
            }
        }
        lassign [microns $dbu [$driver getLocation]] x y
        foreach cell $chosen {
            insert_buffer -buffer_cell $cell -load_pins [sta::db_to_sta_pin [$driver findITerm $input]] \
                -location [list $x $y] -buffer_name clock_pad -net_name clock_pad
            incr pads
        }
    }
    {*}$estimate
    list $pads $late
}

# The last picoseconds, by trying the slower and smaller copies of each leaf's own cell.
proc leaf_variants {db master} {
    if {![regexp {^(BUF|ICG)x([0-9]+(?:p[0-9]+)?)(f|DC)?_ASAP7_75t_(SL|L|R)$} $master -> kind size suffix vt]} {
        return [list [$db findMaster $master]]
    }
    set names [list $master ${kind}x${size}${suffix}_ASAP7_75t_SL ${kind}x${size}${suffix}_ASAP7_75t_L]
    if {$kind eq "ICG"} {
        # A gate that drives its registers alone moves them in steps of a few picoseconds by its
        # size, where its threshold voltage alone moved the bank tracker's timer groups too little
        # and the smallest pad too much.
        set ladder {x1 x2 x2p67DC x3 x4 x4DC x5 x5p33DC x6p67DC x8DC}
        set position [lsearch -exact $ladder x${size}${suffix}]
        foreach step {-1 1} {
            set other [lindex $ladder [expr {$position + $step}]]
            if {$position >= 0 && $other ne ""} {
                lappend names ICG${other}_ASAP7_75t_SL ICG${other}_ASAP7_75t_L
            }
        }
    }
    if {$kind eq "BUF"} {
        # Behind a pad a smaller leaf loads the pad less and comes earlier, so both ways are tried.
        set smaller [dict create 24 16f 16 12f 12 8 8 6f 6 4f 4 3]
        set larger [dict create 16 24 12 16f 8 12f 6 8 4 6f 3 4f]
        foreach steps [list $smaller $larger] {
            if {[dict exists $steps $size]} {
                set other [dict get $steps $size]
                lappend names BUFx${other}_ASAP7_75t_SL BUFx${other}_ASAP7_75t_L
            }
        }
    }
    set masters {}
    foreach name [lsort -unique $names] {
        set found [$db findMaster $name]
        if {$found ne "NULL"} {
            lappend masters $found
        }
    }
    return $masters
}

# Worst slew over the pins of a net, its driver's output included, rising or falling. Into an SRAM
# clock pin the driver's output read 57.7 ps at SS where the pin itself read 43.5.
proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [sta::db_to_sta_pin $iterm]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

# A smaller copy of a leaf cell can miss the clock slew limit at its sinks. The SRAM clock pins
# load 25 fF, and a BUFx4f there gave 72 ps at SS, so a copy above the target is never chosen.
proc tune_leaves {leaves names db window} {
    set resized 0
    set deficits [leaf_deficits $leaves $names $window]
    foreach name $names {
        set leaf [dict get $leaves $name]
        lassign $leaf driver output input kind
        set original [$driver getMaster]
        set deficit [dict get $deficits $name]
        if {abs($deficit) < 2} {
            continue
        }
        set probe [lindex [leaf_sinks $driver $output] 0]
        set base [late_arrival $probe]
        set best $original
        set best_error {}
        set output_net [[$driver findITerm $output] getNet]
        foreach master [leaf_variants $db [$original getName]] {
            $driver swapMaster $master
            if {$master ne $original && [net_slew $output_net] > $::env(CLOCK_SLEW_TARGET)} {
                continue
            }
            set error [expr {abs($deficit - [late_arrival $probe] + $base)}]
            if {$best_error eq "" || $error < $best_error - 0.5} {
                set best $master
                set best_error $error
            }
        }
        $driver swapMaster $best
        if {$best ne $original} {
            incr resized
        }
    }
    return $resized
}

# A cell's input takes its clock one buffer further up, where that buffer or pad drives this input
# alone and is removed. Lifting past a shared buffer hung the leaf on a trunk or on the root of a
# gated branch, and such nets reached 110 to 190 ps of slew on global routes. The buffer also stays
# where the cell stands more than CLOCK_LIFT_REACH from the driver above it, since there it repeats
# a long wire: lifted clock gates 64 to 150 um from that driver put its net at 75 to 135 ps.
proc lift {block inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
        return 0
    }
    set above [[[$driver findITerm A] getNet] getFirstOutput]
    if {$above ne "NULL"} {
        set from [[$above getInst] getBBox]
        set to [$inst getBBox]
        set reach [expr {abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])}]
        if {$reach > $::env(CLOCK_LIFT_REACH) * [$block getDbUnitsPerMicron]} {
            return 0
        }
    }
    $iterm disconnect
    $iterm connect [[$driver findITerm A] getNet]
    $driver setDoNotTouch 0
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    return 1
}

# Nets of the clock network, from the ports through buffers, pads, muxes and clock gates.
proc clock_network_nets {block} {
    set nets {}
    set queue [lmap port {ck_core ck_link ck_reg ck_scan} { [$block findBTerm $port] getNet }]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|ICG|HB|OA222|AO222|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    dict values $nets
}
# A leaf buffer that a clock gate drives alone hands its few registers to the gate and is removed.
# The bank tracker's timer groups of 17 registers hung two cells below a shared leaf, gate and
# buffer, and came out up to 13 ps past the window's high edge, with no single buffer above the gate
# to lift and no earlier trunk within reach.
proc collapse {block driver} {
    set input_net [[$driver findITerm A] getNet]
    set output_net [[$driver findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    $driver setDoNotTouch 0
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output_net
    return 1
}

# A leaf past the latest allowed late arrival takes its clock one buffer further up, and where a
# clock gate drives it, the gate does. A leaf buffer alone behind its gate with at most
# CLOCK_COLLAPSE_SINKS registers is removed instead, so its caller must read the leaves again.
proc lift_late_leaves {block leaves latest_allowed} {
    set lifted {}
    set collapsed {}
    dict for {name leaf} $leaves {
        lassign $leaf driver output input kind
        set sinks [leaf_sinks $driver $output]
        set latest [tcl::mathfunc::max {*}[lmap pin $sinks { late_arrival $pin }]]
        if {$latest <= $latest_allowed} {
            continue
        }
        set above [[[$driver findITerm $input] getNet] getFirstOutput]
        if {[string match ICG* [[[$above getInst] getMaster] getName]]} {
            if {$kind eq "register" && [string match BUF* [[$driver getMaster] getName]]
                && [llength [[[$driver findITerm $input] getNet] getITerms]] == 2
                && [llength $sinks] <= $::env(CLOCK_COLLAPSE_SINKS)} {
                dict set collapsed $name $driver
            } else {
                dict set lifted [[$above getInst] getName] [list [$above getInst] CLK]
            }
        } else {
            dict set lifted $name [list $driver $input]
        }
    }
    set lifts 0
    dict for {name entry} $lifted {
        incr lifts [lift $block {*}$entry]
    }
    dict for {name driver} $collapsed {
        incr lifts [collapse $block $driver]
    }
    return $lifts
}

# Every cell and net from the clock ports through buffers, pads, muxes and gates down to the
# register pins is held from repair, or released for an edit of the leaves.
proc hold_clock_network {block hold} {
    set nets [clock_network_nets $block]
    foreach net $nets {
        $net setDoNotTouch $hold
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|ICG|HB|OA222|AO222|INV)} [[$inst getMaster] getName]]} {
                $inst setDoNotTouch $hold
            }
        }
    }
    puts "clock network [expr {$hold ? "held" : "released"}]: [llength $nets] nets"
}

proc window_summary {name pins low high} {
    if {![llength $pins]} {
        return
    }
    set lates {}
    set outside 0
    foreach pin $pins {
        lassign [slow_arrivals $pin] early late
        lappend lates $late
        if {$early < $low || $late > $high} {
            incr outside
        }
    }
    puts [format "%-24s %6d pins  late min %6.1f  median %6.1f  max %6.1f ps, %d outside %g to %g" $name \
        [llength $pins] [tcl::mathfunc::min {*}$lates] [median $lates] [tcl::mathfunc::max {*}$lates] $outside $low $high]
}

# The clock gate above a cell of the tree, or an empty name where none is.
proc gate_above {inst input} {
    set iterm [$inst findITerm $input]
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set above [$driver getInst]
        set master [[$above getMaster] getName]
        if {[string match ICG* $master]} {
            return [$above getName]
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return {}
        }
        set iterm [$above findITerm A]
    }
}

# A register whose early arrival stays below the low edge, on a leaf that cannot move without
# pushing its far registers past the high edge, takes its clock from a nearby leaf that arrives
# later. On a long leaf net the registers beside the driver came 17 ps before the far ones. The
# other leaf must hang below the same clock gate, or below none: a register moved across gates is
# clocked in other cycles, and the gate-level workload then read wrong data.
proc move_early_sinks {leaves window dbu reach} {
    lassign $window window_low window_high window_margin early_ratio
    set registers {}
    dict for {name leaf} $leaves {
        lassign $leaf driver output input kind
        if {$kind ne "register"} {
            continue
        }
        set lates [lmap pin [leaf_sinks $driver $output] { late_arrival $pin }]
        set gate [expr {[string match ICG* [[$driver getMaster] getName]] ? [$driver getName] : [gate_above $driver $input]}]
        if {[llength $lates]} {
            lappend registers [list $driver $output [tcl::mathfunc::max {*}$lates] [$driver getLocation] $gate]
        }
    }
    set moves {}
    foreach entry $registers {
        lassign $entry driver output latest own_location gate
        foreach pin [leaf_sinks $driver $output] {
            lassign [slow_arrivals $pin] early late
            if {$early >= $window_low + $window_margin} {
                continue
            }
            # The register lands about where the other leaf's latest register is, and must stay
            # inside the margin at the high edge.
            set needed [expr {$late + ($window_low + $window_margin - $early) / $early_ratio}]
            set iterm [sta::sta_to_db_pin $pin]
            set box [[$iterm getInst] getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set best {}
            foreach other $registers {
                lassign $other other_driver other_output other_latest location other_gate
                if {$other_driver eq $driver || $other_gate ne $gate || $other_latest < $needed
                    || $other_latest > $window_high - $window_margin} {
                    continue
                }
                lassign $location x y
                set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
                if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} {
                    set best [list [[$other_driver findITerm $other_output] getNet] $distance]
                }
            }
            if {$best ne ""} {
                lappend moves [list $iterm [lindex $best 0]]
            } else {
                puts "early register [get_full_name $pin] ([format %.1f $early] ps) has no later leaf within $reach um"
            }
        }
    }
    foreach move $moves {
        lassign $move iterm net
        $iterm disconnect
        $iterm connect $net
    }
    return [llength $moves]
}
