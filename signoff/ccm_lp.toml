# Borbalo-CCM release 1.2 sign-off configuration: release 1.1 with the power measures, laid out anew
include = "signoff/ccm.limits.toml"
name = "ccm-lp"
design = "$build/src/design.json"

[vars]
build = "build/ccm-lp"

# The patched copy's synthesis and final layout; another build folder is given with -D build=FOLDER
[files]
synth = "$build/synth/ccm.v"
def = "$build/layout/ccm_final.def"
gds = "$build/layout/ccm.gds"

# Own model: the kit's ORs a write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

# Committed release 1.2 abstract and timing models of the cell ccm, written by make ccm-lp-views
[[rebuilt]]
committed = "views/1.2/ccm.lef"
built = "$build/layout/views/ccm.lef"

[[rebuilt]]
committed = "views/1.2/ccm_ss.lib"
built = "$build/layout/views/ccm_ss.lib"

[[rebuilt]]
committed = "views/1.2/ccm_ff.lib"
built = "$build/layout/views/ccm_ff.lib"

[[mode]]
name = "func"
sdc = ["constraints/ccm_func.sdc", "constraints/ccm_settle.sdc", "constraints/ccm_valids.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccm_shift.sdc"]

# Reset inputs
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous inputs, each taken by a two-register synchronizer on clk"

# Scan is added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[power]
workload = "test=workload"

# Own cases beside the locked ones, which fill the twelve runs of the bench
# nodes_y_14 writes NODES_Y = 14, the one value whose saturation a mutant of its compare bit left unseen in ccm5.
# commit_in_cell commits corners of the cell that a stream stays in, and narrow_cells moves between cells one
# pixel wide, and reset_in_read resets the core between a read and its load, so that the read reuse must read again
# after a write, on any new address and after a reset.
[[extra_bench]]
top = "ccm_tb"
files = ["$build/src/tests/tb/ccm_tb.sv"]
defines = ["CCM_CASES=\"tests/cases/\""]
plusargs = ["+test=nodes_y_14", "+test=commit_in_cell", "+test=narrow_cells", "+test=reset_in_read"]

# Transfers withdrawn by a control reset between the edge that raises the readies and the handshake edge: a register
# write, a COMMIT and a read, each of which must leave every register, node and response as it was
[[extra_bench]]
top = "ccm_withdrawn_tb"
files = ["tests/withdrawn/ccm_withdrawn_tb.sv"]
plusargs = ["+test=write", "+test=commit", "+test=read"]

# Inputs that the register map does not use
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "the two lowest address bits are ignored, and no register has a field in write data bits 15 to 12 or 31 to 28"

# Hold margin kept for chip-level timing, as for the predecessor: at least 6 ps of the flow's 10 ps at SS and FF
# in both modes
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# Power on the sustained workload at TT, with the specification's 3 mW a macro
# Release 1.1 took 58.41 mW, 22.56 mW of it in the macros' ungated clocks, which the workload uses in about 45% of its
# cycles.
[[goal]]
figure = "power_mw"
max = 45.5
