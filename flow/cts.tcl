# Clock tree

source [file join [file dirname [file normalize [info script]]] common.tcl]
open_stage 7_placed {SS FF}
set block [ord::get_db_block]
set report_dir [file join $layout_dir reports]
file mkdir $report_dir

# Find the nets of a tree, through buffers and inverters only
proc tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      lappend found $net
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Arrival of the rising clock at a pin, early or late at one corner, or nothing where no clock arrives
proc clock_arrival {pin corner side} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return {}
  }
  return [expr {$side eq "early" ? $early : $late}]
}

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Centre of a pin
proc pin_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move the divider next to the clock pin, where the tree starts
# ctl_clk then branches off near the root, and the builder balances its branch against the rest.
set clock_pin [$block findBTerm $clock_port]
lassign [pin_centre $clock_pin] pin_x pin_y
set core [$block getCoreArea]
set divider_y [expr {max($pin_y, [$core yMin]) + [dbu 1.08]}]
set divider {}
foreach inst [$block getInsts] {
  if {[string match u_clock_div.* [$inst getName]]} {
    $inst setLocation $pin_x $divider_y
    $inst setPlacementStatus PLACED
    lappend divider [$inst getName]
  }
}
puts "moved [llength $divider] divider cells to [format %.2f [microns $pin_x]] um on the south edge"
detailed_placement
estimate_parasitics -placement

# Take the macros off the clock, to hang them on the register tree once it is built
# The tree builder would put them on a macro tree of their own, clocked apart from their address and read registers.
# A macro behind a clock gate of its own leaves with its gate, which is fed later in the macro's place.
set macro_pins {}
set macro_gates [dict create]
foreach macro [find_macros] {
  set pin [$macro findITerm clk]
  set driver [expr {[$pin getNet] eq "NULL" ? "NULL" : [net_driver [$pin getNet]]}]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
    dict set macro_gates [$macro getName] $gate
    [$gate findITerm CLK] disconnect
  }
  lappend macro_pins $pin
  $pin disconnect
}
puts "took [llength $macro_pins] macros and [dict size $macro_gates] macro clock gates off the clock"

# Lift the channel fences while the tree is built
# The builder keeps its cells off every fence. With the fences in place it clocks the channel registers from the
# ends of the macro row and delays the rest of the tree to match those branches.
set fences {}
foreach region [$block getRegions] {
  if {[llength [$region getBoundaries]] != 1 || [llength [$region getGroups]] != 1} {
    stop_flow "fence [$region getName] has other than one box and one group"
  }
  set box [lindex [$region getBoundaries] 0]
  set group [lindex [$region getGroups] 0]
  lappend fences [list [$region getName] $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $region removeGroup $group
  odb::dbRegion_destroy $region
}
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] 1
}

# Build one tree from the clock pin, with the control clock as a balanced branch
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# Restore the fences
foreach fence $fences {
  lassign $fence name group x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  $region addGroup $group
}

# Put a cell into the fence that it stands in
proc join_fence_at {inst} {
  lassign [$inst getLocation] x y
  foreach fence $::fences {
    lassign $fence name group x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      $group addInst $inst
      return 1
    }
  }
  return 0
}

# Give each tree cell the fence that it stands in, or none
# The builder puts a buffer in the group of one of its loads, so legalizing would pull a buffer whose loads span two
# channels into the fence of one of them. It also moves clock gates to their registers, some into a channel.
set fenced 0
foreach inst [$block getInsts] {
  set new [expr {![dict exists $old_cells [$inst getName]]}]
  if {!$new && ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {$new && [$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  if {[$inst getGroup] eq "NULL"} {
    incr fenced [join_fence_at $inst]
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $old_cells]}]
puts "clk tree: $added buffers, $fenced tree cells joined the channel fences"
detailed_placement
report_clock_skew -digits 1 > [file join $report_dir clock_skew_built.rpt]

# Find the cell of a net nearest a point
proc net_point {net x y} {
  set best {}
  set best_distance inf
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $cell_x $cell_y]
      set best_distance $distance
    }
  }
  return $best
}

# Find the tree net whose driver's arrival comes nearest an aim, among those that pass within reach of a point
proc net_near_arrival {nets aim x y corner} {
  set best "NULL"
  set best_error inf
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [net_point $net $x $y] near_x near_y
    if {abs($near_x - $x) + abs($near_y - $y) > [dbu $::clock_feed_reach]} {
      continue
    }
    set arrival [clock_arrival [sta::db_to_sta_pin $driver] $corner late]
    if {$arrival eq ""} {
      continue
    }
    set error [expr {abs($arrival - $aim)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

# Feed a buffer, placed where its source passes nearest, from the tree net that brings a sink pin nearest an aim
# The first choice takes an estimate of the feed's delay, the later ones the delay measured behind the one before.
proc feed_by_arrival {buffer sink nets aim x y corner} {
  set delay $::clock_feed_delay
  foreach pass {estimated measured measured} {
    set source [net_near_arrival $nets [expr {$aim - $delay}] $x $y $corner]
    if {$source eq "NULL"} {
      stop_flow "no tree net within $::clock_feed_reach um of [$buffer getName]"
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $source
    $buffer setLocation {*}[net_point $source $x $y]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set start [clock_arrival [sta::db_to_sta_pin [net_driver $source]] $corner late]
    set arrival [clock_arrival [sta::db_to_sta_pin $sink] $corner late]
    if {$start eq "" || $arrival eq ""} {
      stop_flow "no clock arrives at [$buffer getName]"
    }
    set delay [expr {$arrival - $start}]
  }

  # Where the level asks for it, try the buffer at every cell of the chosen net and keep the place that brings the
  # sink nearest the aim
  # The nearest cell of a long net can be late on it, and the feed's wire from there to the macro then takes the
  # rest of the lead.
  if {$::macro_feed_search} {
    set best_place [$buffer getLocation]
    set best_arrival $arrival
    foreach iterm [$source getITerms] {
      if {[$iterm getInst] eq $buffer} {
        continue
      }
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      estimate_parasitics -placement
      set trial [clock_arrival [sta::db_to_sta_pin $sink] $corner late]
      if {$trial ne "" && abs($trial - $aim) < abs($best_arrival - $aim)} {
        set best_place [$buffer getLocation]
        set best_arrival $trial
      }
    }
    $buffer setLocation {*}$best_place
    estimate_parasitics -placement
    set arrival [clock_arrival [sta::db_to_sta_pin $sink] $corner late]
  }
  return [list $source $arrival]
}

# Give each macro a buffer of its own beside its clock pin, fed through a second buffer from the tree net that
# puts the macro's late clock macro_clock_lead before the mean early clock of the registers in front of it, at the
# fast corner
# The lead meets the SRAM inputs' 55 ps hold without buffers, and the address path, registered at the macro pins,
# can spare it. The read data, with its 218 ps access, keeps its hold at the read registers.
# The pins sit at the macros' north ends, far from the ungated part of the tree.
estimate_parasitics -placement
set root [$clock_pin getNet]
set core_nets [tree_nets $root]
puts "clk tree: [llength $core_nets] nets before the clock gates"
foreach pin $macro_pins {
  set macro [$pin getInst]
  set bank [bank_of $macro]

  # Aim at the mean early arrival of the registers that drive the macro's inputs at the fast corner, less the lead
  set arrivals {}
  foreach input [$macro getITerms] {
    set net [$input getNet]
    if {![$input isInputSignal] || $net eq "NULL" || $input eq $pin} {
      continue
    }
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set clock [[$driver getInst] findITerm CLK]
      if {$clock ne "NULL"} {
        lappend arrivals {*}[clock_arrival [sta::db_to_sta_pin $clock] ff early]
        break
      }
      set net [[$driver getInst] findITerm A]
      if {$net eq "NULL" || [$net getNet] eq "NULL"} {
        break
      }
      set net [$net getNet]
    }
  }
  if {[llength $arrivals] == 0} {
    stop_flow "no registers found in front of [$macro getName]"
  }
  set aim [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $macro_clock_lead}]

  # Place the macro's buffer below its pin, or the macro's own gate, sized for the pin, in its place
  # Behind a gate and a buffer the macro's clock came too late for its lead at the fast corner.
  lassign [pin_centre $pin] x y
  if {[dict exists $macro_gates [$macro getName]]} {
    set buffer [dict get $macro_gates [$macro getName]]
    $buffer swapMaster [[ord::get_db] findMaster $macro_clock_gate]
    set net [[$buffer findITerm GCLK] getNet]
    set input [$buffer findITerm CLK]
  } else {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "macro_clock_buffer_$bank"]
    set net [odb::dbNet_create $block "macro_clock_$bank"]
    [$buffer findITerm Y] connect $net
    set input [$buffer findITerm A]
  }
  $net setSigType CLOCK
  $pin connect $net
  $buffer setLocation $x [expr {$y - [dbu 2.16]}]
  $buffer setPlacementStatus PLACED
  set group [$block findGroup "channel_[expr {$bank / 2}]"]
  if {[$buffer getGroup] ne $group} {
    $group addInst $buffer
  }

  # Drive the long wire to the macro from a buffer at the tree net, which then sees one input pin
  # Hung on the tree nets directly, the eight feeds delayed the registers by 23 ps on average and doubled the skew.
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster $macro_feed_buffer] "macro_feed_buffer_$bank"]
  set net [odb::dbNet_create $block "macro_feed_$bank"]
  $net setSigType CLOCK
  [$feed findITerm Y] connect $net
  $input connect $net
  lassign [feed_by_arrival $feed $pin $core_nets $aim $x $y ff] source arrival
  join_fence_at $feed
  set_dont_touch [get_cells [list [$buffer getName] [$feed getName]]]
  puts [format "bank %d clock from %s at %.1f ps, %.1f ps ahead of its address and data registers (fast corner)" \
    $bank [$source getName] $arrival [expr {$aim + $macro_clock_lead - $arrival}]]
}
detailed_placement
estimate_parasitics -placement

# Forward ctl_clk through a buffer of its own, fed from the ctl_clk tree net that brings the port
# forward_clock_lag behind the mean of the control registers
# The port's output delay counts from that mean, and its hold check wants the forwarded edge no earlier.
set gate [$block findInst $divider_gate]
if {$gate eq "NULL"} {
  stop_flow "divider gate $divider_gate not found"
}
set control_nets [tree_nets [[$gate findITerm GCLK] getNet]]
puts "ctl_clk tree: [llength $control_nets] nets before the clock gates"
set forward_port [$block findBTerm ctl_clk_out]
set port_net [$forward_port getNet]

# Keep the port's own net out of the feeds
# The forward buffer counts as a tree buffer, so its output net is among the tree nets, and feeding the buffer from
# it would close a loop with no way from ctl_clk to the port.
set control_nets [lsearch -all -inline -exact -not $control_nets $port_net]
set forward "NULL"
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set forward [$iterm getInst]
  }
}
if {$forward eq "NULL"} {
  set forward [odb::dbInst_create $block [[ord::get_db] findMaster $forward_buffer] ctl_clk_forward_buffer]
  set port_net [odb::dbNet_create $block ctl_clk_forward]
  $forward_port disconnect
  $forward_port connect $port_net
  [$forward findITerm Y] connect $port_net
}
# Choose the feed from arrivals taken before the buffer is touched, since the timer loses the forwarded clock
# while the buffer's input is reconnected.
lassign [pin_centre $forward_port] x y
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock ctl_clk -edge_triggered] -filter "name == CLK"] {
  lappend arrivals {*}[clock_arrival $pin ss late]
}
set aim [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $forward_clock_lag}]
set source [net_near_arrival $control_nets [expr {$aim - $clock_feed_delay}] $x $y ss]
if {$source eq "NULL"} {
  stop_flow "no ctl_clk tree net within $clock_feed_reach um of ctl_clk_out"
}
set arrival [clock_arrival [sta::db_to_sta_pin [net_driver $source]] ss late]
set input [$forward findITerm A]
$input disconnect
$input connect $source
$forward swapMaster [[ord::get_db] findMaster $forward_buffer]
$forward setLocation $x [expr {$y + [dbu 1.08]}]
$forward setPlacementStatus PLACED
set_dont_touch [get_cells [$forward getName]]
puts [format "ctl_clk_out buffer %s (%s) fed from %s at %.1f ps, %.1f ps behind the mean control register (slow corner, late)" \
  [$forward getName] $forward_buffer [$source getName] $arrival [expr {$arrival - $aim + $forward_clock_lag}]]
detailed_placement

save_stage 8_1_tree
