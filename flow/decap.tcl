# Decoupling cells

set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [microns [$site getHeight]]
set decap_masters {}
foreach {name capacitance} $decap_cells {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    stop_flow "decap cell $name not found in the libraries"
  }
  lappend decap_masters [list $master [expr {[$master getWidth] / $site_width}] $capacitance]
}
set smallest_decap [lindex $decap_masters end 1]

# Note what each row line holds, where the clock is driven and how full each bin is
set taken [dict create]
set clock_drivers [dict create]
set bin [dbu $decap_bin_size]
set bin_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict incr bin_cells "[expr {$x / $bin}] [expr {$y / $bin}]" [expr {[$box dx] * [$box dy]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict lappend clock_drivers "[expr {$x / $bin}] [expr {$y / $bin}]" [list $x $y]
      break
    }
  }
}
set bin_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $bin + 1) * $bin}]} {
    set end [expr {min([$box xMax], ($x / $bin + 1) * $bin)}]
    dict incr bin_rows "[expr {$x / $bin}] [expr {[$box yMin] / $bin}]" [expr {($end - $x) * [$box dy]}]
  }
}

# Find the channel fences
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
}

# Distance from a stretch of row to the nearest clock driver, or -1 beyond the reach
# Only the neighbouring bins are searched, so the reach must not exceed a bin.
set reach [dbu $decap_clock_reach]
if {$reach > $bin} {
  stop_flow "decap_clock_reach $decap_clock_reach um exceeds decap_bin_size $decap_bin_size um"
}
proc clock_distance {x1 x2 y} {
  set nearest -1
  for {set i [expr {$x1 / $::bin - 1}]} {$i <= $x2 / $::bin + 1} {incr i} {
    for {set j [expr {$y / $::bin - 1}]} {$j <= $y / $::bin + 1} {incr j} {
      if {![dict exists $::clock_drivers "$i $j"]} {
        continue
      }
      foreach point [dict get $::clock_drivers "$i $j"] {
        lassign $point x y_driver
        set dx [expr {max(0, $x1 - $x, $x - $x2)}]
        set distance [expr {hypot($dx, $y - $y_driver)}]
        if {$distance <= $::reach && ($nearest < 0 || $distance < $nearest)} {
          set nearest $distance
        }
      }
    }
  }
  return $nearest
}

# Cut every row into free stretches, split at the fence edges, and rank them
# Fence edges are off the site grid, so a stretch is cut back to whole sites on either side of an edge.
set stretches {}
set free_sites 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_left [$box xMin]
  set y [$box yMin]
  set used {}
  if {[dict exists $taken $y]} {
    set used [lsort -integer -index 0 [dict get $taken $y]]
  }
  set cursor $row_left
  set gaps {}
  foreach span [concat $used [list [list [$box xMax] [$box xMax]]]] {
    lassign $span left right
    if {$right <= $row_left || $left > [$box xMax]} {
      continue
    }
    if {$left > $cursor} {
      lappend gaps [list $cursor [expr {min($left, [$box xMax])}]]
    }
    set cursor [expr {max($cursor, $right)}]
  }
  foreach gap $gaps {
    lassign $gap left right
    incr free_sites [expr {($right - $left) / $site_width}]
    set pieces [list [list $left $right NULL]]
    foreach fence $fences {
      lassign $fence fx1 fy1 fx2 fy2 group
      if {[$box yMax] <= $fy1 || $y >= $fy2} {
        continue
      }
      set inside [expr {$y >= $fy1 && [$box yMax] <= $fy2}]
      set fence_left [expr {$row_left + (($fx1 - $row_left + $site_width - 1) / $site_width) * $site_width}]
      set fence_right [expr {$row_left + (($fx2 - $row_left) / $site_width) * $site_width}]
      set before_fence [expr {$row_left + (($fx1 - $row_left) / $site_width) * $site_width}]
      set after_fence [expr {$row_left + (($fx2 - $row_left + $site_width - 1) / $site_width) * $site_width}]
      set cut {}
      foreach piece $pieces {
        lassign $piece a b g
        if {$g ne "NULL" || $b <= $fx1 || $a >= $fx2} {
          lappend cut $piece
          continue
        }
        lappend cut [list $a [expr {min($b, $before_fence)}] NULL]
        if {$inside} {
          lappend cut [list [expr {max($a, $fence_left)}] [expr {min($b, $fence_right)}] $group]
        }
        lappend cut [list [expr {max($a, $after_fence)}] $b NULL]
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece a b group
      set sites [expr {($b - $a) / $site_width - $decap_gap_reserve}]
      if {$sites < $smallest_decap} {
        continue
      }
      if {$group ne "NULL"} {
        set rank [list 0 0]
      } elseif {[set distance [clock_distance $a $b [expr {$y + [$box dy] / 2}]]] >= 0} {
        set rank [list 1 $distance]
      } else {
        set key "[expr {($a + $b) / 2 / $bin}] [expr {$y / $bin}]"
        set density 0.0
        if {[dict exists $bin_cells $key]} {
          set density [expr {double([dict get $bin_cells $key]) / [dict get $bin_rows $key]}]
        }
        if {$density < $decap_dense_fill} {
          continue
        }
        set rank [list 2 [expr {-$density}]]
      }
      lappend stretches [list {*}$rank $row $a $sites $group]
    }
  }
}
set stretches [lsort -real -index 1 $stretches]
set stretches [lsort -integer -index 0 $stretches]

# Fill the ranked stretches, largest cells first, up to the share of the free sites
# Each stretch keeps its reserve of free sites at its left end, where the hold ECO can put a buffer.
set budget [expr {int($decap_area_share * $free_sites)}]
set placed 0
set placed_sites 0
set total_capacitance 0.0
set by_class {0 0 1 0 2 0}
foreach stretch $stretches {
  lassign $stretch class distance row left sites group
  if {$placed_sites >= $budget} {
    break
  }
  set x [expr {$left + $decap_gap_reserve * $site_width}]
  set y [[$row getBBox] yMin]
  foreach entry $decap_masters {
    lassign $entry master width capacitance
    while {$sites >= $width && $placed_sites < $budget} {
      set inst [odb::dbInst_create $block $master DECAP_$placed]
      if {$inst eq "NULL"} {
        stop_flow "decap DECAP_$placed could not be created, the design may hold decaps already"
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      set x [expr {$x + $width * $site_width}]
      set sites [expr {$sites - $width}]
      incr placed
      incr placed_sites $width
      dict incr by_class $class
      set total_capacitance [expr {$total_capacitance + $capacitance}]
    }
  }
}
puts [format "decaps: %d cells, %.1f pF (estimated), %.0f um2 on %.0f%% of the %d free sites" $placed \
  [expr {$total_capacitance / 1000}] [expr {$placed_sites * [microns $site_width] * $row_height}] \
  [expr {100.0 * $placed_sites / $free_sites}] $free_sites]
puts "decaps by place: [dict get $by_class 0] in the channel fences, [dict get $by_class 1] near clock drivers,\
  [dict get $by_class 2] in dense bins"

# Connect their supply pins and check the placement
global_connect
check_supply_pins
check_placement -verbose
