# Spare clusters

source [file join [file dirname [file normalize [info script]]] common.tcl]
open_stage 7_1_global
set block [ord::get_db_block]
set db [ord::get_db]

# Standard-cell area and the utilization of the core, taps and macros included
proc cell_utilization {} {
  set block [ord::get_db_block]
  set cells 0.0
  set all 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set all [expr {$all + $area}]
    if {![$master isBlock]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  return [list $cells [expr {100.0 * $all / ([microns [$core dx]] * [microns [$core dy]])}]]
}
lassign [cell_utilization] area_before utilization_before
report_design_area

# Find the ungated root net of each clock
set clock_nets [dict create]
set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  stop_flow "clock port $clock_port has no net"
}
dict set clock_nets clk [$port getNet]
set gate [$block findInst $divider_gate]
if {$gate eq "NULL" || [[$gate findITerm GCLK] getNet] eq "NULL"} {
  stop_flow "divider gate $divider_gate has no output net"
}
dict set clock_nets ctl_clk [[$gate findITerm GCLK] getNet]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  stop_flow "scan enable net $scan_enable_port not found"
}

# Follow a register's clock pin back through buffers and clock gates to the root of its clock
proc register_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    dict for {clock root} $::clock_nets {
      if {$net eq $root} {
        return $clock
      }
    }
    set input "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach pin {A CLK} {
        set candidate [[$iterm getInst] findITerm $pin]
        if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
          set input $candidate
        }
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  stop_flow "clock of [$inst getName] reaches neither $::clock_port nor $::divider_gate"
}

# Keep clusters off the macros and their halos, and note the channel fences
set keep_outs {}
foreach macro [find_macros] {
  set box [$macro getBBox]
  lappend keep_outs [list [expr {[$box xMin] - [dbu $macro_halo_x]}] [expr {[$box yMin] - [dbu $macro_halo_y]}] \
    [expr {[$box xMax] + [dbu $macro_halo_x]}] [expr {[$box yMax] + [dbu $macro_halo_y]}]]
}
set fences {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend fences [list [lindex [$region getGroups] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
}

# Find the first box that holds a point
proc box_at {x y boxes} {
  foreach box $boxes {
    if {[inside $x $y $box]} {
      return $box
    }
  }
  return {}
}

proc on_keep_out {x y} {
  return [expr {[box_at $x $y $::keep_outs] ne ""}]
}

# Move a point off the keep-outs, and for a cell outside the fences off the fences too, to the nearest free place
# found straight west, east, south or north of it within the core
proc free_point {x y {fences_block 0}} {
  set boxes $::keep_outs
  if {$fences_block} {
    foreach fence $::fences {
      lappend boxes [lrange $fence 1 4]
    }
  }
  set best inf
  foreach {step_x step_y} {-1 0 1 0 0 -1 0 1} {
    set free_x $x
    set free_y $y
    while {[inside $free_x $free_y $::core_box]} {
      set blocking [box_at $free_x $free_y $boxes]
      if {$blocking eq ""} {
        break
      }
      lassign $blocking x1 y1 x2 y2
      set free_x [expr {$step_x < 0 ? $x1 - 1 : $step_x > 0 ? $x2 : $free_x}]
      set free_y [expr {$step_y < 0 ? $y1 - 1 : $step_y > 0 ? $y2 : $free_y}]
    }
    set distance [expr {abs($free_x - $x) + abs($free_y - $y)}]
    if {[inside $free_x $free_y $::core_box] && $distance < $best} {
      set best $distance
      set found [list $free_x $free_y]
    }
  }
  if {$best == inf} {
    stop_flow "no free place found near [microns $x] [microns $y] um"
  }
  return $found
}

# Collect the registers with their clocks and centres
# Global placement leaves some registers on a macro or outside their fence. Each is taken where legalization will
# put it: inside its fence, or off the keep-outs and fences.
set registers {}
set register_count [dict create clk 0 ctl_clk 0]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set fence [lsearch -inline -index 0 $fences [$inst getGroup]]
  if {$fence ne ""} {
    lassign $fence - x1 y1 x2 y2
    set x [expr {min(max($x, $x1), $x2 - 1)}]
    set y [expr {min(max($y, $y1), $y2 - 1)}]
  } else {
    lassign [free_point $x $y 1] x y
  }
  set clock [register_clock $inst]
  lappend registers [list [string map {\\ ""} [$inst getName]] $clock $x $y]
  dict incr register_count $clock
}
puts "spare query: [dict get $register_count clk] registers on clk, [dict get $register_count ctl_clk] on ctl_clk"

# Count the registers of each clock within reach of a point
proc clocks_near {x y reach} {
  set near [dict create clk 0 ctl_clk 0]
  foreach register $::registers {
    lassign $register name clock register_x register_y
    if {abs($register_x - $x) + abs($register_y - $y) <= $reach} {
      dict incr near $clock
    }
  }
  return $near
}

# Distance from a point to the nearest planned cluster of a clock
proc nearest_cluster {x y clock} {
  set best inf
  foreach cluster $::clusters {
    lassign $cluster cluster_clock cluster_x cluster_y
    if {$cluster_clock eq $clock} {
      set best [expr {min($best, abs($cluster_x - $x) + abs($cluster_y - $y))}]
    }
  }
  return $best
}

# Plan the extra clusters first, at the centres of equal groups of each region's registers
set clusters {}
set origins [dict create region 0 grid 0 fill 0]
foreach {region pattern clock count} $spare_regions {
  set members {}
  foreach register $registers {
    if {[lindex $register 1] eq $clock && ($pattern eq "" || [regexp $pattern [lindex $register 0]])} {
      lappend members $register
    }
  }
  if {[llength $members] < $count} {
    stop_flow "region $region found [llength $members] $clock registers, fewer than its $count clusters"
  }
  set xs [lmap member $members {lindex $member 2}]
  set ys [lmap member $members {lindex $member 3}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 2 : 3}] $members]
  for {set group 0} {$group < $count} {incr group} {
    set part [lrange $sorted [expr {$group * [llength $sorted] / $count}] \
      [expr {($group + 1) * [llength $sorted] / $count - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap member $part {lindex $member 2}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $part {lindex $member 3}]] / [llength $part]}]
    lappend clusters [list $clock {*}[free_point $x $y] $region]
    dict incr origins region
  }
  puts "spare region $region: [llength $members] $clock registers, $count clusters"
}

# Give a point the clock that most registers within reach take, or nothing where none is within reach
proc majority_clock {x y} {
  set near [clocks_near $x $y [dbu $::spare_reach]]
  if {[dict get $near ctl_clk] + [dict get $near clk] == 0} {
    return {}
  }
  return [expr {[dict get $near ctl_clk] > [dict get $near clk] ? "ctl_clk" : "clk"}]
}

# Find the channel fence at a point
proc fence_at {x y} {
  foreach fence $::fences {
    if {[inside $x $y [lrange $fence 1 4]]} {
      return $fence
    }
  }
  return {}
}

# Add a planned cluster with the clock of the registers around it, where it has any and no cluster of that clock
# stands within half a pitch
proc plan_cluster {x y origin} {
  set clock [majority_clock $x $y]
  if {$clock ne "" && [nearest_cluster $x $y $clock] > $::pitch / 2} {
    lappend ::clusters [list $clock $x $y $origin]
    dict incr ::origins $origin
  }
}

# Run a column of clusters up the middle of each channel fence, close enough that the fence's corners stay in reach
set pitch [dbu [expr {$spare_reach - $spare_margin}]]
foreach fence $fences {
  lassign $fence group x1 y1 x2 y2
  set step [expr {2 * ($pitch - ($x2 - $x1) / 2)}]
  if {$step <= 0} {
    stop_flow "fence [$group getName] is too wide for one column of clusters"
  }
  set count [expr {int(ceil(double($y2 - $y1) / $step))}]
  for {set index 0} {$index < $count} {incr index} {
    plan_cluster [expr {($x1 + $x2) / 2}] [expr {$y1 + ($y2 - $y1) * (2 * $index + 1) / (2 * $count)}] grid
  }
}

# Lay a diamond lattice over the rest of the core, with columns on both core edges and rows on the core's lower edge
# and the macro row's keep-out
# Points stand where the column and row indices add up to an even number. With columns dx and rows dy apart, each
# point covers a Manhattan radius of (dx + dy) / 2, with half the points of a square grid.
set keep_out_bottom [tcl::mathfunc::min {*}[lmap box $keep_outs {lindex $box 1}]]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set dx [expr {double([$core dx]) / $columns}]
set band [expr {$keep_out_bottom - 1 - [$core yMin]}]
set dy [expr {double($band) / ceil($band / (2.0 * $pitch - $dx))}]
for {set column 0} {$column <= $columns} {incr column} {
  set x [expr {round([$core xMin] + $column * $dx)}]
  for {set row 0} {[$core yMin] + $row * $dy <= [$core yMax]} {incr row} {
    set y [expr {round([$core yMin] + $row * $dy)}]
    if {($row + $column) % 2 == 0 && ![on_keep_out $x $y] && [fence_at $x $y] eq ""} {
      plan_cluster $x $y grid
    }
  }
}
puts [format "spare grid: columns %.2f um and rows %.2f um apart, reach %.2f um planned" \
  [microns $dx] [microns $dy] [microns [expr {($dx + $dy) / 2}]]]

# Add a cluster wherever a register has none of its clock within the pitch, taking south to north
# Of the uncovered registers of that clock within the pitch, the one whose place reaches the most uncovered registers
# takes the cluster.
foreach clock {clk ctl_clk} {
  set own [lsort -integer -index 3 [lsort -integer -index 2 [lsearch -all -inline -index 1 $registers $clock]]]
  foreach register $own {
    lassign $register name - x y
    if {[nearest_cluster $x $y $clock] <= $pitch} {
      continue
    }
    set open {}
    foreach other $own {
      lassign $other - - other_x other_y
      if {abs($other_x - $x) + abs($other_y - $y) <= 2 * $pitch &&
          [nearest_cluster $other_x $other_y $clock] > $pitch} {
        lappend open [list $other_x $other_y]
      }
    }
    set best -1
    foreach candidate $open {
      lassign $candidate candidate_x candidate_y
      if {abs($candidate_x - $x) + abs($candidate_y - $y) > $pitch} {
        continue
      }
      set reached 0
      foreach point $open {
        if {abs([lindex $point 0] - $candidate_x) + abs([lindex $point 1] - $candidate_y) <= $pitch} {
          incr reached
        }
      }
      if {$reached > $best} {
        set best $reached
        set place $candidate
      }
    }
    lappend clusters [list $clock {*}$place fill]
    dict incr origins fill
  }
}

# Report the planned reach of each clock, and stop on a register left out
foreach clock {clk ctl_clk} {
  set worst 0
  set worst_name ""
  foreach register [lsearch -all -inline -index 1 $registers $clock] {
    lassign $register name - x y
    set distance [nearest_cluster $x $y $clock]
    if {$distance > $worst} {
      set worst $distance
      set worst_name $name
    }
  }
  puts [format "spare plan %s: worst %.2f um from a register to a cluster centre (%s), aim %.2f um" \
    $clock [microns $worst] $worst_name [microns $pitch]]
  if {$worst > $pitch} {
    stop_flow "$worst_name has no $clock cluster within [microns $pitch] um"
  }
}

# Create each cluster's cells, two rows of them around its point, inputs on the cluster's tie net
# Flops take the scan enable on SE and, until the stitch, on SI, as the swapped flops do, and the ungated root net
# of their clock on CLK. Their QN is left open for the stitch.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set cells {}
set total 0
foreach {kind master_name count} $spare_kinds {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    stop_flow "spare master $master_name not found"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cells $kind $index $master
    incr total [$master getWidth]
  }
}

# Fill the lower row to half the cluster's width, and the upper one with the rest
set layout {}
set widths {0 0}
foreach {kind index master} $cells {
  set row [expr {[lindex $widths 0] < $total / 2 ? 0 : 1}]
  lappend layout $kind $index $master $row [lindex $widths $row]
  lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
}
set width [tcl::mathfunc::max {*}$widths]

set record {}
set gates {}
set fenced 0
set number 0
foreach cluster $clusters {
  lassign $cluster clock x y
  set left [expr {$x - $width / 2}]
  set bottom [expr {$y - $row_height}]
  set fence [fence_at $x $y]
  if {$fence ne ""} {
    lassign $fence group x1 y1 x2 y2
    incr fenced
  } else {
    set group "NULL"
    lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] x1 y1 x2 y2
  }
  set left [expr {min(max($left, $x1), $x2 - $width)}]
  set bottom [expr {min(max($bottom, $y1), $y2 - 2 * $row_height)}]

  # Shift a block that overlaps a keep-out the shortest way out of it
  foreach box $keep_outs {
    lassign $box box_x1 box_y1 box_x2 box_y2
    if {$left < $box_x2 && $box_x1 < $left + $width && $bottom < $box_y2 && $box_y1 < $bottom + 2 * $row_height} {
      set shifts [list [list [expr {$left + $width - $box_x1}] [expr {$box_x1 - $width}] $bottom] \
        [list [expr {$box_x2 - $left}] $box_x2 $bottom] \
        [list [expr {$bottom + 2 * $row_height - $box_y1}] $left [expr {$box_y1 - 2 * $row_height}]] \
        [list [expr {$box_y2 - $bottom}] $left $box_y2]]
      foreach shift [lsort -integer -index 0 $shifts] {
        lassign $shift - shift_left shift_bottom
        if {$shift_left >= $x1 && $shift_left + $width <= $x2 && $shift_bottom >= $y1 &&
            $shift_bottom + 2 * $row_height <= $y2} {
          set left $shift_left
          set bottom $shift_bottom
          break
        }
      }
    }
  }
  set left [expr {[$core xMin] + ($left - [$core xMin]) / $site_width * $site_width}]
  set bottom [expr {[$core yMin] + ($bottom - [$core yMin]) / $row_height * $row_height}]

  set tie_net [odb::dbNet_create $block "spare_${number}_tie"]
  foreach {kind index master row offset} $layout {
    set name "spare_${number}_${kind}_$index"
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$left + ($offset + $site_width - 1) / $site_width * $site_width}] \
      [expr {$bottom + $row * $row_height}]
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$kind eq "tie"} {
          $iterm connect $tie_net
        }
      } elseif {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        switch -- $pin {
          CLK {$iterm connect [dict get $clock_nets $clock]}
          SE - SI {$iterm connect $scan_enable}
          default {$iterm connect $tie_net}
        }
      }
    }
    if {$kind ne "flop"} {
      lappend gates $name
    }
    lappend record [list $number $clock $name [$master getName]]
  }
  incr number
}
set control [llength [lsearch -all -index 0 $clusters ctl_clk]]
puts "spare clusters: [dict get $origins grid] on the grid, [dict get $origins region] in the regions,\
  [dict get $origins fill] filling gaps; [expr {$number - $control}] on clk, $control on ctl_clk,\
  $fenced in channel fences"

# Place each open revision cell on its connected partner, for legalization to set them side by side
set revision {}
foreach inst [$block getInsts] {
  if {[regexp $revision_pattern [string map {\\ ""} [$inst getName]] -> bit value]} {
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set used [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
    dict set revision $bit $value [list $inst $used]
  }
}
if {[dict size $revision] == 0} {
  stop_flow "no revision cells match $revision_pattern"
}
dict for {bit pair} $revision {
  if {[dict size $pair] != 2 || [lindex [dict get $pair high] 1] + [lindex [dict get $pair low] 1] != 1} {
    stop_flow "revision bit $bit has no pair of one connected and one open tie cell"
  }
  lassign [expr {[lindex [dict get $pair high] 1] ? {high low} : {low high}}] connected open
  set partner [lindex [dict get $pair $connected] 0]
  set inst [lindex [dict get $pair $open] 0]
  $inst setLocation {*}[$partner getLocation]
  $inst setPlacementStatus PLACED
  if {[$partner getGroup] ne "NULL" && [$inst getGroup] ne [$partner getGroup]} {
    [$partner getGroup] addInst $inst
  }
  foreach cell [list $partner $inst] {
    lappend gates [$cell getName]
    lappend record [list revision - [string map {\\ ""} [$cell getName]] [[$cell getMaster] getName]]
  }
  puts "revision bit $bit: [$inst getName] placed on [$partner getName]"
}

# Keep the spare gates, tie cells, tie nets and revision cells from repair, and leave the flops free
# A dont_touch flop stops the clock tree builder.
set_dont_touch [get_cells $gates]
set_dont_touch [get_nets spare_*_tie]
foreach name $gates {
  if {![[$block findInst $name] isDoNotTouch]} {
    stop_flow "$name was not marked dont_touch"
  }
}

# Connect the supplies
global_connect
check_supply_pins

# Report the count, the area and the utilization before and after
lassign [cell_utilization] area_after utilization_after
set cell_count [expr {[llength $record] - 2 * [dict size $revision]}]
puts [format "spare cells: %d clusters, %d cells, %.1f um2" $number $cell_count [expr {$area_after - $area_before}]]
puts [format "spare utilization: %.2f%% before, %.2f%% after, with taps and macros" \
  $utilization_before $utilization_after]
report_design_area

# Write the record, which the placement stage completes with the legalized places
set out [open [stage_file spares txt] w]
puts $out "# cluster clock cell master"
foreach entry $record {
  puts $out [join $entry " "]
}
close $out
puts "wrote [stage_file spares txt]"

save_stage 7_1_spares
