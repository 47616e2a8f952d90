set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set schedule_buffer $::env(CTS_SCHEDULE_BUFFER)
set register_target $::env(CLOCK_REGISTER_TARGET)
set launch_buffer $::env(CTS_LAUNCH_BUFFER)
set macro_offset $::env(CLOCK_MACRO_OFFSET)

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

proc median {values} {
    lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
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

proc microns {dbu values} {
    lmap value $values { expr {$value / double($dbu)} }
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

# The SRAM clock pins were recorded with the nets behind the muxes, which the root delay may rename.
set clock_of_root {}
foreach port {ck_core ck_link ck_reg} {
    dict set clock_of_root [[clock_root $block $port] getName] $port
}

# ROOT DELAY
# The tree builder aims at the least insertion delay. Buffers after the ck_core mux move the
# whole tree later until the registers' median arrival reaches its place in the window.
set core_root [clock_root $block ck_core]
set core_pins [register_clock_pins ck_core]
set median [median_arrival $core_pins]
set added 0
while {$median < $register_target - 4 && $added < 8} {
    set driver [[$core_root getFirstOutput] getInst]
    insert_buffer -buffer_cell $schedule_buffer -net [$core_root getName] \
        -location [microns $dbu [centre_of [$driver getBBox]]] \
        -buffer_name clock_root_delay -net_name clock_root_delay
    estimate_parasitics -placement
    set median [median_arrival $core_pins]
    incr added
}
puts [format "ck_core registers: median arrival %.1f ps, %d root delay buffers" $median $added]

# MACRO CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin is driven by a buffer of its own beside the pin, fed from the net of its
# clock's tree whose arrival and distance bring the pin closest to its target: the ck_core
# registers' median less the macro offset, so that the macro reads early and the launch
# registers of its inputs late. Pins of other clocks go to the median of their own registers.
# Arrivals of the tree nets are read once, before any pin is connected, because every edit
# makes the timer start again.
set wire_delay_per_um 0.35
set buffer_delay 18.0
set candidates {}
set targets {}
foreach port {ck_core ck_link ck_reg} {
    foreach net [tree_nets [clock_root $block $port]] {
        set driver [$net getFirstOutput]
        lassign [centre_of [[$driver getInst] getBBox]] x y
        dict lappend candidates $port [list $net [nominal_arrival [sta::db_to_sta_pin $driver]] $x $y]
    }
    if {$port eq "ck_core"} {
        dict set targets $port [expr {$median - $macro_offset}]
    } else {
        dict set targets $port [median_arrival [register_clock_pins $port]]
    }
}

set macro_master [$db findMaster $::env(CTS_MACRO_BUFFER)]

# The candidate whose predicted arrival at a pin lies nearest to the wanted one, with the place of
# its driver. Only nets driven within reach of the pin count, and none near the root, so that no
# long wire or extra load slows a trunk of the tree.
proc nearest_candidate {candidates pin_x pin_y wanted dbu wire_delay_per_um buffer_delay} {
    set best {}
    set best_error {}
    set reach 60.0
    set earliest [expr {$wanted / 2}]
    foreach candidate $candidates {
        lassign $candidate net arrival x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance > $reach || $arrival < $earliest} {
            continue
        }
        set predicted [expr {$arrival + $buffer_delay + $distance * $wire_delay_per_um}]
        set error [expr {abs($predicted - $wanted)}]
        if {$best eq "" || $error < $best_error} {
            set best [list $net $predicted $x $y]
            set best_error $error
        }
    }
    if {$best eq ""} {
        error "no net of the tree is driven within $reach um of a macro clock pin"
    }
    return $best
}

set attached {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name root_name
    set port [dict get $clock_of_root $root_name]
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [centre_of [$iterm getBBox]] pin_x pin_y
    set target [dict get $targets $port]
    lassign [nearest_candidate [dict get $candidates $port] $pin_x $pin_y $target $dbu \
        $wire_delay_per_um $buffer_delay] net predicted driver_x driver_y

    # A Verilog netlist cannot give a cell and a net one name, so the buffer and its net differ.
    set name [format "macro_clock_%s_%s" [regsub -all {[^A-Za-z0-9]+} $inst_name _] $pin_name]
    set buffer [odb::dbInst_create $block $macro_master ${name}_buffer]
    $buffer setLocation [expr {($driver_x + $pin_x) / 2}] [expr {($driver_y + $pin_y) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set pin_net [odb::dbNet_create $block $name]
    $pin_net setSigType CLOCK
    [$buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
    lappend attached [list $buffer $iterm $port $target $predicted $pin_x $pin_y]
}
detailed_placement
estimate_parasitics -placement

# The prediction misses by the wire and load that it cannot see. Each pin is measured and moved
# to the candidate that makes up for its own miss, twice.
set moved 0
for {set round 0} {$round < 2} {incr round} {
    set misses {}
    foreach entry $attached {
        lassign $entry buffer iterm port target predicted pin_x pin_y
        dict set misses $buffer [expr {[nominal_arrival [sta::db_to_sta_pin $iterm]] - $target}]
    }
    set updated {}
    foreach entry $attached {
        lassign $entry buffer iterm port target predicted pin_x pin_y
        set miss [dict get $misses $buffer]
        if {abs($miss) >= 5} {
            lassign [nearest_candidate [dict get $candidates $port] $pin_x $pin_y [expr {$predicted - $miss}] \
                $dbu $wire_delay_per_um $buffer_delay] net predicted driver_x driver_y
            set input [$buffer findITerm A]
            if {[$input getNet] ne $net} {
                $input disconnect
                $input connect $net
                $buffer setLocation [expr {($driver_x + $pin_x) / 2}] [expr {($driver_y + $pin_y) / 2}]
                incr moved
            }
        }
        lappend updated [list $buffer $iterm $port $target $predicted $pin_x $pin_y]
    }
    set attached $updated
    detailed_placement
    estimate_parasitics -placement
}
puts "macro clock pins: [llength $attached] attached, $moved moved after measurement"

# LAUNCH REGISTERS OF MACRO INPUTS
# Registers that drive the inputs of a ck_core macro are clocked late by one buffer, which
# lends their paths time for the macro's 50 ps hold. A leaf net that also drives other
# registers keeps them in front of the new buffer.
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
set launch_buffers 0
dict for {leaf pins} $by_leaf {
    insert_buffer -buffer_cell $launch_buffer -load_pins [get_pins $pins] \
        -buffer_name clock_launch_delay -net_name clock_launch_delay
    incr launch_buffers
}
detailed_placement
estimate_parasitics -placement
puts "launch registers clocked late: [llength $launch_clock_pins] behind $launch_buffers buffers"

# SCHEDULE REPORT
proc arrival_summary {name pins} {
    if {![llength $pins]} {
        return
    }
    set arrivals [lmap pin $pins { nominal_arrival $pin }]
    puts [format "%-24s %6d pins  min %6.1f  median %6.1f  max %6.1f ps" $name [llength $pins] \
        [tcl::mathfunc::min {*}$arrivals] [median $arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set core_macro_pins {}
set other_macro_pins {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name root_name
    set pin [get_pins "$inst_name/$pin_name"]
    if {[dict get $clock_of_root $root_name] eq "ck_core"} {
        lappend core_macro_pins $pin
    } else {
        lappend other_macro_pins $pin
    }
}
arrival_summary "ck_core registers" [register_clock_pins ck_core]
arrival_summary "launch registers" [get_pins [lmap pin $launch_clock_pins { get_full_name $pin }]]
arrival_summary "ck_core macro clock pins" $core_macro_pins
arrival_summary "other macro clock pins" $other_macro_pins

# SCAN ORDER
source $::env(SCAN_ORDER_TCL)

# TIMING REPAIR ON THE TREE
# The port budgets are read again, since the offsets moved the registers' mean arrival.
unset_case_analysis [get_ports {scan_mode ck_scan}]
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The platform bars every fractional-drive cell, the delay cells among them. Hold repair may use
# the LVT delay cells, which pad a path in a fraction of the area of a chain of buffers.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing_helper
set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
detailed_placement
