include = "signoff/carmel_lmm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/carmel_lmm/base/1_2_yosys.v"
def = "build/flow/results/carmel_lmm/base/6_final.def"
gds = "build/flow/results/carmel_lmm/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/carmel_lmm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carmel_lmm_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan; the RTL holds the scan outputs low"
