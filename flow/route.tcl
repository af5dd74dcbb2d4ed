# Routing

source [file join [file dirname [file normalize [info script]]] common.tcl]
set route_threads [setting_from_env ROUTE_THREADS $threads]
set_thread_count $route_threads
set route_from [setting_from_env ROUTE_FROM 8_cts]
set report_dir [file join $layout_dir reports]
file mkdir $report_dir

# Open the tree's database at both corners, setup at SS and hold at FF
open_stage $route_from {SS FF}
set block [ord::get_db_block]
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]

# Count the violations in a checker's report
proc count_violations {file} {
  if {![file exists $file]} {
    stop_flow "$file not written"
  }
  set stream [open $file]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

# Report setup at SS and hold at FF, and return the setup WNS in ps
proc report_slack {stage} {
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] max]}]
  set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ff] min]}]
  set hold_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene ff] min]}]
  puts [format "%s: setup at ss WNS %.1f TNS %.1f ps, hold at ff WNS %.1f TNS %.1f ps" $stage \
    [expr {min(0, $setup)}] $tns [expr {min(0, $hold)}] $hold_tns]
  return [expr {min(0, $setup)}]
}

# Route on the full capacity of every layer
# The tree's database routes globally at 7 to 18% use per layer without overflow. Its most crowded gcells, up to
# 120% of what the detailed router fills with ease on 1.2% of the die, sit at the macros' pin edges near the
# ends of the row. Holding back half of M2 and a fifth of the layers above brought that peak to 104%, but left
# the route a few tracks over the reduced capacity on one to three edges (on M2 or M6 of successive databases).
# The detailed router cleared both routes in 11 to 21 s, with M2 spacing as nearly all of its first faults
# either way, so no capacity is held back.
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 0
}

# Route globally, and stop on any overflow
set congestion_file [file join $report_dir congestion.rpt]
tee -variable groute_log [list global_route -congestion_iterations 100 -verbose -congestion_report_file $congestion_file]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $groute_log -> overflow]} {
  stop_flow "global route printed no congestion total"
}
if {$overflow > 0} {
  stop_flow "global route left an overflow of $overflow tracks, listed in $congestion_file"
}
puts "global route overflow: $overflow"
estimate_parasitics -global_routing
set routed_wns [report_slack "global route"]

# Repair slew and capacitance on the routed estimates, then setup at SS and hold at FF
# A clock that misses far sends the repair and the incremental route into DRT-9419 later, so the repair is
# skipped when the setup slack is worse than a tenth of the period.
set repair_floor -100
if {$routed_wns < $repair_floor} {
  puts "global route WNS $routed_wns ps is under $repair_floor ps: no incremental repair"
} else {
  global_route -start_incremental
  repair_design -slew_margin $repair_margin -cap_margin $repair_margin
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_file
  estimate_parasitics -global_routing
  set routed_wns [report_slack "global route repair"]
}
check_placement -verbose
report_design_area

# Place decaps in the free rows while the router can still see them
source [file join $flow_dir decap.tcl]

# Report the worst paths at global route
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 1 > [file join $report_dir groute_setup.rpt]
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 1 > [file join $report_dir groute_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir groute_electrical.rpt]
puts "electrical violations at global route: slew [sta::max_slew_violation_count],\
  capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
save_stage 9_groute

# Route in detail only once timing is nearly met
# Detailed routing gains little on a design that misses far, and a global route is the place to judge ideas.
set detail_floor [setting_from_env ROUTE_DETAIL_FLOOR -30]
if {$routed_wns < $detail_floor} {
  stop_flow "global route WNS $routed_wns ps is under $detail_floor ps: no detailed route"
}
if {[setting_from_env ROUTE_GLOBAL_ONLY 0]} {
  puts "stopping after global route"
  exit 0
}

# Route in detail on M2 to M7, the M7 bands held by their blockages
set drc_file [file join $report_dir route_drc.rpt]
set start [clock seconds]
detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1
puts "detailed route took [expr {[clock seconds] - $start}] s"
set violations [count_violations $drc_file]
puts "detailed route violations: $violations"

# Route the nets of any violation that the router left again, their wires taken off, in up to two passes
# In the release 1.2 layout of ccm the router's rounds left one V5 cut spacing fault on one net, which the second
# such pass cleared.
set repair_pass 0
while {$violations > 0 && $repair_pass < 2} {
  incr repair_pass
  set stream [open $drc_file]
  set text [read $stream]
  close $stream
  set names [lsort -unique [lmap {match name} [regexp -all -inline -line {net:(\S+)} $text] {set name}]]
  global_route -start_incremental
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      stop_flow "net $name of $drc_file not found"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1
  set violations [count_violations $drc_file]
  puts "detailed route repair $repair_pass: [llength $names] nets of the violations routed again ($destroyed wires taken off),\
    violations: $violations"
}

# Check the antennas
# ASAP7's technology LEF has no antenna rules, so this check can only find nothing.
set antennas [check_antennas -report_file [file join $report_dir antennas.rpt]]
puts "antenna violations: $antennas"

# Save the routed design before any extraction, which drops the router's patches
save_stage 10_routed

# Stop on what the router left, with the database saved for a look
if {$violations > 0} {
  stop_flow "$violations violations left by the detailed route, listed in $drc_file"
}
