# Borbalo-CCM release 1.4 of ccm8k sign-off configuration: STATUS.CLIPPED, made in metal alone on the routed
# release 1.3 database
include = "signoff/ccm8k.limits.toml"
name = "ccm8k-eco"
design = "$build/src/design.json"

[vars]
build = "build/ccm8k-eco"
spare = "build/ccm8k-spare"

# The patched RTL's synthesis and the metal change's final layout; other build folders are given with
# -D build=FOLDER and -D spare=FOLDER
[files]
synth = "$build/synth/ccm.v"
def = "$build/layout/ccm_final.def"
gds = "$build/layout/ccm.gds"

# Own model: the kit's ORs a write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

# Committed abstract, timing models and constraints of the cell ccm8k, written by make ccm8k-eco-views
[[rebuilt]]
committed = "views/ccm8k_1_4/ccm8k.lef"
built = "$build/layout/views/ccm8k.lef"

[[rebuilt]]
committed = "views/ccm8k_1_4/ccm8k_ss.lib"
built = "$build/layout/views/ccm8k_ss.lib"

[[rebuilt]]
committed = "views/ccm8k_1_4/ccm8k_ff.lib"
built = "$build/layout/views/ccm8k_ff.lib"

[[rebuilt]]
committed = "views/ccm8k_1_4/ccm8k_*.sdc"
built = "$build/layout/views/ccm8k_*.sdc"

# The forwarded control clock, from which the grade counts its AXI4-Lite budget, with the margins of ctl_clk
[[timing.clock]]
name = "ctl_clk_out"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.030]

[[mode]]
name = "func"
sdc = ["constraints/ccm_func.sdc", "constraints/ccm_handshake.sdc", "constraints/ccm_valids.sdc"]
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

# Own cases beside the locked ones, as in release 1.3
[[extra_bench]]
top = "ccm_tb"
files = ["$build/src/tests/tb/ccm_tb.sv"]
defines = ["CCM_CASES=\"tests/cases/\""]
plusargs = ["+test=nodes_y_14 +period_ns=0.833", "+test=commit_in_cell +period_ns=0.833", "+test=narrow_cells +period_ns=0.833", "+test=reset_in_read +period_ns=0.833"]

# The case of CLIPPED, generated from the patched model into the copy, since the locked runs fill the bench's twelve
[[extra_bench]]
top = "ccm_tb"
files = ["$build/src/tests/tb/ccm_tb.sv"]
defines = ["CCM_CASES=\"$build/src/tests/cases/\""]
plusargs = ["+test=clipped +period_ns=0.833"]

# The directed bench of CLIPPED: each colour clamped and lowered, in blanking, and against a clear at each edge
[[extra_bench]]
top = "ccm_clipped_tb"
files = ["tests/clipped/ccm_clipped_tb.sv"]
plusargs = ["+period_ns=0.833"]

# Transfers withdrawn by a control reset between the edge that raises the readies and the handshake edge: a register
# write, a COMMIT, a read and a write of STATUS that would clear CLIPPED, each of which must leave every register,
# node, flag and response as it was
[[extra_bench]]
top = "ccm_withdrawn_tb"
files = ["tests/withdrawn/ccm_withdrawn_tb.sv"]
plusargs = ["+test=write +period_ns=0.833", "+test=commit +period_ns=0.833", "+test=read +period_ns=0.833", "+test=status +period_ns=0.833"]

# Inputs that the register map does not use
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "the two lowest address bits are ignored, and no register has a field in write data bits 15 to 12 or 31 to 28"

# What the metal change keeps of release 1.3
# Every cell, filler and tap stays where it was with its master, so the base layers are unchanged, and the ports,
# pins, their order, the outline and the clock tree stay too. The spares that take the new logic keep their
# places, clocks and scan connections. The touched nets are routed again on M2 to M7 with the vias between them and
# to the pins on M1, so only the supply layers above M7 and their vias are held unchanged as well.
[frozen]
start = "$spare/layout/ccm_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "a metal-only change: 24 spare gates and 2 spare flops take STATUS.CLIPPED, 5 spare gates take the AXI4-Lite handshake terms, and three revision bits move to their other tie cells"

# Targets of the metal change itself
# No cell moves or changes size.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 29 new nets of the spares' outputs, 30 release 1.3 nets that gain a spare input or lose a load (the matrix,
# clip, write decode and read path nets of CLIPPED, the three valids, and the QN nets of write_ready and read_ready
# with write_ready itself), the 11 tie nets of the clusters used and the 3 revision nets make 73. In the run that
# built the release the router rewired 71 of them and moved 3 neighbours, which sign-off counts as 76 nets with other
# wiring, and 4 more leave room for another draw of neighbours.
[[goal]]
figure = "nets_rerouted"
max = 80
