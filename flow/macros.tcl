# Macro placement

source [file join [file dirname [file normalize [info script]]] common.tcl]
open_stage 1_floorplan
set block [ord::get_db_block]

# Find the banks
set macros [find_macros]
if {[llength $macros] != 8} {
  stop_flow "found [llength $macros] $macro_master macros, expected 8"
}
foreach inst $macros {
  set by_bank([bank_of $inst]) $inst
}
if {[lsort -integer [array names by_bank]] ne {0 1 2 3 4 5 6 7}} {
  stop_flow "banks found: [lsort [array names by_bank]]"
}

# Row geometry
set master [[lindex $macros 0] getMaster]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set pair_width [expr {2 * $macro_width + $channel_width}]
set row_width [expr {4 * $pair_width}]
if {$row_width > $core_right - $core_left} {
  stop_flow "macro row of $row_width um does not fit the core"
}

# Place the pairs back to back, centred, each around its pin channel
# The left macro of a pair is mirrored (MY), so that both pin edges face the channel.
set row_left [expr {$core_left + floor(($core_right - $core_left - $row_width) / 2.0 / $site_width) * $site_width}]
set macro_bottom [expr {$core_top - $macro_height}]
for {set channel 0} {$channel < 4} {incr channel} {
  set left_x [expr {$row_left + $channel * $pair_width}]
  set right_x [expr {$left_x + $macro_width + $channel_width}]
  set left $by_bank([expr {2 * $channel}])
  set right $by_bank([expr {2 * $channel + 1}])
  $left setOrient MY
  $left setLocation [dbu $left_x] [dbu $macro_bottom]
  $left setPlacementStatus FIRM
  $right setOrient R0
  $right setLocation [dbu $right_x] [dbu $macro_bottom]
  $right setPlacementStatus FIRM
  set channel_box($channel) [list [expr {$left_x + $macro_width}] $macro_bottom $right_x $core_top]
  puts [format "channel %d: bank %d MY at %.3f, bank %d R0 at %.3f, %.3f um wide" \
    $channel [expr {2 * $channel}] $left_x [expr {2 * $channel + 1}] $right_x $channel_width]
}

check_macros

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Tell registers and clock gates from logic
proc sequential {inst} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

# Find the logic that a set of nets drives, up to the next registers
proc driven_logic {nets} {
  set found [dict create]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [sequential $inst] ||
            [dict exists $found [$inst getName]]} {
          continue
        }
        dict set found [$inst getName] $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}

# Fence each channel for its own banks' logic
# A channel holds the address, write and read registers of its two banks and the x stage of the corner order,
# which is the logic between the read registers and the lanes' operand registers.
for {set channel 0} {$channel < 4} {incr channel} {
  lassign $channel_box($channel) x1 y1 x2 y2
  set x1 [expr {$x1 + $macro_halo_x}]
  set x2 [expr {$x2 - $macro_halo_x}]
  set y1 [expr {$y1 - $macro_halo_y}]

  # Take the cells named for the two banks
  set pattern [format $channel_pattern [expr {2 * $channel}] [expr {2 * $channel + 1}]]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      dict set members [$inst getName] $inst
    }
  }

  # Add the x stage, driven by the registers on the macros' read data
  set read_nets {}
  foreach bank [list [expr {2 * $channel}] [expr {2 * $channel + 1}]] {
    foreach iterm [$by_bank($bank) getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [sequential [$load getInst]]} {
          foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend read_nets [$output getNet]
            }
          }
        }
      }
    }
  }
  set x_stage [driven_logic $read_nets]
  foreach inst $x_stage {
    dict set members [$inst getName] $inst
  }

  # Check that the fence holds its cells with room to spare
  set member_area 0.0
  foreach inst [dict values $members] {
    set master [$inst getMaster]
    set member_area [expr {$member_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set fence_area [expr {($x2 - $x1) * ($y2 - $y1)}]
  set fill [expr {$member_area / $fence_area}]
  puts [format "channel %d fence: %d cells, %d of them the x stage, %.1f of %.1f um2 (%.0f%%)" \
    $channel [dict size $members] [llength $x_stage] $member_area $fence_area [expr {100 * $fill}]]
  if {[llength $x_stage] == 0} {
    stop_flow "channel $channel has no x stage behind its read registers"
  }
  if {$fill > $channel_fill_limit} {
    stop_flow "channel $channel logic fills [expr {round(100 * $fill)}]% of its fence"
  }

  # Fence the channel
  set region [odb::dbRegion_create $block channel_$channel]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region channel_$channel]
  foreach inst [dict values $members] {
    $group addInst $inst
  }
}

save_stage 2_macros
