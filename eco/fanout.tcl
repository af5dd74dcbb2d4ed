# Register fanout of the ECO

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source [file join $flow_dir fanout.tcl]
set database [stage_file [setting_from_env FANOUT_FROM 12_final] odb]
if {![file exists $database]} {
  stop_flow "$database not found: run the final stage first"
}
read_db $database
set report_dir [file join $layout_dir reports]
file mkdir $report_dir

# Count every register's loads through buffers and inverters, the scan hops included
# The limit holds after placement in the plan, and the ECO's registers join a routed block, so the routed block
# is judged whole.
set over [report_register_fanout $fanout_limit [file join $report_dir register_fanout.rpt]]
if {$over > 0} {
  puts "register fanout: FAIL, $over registers over $fanout_limit loads"
  exit 1
}
puts "register fanout: PASS, no register over $fanout_limit loads"
