source [file join [file dirname [info script]] clock_leaves.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set window_low $::env(CLOCK_WINDOW_LOW)
set window_high $::env(CLOCK_WINDOW_HIGH)
set window_margin $::env(CLOCK_WINDOW_MARGIN)

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean arrival at the registers, which is known only now.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The flow's constraints leave scan_mode free, so ck_scan reaches every register too, also through
# the consensus term of the clock muxes. Both are held low while arrivals are read, so that each
# register shows its functional clock alone.
set_case_analysis 0 [get_ports {scan_mode ck_scan}]

# Nominal arrival at the slow corner. The late arrival carries the SDC's 5% derate, and the slow
# corner gives the later one of the two.
proc nominal_arrival {pin} {
    expr {[get_property $pin arrival_max_rise] / 1.05}
}

proc median_arrival {pins} {
    median [lmap pin $pins { nominal_arrival $pin }]
}

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The net behind a clock port's mux, past any buffers that the tree put in front of it.
proc clock_root {block port} {
    set queue [list [[$block findBTerm $port] getNet]]
    set ends {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [[$inst findITerm Y] getNet]
            if {[is_buffer $inst]} {
                lappend queue $output
            } else {
                dict set ends [$inst getName] $output
            }
        }
    }
    if {[dict size $ends] != 1} {
        error "$port reaches [dict size $ends] cells other than buffers, where its clock mux should be the one"
    }
    lindex [dict values $ends] 0
}

# Buffer output nets of a tree, from its root down to the clock gates and registers.
proc tree_nets {root} {
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_buffer $inst]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend nets $output
                lappend queue $output
            }
        }
    }
    return $nets
}

set clock_of_root {}
foreach port {ck_core ck_link ck_reg} {
    dict set clock_of_root [[clock_root $block $port] getName] $port
}

# WINDOW
# Every ck_core register and SRAM clock pin must see its early arrival at or after the low edge
# and its late arrival at or before the high edge, at the slow corner. The early arrival comes out
# about 16% under the late one (derates, the mux's slower arc for late paths, and slews), so the
# window is far narrower in late arrival than its two edges suggest. Plain registers are set in
# its middle, SRAM clock pins as early and launch registers of SRAM inputs as late as the margin
# allows, which is as much of the planned offsets as the window holds.
set core_pins [register_clock_pins ck_core]
set sampled {}
foreach pin $core_pins {
    lassign [slow_arrivals $pin] early late
    lappend sampled [expr {$early / $late}]
}
set early_ratio [median $sampled]
set centre_late [expr {($window_high + $window_low / $early_ratio) / 2}]
set macro_late [expr {($window_low + $window_margin) / $early_ratio}]
set launch_late [expr {$window_high - 2 * $window_margin}]
puts [format "window in late arrival: SRAM pins %.1f, registers %.1f, launch registers %.1f ps (early/late %.3f)" \
    $macro_late $centre_late $launch_late $early_ratio]

# MACRO CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin is driven by a buffer of its own just outside the macro, or by its clock gate,
# fed from the nearest trunk net of its clock's tree that reaches the pin ahead of its target, so
# that the padding below can bring it up to the target. Only nets that drive no register count,
# because the leaf nets are padded themselves. Pins of other clocks aim at the median of their own
# registers.
set wire_delay_per_um 0.35
set buffer_delay 20.0
set gate_delay $::env(CLOCK_MACRO_GATE_DELAY)
set candidates {}
set targets {}
foreach port {ck_core ck_link ck_reg} {
    foreach net [tree_nets [clock_root $block $port]] {
        set trunk 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                set trunk 0
            }
        }
        if {!$trunk} {
            continue
        }
        set driver [$net getFirstOutput]
        lassign [centre_of [[$driver getInst] getBBox]] x y
        dict lappend candidates $port [list $net [late_arrival [sta::db_to_sta_pin $driver]] $x $y]
    }
    if {$port eq "ck_core"} {
        dict set targets $port $macro_late
    } else {
        dict set targets $port [expr {1.05 * [median_arrival [register_clock_pins $port]]}]
    }
}

# The nearest candidate whose predicted arrival at the pin lies in a band below the wanted one,
# widened step by step, or around it for the clocks that get no padding.
proc early_candidate {candidates pin_x pin_y wanted below dbu wire_delay_per_um buffer_delay} {
    set best {}
    set best_distance {}
    foreach slack {20 40 80 160} {
        foreach candidate $candidates {
            lassign $candidate net arrival x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            set predicted [expr {$arrival + $buffer_delay + $distance * $wire_delay_per_um}]
            if {$below && ($predicted > $wanted - 2 || $predicted < $wanted - $slack)} {
                continue
            }
            if {!$below && abs($predicted - $wanted) > $slack / 2} {
                continue
            }
            if {$best eq "" || $distance < $best_distance} {
                set best [list $net $predicted]
                set best_distance $distance
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    error "no net of the tree reaches a macro clock pin in time"
}

set macro_master [$db findMaster $::env(CTS_MACRO_BUFFER)]
set macro_buffers {}
set attached {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name root_name gate_name
    set port [dict get $clock_of_root $root_name]
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [centre_of [$iterm getBBox]] pin_x pin_y
    set target [dict get $targets $port]
    set delay [expr {$gate_name eq "" ? $buffer_delay : $gate_delay}]
    lassign [early_candidate [dict get $candidates $port] $pin_x $pin_y $target [expr {$port eq "ck_core"}] \
        $dbu $wire_delay_per_um $delay] net predicted

    # A Verilog netlist cannot give a cell and a net one name, so the buffer and its net differ.
    if {$gate_name eq ""} {
        set name [format "macro_clock_%s_%s" [regsub -all {[^A-Za-z0-9]+} $inst_name _] $pin_name]
        set driver [odb::dbInst_create $block $macro_master ${name}_buffer]
        set input A
        set pin_net [odb::dbNet_create $block $name]
        $pin_net setSigType CLOCK
        [$driver findITerm Y] connect $pin_net
        $iterm connect $pin_net
    } else {
        set driver [$block findInst $gate_name]
        set input CLK
    }
    [$driver findITerm $input] connect $net

    # The buffer or gate stands beside the macro edge that carries the pin.
    set box [$inst getBBox]
    set gap $dbu
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $gap - [[$driver getMaster] getWidth]}]
    } else {
        set x [expr {[$box xMax] + $gap}]
    }
    $driver setLocation $x $pin_y
    $driver setPlacementStatus PLACED
    dict set macro_buffers [$driver getName] $target
    lappend attached [list $driver $input $iterm $port $target $delay $predicted $pin_x $pin_y]
}
detailed_placement
estimate_parasitics -placement

# The prediction misses by the wire and load that it cannot see. A pin that arrives too late is
# moved to a candidate earlier by its miss, twice.
set moved 0
for {set round 0} {$round < 2} {incr round} {
    set updated {}
    foreach entry $attached {
        lassign $entry driver input iterm port target delay predicted pin_x pin_y
        set miss [expr {[late_arrival [sta::db_to_sta_pin $iterm]] - $target}]
        if {$miss > -2 && $port eq "ck_core" || abs($miss) > 8 && $port ne "ck_core"} {
            lassign [early_candidate [dict get $candidates $port] $pin_x $pin_y [expr {$predicted - $miss}] \
                [expr {$port eq "ck_core"}] $dbu $wire_delay_per_um $delay] net predicted
            set input_iterm [$driver findITerm $input]
            if {[$input_iterm getNet] ne $net} {
                $input_iterm disconnect
                $input_iterm connect $net
                incr moved
            }
        }
        lappend updated [list $driver $input $iterm $port $target $delay $predicted $pin_x $pin_y]
    }
    set attached $updated
    estimate_parasitics -placement
}
puts "macro clock pins: [dict size $macro_buffers] attached, $moved moved after measurement"

# LAUNCH REGISTERS OF MACRO INPUTS
# Registers that drive the inputs of a ck_core macro get a buffer of their own, fed from the
# net ahead of their leaf buffer, so that they can be padded to the late edge of the window and
# lend their paths time for the macro's 50 ps hold. A leaf behind a clock gate stays behind it.
set macro_inputs {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name root_name
    if {[dict get $clock_of_root $root_name] ne "ck_core"} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
        if {![sta::is_clock $pin]} {
            lappend macro_inputs $pin
        }
    }
}
set core_registers {}
foreach cell [all_registers -clock ck_core -cells] {
    dict set core_registers [get_full_name $cell] 1
}
set launch_clock_pins {}
foreach cell [get_fanin -to $macro_inputs -startpoints_only -only_cells] {
    set name [get_full_name $cell]
    if {$name eq "" || ![dict exists $core_registers $name] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
        lappend launch_clock_pins $pin
    }
}
set by_leaf {}
foreach pin $launch_clock_pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend by_leaf [[$iterm getNet] getName] [get_full_name $pin]
}
set launch_buffers {}
dict for {leaf pins} $by_leaf {
    set buffer [insert_buffer -buffer_cell $::env(CTS_LAUNCH_BUFFER) -load_pins [get_pins $pins] \
        -buffer_name clock_launch_delay -net_name clock_launch_delay]
    set buffer [sta::sta_to_db_inst $buffer]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [centre_of [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    set leaf_driver [[[$block findNet $leaf] getFirstOutput] getInst]
    if {[is_buffer $leaf_driver]} {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [[$leaf_driver findITerm A] getNet]
        set leaf_net [[$leaf_driver findITerm Y] getNet]
        if {[llength [$leaf_net getITerms]] == 1} {
            odb::dbInst_destroy $leaf_driver
            odb::dbNet_destroy $leaf_net
        }
    }
    dict set launch_buffers [$buffer getName] $launch_late
}
detailed_placement
estimate_parasitics -placement
puts "launch registers: [llength $launch_clock_pins] behind [dict size $launch_buffers] buffers"

# LEAF PADDING
# The tree builder balances its branches only roughly. Every cell that drives ck_core sinks is
# brought to its target by a pad at its input (a small buffer or a delay cell, which drive one pin)
# and by a slower or smaller copy of itself for the last few picoseconds. A leaf can only be made
# later, so leaves already past their target stay as they are.
set pad_cells [pad_cell_list]

# Drivers of the ck_core sinks, each with its output pin, input pin and kind of target.
set core_macro_pins {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name root_name
    if {[dict get $clock_of_root $root_name] eq "ck_core"} {
        lappend core_macro_pins [get_pins "$inst_name/$pin_name"]
    }
}
set leaves [core_leaves [concat $core_pins $core_macro_pins] $macro_buffers $launch_buffers]

# A leaf whose output also feeds clock gates or buffers delays those branches too, so such
# leaves are padded first and the plain leaves are measured after them.
proc feeds_clock_cells {leaf} {
    lassign $leaf driver output input kind
    foreach iterm [[[$driver findITerm $output] getNet] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set window [list $window_low $window_high $window_margin $early_ratio]
set upper {}
set lower {}
dict for {name leaf} $leaves {
    if {[feeds_clock_cells $leaf]} {
        lappend upper $name
    } else {
        lappend lower $name
    }
}
# Each edit also changes the load on the nets above, so every leaf is measured and set twice.
foreach names [list $upper $lower] {
    for {set round 1} {$round <= 2} {incr round} {
        lassign [pad_leaves $leaves $names $pad_cells $window $dbu {estimate_parasitics -placement}] pads late
        set resized [tune_leaves $leaves $names $db $window]
        puts "leaf padding, round $round: [llength $names] leaves, $pads pads, $resized resized, $late past their target"
    }
}
detailed_placement
estimate_parasitics -placement

# LEAVES ON A TRIAL GLOBAL ROUTE
# A few long trunk nets detour around the macros once routed, and came out up to 27 ps later than
# their placement estimate, while estimates from global routes came within 4 ps of extraction. The
# leaves are measured and set once more on a global route with the routing stage's own layers and
# reserves, whose obstructions are taken out again afterwards.
set obstructions [llength [$block getObstructions]]
lassign $::env(CLOCK_TRIAL_ROUTE_LAYERS) ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER)
source $::env(CLOCK_TRIAL_ROUTE_TCL)
global_route -allow_congestion
estimate_parasitics -global_routing

# Leaves past the high edge
set lifts [lift_late_leaves $block $leaves [expr {$window_high - $window_margin}]]
set leaves [core_leaves [concat $core_pins $core_macro_pins] $macro_buffers $launch_buffers]
# Incremental routing missed the nets of lifted gates, whose leaves then came out 28 ps early, so
# every edit is followed by a whole new global route.
global_route -allow_congestion
estimate_parasitics -global_routing
puts "leaves on global routes: $lifts cells lifted"

# SLEW ON GLOBAL ROUTES
# The scan clock's tree is judged too, so the case analysis that holds it is lifted here.
unset_case_analysis [get_ports {scan_mode ck_scan}]

# A net over the target takes the copy of its driving buffer that gives the sharpest edge, from
# the root down, so that each net is judged with the input edge that it will keep. The pads below
# make up for the earlier arrival.
set sharpened 0
foreach net [clock_network_nets $block] {
    if {[net_slew $net] <= $::env(CLOCK_SLEW_TARGET)} {
        continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set best [$driver getMaster]
    set best_slew [net_slew $net]
    foreach master [leaf_variants $db [$best getName]] {
        $driver swapMaster $master
        set slew [net_slew $net]
        if {$slew < $best_slew - 0.5} {
            set best $master
            set best_slew $slew
        }
    }
    $driver swapMaster $best
    incr sharpened
}
puts "clock nets over $::env(CLOCK_SLEW_TARGET) ps on global routes: $sharpened, drivers resized"

set_case_analysis 0 [get_ports {scan_mode ck_scan}]
estimate_parasitics -global_routing
for {set round 1} {$round <= 2} {incr round} {
    lassign [pad_leaves $leaves [dict keys $leaves] $pad_cells $window $dbu {global_route -allow_congestion}] pads late
    estimate_parasitics -global_routing
    set resized [tune_leaves $leaves [dict keys $leaves] $db $window]
    puts "leaf padding on global routes, round $round: $pads pads, $resized resized, $late leaves past their target"
}
set worst 0.0
set over 0
foreach net [clock_network_nets $block] {
    set slew [net_slew $net]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $::env(CLOCK_SLEW_TARGET)} {
        incr over
        puts [format "clock net %s: %.1f ps on global routes" [$net getName] $slew]
    }
}
puts [format "clock slew on global routes: worst %.1f ps, %d nets over %s ps" $worst $over $::env(CLOCK_SLEW_TARGET)]
foreach obstruction [lrange [$block getObstructions] $obstructions end] {
    odb::dbObstruction_destroy $obstruction
}
detailed_placement
estimate_parasitics -placement

# CLOCK NETWORK KEPT
# Timing repair would otherwise size the buffers above the padded leaves. Every cell and net from
# the clock ports through buffers, muxes and gates down to the register pins is held.
hold_clock_network $block 1

# SCHEDULE REPORT
window_summary "ck_core registers" $core_pins $window_low $window_high
window_summary "launch registers" [get_pins [lmap pin $launch_clock_pins { get_full_name $pin }]] $window_low $window_high
window_summary "ck_core macro clock pins" $core_macro_pins $window_low $window_high

# SCAN ORDER
source $::env(SCAN_ORDER_TCL)

# TIMING REPAIR ON THE TREE
# The port budgets are read again, since the offsets moved the registers' mean arrival.
unset_case_analysis [get_ports {scan_mode ck_scan}]
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The platform bars every fractional-drive cell, the delay cells among them. Hold repair may use
# the LVT delay cells, which pad a path in a fraction of the area of a chain of buffers. Setup
# repair keeps the platform's list: given the delay cells too, it buffered long wires with them
# (741 rebuffer* delay cells on the layout of ed7f573), which slowed those paths and counted as
# hold buffers.
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]

# The other ends are repaired first, with the scan links held out by a false path that is taken away
# again. The links are then padded only where they miss their own margin.
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SI"]
set_false_path -hold -from [get_clocks ck_scan] -to $scan_inputs
repair_timing_helper -hold -hold_margin $::env(FUNCTIONAL_HOLD_MARGIN)
unset_path_exceptions -hold -from [get_clocks ck_scan] -to $scan_inputs
repair_timing_helper -hold -hold_margin $::env(SCAN_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
detailed_placement
