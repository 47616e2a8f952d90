include = "signoff/carmel_lmm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/carmel_lmm.v"
def = "build/flow/results/asap7/carmel_lmm/eco/6_final.def"
gds = "build/flow/results/asap7/carmel_lmm/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/carmel_lmm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carmel_lmm_shift.sdc"]

# PORTS
# Clock and reset pins are driven like every other board signal
[[timing.port]]
name = "ck_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"

# Shift mode times every port against ck_scan, with half its period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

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
