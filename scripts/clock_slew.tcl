source [file join [file dirname [info script]] clock_session.tcl]

set limit $::env(CLOCK_SLEW_LIMIT)
set block [ord::get_db_block]

# TREE PINS
# Every pin on a net of the clock network, from the clock ports through buffers, inverters, muxes
# and clock gates down to the register and SRAM clock pins. Only pins that carry a clock in this
# mode are judged.
set seen {}
set pins {}
set queue [lmap port {ck_core ck_link ck_reg ck_scan} { [$block findBTerm $port] getNet }]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        lappend pins $iterm
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {![string match ICG* [[$inst getMaster] getName]]
            && [llength [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_register_clock"]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

# SLEW
set report [open $::env(REPORT) w]
set judged 0
set over 0
set worst 0.0
set worst_pin ""
foreach iterm $pins {
    set pin [sta::db_to_sta_pin $iterm]
    if {![sta::is_clock $pin]} {
        continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    incr judged
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        incr over
        puts $report [format "OVER %-70s %6.1f ps" [get_full_name $pin] $slew]
    }
}
puts $report [format "mode %s corner %s: %d clock-tree pins, limit %.1f ps" $::env(MODE) $::env(CORNER) $judged $limit]
puts $report [format "worst %.1f ps at %s" $worst $worst_pin]
if {$judged == 0} {
    set verdict "FAIL, no clock-tree pin found"
} elseif {$over} {
    set verdict [format "FAIL, %d of %d pins over, worst %.1f ps" $over $judged $worst]
} else {
    set verdict [format "PASS, worst %.1f ps" $worst]
}
puts $report $verdict
close $report
puts "clock slew, $::env(MODE) at $::env(CORNER): $verdict"
if {![string match PASS* $verdict]} {
    exit 1
}
