include = ["signoff/carmel_lmm.limits.toml", "signoff/carmel_lmm.common.toml"]
name = "carmel_lmm-rev02"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/carmel_lmm.v"
def = "build/flow/results/asap7/carmel_lmm/rev02/6_final.def"
gds = "build/flow/results/asap7/carmel_lmm/rev02/6_final.gds"

# RELEASE 1.2 LAYOUT KEPT
# The start is the release database's DEF, since the command's own layout program cannot read the
# newer schema of the flow's .odb.
[frozen]
start = "build/flow/results/asap7/carmel_lmm/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "revision 02 is an ECO on the routed layout of release 1.2, whose outline, pins, placement and clock tree the chip already holds"

# ECO BUDGET
# 177 gates for the change (doc/plan.rst, revision 02) and one hold pad for each of its 16 ends
[[goal]]
figure = "cells_added"
max = 193

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# 656 nets that the change creates or joins, and half as many again for neighbours that the router moves
[[goal]]
figure = "nets_rerouted"
max = 1000
