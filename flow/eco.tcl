set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set eco_dir $::env(RESULTS_DIR)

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

# ROUTED LAYOUT
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
# Sign-off times setup into the scan flops' SI pins in functional mode too, since the cell's check
# there holds whatever SE is, while the flow SDC leaves those paths to shift mode. A scan link of
# seven delay cells missed by 164 ps at SS, so the ECO round times them.
unset_path_exceptions -setup -from [get_clocks {ck_core ck_link ck_reg}] \
    -to [get_pins -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*" *] -filter "name == SI"]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK TREES ON EXTRACTED WIRES
# The fillers go first, so that copies and pads find room.
remove_fillers
source [file join [file dirname [info script]] clock_eco.tcl]

# CLOCK NETWORK KEPT
# The trees carry the scheduled offsets, so no repair may size, buffer or move anything on them.
# Every net from the clock ports through buffers, muxes and gates down to the register pins is
# held.
set clock_nets {}
set queue [lmap port {ck_core ck_link ck_reg ck_scan} { [$block findBTerm $port] getNet }]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $clock_nets [$net getName]]} {
        continue
    }
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || (![string match ICG* [$master getName]]
            && [llength [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_register_clock"]])} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
                set_dont_touch [get_cells [$inst getName]]
            }
        }
    }
}
set_dont_touch [get_nets [dict keys $clock_nets]]
puts "eco: [dict size $clock_nets] clock nets held"

# Cell area as the sign-off command counts it: every cell but the macros, taps and fill
proc cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    return [expr {$area / 1.0e6}]
}

# ROUNDS
# Each round times the layout on freshly extracted wires, repairs, and routes the changed nets
# again. The repair's own view of the rerouted nets is an estimate, so a second round catches
# what the first one left.
#
# The rounds' routing of new cells reroutes some clock nets beside them, and one came out 1.9 ps
# over its slew at the clock step. So the clock step runs again after the rounds, and where it
# changes anything, one more round times the result.
#
# That clock step runs as a trial, kept only where it ends with every ck_core sink inside the window
# and every clock net within the flow SDC's 50 ps, and else taken back. Once, its lifts and rehangs
# loaded a trunk net to 143 ps, and the passes after them left 1,255 sinks outside (run 047).
set clock_slew_limit 50

# ROUTER VIOLATIONS
# Once, the first round's routing ended with 36 shorts and spacing faults on M1 at five crowded pin
# groups, and the next extraction refused the layout (run 047). Routing the named nets again gave
# the same faults, so the cells at each fault are spread by a padding of one more site a try, placed
# again around the locked rest, and their nets routed again with the nets that the report names.
# Stronger cells of the same function, threshold voltage and pins as a master, weakest first,
# leaving out the flow's dont-use list and the sequential cells.
proc stronger_masters {master} {
    set pattern {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)([a-z]*)_ASAP7_75t_([A-Z]+)$}
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|HB|TIE)} [$master getName]] || ![regexp $pattern [$master getName] -> function size - flavour]} {
        return {}
    }
    set own [drive_strength $size]
    set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![regexp $pattern $name -> other_function other_size - other_flavour]
                || $other_function ne $function || $other_flavour ne $flavour
                || [drive_strength $other_size] <= $own
                || [lsort [lmap mterm [$candidate getMTerms] { $mterm getName }]] ne $pins} {
                continue
            }
            set barred 0
            foreach barred_pattern $::env(DONT_USE_CELLS) {
                if {[string match $barred_pattern $name]} {
                    set barred 1
                }
            }
            if {!$barred} {
                lappend found [list [drive_strength $other_size] $candidate]
            }
        }
    }
    lmap entry [lsort -real -index 0 $found] { lindex $entry 1 }
}

proc drive_strength {size} {
    expr {[string map {p .} [regsub {^p} $size {0p}]] + 0.0}
}

proc route_again_on_violations {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    for {set try 1} {$try <= 3} {incr try} {
        set nets {}
        set boxes {}
        if {[file exists $report]} {
            set file [open $report]
            set text [read $file]
            close $file
            foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set nets $name $net
                }
            }
            foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
                lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { expr {round(($value) * $dbu)} }]
            }
        }
        if {![llength $boxes]} {
            return
        }
        set reach [expr {$dbu / 2}]
        set spread {}
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set near 0
            foreach fault $boxes {
                lassign $fault x0 y0 x1 y1
                if {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach && [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach} {
                    set near 1
                    break
                }
            }
            if {$near} {
                lappend spread $inst
            } else {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        puts "eco: [llength $boxes] router violations, [llength $spread] cells spread by $try sites and [dict size $nets] nets routed again (try $try)"
        global_route -start_incremental
        set_placement_padding -instances [lmap inst $spread { sta::db_to_sta_inst $inst }] -left $try -right $try
        detailed_placement
        set_placement_padding -instances [lmap inst $spread { sta::db_to_sta_inst $inst }] -left 0 -right 0
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        foreach inst $spread {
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
        detailed_route -output_drc $report -verbose 1
    }
}

for {set round 1} {$round <= $::env(ECO_ROUNDS) + 1} {incr round} {
    if {$round > $::env(ECO_ROUNDS)} {
        {*}$::env(ECO_TRIAL_BEGIN)
        source [file join [file dirname [info script]] clock_eco.tcl]
        if {$outside_pins > 0 || $worst_slew > $clock_slew_limit} {
            puts [format "eco: clock step after the rounds taken back (%d sinks outside the window, clock slew up to %.1f ps)" \
                $outside_pins $worst_slew]
            {*}$::env(ECO_TRIAL_UNDO)
            break
        }
        {*}$::env(ECO_TRIAL_KEEP)
        if {$::clock_eco_edits == 0} {
            break
        }
    }
    # PARASITICS
    # The sign-off parasitics in the first round where a sign-off run has left them and the clock
    # step changed nothing, else our own extraction of the wires as they stand. Each corner reads
    # the file on its own, since one extraction otherwise annotates the slow corner alone.
    if {$round == 1 && $::clock_eco_edits == 0 && [info exists ::env(SPEF_SLOW)] && [file exists $::env(SPEF_SLOW)] && [file exists $::env(SPEF_FAST)]} {
        set slow_spef $::env(SPEF_SLOW)
        set fast_spef $::env(SPEF_FAST)
    } else {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        set slow_spef $eco_dir/6_0_eco_round$round.spef
        set fast_spef $slow_spef
        write_spef $slow_spef
    }
    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    # STATE BEFORE THE EDITS
    # Each cell's master and place, so that the nets of new, resized and moved cells can be found.
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # EDITS
    # Setup only where it fails, then hold with its own margin. Hold repair keeps the setup slack that
    # it finds. The layout program's own options (tools/layout.mk) keep both repairs to the cells of
    # failing paths. Slew and load are not repaired here: on the routed layout that buffered the long
    # reset wires anew and broke their delay bound.
    global_route -start_incremental

    # The first round gives the setup slack beyond a margin back to area and leakage, on cells off
    # the clock network. The repair takes the whole sizing back when one end falls even slightly
    # under the margin, so the next margin is tried until a sizing is kept.
    #
    # This sizing may also take the cells under x1 drive that the rest of the flow bars (XNOR2xp5
    # for XNOR2x2, NAND2xp33 for NAND2x1), the delay cells aside. They come in only here, after the
    # tree is built and routed, so placement and tree stay as they are. The registers are held: the
    # sizing otherwise swapped flops to LVT, whose clock pins load the leaves differently, and 4
    # pins ended past the window's high edge (run 047).
    if {$round == 1} {
        set small_cells [get_lib_cells -quiet -filter "name !~ HB*" {*/*xp*_ASAP7_75t_L */*xp*_ASAP7_75t_SL}]
        unset_dont_use $small_cells
        set registers [all_registers -cells]
        set_dont_touch $registers
        foreach margin $::env(ECO_RECOVER_MARGINS) {
            set area_before [cell_area]
            repair_timing -recover_power 100 -setup_margin $margin
            set area_after [cell_area]
            puts [format "eco round 1: sizing for area with %s ps of setup kept, cells %.1f to %.1f um2" $margin $area_before $area_after]
            if {$area_after < $area_before} {
                break
            }
        }
        set_dont_use $small_cells
        unset_dont_touch $registers

    }

    # HOLD BUFFERS NO LONGER NEEDED
    # Hold repair ran before the leaves were set on extracted wires, and some paths now meet hold
    # with their buffers' delay to spare. A hold buffer is taken out where the hold slack at its
    # output, less its own delay, stays ECO_HOLD_REMOVE_ROOM above the round's hold margin. Each
    # removal is timed before the next buffer is judged, so a chain loses only what its slack allows.
    if {$round == 1} {
        set hold_area [cell_area]
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match hold* [$inst getName]] || [$inst isDoNotTouch]} {
                continue
            }
            set output [sta::db_to_sta_pin [$inst findITerm Y]]
            set input [sta::db_to_sta_pin [$inst findITerm A]]
            set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
            if {[get_property $output slack_min] - $delay < $::env(ECO_HOLD_MARGIN) + $::env(ECO_HOLD_REMOVE_ROOM)} {
                continue
            }
            remove_buffers [sta::db_to_sta_inst $inst]
            incr removed
        }
        puts [format "eco round 1: %d hold buffers taken out, cells %.1f to %.1f um2" $removed $hold_area [cell_area]]
    }
    if {[sta::worst_slack_cmd max] < 0} {
        repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning \
            {*}$::env(ECO_SETUP_OPTIONS)
    }

    # Setup repair neither takes delay cells out nor works on an end far behind the others. A
    # delay cell on a path that still misses setup becomes a plain buffer of its own threshold
    # voltage, one at a time along the path until it meets: hold repair put it there for the other
    # mode, in which the path has room (the scan link above kept 365 ps of shift hold at FF).
    set swapped 0
    for {set step 0} {$step < 40} {incr step} {
        set ends [sta::find_timing_paths -path_delay max -slack_max 0 -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            break
        }
        set delay_cell {}
        foreach pin [[[lindex $ends 0] path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} {
                continue
            }
            set inst [$iterm getInst]
            # Pads of the clock tree are HB cells too, and stay held.
            if {[$inst isDoNotTouch]} {
                continue
            }
            if {[regexp {^HB[0-9]xp67_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
                set delay_cell $inst
                break
            }
        }
        if {$delay_cell eq ""} {
            break
        }
        $delay_cell swapMaster [[ord::get_db] findMaster BUFx2_$flavour]
        incr swapped
    }
    puts "eco round $round: $swapped delay cells on setup misses made buffers"
    # Hold repair may pad with the LVT delay cells, as in the tree and global routing stages. The scan
    # links are held out of the first repair and then get their own margin, as in the tree step.
    unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
    set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SI"]
    set_false_path -hold -from [get_clocks ck_scan] -to $scan_inputs
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
    unset_path_exceptions -hold -from [get_clocks ck_scan] -to $scan_inputs
    repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
    set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]

    # SLEW OF THE CHANGED CELLS
    # The sizing for area judges slack, not slew: it left small inverters on long nets at up to
    # 634 ps against Liberty's 320 ps (run 047). Taken back right after the sizing, some of them
    # were small again at the end of the round, so the check follows all of the round's edits. A
    # net over ECO_SLEW_LIMIT at either corner takes back the size that its driver had before the
    # round, or failing that the sizes of its loads.
    for {set pass 1} {$pass <= 3} {incr pass} {
        set reverted 0
        set left {}
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net getFirstOutput] eq "NULL" || [$net isDoNotTouch]} {
                continue
            }
            if {[net_slew $net] <= $::env(ECO_SLEW_LIMIT)} {
                continue
            }
            set cells [list [[$net getFirstOutput] getInst]]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend cells [$iterm getInst]
                }
            }
            set done 0
            foreach inst $cells {
                set name [$inst getName]
                if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
                    $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
                    incr reverted
                    set done 1
                    if {$inst eq [lindex $cells 0]} {
                        break
                    }
                }
            }
            if {!$done} {
                lappend left [$net getName]
            }
        }
        puts [format "eco round %d: %d sizes taken back for slew, cells now %.1f um2; %d nets over %s ps with no size to take back" \
            $round $reverted [cell_area] [llength $left] $::env(ECO_SLEW_LIMIT)]
        if {!$reverted} {
            break
        }
    }

    # PLACEMENT OF THE CHANGED CELLS
    # Cells that did not change are locked while the new and resized ones are legalized around them.
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # WIRES OF THE CHANGED NETS
    # Every net at a new, resized or moved cell loses its wires, so that the router lays them again.
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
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
    puts "eco round $round: [llength $changed] new or resized cells, [dict size $nets] nets routed again"

    # DETAILED ROUTE
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
    route_again_on_violations $::env(REPORTS_DIR)/6_0_eco_drc.rpt
}

# CLOCK NETS OVER THE SLEW TARGET
# A clock step taken back leaves the nets that the rounds' routing pushed over the target (one net
# at 50.6 ps in run 047), and a kept one can leave nets between the target and the limit. Their
# drivers take stronger cells, or hand far loads to a copy where the driver is already the
# strongest buffer (both nets over the target in run 047's rebuild were driven by BUFx24), as a
# trial of its own, kept only if every clock net ends within the limit and every ck_core sink inside
# the window.
set_case_analysis 0 [get_ports {scan_mode ck_scan}]
hold_clock_network $block 0
clock_eco_parasitics $::clock_eco_spef
# The window is judged at the SRAM clock pins too, as the own check and sign-off judge it: a copy
# kept here once put data macro 8's pin 10.7 ps past the high edge while every register stayed in.
set core_pins [concat [register_clock_pins ck_core] [core_macro_clock_pins $block]]
lassign [clock_eco_slew_misses $eco_slew_target] slew_misses worst_slew
if {[llength $slew_misses]} {
    {*}$::env(ECO_TRIAL_BEGIN)
    clock_eco_begin
    set stronger [clock_eco_stronger_drivers $eco_slew_target $core_pins $window_low $window_high $clock_slew_limit]
    if {$stronger} {
        clock_eco_end $::clock_eco_spef
    } else {
        global_route -end_incremental
    }
    lassign [clock_eco_slew_misses $eco_slew_target] slew_misses worst_after
    set outside_after 0
    foreach pin $core_pins {
        lassign [slow_arrivals $pin] early late
        if {$early < $window_low || $late > $window_high} {
            incr outside_after
        }
    }
    if {$stronger && ($worst_after > $clock_slew_limit || $outside_after > 0)} {
        puts [format "eco: %d stronger clock drivers or copies taken back (clock slew up to %.1f ps, %d sinks outside the window)" \
            $stronger $worst_after $outside_after]
        {*}$::env(ECO_TRIAL_UNDO)
    } else {
        puts [format "eco: %d stronger clock drivers or copies, clock slew %.1f ps before and %.1f after, %d sinks outside the window" \
            $stronger $worst_slew $worst_after $outside_after]
        {*}$::env(ECO_TRIAL_KEEP)
    }
}
hold_clock_network $block 1
unset_case_analysis [get_ports {scan_mode ck_scan}]

# SIGNAL NETS OVER THE SLEW LIMIT
# A net over ECO_SLEW_LIMIT with no size to take back came out slow from the routing stage, and
# sign-off read four such pins over Liberty's 320 ps on the repaired revision's layout (an inverter
# of a setup repair chain driving 73 um at 391 ps, and a net at 330 ps at TT where the flow read
# 353 ps at SS). After the clock steps, the driver of each such net takes the next stronger cell of
# its function and threshold voltage that the flow allows, until the net is within the limit, as a
# trial kept only if the clock nets stay within the slew limit and every ck_core sink inside the
# window. Made in the rounds instead, the larger cells moved the routing enough that the clock step
# after the rounds ended at 51 ps and was taken back.
clock_eco_parasitics $::clock_eco_spef
set over {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getFirstOutput] eq "NULL" || [$net isDoNotTouch]} {
        continue
    }
    if {[net_slew $net] > $::env(ECO_SLEW_LIMIT)} {
        lappend over $net
    }
}
if {[llength $over]} {
    {*}$::env(ECO_TRIAL_BEGIN)
    clock_eco_begin
    set made {}
    set queue $over
    for {set pass 0} {$pass < $::env(ECO_SLEW_PASSES) && [llength $queue]} {incr pass} {
        set made_now {}
        foreach net $queue {
            set driver [[$net getFirstOutput] getInst]
            if {[$driver isDoNotTouch] || [[$driver getMaster] isBlock]} {
                continue
            }
            set chosen {}
            foreach master [stronger_masters [$driver getMaster]] {
                $driver swapMaster $master
                set chosen $master
                if {[net_slew $net] <= $::env(ECO_SLEW_LIMIT)} {
                    break
                }
            }
            if {$chosen ne ""} {
                dict set made [$driver getName] 1
                lappend made_now $driver
            }
        }

        # The larger input of a stronger cell can push the net into it over the limit: a
        # BUFx8 and a BUFx6f that became BUFx24s took their INVxp33 driver's net from under the
        # limit to 333 ps, and sign-off read it at 320.2 ps (run 049). Those nets are judged again.
        set queue {}
        foreach driver $made_now {
            foreach iterm [$driver getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
                    || [$net getFirstOutput] eq "NULL" || [$net isDoNotTouch] || $net in $queue} {
                    continue
                }
                if {[net_slew $net] > $::env(ECO_SLEW_LIMIT)} {
                    lappend queue $net
                    if {$net ni $over} {
                        lappend over $net
                    }
                }
            }
        }
    }
    set upsized [dict size $made]
    if {$upsized} {
        clock_eco_end $::clock_eco_spef
        route_again_on_violations $::env(REPORTS_DIR)/6_0_clock_eco_drc.rpt
        clock_eco_parasitics $::clock_eco_spef
    } else {
        global_route -end_incremental
    }
    set_case_analysis 0 [get_ports {scan_mode ck_scan}]
    lassign [clock_eco_slew_misses $eco_slew_target] slew_misses worst_after
    set outside_after 0
    foreach pin [register_clock_pins ck_core] {
        lassign [slow_arrivals $pin] early late
        if {$early < $window_low || $late > $window_high} {
            incr outside_after
        }
    }
    unset_case_analysis [get_ports {scan_mode ck_scan}]
    set still 0
    foreach net $over {
        if {[net_slew $net] > $::env(ECO_SLEW_LIMIT)} {
            incr still
        }
    }
    if {$upsized && ($worst_after > $clock_slew_limit || $outside_after > 0)} {
        puts [format "eco: %d stronger drivers of %d slow nets taken back (clock slew up to %.1f ps, %d sinks outside the window)" \
            $upsized [llength $over] $worst_after $outside_after]
        {*}$::env(ECO_TRIAL_UNDO)
    } else {
        puts [format "eco: %d drivers of %d nets over %s ps made stronger, %d still over; cells now %.1f um2, clock slew up to %.1f ps" \
            $upsized [llength $over] $::env(ECO_SLEW_LIMIT) $still [cell_area] $worst_after]
        {*}$::env(ECO_TRIAL_KEEP)
    }
}

# WIRING FAULTS
# After the ECO edits the router once closed a ring on a leaf net of the clock tree (run 047). Nets
# that the wiring check names are routed again from scratch, and the check must then find nothing.
proc wiring_fault_nets {} {
    sta::redirect_string_begin
    set count [{*}$::env(ECO_WIRE_CHECK)]
    set text [sta::redirect_string_end]
    set nets {}
    set listed 0
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+) (\S+) (M[0-9]+|V[0-9]+) } $line -> kind name]} {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} {
                error "wiring check names $name, which is no net: $line"
            }
            dict set nets $name $net
            incr listed
        }
    }
    if {$listed != $count} {
        error "wiring check counts $count faults and lists $listed:\n$text"
    }
    return $nets
}
set faulty [wiring_fault_nets]
if {[dict size $faulty]} {
    puts "eco: wiring faults on [join [dict keys $faulty]], routed again"
    global_route -start_incremental
    dict for {name net} $faulty {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
    route_again_on_violations $::env(REPORTS_DIR)/6_0_eco_drc.rpt
    set faulty [wiring_fault_nets]
    if {[dict size $faulty]} {
        error "wiring faults remain on [join [dict keys $faulty]]"
    }
}

# FILL, SUPPLIES
# The stock final step reads the result as the filled database of this flow variant, writes the
# DEF before extraction and streams the GDS.
filler_placement $::env(FILL_CELLS)

# Fill takes the flavour of the cell left of each gap, so the gaps after the RVT reset flops get RVT
# fillers. They are swapped for their LVT twins, which have the same size and pins.
if {$::env(FILL_RVT_TO_LVT)} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" && [string match *_ASAP7_75t_R [$master getName]]} {
            set twin [[ord::get_db] findMaster [string range [$master getName] 0 end-1]L]
            if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
                error "no LVT twin for filler [$inst getName] ([$master getName])"
            }
        }
    }
}
global_connect
check_placement
write_db $eco_dir/6_1_fill.odb
