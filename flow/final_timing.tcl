# Final timing

source [file join [file dirname [file normalize [info script]]] common.tcl]
set_thread_count [setting_from_env ROUTE_THREADS $threads]
set corner [setting_from_env FINAL_CORNER slow]
set mode [setting_from_env FINAL_MODE func]
set report_dir [file join $layout_dir reports]
file mkdir $report_dir

# Hold scan_en in functional mode, as sign-off does, since the flow leaves it free only for repair
set ::sdc_scan_en_free 0

# Open the final design at one corner, with its extracted wires, in the timer that sign-off runs
# Each corner and mode is timed in a session of its own, since a generated clock's latency mixes corners in
# one session. The router's own timer left out the clock reconvergence credit on inputs timed from a register's
# clock pin (22 ps of hold on the AXI4-Lite inputs), so these sessions read the final DEF in openroad instead.
set views [dict get {slow SS fast FF} $corner]
set ::unconditional_gates 1
set spef_file [file join $layout_dir ccm_final.spef]
if {![file exists $spef_file]} {
  stop_flow "$spef_file not found: run the extraction of the final design first"
}
read_views $views
read_layout_def [file join $layout_dir ccm_final.def]
set_layer_values
read_spef $spef_file

# Read the mode's constraints once the wires are known, so that the port budgets count from the extracted mean arrival
set ::clock_tree_built 1
set sdc_file [file join $root_dir constraints ccm_$mode.sdc]
set sdc_extra [expr {$mode eq "func" ? $func_sdc_extra : {}}]
read_constraints

# Write each mode's constraints for the hand-off
if {$corner eq "slow"} {
  set written [file join $layout_dir [dict get {func ccm_final.sdc shift ccm_final_shift.sdc} $mode]]
  write_sdc $written
  puts "wrote $written"
}

# Report slack and limits
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts [format "%s %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $corner \
  [expr {min(0, [sta::worst_slack -max])}] [sta::total_negative_slack -max] [expr {min(0, [sta::worst_slack -min])}]]
foreach side {max min} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  puts [format "%s %s corner: worst %s slack %.1f ps at %s" $mode $corner [dict get {max setup min hold} $side] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 1 > [file join $report_dir final_${mode}_${corner}_setup.rpt]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 1 > [file join $report_dir final_${mode}_${corner}_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir final_${mode}_${corner}_electrical.rpt]
puts "$mode $corner corner electrical violations: slew [sta::max_slew_violation_count],\
  capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
report_clock_skew -digits 1
report_design_area
