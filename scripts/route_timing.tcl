set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES, BOTH CORNERS
define_corners SS FF
foreach corner {SS FF} {
    foreach flavour {L SL R} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}.lib*]
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

# QUERIES THAT MATCH NOTHING
# Each object query made from a line of the project's SDC files is counted when it returns
# nothing. Queries inside the sign-off helper are its own business and are not counted.
set checked_sdc_dir [file normalize $::env(CONSTRAINTS_DIR)]
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename $query project_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list project_QUERY {*}$args]]
        set caller [info frame -1]
        if {![llength $found] && [dict exists $caller file]
            && [string match $::checked_sdc_dir/* [file normalize [dict get $caller file]]]} {
            lappend ::empty_queries "[file tail [dict get $caller file]]:[dict get $caller line] QUERY $args"
        }
        return $found
    }]
}

# ROUTED LAYOUT
# The SDC is sourced, not read, so that each query knows the file and line that it came from.
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner SS $::env(SPEF_FILE)
read_spef -corner FF $::env(SPEF_FILE)

set report [open $::env(REPORT) w]
foreach query $empty_queries {
    puts $report "fault sdc_matches $query"
}
puts $report [format "check sdc_matches %d object queries of the SDC that match nothing" [llength $empty_queries]]
close $report

# ENDPOINTS
check_setup -verbose -unconstrained_endpoints > $::env(REPORT).unconstrained

# SLACK BY CORNER
# The worst slack of each corner and side, then every failing end by its check, under the names
# that sign-off gives its slack items (output_hold/func/FF).
set mode $::env(MODE)
set report [open $::env(REPORT) a]
foreach corner {SS FF} {
    foreach side {max min} {
        puts $report [format "worst %s %s %s %.2f" $side $mode $corner [worst_slack -$side -corner $corner]]
        set counts {}
        foreach end [find_timing_paths -path_delay $side -corner $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
            set slack [sta::format_time [$end slack] 2]
            if {$slack >= 0} {
                continue
            }
            set item [string map {" " _} [$end check_role]]/$mode/$corner
            dict incr counts $item
            if {![info exists worst($item)] || $slack < $worst($item)} {
                set worst($item) $slack
                set worst_pin($item) [get_full_name [$end pin]]
            }
        }
        dict for {item count} $counts {
            puts $report [format "negative %s %s %.2f %d %s" $side $item $worst($item) $count $worst_pin($item)]
        }
    }
}
close $report
puts "route timing session: done"
