include = ["signoff/carmel_lmm.limits.toml", "signoff/carmel_lmm.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/carmel_lmm.v"
def = "build/flow/results/asap7/carmel_lmm/eco/6_final.def"
gds = "build/flow/results/asap7/carmel_lmm/eco/6_final.gds"
