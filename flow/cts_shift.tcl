# Clock tree hold repair in scan shift

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Time the shift mode, in which the reset inputs are data and keep their hold checks
# The functional constraints leave those paths without hold, so the functional repair would not see them.
set sdc_file [file join $root_dir constraints ccm_shift.sdc]
set sdc_extra {}
open_stage 8_1_tree {SS FF}

# Print hold at both corners, in ps
proc report_hold {label} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "shift %s %s: hold wns %.1f tns %.1f" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

# Repair hold with the same margin as in the functional mode
report_hold before
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
report_hold after

save_stage 8_2_shift
