# Final checks, DEF and netlists

source [file join [file dirname [file normalize [info script]]] common.tcl]
set_thread_count [setting_from_env ROUTE_THREADS $threads]
set report_dir [file join $layout_dir reports]
file mkdir $report_dir

# Open the filled design
set database [stage_file [setting_from_env FINAL_FROM 11_filled] odb]
read_views SS
if {![file exists $database]} {
  stop_flow "$database not found: run the earlier stage first"
}
read_db $database
set_layer_values
set block [ord::get_db_block]

# Check placement, macros and supplies
check_placement -verbose
check_macros
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Check the design rules
set drc_file [file join $report_dir final_drc.rpt]
drt::check_drc -output_file $drc_file
if {![file exists $drc_file]} {
  stop_flow "$drc_file not written"
}
set stream [open $drc_file]
set markers [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "design rule violations: $markers, listed in $drc_file"
if {$markers > 0} {
  stop_flow "$markers design rule violations in the final design"
}

# Check the antennas
# ASAP7's technology LEF has no antenna rules, so this check can only find nothing.
set antennas [check_antennas -report_file [file join $report_dir final_antennas.rpt]]
puts "antenna violations: $antennas"

# Stop on a net that shares its name with a cell, or with a port that it does not carry
# A Verilog netlist declares them in one name space, so a reader stops at the second cell or sees two drivers.
set shared {}
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    lappend shared "cell [$inst getName]"
  }
}
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    lappend shared "port [$bterm getName]"
  }
}
if {[llength $shared] > 0} {
  stop_flow "[llength $shared] nets share their names with cells or ports, first [lrange $shared 0 4]"
}

# Write the final database, DEF and netlists before any extraction, which drops the router's patches
write_db [stage_file 12_final odb]
write_def [file join $layout_dir ccm_final.def]
set physical_only [list $tap_master {*}[dict keys $decap_cells] FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
write_verilog -remove_cells $physical_only [file join $layout_dir ccm_final.v]
write_verilog -include_pwr_gnd [file join $layout_dir ccm_final_pg.v]
puts "wrote [stage_file 12_final odb], ccm_final.def, ccm_final.v and ccm_final_pg.v"
