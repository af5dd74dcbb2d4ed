# Borbalo-CCM metal-only trial on release 1.3 of ccm8k: a change in the metal and via layers alone, which is no release
# and no sign-off level, judged with --only on the checks that a metal change can break
include = "signoff/ccm8k.limits.toml"
name = "ccm8k-metal-trial"
design = "$build/src/design.json"

[vars]
build = "build/ccm8k-spare"

# The trial's routed layout, written beside the release 1.3 layout that it starts from
[files]
synth = "$build/synth/ccm.v"
def = "$build/metal_trial/ccm_final.def"
gds = "$build/metal_trial/ccm.gds"

# Own model: the kit's ORs a write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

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

# Scan is added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# What a metal-only change keeps of release 1.3
# Every cell, filler and tap stays where it was with its master, so the base layers are unchanged; the ports, pins,
# their order, the outline and the clock tree stay too. Only the wires and vias of the rewired nets may differ.
[frozen]
start = "$build/layout/ccm_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "a metal-only change: the revision bits move between their tie cells and one bit passes a spare inverter"
