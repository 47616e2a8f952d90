set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band_height 1.08

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

# A constant driver left without loads goes, with the tie cells behind it.
proc remove_unloaded {block inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [$net getBTermCount] == 0} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                remove_unloaded $block [$driver getInst]
            }
        }
    }
}

# The net behind the port's own buffer, where the flow put one.
proc buffered_net {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        return [[[lindex $loads 0] findITerm Y] getNet]
    }
    return $net
}

# The point of the core nearest to a port.
proc near_port {block name} {
    set pin [[$block findBTerm $name] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 270)}]
    list $x $y
}

proc add_cell {block master name x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# SCAN FLOPS BY CLOCK DOMAIN
set domain_of [dict create]
foreach clock {ck_core ck_link ck_reg} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set flops [dict create ck_core {} ck_link {} ck_reg {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $domain_of $name]} {
        error "scan flop $name is clocked by no functional clock"
    }
    dict lappend flops [dict get $domain_of $name] $inst
}

# CROSSING CAPTURE FLOPS
# A flop whose D cone reaches a flop of another domain within three cells is the first stage of a
# synchronizer or the capture of held data. No chain may end on one, because the scan output would
# then read a signal that has not settled.
proc reaches_other_domain {domain_of inst domain depth} {
    if {$depth > 3} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set source [$driver getInst]
        if {[[$source getMaster] isBlock]} {
            continue
        }
        set source_name [$source getName]
        if {[dict exists $domain_of $source_name]} {
            if {[dict get $domain_of $source_name] ne $domain} {
                return 1
            }
            continue
        }
        if {[llength [$source getITerms]] <= 8 && [reaches_other_domain $domain_of $source $domain [expr {$depth + 1}]]} {
            return 1
        }
    }
    return 0
}

# CHAIN ORDER
# Each domain is cut into vertical stripes of equal flop count, one a chain. A chain runs down the
# west half of its stripe and back up the east half, in bands of four rows, so that both of its
# ends lie at the north edge beside its scan pins.
proc order_half {entries direction} {
    set by_band [dict create]
    foreach entry $entries {
        dict lappend by_band [lindex $entry 0] $entry
    }
    set order {}
    set forward 1
    foreach band [lsort -integer $direction [dict keys $by_band]] {
        set row [lsort -real [expr {$forward ? "-increasing" : "-decreasing"}] -index 1 [dict get $by_band $band]]
        lappend order {*}[lmap entry $row { lindex $entry 2 }]
        set forward [expr {!$forward}]
    }
    return $order
}

proc order_stripe {stripe band_height dbu} {
    set xs [lsort -real [lmap inst $stripe { lindex [centre $inst] 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set down {}
    set up {}
    foreach inst $stripe {
        lassign [centre $inst] x y
        set entry [list [expr {int($y / ($band_height * $dbu))}] $x $inst]
        if {$x < $middle} {
            lappend down $entry
        } else {
            lappend up $entry
        }
    }
    concat [order_half $down -decreasing] [order_half $up -increasing]
}

set chain_plan [list ck_core $::env(SCAN_CHAINS_CORE) ck_link $::env(SCAN_CHAINS_LINK) ck_reg $::env(SCAN_CHAINS_REG)]
set chains {}
foreach {domain count} $chain_plan {
    set members [dict get $flops $domain]
    if {[llength $members] < $count} {
        error "$domain has [llength $members] scan flops for $count chains"
    }
    set by_x [lmap entry [lsort -real -index 0 [lmap inst $members { list [lindex [centre $inst] 0] $inst }]] { lindex $entry 1 }]
    set total [llength $by_x]
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set first [expr {$stripe * $total / $count}]
        set last [expr {($stripe + 1) * $total / $count - 1}]
        set order [order_stripe [lrange $by_x $first $last] $band_height $dbu]

        set end [llength $order]
        while {$end > 0 && [reaches_other_domain $domain_of [lindex $order $end-1] $domain 1]} {
            incr end -1
        }
        if {$end == 0} {
            error "every flop of a $domain chain captures a crossing"
        }
        if {$end < [llength $order]} {
            set order [concat [lrange $order 0 $end-2] [lrange $order $end end] [list [lindex $order $end-1]]]
        }
        lappend chains [list $domain $order]
    }
}

# STITCH
# Chain k runs from scan_in[k] to scan_out[k]. Each port gets its own buffer, and the output is
# gated by scan_mode so that it stays low in functional mode.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set scan_mode_net [buffered_net [port_net $block scan_mode]]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain domain order

    lassign [near_port $block "scan_in\[$index\]"] x y
    set in_buffer [add_cell $block $buffer_master scan_in_buffer_$index $x $y]
    [$in_buffer findITerm A] connect [port_net $block "scan_in\[$index\]"]
    set previous [odb::dbNet_create $block scan_in_buffered_$index]
    [$in_buffer findITerm Y] connect $previous

    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [net_of $block [$inst findITerm QN] scan_link_${index}_$position]
        incr position
    }

    lassign [centre [lindex $order end]] x y
    set out_port_net [port_net $block "scan_out\[$index\]"]
    lassign [near_port $block "scan_out\[$index\]"] pin_x pin_y
    foreach iterm [$out_port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_unloaded $block $driver
        }
    }
    set gate [add_cell $block $gate_master scan_out_gate_$index $x $y]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode_net
    set gated [odb::dbNet_create $block scan_out_gated_$index]
    [$gate findITerm Y] connect $gated
    set out_buffer [add_cell $block $buffer_master scan_out_buffer_$index $pin_x $pin_y]
    [$out_buffer findITerm A] connect $gated
    [$out_buffer findITerm Y] connect $out_port_net

    puts $listing "chain $index $domain [llength $order]"
    foreach inst $order {
        puts $listing "  [$inst getName]"
    }
    puts "scan chain $index: $domain, [llength $order] flops"
    incr index
}
close $listing
