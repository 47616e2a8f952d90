# DIRECTORY REGION DISSOLVED
# The region keeps cells that are not its members out, and the clock buffers of the tree join no
# group, so the legalizer moved the buffers of the sector-state and directory branches up to 75 um
# away from their registers. The region has served global placement by now and is removed.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        puts "placement group [$group getName] dissolved: [llength [$group getInsts]] instances"
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would put the SRAM clock pins on a macro tree of their own, whose arrival
# lies far from that of the register tree. They are disconnected here and hung on the register
# tree once it is built (cts_schedule.tcl). A pin behind its own clock gate stays on the gate, and
# the gate's clock input is taken off instead, so that the gate is hung on the tree in its place.
set ::macro_clock_pins {}
set ::macro_clock_gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin_name [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {![get_property [lindex [get_lib_pins */[$master getName]/$pin_name] 0] is_clock]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            if {[llength [$net getITerms]] != 2} {
                error "clock gate [[$driver getInst] getName] drives more than the SRAM clock pin [$inst getName]/$pin_name"
            }
            set gate [$driver getInst]
            set gate_clock [$gate findITerm CLK]
            lappend ::macro_clock_pins [list [$inst getName] $pin_name [[$gate_clock getNet] getName] [$gate getName]]
            dict set ::macro_clock_gates [$gate getName] [$inst getName]/$pin_name
            $gate_clock disconnect
        } else {
            lappend ::macro_clock_pins [list [$inst getName] $pin_name [$net getName] {}]
            $iterm disconnect
        }
    }
}
puts "macro clock pins taken off the tree: [llength $::macro_clock_pins], [dict size $::macro_clock_gates] of them behind a clock gate"

# WIRE ESTIMATES
# The leaves are padded into a window about 23 ps wide in late arrival, so placement estimates must
# foretell the extracted wires. With M5's values for clock wires the tree came out 18 ps earlier
# once routed, while estimates from the extraction rules came within 3 ps of it for 98% of the
# registers. The command stands in tools/.
eval $::env(CTS_ESTIMATE_SETUP)

# CLOCK GATES
# The RTL instantiates the smallest RVT gate, which drives a branch of the tree too slowly.
# Each gate takes the stronger SLVT cell of the same function, and a gate of an SRAM clock pin the
# one that drives the pin's load within the slew target.
set db [ord::get_db]
set gate_master [$db findMaster $::env(CTS_CLOCK_GATE)]
set macro_gate_master [$db findMaster $::env(CTS_MACRO_GATE)]
set resized 0
foreach inst [$block getInsts] {
    set master [expr {[dict exists $::macro_clock_gates [$inst getName]] ? $macro_gate_master : $gate_master}]
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $master} {
        $inst swapMaster $master
        incr resized
    }
}
puts "clock gates resized to $::env(CTS_CLOCK_GATE) and $::env(CTS_MACRO_GATE): $resized"

# CLOCK GATES PER CHANNEL
# The wide data registers behind one gate stand in the two channels beside the middle macro columns,
# about 70 um apart, and a gate in one channel fed the other through a gated trunk that routed at 60
# to 100 ps of slew and put those registers up to 15 ps past the window's high edge. A gate whose
# registers fall into two groups with a gap of CLOCK_GATE_SPLIT_GAP or more between them, in x or in y,
# gets a copy with the same enable and scan enable for the group farther from it, each part is looked
# at again, and each gate then stands at its own registers' centre (below). A group under
# CLOCK_GATE_SPLIT_LEAST registers is split off only across CLOCK_GATE_SPLIT_FAR: two read serializer
# registers 230 um from the other 17 of their gate gave that gate a tree of 167 ps, and the tree from
# the clock mux, balanced against it, came out 13 ps later at its latest register.
set dbu [$block getDbUnitsPerMicron]
set split_gap [expr {$::env(CLOCK_GATE_SPLIT_GAP) * $dbu}]
set split_least $::env(CLOCK_GATE_SPLIT_LEAST)
set split_far [expr {$::env(CLOCK_GATE_SPLIT_FAR) * $dbu}]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $::macro_clock_gates [$inst getName]]} {
        lappend gates $inst
    }
}
set split_count 0
while {[llength $gates]} {
    set inst [lindex $gates 0]
    set gates [lrange $gates 1 end]
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] < 2} {
        continue
    }
    set best_gap 0
    set best_index 0
    set best_axis 1
    foreach axis {1 2} {
        set sorted [lsort -integer -index $axis $loads]
        for {set index 1} {$index < [llength $sorted]} {incr index} {
            set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
            set smaller [expr {min($index, [llength $sorted] - $index)}]
            if {$smaller < $split_least && $gap < $split_far} {
                continue
            }
            if {$gap > $best_gap} {
                set best_gap $gap
                set best_index $index
                set best_axis $axis
            }
        }
    }
    if {$best_gap < $split_gap} {
        continue
    }
    set loads [lsort -integer -index $best_axis $loads]
    set low_side [lrange $loads 0 [expr {$best_index - 1}]]
    set high_side [lrange $loads $best_index end]
    set gate_position [lindex [$inst getLocation] [expr {$best_axis - 1}]]
    set far [expr {abs($gate_position - [lindex $low_side end $best_axis]) < abs($gate_position - [lindex $high_side 0 $best_axis]) \
        ? $high_side : $low_side}]
    incr split_count
    set name clock_gate_split_$split_count
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
        set pin_net [[$inst findITerm $pin] getNet]
        if {$pin_net ne "NULL"} {
            [$copy findITerm $pin] connect $pin_net
        }
    }
    [$copy findITerm GCLK] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach load $far {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $copy_net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    lappend gates $inst $copy
    puts [format "clock gate %s split: %d of %d registers to %s across a gap of %.1f um" [$inst getName] \
        [llength $far] [llength $loads] $name [expr {$best_gap / double($dbu)}]]
}
puts "clock gates split across channels: $split_count"

# CLOCK GATES BESIDE THEIR REGISTERS
# Placement puts a clock gate near its enable logic, up to 90 um from its registers, and the branch
# behind it then crosses a macro column, where a clock wire detoured once routed and came out 25 ps
# later than the estimates showed. A gate far from its registers is moved to their centre, and the
# enable takes the long wire instead. Gates of SRAM clock pins are placed with the tree.
set gate_reach [expr {$::env(CLOCK_GATE_REACH) * [$block getDbUnitsPerMicron]}]
set moved_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $::macro_clock_gates [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {!$count} {
        continue
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    lassign [$inst getLocation] x y
    if {abs($centre_x - $x) + abs($centre_y - $y) > $gate_reach} {
        $inst setLocation $centre_x $centre_y
        incr moved_gates
    }
}
detailed_placement
puts "clock gates moved to their registers: $moved_gates"

# TREES IN TWO PASSES
# Built in one pass, the tree reached the clock gates as late as the plain registers, so every
# gated register came 100 to 150 ps after the rest. The branches behind the gates are built first,
# and the trees from the clock muxes then count their delay and feed the gates early.
# The gates of SRAM clock pins drive their pin alone, and get no tree behind them.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $::macro_clock_gates [$inst getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend gated_nets [$net getName]
        }
    }
}
# The first cell past the port buffer is the clock mux.
proc first_logic_cell {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [first_logic_cell [[$inst findITerm Y] getNet]]
        }
        return $inst
    }
    error "[$net getName] drives no cell"
}

set root_nets {}
foreach port {ck_core ck_link ck_reg} {
    set mux [first_logic_cell [[$block findBTerm $port] getNet]]
    lappend root_nets [[[$mux findITerm Y] getNet] getName]
}
set tree_options [list -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUFFER) \
    -distance_between_buffers $::env(CLOCK_BUFFER_DISTANCE)]
clock_tree_synthesis {*}$tree_options -sink_clustering_max_diameter $::env(CLOCK_GATED_CLUSTER_DIAMETER) \
    -clk_nets $gated_nets
estimate_parasitics -placement
clock_tree_synthesis {*}[lreplace $tree_options end end $::env(CLOCK_ROOT_BUFFER_DISTANCE)] -clk_nets $root_nets

# The scan clock runs from the north edge to the three muxes and gets a tree of its own last, so
# that the functional trees are balanced without it.
estimate_parasitics -placement
clock_tree_synthesis {*}$tree_options -clk_nets [[[$block findBTerm ck_scan] getNet] getName]
puts "trees built behind [llength $gated_nets] clock gates, then from the scan clock port and the clock muxes"
