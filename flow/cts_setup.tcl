# MACRO CLOCK PINS OFF THE TREE
# The tree builder would put the SRAM clock pins on a macro tree of their own, whose arrival
# lies far from that of the register tree. They are disconnected here and hung on the register
# tree once it is built (cts_schedule.tcl).
set block [ord::get_db_block]
set ::macro_clock_pins {}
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
        lappend ::macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
        $iterm disconnect
    }
}
puts "macro clock pins taken off the tree: [llength $::macro_clock_pins]"

# CLOCK WIRES
# Clock nets are routed from M4 up, so they are estimated with M5's values, about 40% of the
# resistance that the platform assumes.
set_wire_rc -clock -layer M5

# CLOCK GATES
# The RTL instantiates the smallest RVT gate, which drives a branch of the tree too slowly.
# Each gate takes the stronger SLVT cell of the same function.
set db [ord::get_db]
set gate_master [$db findMaster $::env(CTS_CLOCK_GATE)]
set resized 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
        $inst swapMaster $gate_master
        incr resized
    }
}
puts "clock gates resized to $::env(CTS_CLOCK_GATE): $resized"

# TREES IN TWO PASSES
# Built in one pass, the tree reached the clock gates as late as the plain registers, so every
# gated register came 100 to 150 ps after the rest. The branches behind the gates are built first,
# and the trees from the clock muxes then count their delay and feed the gates early.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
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
set tree_options [list -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUFFER)]
clock_tree_synthesis {*}$tree_options -clk_nets $gated_nets
estimate_parasitics -placement
clock_tree_synthesis {*}$tree_options -clk_nets $root_nets

# The scan clock runs from the north edge to the three muxes and gets a tree of its own last, so
# that the functional trees are balanced without it.
estimate_parasitics -placement
clock_tree_synthesis {*}$tree_options -clk_nets [[[$block findBTerm ck_scan] getNet] getName]
puts "trees built behind [llength $gated_nets] clock gates, then from the scan clock port and the clock muxes"
