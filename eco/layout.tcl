set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set results_dir $::env(RESULTS_DIR)

# LIBRARIES, BOTH CORNERS
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach flavour {L SL R} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_${date}.lib*]
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

# RELEASED LAYOUT
read_db $::env(ODB_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc sta_pin {iterm} {
    return [sta::db_to_sta_pin $iterm]
}

proc extract_both_corners {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc report_design_slack {label} {
    puts [format "rev02 %s: worst setup %.1f ps, worst hold %.1f ps" $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# STATE BEFORE THE CHANGE
# Each cell's master and place, so that only new cells are legalized and only their nets rerouted.
extract_both_corners $results_dir/6_0_eco_before.spef
report_design_slack "release 1.2"
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REGISTERS OF THE CHANGE BY NAME
# Synthesis keeps the RTL's register names, and the flops give QN only. The database escapes the
# brackets of flat names.
set value_flops {}
set event_flops {}
set address_flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_event_counters\.g_counter\\\[(\d+)\\\]\.value\\\[(\d+)\\\]\$} $name -> counter bit]} {
        dict set value_flops $counter $bit $inst
    } elseif {[regexp {^u_event_counters\.event_seen\\\[(\d+)\\\]\$} $name -> counter]} {
        dict set event_flops $counter $inst
    } elseif {[regexp {^u_reg_port\.bus_addr\\\[(\d+)\\\]\$} $name -> bit]} {
        dict set address_flops $bit $inst
    } elseif {[regexp {^u_reg_port\.bus_valid\$} $name]} {
        set valid_flop $inst
    } elseif {[regexp {^u_reg_port\.held_rdata\\\[([01])\\\]\$} $name -> bit]} {
        dict set read_flops $bit $inst
    } elseif {[regexp {^u_event_counters\.g_counter\\\[(\d+)\\\]\.u_clock_gate\.} $name -> counter]
              && [string match ICG* [[$inst getMaster] getName]]} {
        dict set clock_gates $counter $inst
    }
}
if {[dict size $event_flops] != 14 || [dict size $clock_gates] != 14 || [dict size $address_flops] != 14
    || [dict size $read_flops] != 2 || ![info exists valid_flop]} {
    error "rev02: the registers of the change were not all found"
}
dict for {counter bits} $value_flops {
    if {[dict size $bits] != 32} {
        error "rev02: counter $counter has [dict size $bits] value flops"
    }
}
if {[lsort -integer [dict keys $address_flops]] ne {2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
    error "rev02: bus_addr flops [lsort -integer [dict keys $address_flops]]"
}

# NEW CELLS
# Each new cell starts at the mean place of the cells that drive its inputs, and is legalized there. Fill
# gives way to them.
remove_fillers
global_route -start_incremental
set new_cells {}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

proc pin_of {inst name} {
    return [$inst findITerm $name]
}

proc add_cell {name master_name inputs} {
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    set x 0
    set y 0
    set count 0
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set box [[$iterm getInst] getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
    }
    set output [odb::dbNet_create $::block ${name}_y]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            [$inst findITerm [$mterm getName]] connect $output
        }
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $output
}

# Moves one input pin from its net to another.
proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Combinational cells from a net forward, up to a depth, as a list of their input pins.
proc reaches {net target depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {$iterm eq $target} {
            return 1
        }
        set inst [$iterm getInst]
        if {$depth == 0 || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        }
        set output [output_net $inst]
        if {$output ne "" && $output ne "NULL" && [reaches $output $target [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# COUNTERS SATURATE
# A counter is at its top when every value flop's QN is low. The event enters its clock gate's
# enable inverted (event_seen QN), so the pin in the enable logic that reads it moves to
# QN | saturated, and an event then no longer opens the gate at the top. Loads and the reset
# still do.
dict for {counter flops} $value_flops {
    set gate [dict get $clock_gates $counter]
    set enable_pin [pin_of $gate ENA]
    set event_net [[pin_of [dict get $event_flops $counter] QN] getNet]

    set enable_loads {}
    foreach iterm [$event_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {$iterm eq $enable_pin} {
            lappend enable_loads $iterm
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            continue
        }
        set output [output_net $inst]
        if {$output ne "" && [reaches $output $enable_pin 4]} {
            lappend enable_loads $iterm
        }
    }
    if {[llength $enable_loads] != 1} {
        error "rev02: counter $counter: [llength $enable_loads] pins of event_seen feed the clock gate's enable"
    }

    set nibbles {}
    for {set nibble 0} {$nibble < 8} {incr nibble} {
        set inputs {}
        foreach pin {A B C D} bit [list [expr {4 * $nibble}] [expr {4 * $nibble + 1}] [expr {4 * $nibble + 2}] [expr {4 * $nibble + 3}]] {
            lappend inputs $pin [[pin_of [dict get $flops $bit] QN] getNet]
        }
        lappend nibbles [add_cell eco_rev02_count${counter}_nibble$nibble OR4x1_ASAP7_75t_L $inputs]
    }
    set low [add_cell eco_rev02_count${counter}_low OR4x1_ASAP7_75t_L [list A [lindex $nibbles 0] B [lindex $nibbles 1] C [lindex $nibbles 2] D [lindex $nibbles 3]]]
    set high [add_cell eco_rev02_count${counter}_high OR4x1_ASAP7_75t_L [list A [lindex $nibbles 4] B [lindex $nibbles 5] C [lindex $nibbles 6] D [lindex $nibbles 7]]]
    set saturated [add_cell eco_rev02_count${counter}_saturated NOR2x1_ASAP7_75t_L [list A $low B $high]]
    set event_held [add_cell eco_rev02_count${counter}_event OR2x2_ASAP7_75t_L [list A $event_net B $saturated]]
    move_pin [lindex $enable_loads 0] $event_held
}

# ID REVISION 02
# ID (address 0) is captured into held_rdata when bus_valid rises with bus_addr[15:2] all zero.
# That strobe clears bit 0 and sets bit 1 at the D pins of the read-data flops.
set address_quads {}
foreach group {{15 14 13 12} {11 10 9 8} {7 6 5 4}} index {0 1 2} {
    set inputs {}
    foreach pin {A B C D} bit $group {
        lappend inputs $pin [[pin_of [dict get $address_flops $bit] QN] getNet]
    }
    lappend address_quads [add_cell eco_rev02_id_address$index AND4x1_ASAP7_75t_L $inputs]
}
lappend address_quads [add_cell eco_rev02_id_address3 AND2x2_ASAP7_75t_L \
    [list A [[pin_of [dict get $address_flops 3] QN] getNet] B [[pin_of [dict get $address_flops 2] QN] getNet]]]
set valid [add_cell eco_rev02_id_valid INVx1_ASAP7_75t_L [list A [[pin_of $valid_flop QN] getNet]]]
set strobe [add_cell eco_rev02_id_strobe AND5x1_ASAP7_75t_L \
    [list A [lindex $address_quads 0] B [lindex $address_quads 1] C [lindex $address_quads 2] D [lindex $address_quads 3] E $valid]]
set strobe_n [add_cell eco_rev02_id_strobe_n INVx1_ASAP7_75t_L [list A $strobe]]
set bit0_pin [pin_of [dict get $read_flops 0] D]
set bit1_pin [pin_of [dict get $read_flops 1] D]
set bit0 [add_cell eco_rev02_id_bit0 AND2x2_ASAP7_75t_L [list A [$bit0_pin getNet] B $strobe_n]]
set bit1 [add_cell eco_rev02_id_bit1 OR2x2_ASAP7_75t_L [list A [$bit1_pin getNet] B $strobe]]
move_pin $bit0_pin $bit0
move_pin $bit1_pin $bit1
puts "rev02: [llength $new_cells] cells added"

# ENDS OF THE CHANGE
# The clock gates' enables and the two read-data D pins end every path through a new cell.
set change_ends {}
dict for {counter gate} $clock_gates {
    lappend change_ends [pin_of $gate ENA]
}
lappend change_ends $bit0_pin $bit1_pin

# Pin slacks come in the SDC's unit, ps.
proc change_slack {ends} {
    set setup 1e9
    set hold 1e9
    foreach iterm $ends {
        set pin [sta_pin $iterm]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    return [format "worst setup %.1f ps, worst hold %.1f ps at the ends of the change" $setup $hold]
}

# SETUP AND HOLD WHERE THE CHANGE REACHES
# On placement estimates, only new cells on a missing path are sized up, and a hold miss at an end
# of the change gets a delay cell at that pin. The release's own paths are left as they are.
estimate_parasitics -placement
puts "rev02 placed: [change_slack $change_ends]"
set hold_cells 0
foreach iterm $change_ends {
    set pin [sta_pin $iterm]
    for {set step 0} {$step < 3 && [get_property $pin slack_max] < 0} {incr step} {
        set path [lindex [sta::find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
        foreach path_pin [[$path path] pins] {
            set path_iterm [sta::sta_to_db_pin $path_pin]
            if {$path_iterm eq "NULL"} {
                continue
            }
            set inst [$path_iterm getInst]
            if {[lsearch -exact $new_cells $inst] >= 0
                && [regexp {^(.*)x(1|2)_(ASAP7_75t_L)$} [[$inst getMaster] getName] -> base size flavour]} {
                $inst swapMaster [$db findMaster ${base}x[expr {$size * 2}]_$flavour]
            }
        }
    }
    if {[get_property $pin slack_min] < 0} {
        set name eco_rev02_hold$hold_cells
        insert_buffer -load_pins [list $pin] -buffer_cell HB1xp67_ASAP7_75t_L -buffer_name $name -net_name ${name}_y
        foreach inst [$block getInsts] {
            if {[string match ${name}* [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
                lappend new_cells $inst
            }
        }
        incr hold_cells
    }
}
puts "rev02 placed, after sizing: [change_slack $change_ends], $hold_cells delay cells"
puts "rev02: [llength $new_cells] cells added"

# PLACEMENT OF THE NEW CELLS
# Every other cell is locked while the new cells are legalized into the free sites nearest their
# start. Nothing else may move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        puts "rev02: $name moved or changed"
        incr moved
    }
}
if {$moved} {
    error "rev02: $moved cells of the release moved or changed"
}

# ROUTING OF THE CHANGED NETS
# Every net at a new cell is routed again, and the router keeps the rest where it can.
set nets {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "rev02: [dict size $nets] nets routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

# TIMING ON EXTRACTED WIRES
# A miss at an end of the change stops the stage.
extract_both_corners $results_dir/6_0_eco_after.spef
puts "rev02 routed: [change_slack $change_ends]"
report_design_slack "revision 02"
foreach iterm $change_ends {
    set pin [sta_pin $iterm]
    if {[get_property $pin slack_max] < 0 || [get_property $pin slack_min] < 0} {
        report_checks -through $pin -path_delay min_max -format full_clock_expanded
        error "rev02: [get_full_name $pin] misses after routing"
    }
}

# FILL, SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $results_dir/6_1_fill.odb
