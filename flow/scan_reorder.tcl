set block [ord::get_db_block]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt

# SCAN ORDER BY CLOCK LEAF
# Chains were cut by location before the tree existed. A link between flops on two leaves is timed
# in shift against their skew and against the 5% derate on the clock paths that they do not share,
# which took most of the hold slack of such links at FF. Each chain is therefore ordered along the
# tree: the flops of one leaf follow each other, the leaves under one buffer follow each other, and
# sibling branches go from the latest mean arrival to the earliest, so that a link between leaves is
# captured no later than it is launched. Within a leaf the flops are taken by distance. The chain's
# last flop stays last, so it still ends clear of any crossing capture flop, and its branch is
# walked last at every level.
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

# Nearest neighbour from a start point through the flops of one leaf.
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

# The cells from the clock mux down to the leaf that drives a flop, under a common root. The
# flop's own leaf is marked by a last element, so that the flops of a leaf that also feeds buffers
# form a branch of their own.
proc clock_branch {inst} {
    set branch {.}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set cell [$driver getInst]
        set branch [linsert $branch 0 [$cell getName]]
        set master [[$cell getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            break
        }
    }
    linsert $branch 0 ^
}

# Depth first from a node of the tree. Siblings are taken by falling mean arrival, and the branch
# that holds the chain's last flop comes last.
proc walk_tree {node children sums counts last_branch} {
    if {![dict exists $children $node]} {
        return [list $node]
    }
    set ranked {}
    foreach child [dict get $children $node] {
        set mean [expr {[dict get $sums $child] / [dict get $counts $child]}]
        lappend ranked [list $child [expr {$child in $last_branch}] $mean]
    }
    set ranked [lsort -real -decreasing -index 2 $ranked]
    set ranked [lsort -integer -increasing -index 1 $ranked]
    set leaves {}
    foreach entry $ranked {
        lappend leaves {*}[walk_tree [lindex $entry 0] $children $sums $counts $last_branch]
    }
    return $leaves
}

set domains [read_domains $chain_file]
set listing [open $chain_file.new w]
set links_within 0
set links_between 0
foreach index [lsort -integer [dict keys $domains]] {
    set domain [dict get $domains $index]
    set insts [walk_chain $block $index]
    set head_net [[[lindex $insts 0] findITerm SI] getNet]
    set tail [lindex $insts end]

    # Branches as lists of node names, each node named by its whole path from the root.
    set children {}
    set sums {}
    set counts {}
    set members {}
    foreach inst $insts {
        set arrival [nominal_arrival [sta::db_to_sta_pin [$inst findITerm CLK]]]
        set node {}
        foreach cell [clock_branch $inst] {
            set parent $node
            lappend node $cell
            if {$parent ne "" && ![dict exists $counts $node]} {
                dict lappend children $parent $node
            }
            dict incr counts $node
            dict set sums $node [expr {[dict exists $sums $node] ? [dict get $sums $node] + $arrival : $arrival}]
        }
        if {$inst eq $tail} {
            set tail_leaf $node
        } else {
            dict lappend members $node $inst
        }
    }
    set last_branch {}
    for {set depth 0} {$depth < [llength $tail_leaf]} {incr depth} {
        lappend last_branch [lrange $tail_leaf 0 $depth]
    }

    # The chain starts beside its scan_in buffer.
    set head_driver [$head_net getFirstOutput]
    if {$head_driver ne "NULL"} {
        lassign [centre_of_inst [$head_driver getInst]] x y
    } else {
        lassign [centre_of_inst [lindex $insts 0]] x y
    }
    set order {}
    set previous_leaf {}
    foreach leaf [walk_tree ^ $children $sums $counts $last_branch] {
        if {![dict exists $members $leaf]} {
            continue
        }
        set part [order_by_distance [dict get $members $leaf] $x $y]
        lappend order {*}$part
        lassign [centre_of_inst [lindex $part end]] x y
        if {$previous_leaf ne ""} {
            incr links_between
        }
        incr links_within [expr {[llength $part] - 1}]
        set previous_leaf $leaf
    }
    if {$previous_leaf ne $tail_leaf && $previous_leaf ne ""} {
        incr links_between
    } else {
        incr links_within
    }
    lappend order $tail
    if {[llength $order] != [llength $insts]} {
        error "chain $index: [llength $order] flops ordered of [llength $insts]"
    }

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
puts "scan chains ordered by clock leaf: [dict size $domains] chains, $links_within links within a leaf, $links_between between leaves, $removed unloaded buffers and inverters removed"
