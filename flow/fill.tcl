# Filler cells

source [file join [file dirname [file normalize [info script]]] common.tcl]
set_thread_count [setting_from_env ROUTE_THREADS $threads]
open_stage [setting_from_env FILL_FROM 10_eco]
set block [ord::get_db_block]

# Fill what the decaps left of the rows
# Plain fillers only, since the route stage has placed the decaps where they serve, up to their share of the rows.
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement -prefix FILLER_ $filler_masters

# Check that every row is full
# The narrowest filler is one site wide, so a row with free sites left means the fill was cut short.
set covered [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict incr covered [$box yMin] [$box dx]
}
set row_length [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr row_length [$box yMin] [$box dx]
}
set gaps {}
dict for {y length} $row_length {
  set used [expr {[dict exists $covered $y] ? [dict get $covered $y] : 0}]
  if {$used != $length} {
    lappend gaps [format "y %.3f um (%.3f um free)" [microns $y] [microns [expr {$length - $used}]]]
  }
}
if {[llength $gaps] > 0} {
  stop_flow "[llength $gaps] rows are not full, first [lrange $gaps 0 4]"
}
puts "all [llength [$block getRows]] row segments on [dict size $row_length] lines are full"

# Count the taps, which the fill must leave in place
set taps 0
set fillers 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $tap_master} {
    incr taps
  } elseif {[lsearch -exact $filler_masters $name] >= 0} {
    incr fillers
  }
}
if {$taps == 0} {
  stop_flow "no $tap_master left in the design"
}
puts "$fillers fillers placed, $taps taps kept"

# Connect the supply pins of the new cells, then check the grid
global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_placement -verbose

save_stage 11_filled
