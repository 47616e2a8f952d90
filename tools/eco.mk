# ECO ROUND ON THE ROUTED LAYOUT
# The wiring check is the layout program's own command. It lists opens, dead ends and rings by net,
# and the ECO round routes those nets again (flow/eco.tcl).
export ECO_WIRE_CHECK = check_wiring -verbose
