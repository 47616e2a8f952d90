include = ["signoff/carmel_lmm.limits.toml", "signoff/carmel_lmm.common.toml"]
name = "carmel_lmm-fourways"
design = "design.json"
patience = 4

# FOUR-WAY POWER
# An own figure beside the release's, not a target: the workload touches only way 0, while the
# misses run allocates six rows in each of banks 2, 7, 9 and 14, one for each bank[3:2], so every way of
# every data macro is read and written. Run it with --only power and an --out of its own; the
# layout can be another release's (-D layout=...).
[vars]
layout = "build/flow/results/asap7/carmel_lmm/eco"

[files]
synth = "build/flow/synth/carmel_lmm.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[power]
workload = "test=misses"
