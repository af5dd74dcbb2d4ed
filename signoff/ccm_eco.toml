# Borbalo-CCM release 1.1 sign-off configuration: the white clip, made as an ECO on the routed 1.0 database
include = "signoff/ccm.limits.toml"
name = "ccm-eco"
design = "$build/eco/src/design.json"

[vars]
build = "build"

# The patched RTL's synthesis, and the ECO's final layout; another build folder is given with -D build=FOLDER
[files]
synth = "$build/eco/synth/ccm.v"
def = "$build/eco/layout/ccm_final.def"
gds = "$build/eco/layout/ccm.gds"

# Own model: the kit's ORs a write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

# Committed release 1.1 abstract and timing models, written by make eco-views
[[rebuilt]]
committed = "views/1.1/ccm.lef"
built = "$build/eco/layout/views/ccm.lef"

[[rebuilt]]
committed = "views/1.1/ccm_ss.lib"
built = "$build/eco/layout/views/ccm_ss.lib"

[[rebuilt]]
committed = "views/1.1/ccm_ff.lib"
built = "$build/eco/layout/views/ccm_ff.lib"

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

# Scan is added by the layout flow, and the ECO's registers join its chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, the chains are stitched after the first global placement, and the ECO threads its new registers into them"

[power]
workload = "test=workload"

# Inputs that the register map does not use
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "the two lowest address bits are ignored, and no register has a field in write data bits 15 to 12 or 31 to 28"

# What the ECO keeps of release 1.0
# The chip's floorplan, grid and timing are built on 1.0's abstract and pins, so ports, pins and their order, the
# outline, the placement of every 1.0 cell and the clock tree stay. The 24 new registers join the clock tree as
# sinks of existing leaf nets, and the tie cell that held bit 12 of the read data low is removed, since that bit
# now reads STATUS.REVISION. The decap and filler cells that gave way to the new cells are physical cells, which
# the placement item does not judge; the ECO stage lists each one with its reason in its change report.
[frozen]
start = "$build/layout/ccm_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_csr.clip_level*", "u_matrix.white_level*", "u_csr.s_axil_rdata[12]$_DFF_P__1980"]
reason = "the new registers are added sinks of the clock tree, and the tie cell of read data bit 12 is replaced by the REVISION gate"

# Targets of the ECO itself
# The change needs 24 registers and 200 gates for the CLIP write and reset, the frame level, the address decode, the
# read data and response, the white level and the clip of 36 result bits, and the repair took 16 hold buffers for
# the new scan hops and address decode. 20 more leave room for a repair that differs after a rebuild.
[[goal]]
figure = "cells_added"
max = 260

# Only the tie cell of read data bit 12 goes.
[[goal]]
figure = "cells_removed"
max = 1

# No 1.0 cell moves or changes size.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 240 nets of the new cells, about 125 1.0 nets whose pins changed (the result bits that the clip splits, the
# changed register inputs, the broken scan links, the scan enables and the address inputs that the decode taps),
# and the few neighbours that the router moves.
[[goal]]
figure = "nets_rerouted"
max = 400

# Timing margins of the ECO, above the specification's bars: setup at least 20 ps, and hold at least 6 ps, the
# share of the flow's 10 ps hold margin that the chip keeps
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.006
