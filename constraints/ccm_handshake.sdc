# AXI4-Lite handshake registers, release 1.3 of ccm8k

# Read after the functional constraints by release 1.3 of ccm8k, in place of the settle mark's file. A netlist
# without the five handshake registers stops here, since their paths would otherwise be timed as single-cycle paths.
set handshake_registers [get_cells {s_axil_awready* s_axil_wready* s_axil_bvalid* s_axil_arready* s_axil_rvalid*}]
if {[llength $handshake_registers] != 5} {
  error "handshake registers: expected five clk registers driving the AXI4-Lite handshakes, found [llength $handshake_registers]"
}
set handshake_selects [get_ports {s_axil_awvalid s_axil_wvalid s_axil_bready s_axil_arvalid s_axil_rready}]

# Paths into the handshake registers
# The five registers are clk registers that load only at control_edge, the clk edges that are also ctl_clk edges,
# and the mark clears them only while ctl_clk stands still. What they load comes from ctl_clk registers and from
# the AXI4-Lite valids and readies, which the fabric launches from ctl_clk_out, so it reaches the next loading edge
# two clk cycles after its launch. Setup counts two capture cycles, and hold the launch edge.
set_multicycle_path -setup 2 -end -from [get_clocks ctl_clk] -to $handshake_registers
set_multicycle_path -hold 1 -end -from [get_clocks ctl_clk] -to $handshake_registers
set_multicycle_path -setup 2 -end -from $handshake_selects -to $handshake_registers
set_multicycle_path -hold 1 -end -from $handshake_selects -to $handshake_registers

# Paths from the handshake registers to their pins
# The registers change only at the ctl_clk edges, or under the mark's clear while ctl_clk_out stands still, so a
# value reaches the fabric's register at the next ctl_clk_out edge, two clk cycles after its launch. Setup counts two
# launch cycles, and hold the first.
set handshake_ports [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]
set_multicycle_path -setup 2 -start -from $handshake_registers -to $handshake_ports
set_multicycle_path -hold 1 -start -from $handshake_registers -to $handshake_ports
