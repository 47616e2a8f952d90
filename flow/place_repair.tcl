# SETUP REPAIR
# The stock flow repairs only slew and load at placement. Setup is repaired on the legal placement
# too, so that the tree is built on paths that already meet and what remains is read from the
# placed database. Legalizing after the repair moves only the new and resized cells a little.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
