source [file join [file dirname [info script]] clock_session.tcl]

proc mean_arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc median {values} {
    lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

# Worst setup and hold slack over paths between two sets of pins, in ps; "n/a" where none is timed.
proc worst_slacks {args} {
    set slacks {}
    foreach delay {max min} {
        set ends [sta::find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
            lappend slacks [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
        } else {
            lappend slacks n/a
        }
    }
    return $slacks
}

set registers {}
foreach pin [sink_pins ck_core] {
    if {![is_block [get_property $pin instance]]} {
        lappend registers [mean_arrival $pin]
    }
}
set median [median $registers]
set output [open $::env(REPORT) w]
puts $output [join {kind item pins arrival_ps offset_ps setup_in_ps hold_in_ps setup_out_ps hold_out_ps} \t]
puts $output [join [list registers "ck_core registers (median)" [llength $registers] [format %.1f $median] 0.0 n/a n/a n/a n/a] \t]

# TREE ROOT
set root_buffers [get_cells -quiet clock_root_delay*]
if {[llength $root_buffers]} {
    puts $output [join [list root "buffers after the ck_core mux" [llength $root_buffers] n/a n/a n/a n/a n/a n/a] \t]
}

# SRAM CLOCK PINS
# Each SRAM clock pin has a buffer of its own. The paths it serves are those into the macro's
# inputs and those out of its read data.
foreach buffer [get_cells -quiet macro_clock_*] {
    set clock_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
        set macro [get_property $pin instance]
        set arrival [mean_arrival $pin]
        set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
        set outputs [get_pins -of_objects $macro -filter "direction == output"]
        lassign [worst_slacks -to $inputs] setup_in hold_in
        lassign [worst_slacks -through $outputs] setup_out hold_out
        puts $output [join [list macro "[get_full_name $pin]" 1 [format %.1f $arrival] \
            [format %.1f [expr {$arrival - $median}]] $setup_in $hold_in $setup_out $hold_out] \t]
    }
}

# LAUNCH REGISTERS
# One row for each module whose registers drive SRAM inputs behind a launch buffer. The paths it
# serves run from those registers into the SRAMs.
set macro_inputs {}
foreach macro [get_cells *] {
    if {![is_block $macro]} {
        continue
    }
    lappend macro_inputs {*}[get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
}
set groups {}
foreach buffer [get_cells -quiet clock_launch_delay*] {
    set clock_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
        set cell [get_property $pin instance]
        set module [regsub {\.[^.]*$} [get_full_name $cell] {}]
        dict lappend groups $module [list $cell [mean_arrival $pin]]
    }
}
dict for {module members} $groups {
    set cells [lmap member $members { lindex $member 0 }]
    set arrivals [lmap member $members { lindex $member 1 }]
    set arrival [median $arrivals]
    lassign [worst_slacks -from $cells -to $macro_inputs] setup_out hold_out
    puts $output [join [list launch "$module registers" [llength $members] [format %.1f $arrival] \
        [format %.1f [expr {$arrival - $median}]] n/a n/a $setup_out $hold_out] \t]
}
close $output
puts "offset table at $corner written"
