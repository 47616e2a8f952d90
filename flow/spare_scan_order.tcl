set block [ord::get_db_block]
set db [ord::get_db]

# SPARES HELD OUT OF THE SCAN ORDER STEP
# The scan order step removes every buffer and inverter that drives nothing, so it would take the
# spare ones too (and stop on their dont_touch). Every spare cell but the tie cells is taken out
# while the step runs and put back in its place with its inputs on its tie net.
set held {}
set tie_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_\d+_\w+$} $name] || [string match *_tie $name]} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL"} {
            lappend inputs [[$iterm getMTerm] getName] [$net getName]
            if {![dict exists $tie_nets [$net getName]]} {
                dict set tie_nets [$net getName] [$net isDoNotTouch]
                $net setDoNotTouch 0
            }
        }
    }
    lappend held [list $name [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation] \
        [$inst getPlacementStatus] [$inst isDoNotTouch] $inputs]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}

source $::env(SPARE_SCAN_ORDER_TCL)

foreach entry $held {
    lassign $entry name master orient location status dont_touch inputs
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect [$block findNet $net]
    }
    $inst setDoNotTouch $dont_touch
}
dict for {name dont_touch} $tie_nets {
    [$block findNet $name] setDoNotTouch $dont_touch
}
puts "spare cells held out of the scan order step: [llength $held]"
