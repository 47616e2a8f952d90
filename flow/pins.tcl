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

# PINS OF THE CHIP'S FLOORPLAN
# The chip holds release 1.3's abstract, so every signal pin is placed where release 1.3 has it,
# on the same layer and with the same shape, from the outline and pins cut from its routed DEF.
# The sides above must agree with it. The placer then leaves the fixed pins alone.
proc frozen_pins {path} {
    set pins {}
    set file [open $path]
    set text [read $file]
    close $file
    set section [regexp -inline {PINS \d+ ;.*END PINS} $text]
    if {$section eq ""} {
        error "no PINS section in $path"
    }
    foreach entry [lrange [split [string map [list "\n    - " "\x01"] [lindex $section 0]] "\x01"] 1 end] {
        if {![regexp {^\s*(\S+) \+ NET} $entry -> name]} {
            continue
        }
        if {[string match "*USE POWER*" $entry] || [string match "*USE GROUND*" $entry]} {
            continue
        }
        if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} \
            $entry -> layer x0 y0 x1 y1 status x y orientation]} {
            error "unreadable pin $name in $path"
        }
        if {$orientation ne "N"} {
            error "pin $name in $path has orientation $orientation"
        }
        dict set pins $name [list $layer $x0 $y0 $x1 $y1 $x $y]
    }
    return $pins
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins [frozen_pins $::env(FROZEN_PINS_DEF)]
set sides [dict create]
foreach name $west_pins { dict set sides $name left }
foreach name $east_pins { dict set sides $name right }
foreach name [concat $north_pins $scan_pins] { dict set sides $name top }
dict set sides ck_core left
dict set sides ck_link right
dict set sides ck_reg top
foreach name [port_names *] {
    if {![dict exists $pins $name]} {
        error "port $name has no pin in $::env(FROZEN_PINS_DEF)"
    }
}
dict for {name shape} $pins {
    if {[get_ports -quiet $name] eq ""} {
        error "pin $name of $::env(FROZEN_PINS_DEF) is no port of the design"
    }
    lassign $shape layer x0 y0 x1 y1 x y
    set side [expr {$x == [$die xMin] + $x1 ? "left" : $x == [$die xMax] - $x1 ? "right" : $y == [$die yMax] - $y1 ? "top" : "other"}]
    if {$side ne [dict get $sides $name]} {
        error "pin $name stands on the $side edge, not the [dict get $sides $name] edge"
    }
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -pin_size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
}
puts "pins placed as in $::env(FROZEN_PINS_DEF): [dict size $pins]"
