source [file join [file dirname [info script]] views_libraries.tcl]
set corner $::env(CORNER)
set report [open $::env(REPORT) w]
puts $report "timer read-back: [file tail $::env(SDC_FILE)] at $corner"

read_verilog $::env(NETLIST_FILE)
link_design carmel_lmm

# CONSTRAINTS
# The commands are counted from the file as written, with continued lines joined.
set sdc [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $sdc]]
close $sdc
set commands {}
foreach line [split $text \n] {
    if {[regexp {^\s*([a-z_]+)} $line -> command]} {
        dict incr commands $command
    }
}
if {![dict size $commands]} {
    error "$::env(SDC_FILE) holds no commands"
}
read_sdc $::env(SDC_FILE)
dict for {command count} $commands {
    puts $report "sdc $command $count"
}
puts $report "sdc clocks [llength [all_clocks]]: [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# PARASITICS
# Adder outputs and spare cells that nothing loads carry no parasitics. Any other driver without
# them is a fault.
read_spef $::env(SPEF_FILE)
with_output_to_variable unannotated {report_parasitic_annotation -report_unannotated}
set unloaded 0
set missing {}
foreach line [split $unannotated \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "NULL" : [$pin net]}]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        set net NULL
    }
    if {$pin ne "" && $net eq "NULL"} {
        incr unloaded
    } else {
        lappend missing $name
    }
}
set nets [llength [get_nets -hierarchical *]]
puts $report "spef nets in the netlist $nets, unannotated drivers [expr {$unloaded + [llength $missing]}] ($unloaded without a load)"
foreach name $missing {
    puts $report "fault no parasitics for the net at $name"
}
puts $report [format "slack %s %s setup %.1f ps, hold %.1f ps" $::env(MODE) $corner [worst_slack -max] [worst_slack -min]]

# TIMING MODEL
if {[info exists ::env(LIBERTY_FILE)]} {
    read_liberty $::env(LIBERTY_FILE)
    set cell [get_lib_cells carmel_lmm_$corner/carmel_lmm]
    if {$cell eq ""} {
        error "$::env(LIBERTY_FILE) holds no cell carmel_lmm in library carmel_lmm_$corner"
    }

    set arcs {}
    foreach arc_set [sta::LibertyCell_timing_arc_sets $cell] {
        dict incr arcs [$arc_set role]
        set timed([get_name [$arc_set to]]) 1
        set timed([get_name [$arc_set from]]) 1
    }
    dict for {role count} $arcs {
        puts $report "liberty arcs $role $count"
    }

    set model_pins {}
    foreach lib_pin [get_lib_pins -of_objects $cell] {
        dict set model_pins [get_name $lib_pin] [get_property $lib_pin direction]
    }
    set faults {}
    set untimed {}
    foreach port [get_ports *] {
        set name [get_name $port]
        if {![dict exists $model_pins $name]} {
            lappend faults "port $name has no pin in the model"
        } elseif {[dict get $model_pins $name] ne [get_property $port direction]} {
            lappend faults "port $name is [get_property $port direction] in the netlist and [dict get $model_pins $name] in the model"
        }
        if {![info exists timed($name)]} {
            lappend untimed $name
        }
    }
    puts $report "liberty pins [dict size $model_pins], netlist ports [llength [get_ports *]], ports without an arc [llength $untimed]"
    set buses {}
    foreach name [lsort -dictionary $untimed] {
        regexp {^([^\[]+)} $name -> base
        dict lappend buses $base $name
    }
    puts $report "liberty ports without an arc: [join [lmap {base names} $buses {expr {[llength $names] > 1 ? "$base ([llength $names] bits)" : $base}}] {, }]"
    foreach fault $faults {
        puts $report "fault $fault"
    }
    if {![dict size $arcs]} {
        lappend faults "the model has no arcs"
    }
} else {
    set faults {}
}
close $report

if {[llength $missing] || [llength $faults]} {
    error "[llength $missing] nets without parasitics, [llength $faults] faults of the model"
}
