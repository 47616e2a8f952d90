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
