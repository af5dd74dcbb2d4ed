# Route and fill the patched layout

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
set_thread_count [setting_from_env ROUTE_THREADS $threads]
set report_dir [file join $layout_dir reports]
file mkdir $report_dir

# Open the repaired design
read_views SS
read_db [stage_file 2_repaired odb]
set_layer_values
set block [ord::get_db_block]

# Read where every 1.0 cell stood
set stream [open [file join $layout_dir eco_start_cells.txt]]
gets $stream line
set start_cells [dict create]
while {[gets $stream line] >= 0} {
  dict set start_cells [lindex $line 0] [lrange $line 1 end]
}
close $stream

# Find the nets whose pins changed: every net on a new cell
set touched [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}

# Note each net's wiring, to count the nets that the router changes
proc wiring {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? "" : "[$wire length] [$wire count]"}]
}
set wired [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wired [$net getName] [wiring $net]
  }
}

# Route the touched nets globally, after taking off what is left of their old wires
global_route -start_incremental
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental
puts "eco: [dict size $touched] touched nets routed globally, $destroyed of them with 1.0 wires taken off"

# Route in detail, the 1.0 wires kept where they are sound
set drc_file [file join $report_dir eco_route_drc.rpt]
set start [clock seconds]
detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1
if {![file exists $drc_file]} {
  stop_flow "$drc_file not written"
}
set stream [open $drc_file]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "eco: detailed route took [expr {[clock seconds] - $start}] s, violations: $violations"

# Count the nets that the router wired anew, and check that every net with a load is wired
set new_nets 0
set rerouted_touched 0
set rerouted_other 0
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[string match eco_clip_* $name]} {
    incr new_nets
  } elseif {[dict get $wired $name] ne [wiring $net]} {
    if {[dict exists $touched $name]} {
      incr rerouted_touched
    } else {
      incr rerouted_other
    }
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open $name
  }
}
set rerouted [expr {$new_nets + $rerouted_touched + $rerouted_other}]
puts "eco: nets rerouted: $rerouted ($new_nets new, $rerouted_touched touched 1.0 nets, $rerouted_other 1.0 nets moved by\
  the router)"
if {[llength $open] > 0} {
  stop_flow "[llength $open] nets left without wires, first [lrange $open 0 4]"
}

# Fill the sites that the new cells left free, with fillers of the ECO's own prefix
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement -prefix ECO_FILLER_ $filler_masters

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

# Connect the supply pins of the new cells, then check the grid and the placement
global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_placement -verbose

# Count the cells added, removed, resized and moved against the 1.0 database
set added [dict create registers 0 gates 0 "repair buffers" 0 fillers 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match ECO_FILLER_* $name]} {
    dict incr added fillers
  } elseif {[string match SDF* $master]} {
    dict incr added registers
  } elseif {[string match eco_clip_repair_* $name]} {
    dict incr added "repair buffers"
  } else {
    dict incr added gates
  }
}
set removed [dict create]
set resized 0
set moved 0
dict for {name entry} $start_cells {
  lassign $entry master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    dict incr removed [regsub {_ASAP7_75t_S?L$} $master ""]
  } elseif {[[$inst getMaster] getName] ne $master} {
    incr resized
  } elseif {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    incr moved
  }
}
set logic [expr {[dict get $added registers] + [dict get $added gates] + [dict get $added "repair buffers"]}]
set added_list [join [lmap kind {registers gates "repair buffers"} {string cat [dict get $added $kind] " " $kind}] ", "]
set removed_list [join [lmap {kind count} $removed {string cat $count " " $kind}] ", "]
puts "eco: cells added: $logic ($added_list), and [dict get $added fillers] fillers"
puts "eco: cells removed: [tcl::mathop::+ 0 {*}[dict values $removed]] ($removed_list)"
puts "eco: 1.0 cells resized: $resized, moved: $moved"
if {$resized > 0 || $moved > 0} {
  stop_flow "1.0 cells were resized or moved"
}

# Add the route and fill to the report of changes, in place of what an earlier route added
set report [file join $report_dir eco_changes.txt]
set stream [open $report]
set text [read $stream]
close $stream
set cut [string first "\nRoute and fill" $text]
set stream [open $report w]
puts -nonewline $stream [expr {$cut >= 0 ? [string range $text 0 $cut-1] : $text}]
puts $stream "\nRoute and fill"
puts $stream "  cells added: $logic ($added_list), and [dict get $added fillers] fillers"
puts $stream "  cells removed: $removed_list"
puts $stream "  1.0 cells resized: $resized, moved: $moved"
puts $stream "  nets rerouted: $rerouted ($new_nets new, $rerouted_touched touched 1.0 nets,\
  $rerouted_other moved by the router)"
puts $stream "  detailed route violations: $violations"
close $stream

# Save the routed design, and stop on what the router left
save_stage 3_routed
if {$violations > 0} {
  stop_flow "$violations violations left by the detailed route, listed in $drc_file"
}
