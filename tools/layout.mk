# STAGE OPTIONS OF THE LAYOUT PROGRAM
# The trees are built by flow/cts_setup.tcl in two passes, so the stock tree step keeps them
# (-keep_tree is the program's own option: build nothing, propagate the clocks).
export CTS_ARGS = -keep_tree

# Placement estimates in the tree step follow the platform's extraction rules, which the
# program's own command sets, so that the padded leaves land where the extraction puts them.
export CTS_ESTIMATE_SETUP = set_extraction_rules_file $$::env(RCX_RULES)

# The ECO round on the routed layout changes only cells on failing paths: setup repair would
# otherwise size every cell of the design together (-few_cells), and hold repair pads ends that
# already meet (-hold_missed_only). Both are the program's own options. The tree step's scan-link
# hold repair (flow/cts_schedule.tcl) takes the hold option too, so that it pads only links that
# miss their margin.
export ECO_SETUP_OPTIONS = -few_cells
export ECO_HOLD_OPTIONS = -hold_missed_only
