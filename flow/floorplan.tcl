# Floorplan

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Read the netlist
if {![file exists $netlist]} {
  stop_flow "netlist $netlist not found"
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_views
read_verilog $netlist
link_design $top_module
read_constraints
check_constraints [file join $layout_dir 1_check_setup.rpt]

# Sum the cell and macro areas
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cells %.1f um2, %d macros %.1f um2" $cell_area $macro_count $macro_area]

# Size the die from the utilization and aspect ratio
# The core keeps the margin on every side, so that the die, not the core, has the aspect ratio.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set a $aspect_ratio
set m $core_margin
set core_height [expr {(-2 * ($a - 1) * $m + sqrt(pow(2 * ($a - 1) * $m, 2) + 4 * $a * $core_area)) / (2 * $a)}]
set die_height [expr {round(($core_height + 2 * $m) / $height_step) * $height_step}]
set die_width [expr {round($a * $die_height / $width_step) * $width_step}]

# Keep the die of the block that this layout replaces
if {$die_outline ne ""} {
  lassign $die_outline kept_width kept_height
  puts [format "die sized %.3f x %.3f um from the cells, kept at %.3f x %.3f um" \
    $die_width $die_height $kept_width $kept_height]
  if {abs($kept_height / $height_step - round($kept_height / $height_step)) > 1e-6 ||
      abs($kept_width / $width_step - round($kept_width / $width_step)) > 1e-6} {
    stop_flow "kept die $die_outline is off the row and track steps"
  }
  set die_width $kept_width
  set die_height $kept_height
}
set die_height [format %.3f $die_height]
set die_width [format %.3f $die_width]
set core_right [format %.3f [expr {$die_width - $core_margin}]]
set core_top [format %.3f [expr {$die_height - $core_margin}]]
puts "die $die_width x $die_height um, core $core_margin $core_margin $core_right $core_top"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source [file join $platform_dir openRoad make_tracks.tcl]

# Report the start utilization
set rows_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_area [expr {$rows_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set start_utilization [expr {($cell_area + $macro_area) / $rows_area}]
puts [format "start utilization %.3f over %.1f um2 of rows" $start_utilization $rows_area]
if {abs($start_utilization - $utilization) > $utilization_tolerance} {
  stop_flow "start utilization $start_utilization is off $utilization"
}

# Reserve M7 bands for the buses that cross overhead
# Bands follow the vertical M7 tracks, and band i takes its share of a third of them centred in its slice of the die.
set m7 [[ord::get_db_tech] findLayer M7]
set track_count [expr {int(floor(($die_width - $m7_offset) / $m7_pitch)) + 1}]
if {$track_count % 3 != 0} {
  stop_flow "$track_count M7 tracks is no multiple of three"
}
set reserved [expr {$track_count / 3}]
set slice [expr {double($track_count) / $m7_band_count}]
set covered 0
for {set band 0} {$band < $m7_band_count} {incr band} {
  set width [expr {($band + 1) * $reserved / $m7_band_count - $band * $reserved / $m7_band_count}]
  set first [expr {int(round($band * $slice + ($slice - $width) / 2.0))}]
  set x1 [expr {$m7_offset + ($first - 0.5) * $m7_pitch}]
  set x2 [expr {$m7_offset + ($first + $width - 0.5) * $m7_pitch}]
  odb::dbObstruction_create $block $m7 [dbu $x1] 0 [dbu $x2] [dbu $die_height]
  incr covered $width
  puts [format "M7 band %d: x %.3f to %.3f um, %d tracks" $band $x1 $x2 $width]
}
puts "M7 bands cover $covered of $track_count tracks"

save_stage 1_floorplan
