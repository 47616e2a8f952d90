# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CAPACITY
# Over the SRAM columns only M5 to M7 are open, and M6 is the one horizontal layer there, which
# carries the channels' read partials, the write data and the addresses. The layers keep more of
# their tracks for global routing than the platform's flat 25% reserve. This is set only before
# global routing, because the placer reads the reserve too and spreads cells by it.
set_global_routing_layer_adjustment M2-M4 $::env(ROUTE_LOWER_ADJUSTMENT)
set_global_routing_layer_adjustment M5-M7 $::env(ROUTE_UPPER_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(ROUTE_M6_ADJUSTMENT)

# STRIPS BETWEEN MACROS AND THE DIE EDGE
# The macros stand on the core edge, 2 um in from the die. Global routing counted that strip as
# room for horizontal wires on M2 to M4 and overflowed it with wires that M6 carries over the
# macros. The strip is closed on those layers so that they go over the macros. It stops 1 um short
# of each macro's sides, where the channels' wires turn down to their pins.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set strips 0
set inset [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] + $inset}]
    set right [expr {[$box xMax] - $inset}]
    foreach layer_name {M2 M3 M4} {
        set layer [$tech findLayer $layer_name]
        if {[$box yMin] - [$die yMin] < 3 * [$block getDbUnitsPerMicron]} {
            odb::dbObstruction_create $block $layer $left [$die yMin] $right [$box yMin]
            incr strips
        }
        if {[$die yMax] - [$box yMax] < 3 * [$block getDbUnitsPerMicron]} {
            odb::dbObstruction_create $block $layer $left [$box yMax] $right [$die yMax]
            incr strips
        }
    }
}
puts "routing obstructions between macros and the die edge: $strips"
