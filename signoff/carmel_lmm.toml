include = ["signoff/carmel_lmm.limits.toml", "signoff/carmel_lmm.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/carmel_lmm.v"
def = "build/flow/results/asap7/carmel_lmm/eco/6_final.def"
gds = "build/flow/results/asap7/carmel_lmm/eco/6_final.gds"

# CHIP FLOORPLAN KEPT
# Release 3.0 is a new layout of revision 04 inside the chip's copy of the abstract that releases
# 1.3, 2.0 and 2.1 share. The start is release 1.3's outline and pins, cut from its routed DEF by
# scripts/cut_pins_def.py.
[frozen]
start = "signoff/release_1.3_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip keeps its floorplan: release 3.0 takes the place of release 2.1 in the same outline, with the same ports, pins and pin order"

# POWER AND AREA
# Release 2.0's recovery kept: power at SS on the workload, from 157.1 mW in release 1.3, and cell
# area from 14,194 um2
[[goal]]
figure = "power_mw"
max = 110

[[goal]]
figure = "cell_area_um2"
max = 13800
