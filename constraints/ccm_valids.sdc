# AXI4-Lite valids at the handshake edge

# Read after the functional constraints, and after the settle mark's or the handshake registers' file, by the
# levels whose register port acts on a transfer only when its valids are still high at the handshake edge.
set handshake_valids [get_ports {s_axil_awvalid s_axil_wvalid}]
if {[llength $handshake_valids] != 2} {
  error "handshake valids: expected s_axil_awvalid and s_axil_wvalid, found [llength $handshake_valids]"
}

# Paths from the write valids into clk registers
# The valids select whether a write changes its register at the handshake edge. They reach clk registers only
# through the register port's frame view, which shows a write's new value at the control edges alone (control_edge
# selects it), and in ccm8k also through the clear of STATUS.CLIPPED and the handshake registers, which act at
# those edges too. The fabric launches the valids at a ctl_clk edge, so they are used at the next one, two clk cycles
# later. Setup counts two capture cycles, and hold the launch edge. A testbench assertion checks that the frame view
# and the clear follow the registers at every clk edge that is not a control edge.
set_multicycle_path -setup 2 -end -from $handshake_valids -to [get_clocks clk]
set_multicycle_path -hold 1 -end -from $handshake_valids -to [get_clocks clk]
