set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# FREE ROWS
# Rows are already cut around the macros and their halos, so a point of a row is a point of the
# standard-cell area. Each row is kept as intervals of x under its lower edge. The flow sources
# this file inside a procedure, so what the procedures below share is global.
set ::spare_row_base [$core yMin]
set ::spare_row_height 0
set ::spare_row_spans [dict create]
set row_of [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set ::spare_row_height [expr {[$box yMax] - [$box yMin]}]
    dict lappend ::spare_row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict lappend row_of [$box yMin] $row
}
if {$::spare_row_height == 0} {
    error "spare cells: the block has no rows"
}

proc row_bottom {y} {
    expr {$::spare_row_base + (($y - $::spare_row_base) / $::spare_row_height) * $::spare_row_height}
}

# The span of the row at y that holds x - left up to x + right, or nothing.
proc span_at {x y left right} {
    set bottom [row_bottom $y]
    if {![dict exists $::spare_row_spans $bottom]} {
        return {}
    }
    foreach span [dict get $::spare_row_spans $bottom] {
        lassign $span low high
        if {$x - $left >= $low && $x + $right <= $high} {
            return $span
        }
    }
    return {}
}

# GROUP CONTENTS
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
if {$tie_master eq "NULL"} {
    error "spare cells: no master $::env(SPARE_TIE_CELL)"
}
set members {}
set group_width [$tie_master getWidth]
foreach {role master_name} $::env(SPARE_CELLS) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare cells: no master $master_name"
    }
    lappend members $role $master
    set group_width [expr {$group_width + [$master getWidth]}]
}

# SAMPLE POINTS
# The standard-cell area is sampled on a square grid. A sample is a candidate place for a group
# when the whole group fits in its row there.
set step [expr {round($::env(SPARE_GRID) * $dbu)}]
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set half_width [expr {$group_width / 2}]
set samples {}
set candidates {}
set index_of [dict create]
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
        if {![llength [span_at $x $y 0 0]]} {
            continue
        }
        dict set index_of "$x $y" [llength $samples]
        lappend samples [list $x $y]
        if {[llength [span_at $x $y $half_width $half_width]]} {
            lappend candidates [expr {[llength $samples] - 1}]
        }
    }
}
puts "spare cells: [llength $samples] samples of the standard-cell area, [llength $candidates] candidate places"

# COVER
# Groups are chosen greedily: each new group goes to the candidate that brings the most samples
# still farther than the reach from every group into reach.
set cells_reach [expr {int($reach / $step)}]
set covers [dict create]
set covered_by [dict create]
foreach candidate $candidates {
    lassign [lindex $samples $candidate] x y
    set near {}
    for {set dy -$cells_reach} {$dy <= $cells_reach} {incr dy} {
        for {set dx -$cells_reach} {$dx <= $cells_reach} {incr dx} {
            if {hypot($dx * $step, $dy * $step) > $reach} {
                continue
            }
            set key "[expr {$x + $dx * $step}] [expr {$y + $dy * $step}]"
            if {[dict exists $index_of $key]} {
                set sample [dict get $index_of $key]
                lappend near $sample
                dict lappend covered_by $sample $candidate
            }
        }
    }
    dict set covers $candidate $near
}
set gain [dict create]
dict for {candidate near} $covers {
    dict set gain $candidate [llength $near]
}
set open_samples [llength $samples]
set reached [dict create]
set chosen {}
while {$open_samples > 0} {
    set best -1
    set best_gain 0
    dict for {candidate count} $gain {
        if {$count > $best_gain} {
            set best $candidate
            set best_gain $count
        }
    }
    if {$best < 0} {
        error "spare cells: $open_samples samples of the standard-cell area lie beyond the reach of every candidate"
    }
    lappend chosen $best
    foreach sample [dict get $covers $best] {
        if {[dict exists $reached $sample]} {
            continue
        }
        dict set reached $sample 1
        incr open_samples -1
        foreach candidate [dict get $covered_by $sample] {
            dict incr gain $candidate -1
        }
    }
}

# A group whose samples all lie within reach of other groups is dropped, latest choice first.
set hits [dict create]
foreach candidate $chosen {
    foreach sample [dict get $covers $candidate] {
        dict incr hits $sample
    }
}
set places {}
foreach candidate [lreverse $chosen] {
    set needed 0
    foreach sample [dict get $covers $candidate] {
        if {[dict get $hits $sample] < 2} {
            set needed 1
            break
        }
    }
    if {$needed} {
        set places [linsert $places 0 [lindex $samples $candidate]]
        continue
    }
    foreach sample [dict get $covers $candidate] {
        dict incr hits $sample -1
    }
}
puts "spare cells: [llength $chosen] groups chosen, [expr {[llength $chosen] - [llength $places]}] of them dropped as redundant"

# DIRECTORY REGION
# A group inside the directory region joins its placement group, because the legalizer would
# otherwise push it out of the region.
proc region_group_at {block x y} {
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [lindex [$region getGroups] 0]
            }
        }
    }
    return {}
}

# GROUPS
# Each group stands in one row, left to right from its place, behind a tie cell that holds every
# input low. The outputs stay open. Combinational spares are dont_touch so that no repair resizes,
# buffers or removes them. The flop is not, because a dont_touch flop stops the tree builder.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set group_index 0
set spare_cells {}
foreach place $places {
    lassign $place x y
    set bottom [row_bottom $y]
    lassign [span_at $x $y $half_width $half_width] low high
    set row {}
    foreach candidate_row [dict get $row_of $bottom] {
        set box [$candidate_row getBBox]
        if {[$box xMin] == $low} {
            set row $candidate_row
        }
    }
    set orient [$row getOrient]
    set left [expr {$low + (($x - $half_width - $low) / $site_width) * $site_width}]
    set region_group [region_group_at $block $x $bottom]

    set tie [odb::dbInst_create $block $tie_master spare_${group_index}_tie]
    set tie_net [odb::dbNet_create $block spare_${group_index}_tie_lo]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
        }
    }
    set group [list $tie]
    foreach {role master} $members {
        set inst [odb::dbInst_create $block $master spare_${group_index}_$role]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        lappend group $inst
    }

    foreach inst $group {
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        set left [expr {$left + [[$inst getMaster] getWidth]}]
        if {$region_group ne ""} {
            $region_group addInst $inst
        }
        lappend spare_cells $inst
    }
    set_dont_touch [get_nets spare_${group_index}_tie_lo]
    incr group_index
}
foreach inst $spare_cells {
    set cell [get_cells [$inst getName]]
    if {![llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]]} {
        set_dont_touch $cell
    }
}

set area 0
foreach inst $spare_cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "spare cells: %d groups of %d cells, %.1f um2, every sample within %.0f um of a group" \
    $group_index [expr {[llength $members] / 2 + 1}] $area $::env(SPARE_REACH)]
