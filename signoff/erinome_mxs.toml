# Top level sign-off configuration
include = ["signoff/erinome_mxs.limits.toml", "signoff/erinome_mxs.power.toml"]
design = "designs/erinome_mxs.json"
patience = 6

[files]
synth = "build/erinome_mxs/synth.v"
def = "build/erinome_mxs/final.def"
gds = "build/erinome_mxs/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/erinome_mxs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erinome_mxs.shift.sdc"]

[[macro]]
name = "mxs_port"
lef = "build/mxs_port/views/mxs_port.lef"
gds = "build/mxs_port/final.gds"
lib = { slow = "build/mxs_port/views/mxs_port_slow.lib", typical = "build/mxs_port/views/mxs_port_typical.lib", fast = "build/mxs_port/views/mxs_port_fast.lib" }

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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous reset input passes the two-flop reset synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "test data that only shift mode reads; in func mode scan_en is low, so every scan mux in the partitions selects its functional input"
