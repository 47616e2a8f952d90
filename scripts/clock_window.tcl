source [file join [file dirname [info script]] clock_session.tcl]

set low $::env(WINDOW_LOW)
set high $::env(WINDOW_HIGH)

# INSERTION WINDOW
# Early arrivals carry the 5% early derate and late ones the late derate, from the SDC.
set report [open $::env(REPORT) w]
set checked 0
set misses 0
set earliest {}
set latest {}
foreach pin [sink_pins ck_core] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        puts $report [format "MISS %s has no clock arrival" [get_full_name $pin]]
        incr misses
        continue
    }
    incr checked
    if {$earliest eq "" || $early < $earliest} {
        set earliest $early
        set earliest_pin [get_full_name $pin]
    }
    if {$latest eq "" || $late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
    }
    if {$early < $low || $late > $high} {
        puts $report [format "MISS %-70s early %6.1f late %6.1f ps" [get_full_name $pin] $early $late]
        incr misses
    }
}
puts $report [format "corner %s: %d clock pins of ck_core, window %g to %g ps" $corner $checked $low $high]
puts $report [format "earliest %.1f ps at %s" $earliest $earliest_pin]
puts $report [format "latest %.1f ps at %s" $latest $latest_pin]
puts $report [format "%s: %d pins outside the window" [expr {$misses || !$checked ? "FAIL" : "PASS"}] $misses]
close $report
if {$misses || !$checked} {
    puts "clock window at $corner: FAIL, $misses of $checked pins outside"
    exit 1
}
puts "clock window at $corner: PASS, $checked pins"
