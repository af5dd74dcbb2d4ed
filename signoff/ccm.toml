# Borbalo-CCM sign-off configuration
include = "signoff/ccm.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ccm.v"
def = "build/layout/7_placed.def"

# Own model: the kit's ORs a write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/ccm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccm_shift.sdc"]

# Reset inputs
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous inputs, each taken by a two-register synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan test, so the reset ports act as plain data inputs"

# Scan is added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[power]
workload = "test=workload"
