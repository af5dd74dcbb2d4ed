# Borbalo-CCM release 1.3 of ccm8k sign-off configuration: the grade with spare clusters and revision cells
include = "signoff/ccm8k.limits.toml"
name = "ccm8k-spare"
design = "$build/src/design.json"

[vars]
build = "build/ccm8k-spare"

# The patched copy's synthesis and final layout; another build folder is given with -D build=FOLDER
[files]
synth = "$build/synth/ccm.v"
def = "$build/layout/ccm_final.def"
gds = "$build/layout/ccm.gds"

# Own model: the kit's ORs a write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

# Committed abstract and timing models of the cell ccm8k, written by make ccm8k-spare-views
[[rebuilt]]
committed = "views/ccm8k_1_3/ccm8k.lef"
built = "$build/layout/views/ccm8k.lef"

[[rebuilt]]
committed = "views/ccm8k_1_3/ccm8k_ss.lib"
built = "$build/layout/views/ccm8k_ss.lib"

[[rebuilt]]
committed = "views/ccm8k_1_3/ccm8k_ff.lib"
built = "$build/layout/views/ccm8k_ff.lib"

# The grade's core period, and its AXI4-Lite budget counted from the forwarded clock ctl_clk_out
# The forwarded control clock, from which the grade counts its AXI4-Lite budget, with the margins of ctl_clk
[[timing.clock]]
name = "ctl_clk_out"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.030]

[[mode]]
name = "func"
sdc = ["constraints/ccm_func.sdc", "constraints/ccm_handshake.sdc"]
vars = { CCM_CORE_PERIOD_PS = "833", CCM_CONTROL_REFERENCE = "forwarded" }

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
workload = "test=workload,period_ns=0.833"

# Own cases beside the locked ones, which fill the twelve runs of the bench
# nodes_y_14 writes NODES_Y = 14, the one value whose saturation a mutant of its compare bit left unseen in ccm5.
# commit_in_cell commits corners of the cell that a stream stays in, and narrow_cells moves between cells one
# pixel wide, and reset_in_read resets the core between a read and its load, so that the read reuse must read again
# after a write, on any new address and after a reset.
[[extra_bench]]
top = "ccm_tb"
files = ["$build/src/tests/tb/ccm_tb.sv"]
defines = ["CCM_CASES=\"tests/cases/\""]
plusargs = ["+test=nodes_y_14 +period_ns=0.833", "+test=commit_in_cell +period_ns=0.833", "+test=narrow_cells +period_ns=0.833", "+test=reset_in_read +period_ns=0.833"]

# Inputs that the register map does not use
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "the two lowest address bits are ignored, and no register has a field in write data bits 15 to 12 or 31 to 28"
