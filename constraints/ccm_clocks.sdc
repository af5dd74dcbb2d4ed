# Clocks and margins

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# Control clock
# Find the divider's gate, named u_clock_div/u_gate/u_icg in synthesis and u_clock_div.u_gate.u_icg in the flat netlist
set control_gate {}
foreach cell [get_cells -hierarchical *u_icg] {
  if {[string match *u_clock_div*u_gate*u_icg [get_full_name $cell]]} {
    lappend control_gate $cell
  }
}
set control_pin [get_pins -of_objects $control_gate -filter "direction == output"]
# ctl_clk is clk let through the divider's gate on every second edge, so it is a generated clock on the gate output with no asynchronous pair.
create_generated_clock -name ctl_clk -source [get_ports clk] -edges $control_edges $control_pin

# Forwarded control clock
# ctl_clk_out is ctl_clk forwarded through buffers alone, so it is declared on the port and the AXI4-Lite side sees that clock at the boundary.
create_generated_clock -name ctl_clk_out -source $control_pin -master_clock ctl_clk -combinational [get_ports ctl_clk_out]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays take 10% in place of 5%, and its setup and hold times grow by 10%.
set sram_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells
