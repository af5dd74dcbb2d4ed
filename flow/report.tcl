# Placed timing and checks

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $flow_dir fanout.tcl]
open_stage 7_placed
set block [ord::get_db_block]
set report_dir [file join $layout_dir reports]
file mkdir $report_dir

# Check the constraints and the placement
check_constraints [file join $report_dir check_setup.rpt]
check_macros
check_placement -verbose
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Time the placed design against ideal clocks
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 1 > [file join $report_dir setup_paths.rpt]
report_checks -path_delay max -group_path_count 1000 -format end -digits 1 > [file join $report_dir setup_ends.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir electrical.rpt]
puts "electrical violations: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count],\
  fanout [sta::max_fanout_violation_count]"
puts "worst 20 paths in [file join $report_dir setup_paths.rpt]"

# Estimate routing congestion
global_route -allow_congestion -verbose -congestion_report_file [file join $report_dir congestion.rpt]

# Estimate the static drop, each macro at its specified power
foreach inst [find_macros] {
  set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
}
report_power
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file [file join $report_dir $net.voltage.csv]
}

# Count cells and area
set counts [dict create cells 0 area 0.0 slvt 0 flops 0 scan 0 taps 0 tap_area 0.0 macros 0 macro_area 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    continue
  }
  if {$name eq $tap_master} {
    dict incr counts taps
    dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
    continue
  }
  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    dict incr counts flops
    if {[regexp {^SDF} $name]} {
      dict incr counts scan
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set die [$block getDieArea]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]
puts [format "cells %d, %.1f um2; macros %d, %.1f um2; taps %d" \
  [dict get $counts cells] [dict get $counts area] [dict get $counts macros] [dict get $counts macro_area] [dict get $counts taps]]
puts [format "placed utilization %.1f%% with taps" \
  [expr {100 * ([dict get $counts area] + [dict get $counts tap_area] + [dict get $counts macro_area]) / $core_area}]]
puts [format "SLVT cells %d, %.1f%% of cells" [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
puts "scan flops [dict get $counts scan] of [dict get $counts flops] flops"
report_design_area

# List registers over the fanout limit
report_register_fanout $fanout_limit [file join $report_dir register_fanout.rpt]
