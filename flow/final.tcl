# Final checks, DEF, netlist and timing

source [file join [file dirname [file normalize [info script]]] common.tcl]
set_thread_count [setting_from_env ROUTE_THREADS $threads]
set corner [setting_from_env FINAL_CORNER slow]
set mode [setting_from_env FINAL_MODE func]
set report_dir [file join $layout_dir reports]
file mkdir $report_dir

# Hold scan_en in functional mode, as sign-off does, since the flow leaves it free only for repair
set ::sdc_scan_en_free 0

# Open the design at one corner
# Each corner and mode is timed in a session of its own, since a generated clock's latency mixes corners in
# one session. The slow functional session checks and writes the final design, which the others read.
switch $corner {
  slow {
    set views SS
  }
  fast {
    set views FF
  }
  default {
    stop_flow "corner $corner is neither slow nor fast"
  }
}
set writes [expr {$corner eq "slow" && $mode eq "func"}]
if {$writes} {
  set database [stage_file [setting_from_env FINAL_FROM 11_filled] odb]
} else {
  set database [stage_file 12_final odb]
}
read_views $views
if {![file exists $database]} {
  stop_flow "$database not found: run the earlier stage first"
}
read_db $database
set_layer_values
set block [ord::get_db_block]

if {$writes} {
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
}

# Extract the routed wires in the functional session, and read them in the shift session
set spef_file [file join $layout_dir ccm_$corner.spef]
if {$mode eq "func"} {
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef_file
  puts "wrote $spef_file"
} elseif {![file exists $spef_file]} {
  stop_flow "$spef_file not found: run the functional session at the $corner corner first"
}
read_spef $spef_file

# Read the mode's constraints once the wires are known, so that the port budgets count from the extracted mean arrival
set ::clock_tree_built 1
set sdc_file [file join $root_dir constraints ccm_$mode.sdc]
read_constraints
if {$writes} {
  write_sdc [file join $layout_dir ccm_final.sdc]
  puts "wrote [file join $layout_dir ccm_final.sdc]"
}

# Report slack and limits
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts [format "%s %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $corner \
  [expr {min(0, [sta::worst_slack -max])}] [sta::total_negative_slack -max] [expr {min(0, [sta::worst_slack -min])}]]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 1 > [file join $report_dir final_${mode}_${corner}_setup.rpt]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 1 > [file join $report_dir final_${mode}_${corner}_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir final_${mode}_${corner}_electrical.rpt]
puts "$mode $corner corner electrical violations: slew [sta::max_slew_violation_count],\
  capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
report_clock_skew -digits 1
report_design_area
