# Timing repair of the patched layout

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
set_thread_count [setting_from_env ROUTE_THREADS $threads]
set report_dir [file join $layout_dir reports]
file mkdir $report_dir
set rounds {{func SS} {func FF} {shift SS} {shift FF}}
set setup_margin 20
set eco_hold_margin 10
set round [setting_from_env ECO_REPAIR_ROUND ""]

# Run each round in a session of its own, each from the database of the round before
# A session times one mode at one corner, as sign-off does: with several corners in one session, a divided clock
# takes the slow corner's latency up to its divider at the fast one too.
if {$round eq ""} {
  # Drop what an earlier repair and route added to the report of changes
  set report [file join $report_dir eco_changes.txt]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set cut [string first "\nRepair, " $text]
  if {$cut >= 0} {
    set stream [open $report w]
    puts -nonewline $stream [string range $text 0 $cut-1]
    close $stream
  }

  set from 1_patched
  for {set index 0} {$index < [llength $rounds]} {incr index} {
    set to [expr {$index == [llength $rounds] - 1 ? "2_repaired" : "2_[expr {$index + 1}]_repair"}]
    set ::env(ECO_REPAIR_ROUND) $index
    set ::env(ECO_REPAIR_FROM) $from
    set ::env(ECO_REPAIR_TO) $to
    puts "eco: repair round [expr {$index + 1}] of [llength $rounds], [join [lindex $rounds $index]], $from to $to"
    if {[catch {exec [info nameofexecutable] -no_splash -threads [setting_from_env ROUTE_THREADS $threads] -exit \
        [file normalize [info script]] >@ stdout 2>@ stderr} error]} {
      stop_flow "repair round [expr {$index + 1}] failed: $error"
    }
    set from $to
  }
  file delete [file join $layout_dir eco_repair_kept.spef]
  exit 0
}

# Open the database of the round before at one corner
lassign [lindex $rounds $round] mode corner
set tag "[string tolower $corner] $mode"
read_views $corner
read_db [stage_file [setting_from_env ECO_REPAIR_FROM 1_patched] odb]
set_layer_values
set block [ord::get_db_block]

# Read where every 1.0 cell stood, and find the new cells and the nets that they touch
set stream [open [file join $layout_dir eco_start_cells.txt]]
gets $stream line
set start_file [lindex $line 2]
set start_cells [dict create]
while {[gets $stream line] >= 0} {
  dict set start_cells [lindex $line 0] [lrange $line 1 end]
}
close $stream
set eco_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    dict set eco_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
puts "eco: $tag: [dict size $eco_cells] new cells"

# Take the 1.0 wires as sign-off extracted them, and estimate the touched nets from the placement
# The touched nets are left out of the extracted file, since their pins have changed.
set spef_file [file join [file dirname $start_file] ccm_final.spef]
if {![file exists $spef_file]} {
  stop_flow "$spef_file not found beside the 1.0 database"
}
proc read_wires {touched} {
  set kept_spef [file join $::layout_dir eco_repair_kept.spef]
  set in [open $::spef_file]
  set out [open $kept_spef w]
  set dropped_index [dict create]
  set skip 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      if {[dict exists $touched [regsub -all {\\([^\[\]])} $name {\1}]]} {
        dict set dropped_index $index 1
      }
    } elseif {[regexp {^\*D_NET \*(\d+) } $line -> index]} {
      set skip [dict exists $dropped_index $index]
      incr dropped $skip
    }
    if {!$skip} {
      puts $out $line
    } elseif {$line eq "*END"} {
      set skip 0
    }
  }
  close $in
  close $out
  estimate_parasitics -placement
  read_spef $kept_spef
  puts "eco: $::tag: extracted wires of [file tail $::spef_file] kept, $dropped touched nets estimated from the placement"
}

# Find the nets that touch a new cell
proc touched_nets {} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  return $touched
}
read_wires [touched_nets]

# Read the mode's constraints with scan_en held by them, as sign-off does
set ::clock_tree_built 1
set ::sdc_scan_en_free 0
set sdc_file [file join $root_dir constraints ccm_$mode.sdc]
read_constraints

# Count the ends under the margins
proc report_ends {label} {
  set setup [llength [find_timing_paths -path_delay max -group_path_count 10000 -slack_max $::setup_margin]]
  set hold [llength [find_timing_paths -path_delay min -group_path_count 10000 -slack_max $::eco_hold_margin]]
  puts [format "eco: %s %s: setup WNS %.1f ps, %d ends under %d ps; hold WNS %.1f ps, %d ends under %d ps" $::tag $label \
    [sta::worst_slack -max] $setup $::setup_margin [sta::worst_slack -min] $hold $::eco_hold_margin]
  foreach path [find_timing_paths -path_delay min -group_path_count 10 -slack_max $::eco_hold_margin] {
    puts [format "  hold %.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
report_ends "before repair"

# Fix every 1.0 cell where it stands, and every 1.0 net that no new cell touches
# Repair then buffers only the nets of the patch, the 1.0 nets that it joined, such as the scan links that it
# broke, and the inputs of the 1.0 registers on the clock leaves that took the new registers, whose clock now
# comes later. It would else pad 1.0 ends that meet the margin narrowly and reroute their neighbours.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
}
set touched [touched_nets]
dict for {name value} $touched {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      foreach pin {D SI} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          dict set touched [[$input getNet] getName] 1
        }
      }
    }
  }
}
set fixed_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend fixed_nets $net
  }
}

# Repair the limits and setup at the slow corner, and hold at every corner to the flow's margin
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}
if {$corner eq "SS"} {
  repair_design -slew_margin $repair_margin -cap_margin $repair_margin
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $eco_hold_margin

# Name the cells and nets that repair added with the patch's prefix
set added {}
set count 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![dict exists $eco_cells [$inst getName]]} {
    while {[$block findInst eco_clip_repair_$count] ne "NULL"} {
      incr count
    }
    $inst rename eco_clip_repair_$count
    lappend added $inst
  }
}
set count 0
foreach net [$block getNets] {
  if {![dict exists $nets_before [$net getName]]} {
    while {[$block findNet eco_clip_repair_net_$count] ne "NULL"} {
      incr count
    }
    $net rename eco_clip_repair_net_$count
  }
}

# Check that no 1.0 cell moved or changed, and give each its status back
set kept 0
dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign $entry master x y orient status
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    stop_flow "repair changed 1.0 cell $name"
  }
  $inst setDoNotTouch 0
  $inst setPlacementStatus $status
  incr kept
}
foreach net $fixed_nets {
  $net setDoNotTouch 0
}
puts "eco: $tag: $kept 1.0 cells kept their place, size and orientation"

# Load the rows around the new cells, each a list of {x0 x1 kind name} from west to east
# Fillers and decaps may give way to a new cell, every other cell stays, and sites in a fence are never used.
# The cells to be placed again count as free sites.
proc load_rows {x0 y0 x1 y1 lifted} {
  set block [ord::get_db_block]
  set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set ::rows [dict create]
  set lines [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $y0 || [$box yMin] > $y1 || [$box xMax] < $x0 || [$box xMin] > $x1} {
      continue
    }
    dict set ::rows [$row getName] [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] {}]
    dict lappend lines [$box yMin] [$row getName]
  }
  set items [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $lines [$box yMin]] || [$box xMax] < $x0 || [$box xMin] > $x1 ||
        [lsearch -exact $lifted [$inst getName]] >= 0} {
      continue
    }
    set master [[$inst getMaster] getName]
    set kind [expr {[string match FILLER* $master] ? "filler" : [string match DECAP* $master] ? "decap" : "fixed"}]
    foreach name [dict get $lines [$box yMin]] {
      lassign [dict get $::rows $name] y left right
      if {[$box xMin] < $right && [$box xMax] > $left} {
        dict lappend items $name [list [$box xMin] [$box xMax] $kind [$inst getName]]
      }
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      dict for {name row} $::rows {
        lassign $row y left right
        if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] < $right && [$box xMax] > $left} {
          dict lappend items $name [list [$box xMin] [$box xMax] fixed {}]
        }
      }
    }
  }
  dict for {name row} $::rows {
    lassign $row y left right orient
    set list {}
    set x $left
    foreach item [lsort -integer -index 0 [expr {[dict exists $items $name] ? [dict get $items $name] : {}}]] {
      if {[lindex $item 0] > $x} {
        lappend list [list $x [lindex $item 0] free {}]
      }
      lappend list $item
      set x [expr {max($x, [lindex $item 1])}]
    }
    if {$x < $right} {
      lappend list [list $x $right free {}]
    }
    dict set ::rows $name [list $y $left $right $orient $list]
  }
}

# Find the best window for a cell in one stretch of free, filler and decap sites
# A window costs its distance from the target, plus 2.5 um for each cell that must give way and 0.8 um for
# each piece of a removed cell that it leaves over, so that new cells gather in the sites already freed.
proc best_window {stretch width tx dy left best} {
  set a [lindex $stretch 0 0]
  set b [lindex $stretch end 1]
  if {$b - $a < $width} {
    return $best
  }
  set centred [expr {$left + round(($tx - $width / 2.0 - $left) / double($::site_width)) * $::site_width}]
  set candidates [list [expr {min($b - $width, max($a, $centred))}]]
  foreach item $stretch {
    lassign $item x0 x1
    if {$x0 + $width <= $b} {
      lappend candidates $x0
    }
    if {$x1 - $width >= $a} {
      lappend candidates [expr {$x1 - $width}]
    }
  }
  foreach x $candidates {
    set cost [expr {abs($x + $width / 2.0 - $tx) + $dy}]
    if {[llength $best] > 0 && $cost >= [lindex $best 0]} {
      continue
    }
    set removed_from ""
    foreach item $stretch {
      lassign $item x0 x1 kind
      if {$x0 < $x + $width && $x1 > $x && $kind ne "free"} {
        set cost [expr {$cost + 2500}]
        if {$removed_from eq ""} {
          set removed_from $x0
        }
        set removed_to $x1
      }
    }
    if {$removed_from ne ""} {
      set cost [expr {$cost + 800 * (($removed_from < $x) + ($removed_to > $x + $width))}]
    }
    if {[llength $best] == 0 || $cost < [lindex $best 0]} {
      set best [list $cost $x]
    }
  }
  return $best
}

# Place a new cell on the best free sites near its target, removing the fillers and decaps in its way
proc place_cell {inst tx ty} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  foreach reach {4000 8000 16000 32000} {
    dict for {name row} $::rows {
      lassign $row y left right orient items
      set dy [expr {abs($y + $height / 2.0 - $ty)}]
      if {$dy > $reach} {
        continue
      }
      set stretch {}
      foreach item [concat $items [list [list $right $right fixed {}]]] {
        if {[lindex $item 2] in {free filler decap}} {
          lappend stretch $item
          continue
        }
        if {[llength $stretch] > 0 && [lindex $stretch end 1] > $tx - $reach && [lindex $stretch 0 0] < $tx + $reach} {
          set found [best_window $stretch $width $tx $dy $left [lrange $best 0 1]]
          if {[llength $found] > 0 && ([llength $best] == 0 || [lindex $found 0] < [lindex $best 0])} {
            set best [list {*}$found $name]
          }
        }
        set stretch {}
      }
    }
    if {[llength $best] > 0} {
      break
    }
  }
  if {[llength $best] == 0} {
    stop_flow "no free sites for [$inst getName] near [microns $tx] [microns $ty] um"
  }
  lassign $best cost x name
  lassign [dict get $::rows $name] y left right orient items
  set kept {}
  foreach item $items {
    lassign $item x0 x1 kind other
    if {$x0 >= $x + $width || $x1 <= $x} {
      lappend kept $item
      continue
    }
    if {$kind in {filler decap}} {
      set gone [[ord::get_db_block] findInst $other]
      lappend ::removed [list $other [[$gone getMaster] getName] {*}[$gone getLocation] \
        "sites taken by [string map {\\ ""} [$inst getName]]"]
      odb::dbInst_destroy $gone
    } elseif {$kind ne "free"} {
      stop_flow "window for [$inst getName] overlaps $other"
    }
    if {$x0 < $x} {
      lappend kept [list $x0 $x free {}]
    }
    if {$x1 > $x + $width} {
      lappend kept [list [expr {$x + $width}] $x1 free {}]
    }
  }
  lappend kept [list $x [expr {$x + $width}] new [$inst getName]]
  dict set ::rows $name [list $y $left $right $orient [lsort -integer -index 0 $kept]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Place the added cells, and any new cell that repair resized or moved, on free sites where repair put them
set lifted $added
dict for {name entry} $eco_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $entry} {
    lappend lifted $inst
  }
}
set removed {}
if {[llength $lifted] > 0} {
  set xs {}
  set ys {}
  foreach inst $lifted {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  load_rows [expr {[tcl::mathfunc::min {*}$xs] - 40000}] [expr {[tcl::mathfunc::min {*}$ys] - 40000}] \
    [expr {[tcl::mathfunc::max {*}$xs] + 40000}] [expr {[tcl::mathfunc::max {*}$ys] + 40000}] \
    [lmap inst $lifted {$inst getName}]
  foreach inst $lifted {
    set box [$inst getBBox]
    place_cell $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set resized [expr {[llength $lifted] - [llength $added]}]
puts "eco: $tag: repair added [llength $added] cells and resized or moved $resized new cells;\
  [llength $removed] fillers and decaps gave way"

# Time the result on the new places, then check the placement and supplies
read_wires [touched_nets]
report_ends "after repair"
global_connect
check_supply_pins
check_placement -verbose

# Add the round to the report of changes
set stream [open [file join $report_dir eco_changes.txt] a]
puts $stream "\nRepair, $tag: added cells ([llength $added])"
foreach inst $added {
  puts $stream [format "  %-36s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] {microns $value}]]
}
puts $stream "\nRepair, $tag: removed cells ([llength $removed])"
foreach entry $removed {
  lassign $entry name master x y reason
  puts $stream [format "  %-36s %-22s %9.3f %9.3f  %s" $name $master [microns $x] [microns $y] $reason]
}
close $stream

save_stage [setting_from_env ECO_REPAIR_TO 2_repaired]
