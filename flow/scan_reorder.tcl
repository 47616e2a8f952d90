set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set bucket_width $::env(SCAN_ORDER_BUCKET)

# SCAN ORDER BY CLOCK ARRIVAL
# Chains were cut by location before the tree existed, and neighbours on different branches then
# fail hold in shift by the skew between them. Each chain is ordered again so that the clock
# arrives no later at a flop than at the one before it, in steps of the bucket width, and by
# distance within a step. The flops and the chain's last flop stay as they were, so the chain
# still ends clear of any crossing capture flop.
# Chain domains from the listing, and each chain's flops in order from the database, walked from
# its scan_in port, through any buffers that repair put there, along the SI connections.
proc read_domains {path} {
    set domains {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index domain count]} {
            dict set domains $index $domain
        }
    }
    close $file
    return $domains
}

# The next flop of a chain on a net, looking through the buffers and inverter pairs that repair
# put on the way.
proc next_in_chain {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}

proc walk_chain {block index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set order {}
    while {[set next [next_in_chain $net]] ne ""} {
        lappend order $next
        set net [[$next findITerm QN] getNet]
    }
    return $order
}

proc centre_of_inst {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest neighbour from a start point through one bucket of flops.
proc order_by_distance {insts x y} {
    set order {}
    set left $insts
    while {[llength $left]} {
        set best 0
        set best_distance {}
        set index 0
        foreach inst $left {
            lassign [centre_of_inst $inst] inst_x inst_y
            set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $inst
        lassign [centre_of_inst $inst] x y
    }
    return $order
}

proc qn_net {block inst name} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

set domains [read_domains $chain_file]
set listing [open $chain_file.new w]
foreach index [lsort -integer [dict keys $domains]] {
    set domain [dict get $domains $index]
    set insts [walk_chain $block $index]
    set head_net [[[lindex $insts 0] findITerm SI] getNet]
    set tail [lindex $insts end]

    set buckets {}
    foreach inst [lrange $insts 0 end-1] {
        set arrival [nominal_arrival [sta::db_to_sta_pin [$inst findITerm CLK]]]
        dict lappend buckets [expr {int(floor($arrival / $bucket_width))}] $inst
    }
    lassign [centre_of_inst [lindex $insts 0]] x y
    set order {}
    foreach bucket [lsort -integer -decreasing [dict keys $buckets]] {
        set part [order_by_distance [dict get $buckets $bucket] $x $y]
        lappend order {*}$part
        lassign [centre_of_inst [lindex $part end]] x y
    }
    lappend order $tail

    foreach inst $order {
        [$inst findITerm SI] disconnect
    }
    set previous $head_net
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        if {$inst ne $tail} {
            set previous [qn_net $block $inst scan_link_${index}_$position]
        }
        incr position
    }

    puts $listing "chain $index $domain [llength $order]"
    foreach inst $order {
        puts $listing "  [$inst getName]"
    }
}
close $listing
file rename -force $chain_file.new $chain_file
# Buffers and inverters that fed only the old links now drive nothing and go.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [$output getBTermCount] > 0)} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
        set again 1
    }
}
puts "scan chains ordered by clock arrival: [dict size $domains], $removed unloaded buffers and inverters removed"
