# Placement

source [file join [file dirname [file normalize [info script]]] common.tcl]
open_stage 6_scan

# Place globally, driven by timing and routability
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout, with a margin for the later moves
buffer_ports -inputs -outputs
repair_design -slew_margin $repair_margin -cap_margin $repair_margin

# Legalize, then repair setup against ideal clocks
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# Repair the slew that the timing repair left on long nets, then legalize again
estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement
improve_placement

# Check the placement, the macros and the supply pins
check_placement -verbose
check_macros
global_connect
check_supply_pins
report_design_area

# Save the stage, and the netlist without taps for the equivalence check
save_stage 7_placed
write_verilog -remove_cells [list $tap_master] [file join $layout_dir ccm_placed.v]
puts "wrote [file join $layout_dir ccm_placed.v]"
