source [file join [file dirname [info script]] clock_session.tcl]

set limit $::env(PORT_SKEW_LIMIT)

# PORT REGISTERS
# The first registers behind the PHY inputs and the last ones before the PHY outputs and stall_req.
set inputs [get_ports {phy_cs phy_ca[*] phy_wr_data[*] phy_wr_dmi[*]}]
set outputs [get_ports {phy_rd_data[*] phy_rd_dmi[*] phy_rd_valid stall_req}]
set registers {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
    set cell [get_property $pin instance]
    dict set registers [get_full_name $cell] $cell
}
foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] {
    if {[get_full_name $cell] ne ""} {
        dict set registers [get_full_name $cell] $cell
    }
}

# SKEW
# Each register's arrival is the mean of its early and late arrival, as port budgets count it.
set report [open $::env(REPORT) w]
set arrivals {}
dict for {name cell} $registers {
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
    if {![llength $clock_pin]} {
        continue
    }
    set early [get_property [lindex $clock_pin 0] arrival_min_rise]
    set late [get_property [lindex $clock_pin 0] arrival_max_rise]
    lappend arrivals [list [expr {($early + $late) / 2}] $name]
}
set arrivals [lsort -real -index 0 $arrivals]
set count [llength $arrivals]
if {$count < 2} {
    puts $report "FAIL: $count port registers found"
    close $report
    puts "port register skew at $corner: FAIL, $count registers found"
    exit 1
}
lassign [lindex $arrivals 0] first first_name
lassign [lindex $arrivals end] last last_name
set skew [expr {$last - $first}]
puts $report [format "corner %s: %d port registers, limit %g ps" $corner $count $limit]
puts $report [format "earliest %.1f ps at %s" $first $first_name]
puts $report [format "latest %.1f ps at %s" $last $last_name]
puts $report [format "%s: skew %.1f ps" [expr {$skew <= $limit ? "PASS" : "FAIL"}] $skew]
close $report
if {$skew > $limit} {
    puts [format "port register skew at %s: FAIL, %.1f ps" $corner $skew]
    exit 1
}
puts [format "port register skew at %s: PASS, %.1f ps" $corner $skew]
