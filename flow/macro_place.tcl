set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.054
set row_height 0.27

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

proc place_locked {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
}

# DATA MACRO COLUMNS
# Columns are three macros high and stand in pairs that face a routing channel, the west
# column mirrored (pins east) and the east column in R0 (pins west). Side pairs hold six
# macros and the centre pair takes what is left.
set data_macros [instances_of $block fakeram7_256x256]
set data_count [llength $data_macros]
if {$data_count == 0} {
    error "no fakeram7_256x256 instance in the netlist"
}
set data_master [[lindex $data_macros 0] getMaster]
set macro_width [snap_up [expr {[$data_master getWidth] / double($dbu)}] $site_width]
set macro_height [snap_up [expr {[$data_master getHeight] / double($dbu)}] $row_height]
set channel $::env(MACRO_CHANNEL)
set pair_width [expr {2 * $macro_width + $channel}]
# Neighbouring pairs stand a little apart, because macros that abut break the spacing rules on
# the M1 to M4 obstructions along their common edge.
set pair_gap [snap_up $::env(MACRO_PAIR_GAP) $site_width]

set pair_count [expr {($data_count + 5) / 6}]
set centre_pair [expr {$pair_count / 2}]
set pair_sizes {}
for {set pair 0} {$pair < $pair_count} {incr pair} {
    lappend pair_sizes [expr {$pair == $centre_pair ? $data_count - 6 * ($pair_count - 1) : 6}]
}

set spare_width [expr {$core_right - $core_left - $pair_count * $pair_width - ($pair_count - 1) * $pair_gap}]
# Stacked macros stand a few rows apart, so that M2 and M4 cross the column at each joint.
set joint_gap [snap_up $::env(MACRO_JOINT_GAP) $row_height]
set macro_step [expr {$macro_height + $joint_gap}]
set column_height [expr {3 * $macro_height + 2 * $joint_gap}]
# The columns stand a strip above the core's lower edge (see STRIP UNDER THE COLUMNS).
set column_bottom [expr {$core_bottom + [snap_up $::env(MACRO_FOOT_STRIP) $row_height]}]
if {$spare_width < 40 || $core_top - $column_bottom < $column_height + 10} {
    error "core of [expr {$core_right - $core_left}] x [expr {$core_top - $core_bottom}] um is too small for $pair_count macro pairs"
}
set west_band [snap_up [expr {$spare_width * $::env(WEST_BAND_SHARE)}] $site_width]

set next 0
for {set pair 0} {$pair < $pair_count} {incr pair} {
    set pair_left [expr {$core_left + $west_band + $pair * ($pair_width + $pair_gap)}]
    set size [lindex $pair_sizes $pair]
    set west_count [expr {($size + 1) / 2}]
    for {set slot 0} {$slot < $size} {incr slot} {
        set inst [lindex $data_macros $next]
        incr next
        if {$slot < $west_count} {
            set x $pair_left
            set y [expr {$column_bottom + $slot * $macro_step}]
            set orientation MY
        } else {
            set x [expr {$pair_left + $macro_width + $channel}]
            set y [expr {$column_bottom + ($slot - $west_count) * $macro_step}]
            set orientation R0
        }
        place_locked $inst $x $y $orientation
    }
    if {$pair == $centre_pair} {
        set centre_left $pair_left
        set centre_top [expr {$column_bottom + $west_count * $macro_step - $joint_gap}]
    }
}

# LINK MACROS
# One column in the east band, pins facing the core, with room for the link pins' logic east of it.
set link_macros [instances_of $block fakeregfile_64x64]
if {[llength $link_macros]} {
    set link_master [[lindex $link_macros 0] getMaster]
    set link_width [snap_up [expr {[$link_master getWidth] / double($dbu)}] $site_width]
    set link_height [snap_up [expr {[$link_master getHeight] / double($dbu)}] $row_height]
    set east_band [expr {$spare_width - $west_band}]
    set x [snap_up [expr {$core_right - 0.35 * $east_band - $link_width}] $site_width]
    set stack_height [expr {[llength $link_macros] * $link_height}]
    set y [snap_up [expr {($core_bottom + $core_top - $stack_height) / 2}] $row_height]
    foreach inst $link_macros {
        place_locked $inst $x $y R0
        set y [expr {$y + $link_height}]
    }
}

# DIRECTORY REGION
# The row directory and sector state sit above the centre pair, up to the north edge. Where
# that box would hold them above the target density, it widens into the north band over the
# neighbouring pairs.
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_row_directory.* $name] || [string match u_sector_state.* $name]} {
        lappend members $inst
        set master [$inst getMaster]
        set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}

set halo_y $::env(MACRO_ROWS_HALO_Y)
set region_bottom [expr {$centre_top + $halo_y}]
set band_bottom [expr {$column_bottom + $column_height + $halo_y}]
set needed [expr {$member_area / $::env(DIRECTORY_DENSITY)}]
set centre_area [expr {$pair_width * ($core_top - $region_bottom)}]
set wing [expr {max(0.0, ($needed - $centre_area) / (2 * ($core_top - $band_bottom)))}]
set wing [expr {min($wing, $pair_width)}]

set region [odb::dbRegion_create $block directory]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
    [expr {round($centre_left * $dbu)}] [expr {round($region_bottom * $dbu)}] \
    [expr {round(($centre_left + $pair_width) * $dbu)}] [$core yMax]
if {$wing > 0} {
    odb::dbBox_create $region \
        [expr {round(($centre_left - $wing) * $dbu)}] [expr {round($band_bottom * $dbu)}] \
        [expr {round($centre_left * $dbu)}] [$core yMax]
    odb::dbBox_create $region \
        [expr {round(($centre_left + $pair_width) * $dbu)}] [expr {round($band_bottom * $dbu)}] \
        [expr {round(($centre_left + $pair_width + $wing) * $dbu)}] [$core yMax]
}
set group [odb::dbGroup_create $region directory]
foreach inst $members {
    $group addInst $inst
}
puts [format "directory region: %d instances, %.0f um2, wings of %.1f um" [llength $members] $member_area $wing]

# STRIP UNDER THE COLUMNS
# Rows under the macro columns, from the west band's edge to the east band's, are cut below the
# lowest macros, so that the strip carries no cell and its M2 to M4 tracks stay open for the wires
# that leave the channels' feet sideways. The bands keep their rows down to the core's edge.
if {$column_bottom > $core_bottom} {
    set halo_x $::env(MACRO_ROWS_HALO_X)
    set strip_left [expr {round(($core_left + $west_band - $halo_x) * $dbu)}]
    set strip_right [expr {round(($core_left + $west_band + $pair_count * $pair_width
        + ($pair_count - 1) * $pair_gap + $halo_x) * $dbu)}]
    set cut 0
    foreach row [$block getRows] {
        if {[[$row getBBox] yMax] > round($column_bottom * $dbu)} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set step [$row getSpacing]
        set orient [$row getOrient]
        lassign [$row getOrigin] row_x row_y
        set row_end [expr {$row_x + [$row getSiteCount] * $step}]
        odb::dbRow_destroy $row
        set west_sites [expr {($strip_left - $row_x) / $step}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $step
        }
        set east_x [expr {$row_x + (($strip_right - $row_x + $step - 1) / $step) * $step}]
        set east_sites [expr {($row_end - $east_x) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $step
        }
        incr cut
    }
    puts [format "rows cut under the macro columns: %d, from %.2f to %.2f um, %.2f um high" $cut \
        [expr {$strip_left / double($dbu)}] [expr {$strip_right / double($dbu)}] [expr {$column_bottom - $core_bottom}]]
}

# MOUTHS OF THE LOWEST JOINTS
# Where two pairs stand back to back, east-west wires cross the double column through its joint
# corridors, and global routing ran one track over at both ends of the lowest joint (run 021).
# Soft blockages keep the global placer's cells off those ends, so that the crossing wires find
# free M2 and M4 tracks there. Legalization and repair may still put a cell inside.
set mouth_width $::env(MACRO_JOINT_MOUTH_WIDTH)
set mouth_height $::env(MACRO_JOINT_MOUTH_HEIGHT)
set joint_y [expr {$column_bottom + $macro_height + $joint_gap / 2}]
set mouth_bottom [expr {round(($joint_y - $mouth_height / 2) * $dbu)}]
set mouth_top [expr {round(($joint_y + $mouth_height / 2) * $dbu)}]
for {set pair 0} {$pair < $pair_count - 1} {incr pair} {
    set double_left [expr {$core_left + $west_band + $pair * ($pair_width + $pair_gap) + $macro_width + $channel}]
    set double_right [expr {$double_left + 2 * $macro_width + $pair_gap}]
    foreach {left right} [list [expr {$double_left - $mouth_width}] $double_left $double_right [expr {$double_right + $mouth_width}]] {
        set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] $mouth_bottom [expr {round($right * $dbu)}] $mouth_top]
        $blockage setSoft
    }
}
puts [format "joint mouths: %d soft blockages of %.1f x %.1f um at y %.2f um" [expr {4 * ($pair_count - 1)}] \
    $mouth_width $mouth_height $joint_y]
