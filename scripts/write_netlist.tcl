read_db $::env(ODB_FILE)

# Taps, fill and decap carry no logic and have no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
