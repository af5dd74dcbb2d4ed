# Clock tree timing repair

source [file join [file dirname [file normalize [info script]]] common.tcl]
open_stage 8_2_shift {SS FF}
set block [ord::get_db_block]
set report_dir [file join $layout_dir reports]
file mkdir $report_dir

# Print setup and hold at both corners, in ps
proc report_corners {label} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

# Write the worst paths of each corner and side
proc write_paths {label} {
  foreach corner {ss ff} {
    foreach side {max min} {
      report_checks -path_delay $side -scenes $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap input_pins fanout} -digits 1 > [file join $::report_dir ${label}_${corner}_${side}.rpt]
    }
  }
}

# Count the cells that repair added, and the SLVT share
proc count_cells {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::tap_master} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# Time the tree after the shift repair
report_corners before
write_paths before
lassign [count_cells] cells_before

# Repair slew and capacitance, setup at the slow corner, then hold at both with a margin
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
join_channel_fences {^hold}
detailed_placement
estimate_parasitics -placement
report_corners after
write_paths after

# Count hold buffers, and those in front of each macro input
lassign [count_cells] cells_after slvt_after
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^hold} [$inst getName]]} {
    incr hold_buffers
  }
}
set macro_buffers 0
set macro_most 0
foreach macro [find_macros] {
  foreach iterm [$macro getITerms] {
    set count 0
    set net [$iterm getNet]
    while {[$iterm isInputSignal] && $net ne "NULL"} {
      set driver "NULL"
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [regexp {^hold} [[$other getInst] getName]]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      incr count
      set net [[$driver findITerm A] getNet]
    }
    incr macro_buffers $count
    set macro_most [expr {max($macro_most, $count)}]
  }
}
puts "hold buffers $hold_buffers, $macro_buffers of them before macro inputs, at most $macro_most on one input"
puts "cells $cells_before before repair, $cells_after after"

# Hold the SLVT share to its limit
set share [expr {double($slvt_after) / $cells_after}]
puts [format "SLVT cells %d, %.1f%% of cells (limit %.0f%%)" $slvt_after [expr {100 * $share}] [expr {100 * $slvt_limit}]]
if {$share > $slvt_limit} {
  stop_flow "SLVT share over its limit"
}

# Check the placement and the clocks
check_placement -verbose
check_macros
report_clock_skew -digits 1 > [file join $report_dir clock_skew.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir cts_electrical.rpt]
puts "electrical violations: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count],\
  fanout [sta::max_fanout_violation_count]"
report_design_area

save_stage 8_cts
