source [file join [file dirname [info script]] clock_session.tcl]

set low $::env(WINDOW_LOW)
set high $::env(WINDOW_HIGH)
# Release 2.0 aims to keep every pin this far inside both edges. While signoff/pending lists the
# guard (window-guard), a pin inside the window but within the guard is reported and does not fail.
set guard $::env(WINDOW_GUARD)
set guard_pending $::env(WINDOW_GUARD_PENDING)
set guard_misses 0

set report [open $::env(REPORT) w]
set misses 0

# SRAM CLOCK PINS
# Every clock pin of every SRAM that Liberty names must carry a clock, through its clock gate where
# it has one, so that a gate that blocks the clock cannot take its pin out of the window unseen.
set sram_pins 0
set sram_core_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
        if {$lib_pin eq "" || ![get_property $lib_pin is_clock]} {
            continue
        }
        incr sram_pins
        set pin [sta::db_to_sta_pin $iterm]
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {![llength $clocks]} {
            puts $report [format "MISS %s carries no clock" [get_full_name $pin]]
            incr misses
        } elseif {"ck_core" in $clocks} {
            dict set sram_core_pins [get_full_name $pin] 1
        }
    }
}

# INSERTION WINDOW
# Early arrivals carry the 5% early derate and late ones the late derate, from the SDC.
set checked 0
set outside 0
set sram_checked 0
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
    if {[dict exists $sram_core_pins [get_full_name $pin]]} {
        incr sram_checked
    }
    if {$earliest eq "" || $early < $earliest} {
        set earliest $early
        set earliest_pin [get_full_name $pin]
    }
    if {$latest eq "" || $late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
    }
    if {$early < $low || $late > $high} {
        incr outside
        puts $report [format "MISS %-70s early %6.1f late %6.1f ps" [get_full_name $pin] $early $late]
        incr misses
    } elseif {$early < $low + $guard || $late > $high - $guard} {
        puts $report [format "%s %-70s early %6.1f late %6.1f ps" [expr {$guard_pending ? "GUARD" : "MISS"}] \
            [get_full_name $pin] $early $late]
        incr guard_misses
        if {!$guard_pending} {
            incr misses
        }
    }
}
if {$sram_checked != [dict size $sram_core_pins]} {
    puts $report "MISS the window sees $sram_checked of the [dict size $sram_core_pins] SRAM clock pins that ck_core reaches"
    incr misses
}
puts $report [format "corner %s: %d clock pins of ck_core, %d of them on SRAMs (%d SRAM clock pins in all), window %g to %g ps, %g ps inside each edge" \
    $corner $checked $sram_checked $sram_pins $low $high $guard]
if {$checked} {
    puts $report [format "earliest %.1f ps at %s, %.1f ps inside the edge" $earliest $earliest_pin [expr {$earliest - $low}]]
    puts $report [format "latest %.1f ps at %s, %.1f ps inside the edge" $latest $latest_pin [expr {$high - $latest}]]
}
set failed [expr {$misses || !$checked || !$sram_checked}]
puts $report [format "%s: %d pins outside the window, %d more within %g ps of its edges%s" \
    [expr {$failed ? "FAIL" : "PASS"}] $outside $guard_misses $guard \
    [expr {$guard_pending && $guard_misses ? " (the guard is pending)" : ""}]]
close $report
if {$failed} {
    puts "clock window at $corner: FAIL, $misses of $checked pins outside or too near the edges"
    exit 1
}
puts "clock window at $corner: PASS, $checked pins ($sram_checked SRAM clock pins)"
