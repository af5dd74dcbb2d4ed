# Control settle mark, release 1.2

# Read after the functional constraints by the levels whose RTL has the mark. A netlist without the mark or without
# one of the five handshake outputs stops here, since those outputs would otherwise be timed as single-cycle paths.
set settle_mark [get_cells -hierarchical control_settled*]
if {[llength $settle_mark] != 1} {
  error "settle mark: expected one register control_settled, found [llength $settle_mark]"
}
set settle_ports [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]
if {[llength $settle_ports] != 5} {
  error "settle mark: expected the five AXI4-Lite handshake outputs, found [llength $settle_ports]"
}

# AXI4-Lite handshakes behind the mark
# The mark is a clk register that clears only while both resets hold ctl_clk still and sets only at a ctl_clk edge,
# so its change reaches the next ctl_clk edge two clk cycles later. Setup counts two launch cycles, and hold the first.
set_multicycle_path -setup 2 -start -from $settle_mark -to $settle_ports
set_multicycle_path -hold 1 -start -from $settle_mark -to $settle_ports
