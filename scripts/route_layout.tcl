read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set report [open $::env(REPORT) w]

# Each check writes a line for each of its first faults, then its fault count.
proc summary {name faults text} {
    foreach fault [lrange $faults 0 49] {
        puts $::report "fault $name $fault"
    }
    puts $::report [format "check %s %d %s" $name [llength $faults] $text]
}

# MACROS
# Pins are on M4 on the west edge, so only R0 and MY are legal. A macro is on the grid when its
# origin is on the manufacturing grid and each of its signal pins lies centred on a routing
# track of its layer.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set macro_faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        lappend macro_faults "$name orientation $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "$name status [$inst getPlacementStatus]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend macro_faults "$name at ($x $y) off the manufacturing grid of $grid"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name outside the core"
    }

    set transform [$inst getTransform]
    set off_track {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL"} {
                    continue
                }
                set layer_name [$layer getName]
                if {![info exists tracks($layer_name)]} {
                    set track_grid [$block findTrackGrid $layer]
                    if {$track_grid eq "NULL"} {
                        error "no routing tracks on $layer_name"
                    }
                    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
                    set tracks($layer_name) [dict create horizontal $horizontal]
                    foreach track [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}] {
                        dict set tracks($layer_name) $track 1
                    }
                }
                set rect [$shape getBox]
                $transform apply $rect
                if {[dict get $tracks($layer_name) horizontal]} {
                    set centre [expr {([$rect yMin] + [$rect yMax]) / 2.0}]
                } else {
                    set centre [expr {([$rect xMin] + [$rect xMax]) / 2.0}]
                }
                if {$centre != int($centre) || ![dict exists $tracks($layer_name) [expr {int($centre)}]]} {
                    lappend off_track "[$mterm getName] on $layer_name at $centre"
                }
            }
        }
    }
    if {[llength $off_track]} {
        lappend macro_faults "$name has [llength $off_track] pins off the tracks, such as [lindex $off_track 0]"
    }
}

for {set first 0} {$first < [llength $macros]} {incr first} {
    set one [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set other [[lindex $macros $second] getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            lappend macro_faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
        }
    }
}
if {![llength $macros]} {
    lappend macro_faults "no macro in the layout"
}
summary macros $macro_faults "of [llength $macros] macros, orientation, grid, tracks, core and overlap"

# SUPPLY PINS
set supply_faults {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
        } elseif {[$net getSigType] ne $type || ![$net isSpecial]} {
            lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName], a [$net getSigType] net"
        }
    }
}
if {!$supply_pins} {
    lappend supply_faults "no supply pin in the layout"
}
summary supply_pins $supply_faults "of $supply_pins supply pins of cells and macros"

# ROUTING
# A signal net with two or more pins needs wires, and the wires must join every pin.
set unrouted {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr routed
    }
}
summary unrouted_nets $unrouted "of [expr {$routed + [llength $unrouted]}] signal nets with two or more pins"

# The wiring check lists its faults in the session log.
set opens [{*}$::env(ROUTE_OPEN_CHECK)]
puts $report [format "check open_nets %d opens, dead ends and rings in the wires" $opens]

close $report
puts "route layout session: done"
