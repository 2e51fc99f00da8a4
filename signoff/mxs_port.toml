# Port partition sign-off configuration
include = "signoff/mxs_port.limits.toml"
design = "designs/mxs_port.json"
patience = 6

[files]
synth = "build/mxs_port/synth.v"
def = "build/mxs_port/final.def"
gds = "build/mxs_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mxs_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxs_port.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets, derived from the port station above each slice
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.160]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.160]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "up_*"
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.160]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "status_*"
output_ns = [0.0, 0.160]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

# Link layers abut the south edge
[[timing.port]]
name = "dn_*"
modes = ["func"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.275]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "dn_*"
modes = ["shift"]
input_ns = [0.0, 3.04]
output_ns = [0.0, 3.04]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.160]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Macro power for analysis, as the specification gives it
[power]
macro_mw = { fakeregfile_128x64 = 1.8, fakeregfile_64x64 = 1.3 }
