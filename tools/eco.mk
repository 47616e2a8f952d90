# ECO ROUND ON THE ROUTED LAYOUT
# The wiring check is the layout program's own command. It lists opens, dead ends and rings by net,
# and the ECO round routes those nets again (flow/eco.tcl).
export ECO_WIRE_CHECK = check_wiring -verbose

# The clock step after the rounds runs as a trial, kept or taken back whole with its wiring and
# parasitics by the program's own commands.
export ECO_TRIAL_BEGIN = begin_trial
export ECO_TRIAL_KEEP = end_trial -keep
export ECO_TRIAL_UNDO = end_trial -undo
