proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# PIN SIDES
set west_pins [port_names {phy_* rst_core_n}]
set east_pins [port_names {lnk_* rst_link_n}]
set north_pins [port_names {reg_* stall_req rst_reg_n scan_mode scan_en ck_scan}]
set scan_pins [port_names {scan_in* scan_out*}]
set clock_pins {ck_core ck_link ck_reg}

set placed [concat $west_pins $east_pins $north_pins $scan_pins $clock_pins]
set unplaced {}
foreach name [port_names *] {
    if {$name ni $placed} {
        lappend unplaced $name
    }
}
if {[llength $unplaced]} {
    error "ports without a side: $unplaced"
}

set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $north_pins -region top:*

# CLOCK PINS
# Each functional clock enters at the middle of its side, where its scan clock mux is placed, so
# that the tree starts as close to the centre of the core as the side allows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set middle_y [expr {$die_bottom + $die_height / 2}]
set middle_x [expr {$die_left + $die_width / 2}]
set_io_pin_constraint -pin_names ck_core -region [format "left:%.2f-%.2f" [expr {$middle_y - 2}] [expr {$middle_y + 2}]]
set_io_pin_constraint -pin_names ck_link -region [format "right:%.2f-%.2f" [expr {$middle_y - 2}] [expr {$middle_y + 2}]]
set_io_pin_constraint -pin_names ck_reg -region [format "top:%.2f-%.2f" [expr {$middle_x - 2}] [expr {$middle_x + 2}]]

# SCAN PIN PAIRS
# Chain k starts at scan_in[k] and ends at scan_out[k]. The pairs are spread west to east along
# the north edge in chain order, because the chains are cut from the flops west to east.
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
    set from [expr {$die_left + ($chain + 0.25) * $die_width / $chains}]
    set to [expr {$die_left + ($chain + 0.75) * $die_width / $chains}]
    set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
        -region [format "top:%.2f-%.2f" $from $to]
}
