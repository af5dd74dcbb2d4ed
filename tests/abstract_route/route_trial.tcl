# Routing trial of a hand-off abstract

set test_dir [file dirname [file normalize [info script]]]
source [file join [file dirname [file dirname $test_dir]] flow settings.tcl]
set abstract_lef [setting_from_env ROUTE_TRIAL_LEF [file join $root_dir views ccm5 ccm5.lef]]
set macro_name [setting_from_env ROUTE_TRIAL_MACRO ccm5]
set tag [setting_from_env ROUTE_TRIAL_NAME $macro_name]
set out_dir [setting_from_env ROUTE_TRIAL_OUT [file join $build_dir abstract_route $tag]]
set pin_offset [setting_from_env ROUTE_TRIAL_OFFSET 0]
set route_threads [setting_from_env ROUTE_TRIAL_THREADS 4]
file mkdir $out_dir

# Report progress and the verdict, which make reads
proc fail {message} {
  puts "abstract-route $::tag: FAIL: $message"
  exit 1
}

proc step {message} {
  puts "abstract-route $::tag: $message"
}

proc um {dbu} {
  return [format %.3f [expr {double($dbu) / $::dbu}]]
}

# Read the kit and the abstract
if {![file exists $abstract_lef]} {
  fail "$abstract_lef not found"
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $abstract_lef
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $macro_name]
if {$master eq "NULL" || ![$master isBlock]} {
  fail "no block macro $macro_name in $abstract_lef"
}
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
step "read $abstract_lef, macro $macro_name [um $width] x [um $height] um"

# Place the block in R0 at the die centre
# The margins keep the lower-left corner on the grid that the integration notes give (0.192 um in x, 2.16 um
# in y), so that the block's pins and bands fall on the platform's tracks.
set margin_x [expr {round(30.72 * $dbu)}]
set margin_y [expr {round(30.24 * $dbu)}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
# Create the top, with or without the technology, which database versions take differently
if {[catch {odb::dbChip_create $db $tech} chip]} {
  set chip [odb::dbChip_create $db]
}
set block [odb::dbBlock_create $chip abstract_route_top]
$block setDefUnits $dbu
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
set inst [odb::dbInst_create $block $master u_block]
$inst setOrient R0
$inst setLocation $margin_x $margin_y
$inst setPlacementStatus FIRM
set outline [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
step "die [um $die_width] x [um $die_height] um, block in R0 at [um $margin_x] [um $margin_y] um"

# Lay the platform's tracks
source [file join $platform_dir openRoad make_tracks.tcl]

# Add a top pin
proc add_top_pin {net name direction layer box} {
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  $bterm setSigType SIGNAL
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$box
  $bpin setPlacementStatus FIRM
}

# Connect each signal pin to a top pin
# A top pin copies the shape and layer of the block pin it faces, on the die edge of the same side, moved along
# the edge by the offset. Any offset but 0 makes the router step aside outside the block.
set offset [expr {round($pin_offset * $dbu)}]
set pin_depth [expr {round($pin_length * $dbu)}]
set pin_nets {}
set sides [dict create west 0 east 0 south 0 north 0]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[llength $boxes] != 1} {
    fail "pin $name has [llength $boxes] shapes, expected one"
  }
  set box [lindex $boxes 0]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  set y1 [expr {$y1 + $margin_y + $offset}]
  set y2 [expr {$y2 + $margin_y + $offset}]
  set x1 [expr {$x1 + $margin_x + $offset}]
  set x2 [expr {$x2 + $margin_x + $offset}]
  if {[$box xMin] == 0} {
    set side west
    set top_box [list 0 $y1 $pin_depth $y2]
  } elseif {[$box xMax] == $width} {
    set side east
    set top_box [list [expr {$die_width - $pin_depth}] $y1 $die_width $y2]
  } elseif {[$box yMin] == 0} {
    set side south
    set top_box [list $x1 0 $x2 $pin_depth]
  } elseif {[$box yMax] == $height} {
    set side north
    set top_box [list $x1 [expr {$die_height - $pin_depth}] $x2 $die_height]
  } else {
    fail "pin $name lies on no edge of the block"
  }
  dict incr sides $side
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  [$inst findITerm $name] connect $net
  add_top_pin $net $name [$mterm getIoType] [$box getTechLayer] $top_box
  lappend pin_nets $net
}
set pin_count [llength $pin_nets]
step "$pin_count signal pins: [join [lmap {side count} $sides {list $side $count}] {, }], top pins moved by\
  $pin_offset um"
if {$pin_count == 0} {
  fail "the block has no signal pins"
}

# Compute the bands by the floorplan's rule
# They are not read from the abstract, so that an abstract which closes a band is caught by the bus nets.
set m7 [$tech findLayer M7]
set track_count [expr {int(floor(($width / double($dbu) - $m7_offset) / $m7_pitch)) + 1}]
set reserved [expr {$track_count / 3}]
set slice [expr {double($track_count) / $m7_band_count}]
set bands {}
for {set band 0} {$band < $m7_band_count} {incr band} {
  set tracks [expr {($band + 1) * $reserved / $m7_band_count - $band * $reserved / $m7_band_count}]
  set first [expr {int(round($band * $slice + ($slice - $tracks) / 2.0))}]
  lappend bands [list \
    [expr {$margin_x + round(($m7_offset + ($first - 0.5) * $m7_pitch) * $dbu)}] \
    [expr {$margin_x + round(($m7_offset + ($first + $tracks - 0.5) * $m7_pitch) * $dbu)}] \
    [expr {$margin_x + round(($m7_offset + ($first + $tracks / 2) * $m7_pitch) * $dbu)}]]
}
step "M7 bands at x [join [lmap band $bands {format %s-%s [um [lindex $band 0]] [um [lindex $band 1]]}] {, }] um"

# Add one bus net per band
# Its pins are on M7 at the north and south die edges, on the band's middle track, so it needs no other layer.
set m7_width [$m7 getWidth]
set bus_nets {}
foreach band $bands {
  lassign $band x1 x2 track
  set index [llength $bus_nets]
  set net [odb::dbNet_create $block bus_band$index]
  $net setSigType SIGNAL
  set left [expr {$track - $m7_width / 2}]
  set right [expr {$left + $m7_width}]
  add_top_pin $net bus_band${index}_north INPUT $m7 [list $left [expr {$die_height - $pin_depth}] $right $die_height]
  add_top_pin $net bus_band${index}_south OUTPUT $m7 [list $left 0 $right $pin_depth]
  lappend bus_nets $net
}
step "[llength $bus_nets] bus nets, one on the middle track of each band"

# Route globally
set_thread_count $route_threads
set_routing_layers -signal $signal_layers
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 0
}
step "global route on $signal_layers with $route_threads threads"
set start [clock milliseconds]
if {[catch {global_route -verbose -congestion_report_file [file join $out_dir congestion.rpt]} message]} {
  fail "global route stopped: $message"
}
step "global route took [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"

# Route in detail
# A pin without an access point stops the router with an error, which is caught so that the verdict names it.
set drc_file [file join $out_dir route_drc.rpt]
file delete $drc_file
step "detailed route on M2 to $top_signal_layer"
set start [clock milliseconds]
if {[catch {detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
  -verbose 1} message]} {
  fail "detailed route stopped: $message"
}
step "detailed route took [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"

# Count the router violations
if {![file exists $drc_file]} {
  fail "the router wrote no violation report"
}
set stream [open $drc_file]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
step "router DRC violations: $violations"

# Save the routed top as DEF
write_def [file join $out_dir route_trial.def]

# List a net's metal as pieces, each a list of boxes {layer x1 y1 x2 y2}
# A segment is a piece of one box, and a via a piece of its boxes on the two routing layers.
proc wire_pieces {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set pieces {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        lappend pieces [list [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set point [odb::dbWirePathShape_point_get $path_shape]
      set x [$point getX]
      set y [$point getY]
      set boxes {}
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      }
      lappend pieces $boxes
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  return $pieces
}

# Shift a block box into top coordinates
proc block_box {box} {
  return [list [[$box getTechLayer] getName] [expr {[$box xMin] + $::margin_x}] [expr {[$box yMin] + $::margin_y}] \
    [expr {[$box xMax] + $::margin_x}] [expr {[$box yMax] + $::margin_y}]]
}

# List a net's terminals as pieces
proc terminal_pieces {net} {
  set pieces {}
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [block_box $box]
      }
    }
    lappend pieces $boxes
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pieces $boxes
  }
  return $pieces
}

# Test two pieces for contact
proc touch {first second} {
  foreach a $first {
    lassign $a layer_a ax1 ay1 ax2 ay2
    foreach b $second {
      lassign $b layer_b bx1 by1 bx2 by2
      if {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        return 1
      }
    }
  }
  return 0
}

# Test whether a wire joins all terminals, spreading out from the first
proc joins_terminals {wire terminals} {
  set pieces [concat $terminals $wire]
  set reached [dict create 0 1]
  set queue [list 0]
  while {[llength $queue]} {
    set current [lindex $pieces [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    for {set index 0} {$index < [llength $pieces]} {incr index} {
      if {![dict exists $reached $index] && [touch $current [lindex $pieces $index]]} {
        dict set reached $index 1
        lappend queue $index
      }
    }
  }
  for {set index 0} {$index < [llength $terminals]} {incr index} {
    if {![dict exists $reached $index]} {
      return 0
    }
  }
  return 1
}

# Check the pin nets
set unrouted {}
foreach net $pin_nets {
  set wire [wire_pieces $net]
  if {![llength $wire] || ![joins_terminals $wire [terminal_pieces $net]]} {
    lappend unrouted [$net getName]
  }
}
set routed_pins [expr {$pin_count - [llength $unrouted]}]
step "pin nets joined to their block pin: $routed_pins of $pin_count"
if {[llength $unrouted]} {
  step "pin nets not joined: [join [lrange $unrouted 0 19] {, }][expr {[llength $unrouted] > 20 ? ", ..." : ""}]"
}

# Check the bus nets
# Every box over the block must lie on M7 within the band, and those boxes must span the block's height, so a
# net that goes round the block fails too.
lassign $outline left bottom right top
set crossing 0
set bus_failures {}
foreach net $bus_nets band $bands {
  lassign $band band_left band_right
  set name [$net getName]
  set wire [wire_pieces $net]
  set problems {}
  if {![llength $wire] || ![joins_terminals $wire [terminal_pieces $net]]} {
    lappend unrouted $name
    lappend problems "not joined to its pins"
  }
  set spans {}
  set outside 0
  foreach piece $wire {
    foreach box $piece {
      lassign $box layer x1 y1 x2 y2
      if {$x2 <= $left || $x1 >= $right || $y2 <= $bottom || $y1 >= $top} {
        continue
      }
      if {$layer ne "M7" || $x1 < $band_left || $x2 > $band_right} {
        incr outside
      } else {
        lappend spans [list [expr {max($y1, $bottom)}] [expr {min($y2, $top)}]]
      }
    }
  }
  if {$outside} {
    lappend problems "$outside boxes over the block off M7 or outside the band"
  }
  set reach $bottom
  foreach span [lsort -integer -index 0 $spans] {
    if {[lindex $span 0] > $reach} {
      break
    }
    set reach [expr {max($reach, [lindex $span 1])}]
  }
  if {$reach < $top} {
    lappend problems "its M7 wire in the band covers the block only up to y [um $reach] um"
  }
  set length [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength]}]
  if {[llength $problems]} {
    lappend bus_failures $name
    step "$name: band [um $band_left]-[um $band_right] um, wire [um $length] um, FAIL: [join $problems {, }]"
  } else {
    incr crossing
    step "$name: band [um $band_left]-[um $band_right] um, wire [um $length] um, crosses on M7 inside the band"
  }
}

# Check the wires against the obstructions
# The router does not count a wire that overlaps an obstruction covering the pin it reaches, so a closed
# opening would pass its own check. An obstruction counts as wide metal, so a wire must keep the layer's wide
# spacing from it, which is the margin that the openings leave around each pin.
set wide [expr {max($width, $height)}]
set obstructions [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    dict lappend obstructions [$layer getName] [block_box $box]
  }
}
set clearance [dict create]
dict for {name boxes} $obstructions {
  dict set clearance $name [[$tech findLayer $name] getSpacing $wide $wide]
}
set shorts 0
set spacings 0
set offenders [dict create]
foreach net [concat $pin_nets $bus_nets] {
  foreach piece [wire_pieces $net] {
    foreach box $piece {
      lassign $box layer x1 y1 x2 y2
      if {![dict exists $obstructions $layer]} {
        continue
      }
      set spacing [dict get $clearance $layer]
      foreach obstruction [dict get $obstructions $layer] {
        lassign $obstruction - ox1 oy1 ox2 oy2
        set dx [expr {max(0, $ox1 - $x2, $x1 - $ox2)}]
        set dy [expr {max(0, $oy1 - $y2, $y1 - $oy2)}]
        if {$dx >= $spacing || $dy >= $spacing} {
          continue
        }
        if {$dx == 0 && $dy == 0} {
          incr shorts
          dict lappend offenders [$net getName] "short on $layer"
        } elseif {hypot($dx, $dy) < $spacing} {
          incr spacings
          dict lappend offenders [$net getName] "[um [expr {round(hypot($dx, $dy))}]] um from an obstruction on $layer"
        }
      }
    }
  }
}
step "wires against the abstract's obstructions: $shorts shorts, $spacings under the wide spacing\
  ([join [lmap {name spacing} $clearance {format "%s %s" $name [um $spacing]}] {, }] um),\
  on [dict size $offenders] nets"
set shown 0
dict for {name problems} $offenders {
  if {[incr shown] > 20} {
    step "and [expr {[dict size $offenders] - 20}] more nets"
    break
  }
  step "$name: [join [lsort -unique $problems] {, }]"
}

# Write the summary and verdict
set net_count [llength [$block getNets]]
set routed_nets [expr {$net_count - [llength $unrouted]}]
set summary [file join $out_dir summary.txt]
set stream [open $summary w]
puts $stream "abstract $abstract_lef"
puts $stream "macro $macro_name"
puts $stream "pin_offset_um $pin_offset"
puts $stream "signal_pins $pin_count"
puts $stream "nets $net_count"
puts $stream "nets_routed $routed_nets"
puts $stream "pin_nets_joined $routed_pins"
puts $stream "bus_nets_crossing [llength $bus_nets] $crossing"
puts $stream "router_drc $violations"
puts $stream "obstruction_shorts $shorts"
puts $stream "obstruction_spacing $spacings"
close $stream
step "nets $net_count, routed $routed_nets, router DRC $violations, obstruction faults\
  [expr {$shorts + $spacings}], bus nets crossing in their bands $crossing of [llength $bus_nets]"
set failures {}
if {[llength $unrouted]} {
  lappend failures "[llength $unrouted] of $net_count nets not joined to their pins"
}
if {[llength $bus_failures]} {
  lappend failures "bus nets not crossing in their bands: [join $bus_failures {, }]"
}
if {$shorts + $spacings > 0} {
  lappend failures "wires of [dict size $offenders] nets meet the abstract's obstructions ($shorts shorts,\
    $spacings too close)"
}
if {$violations > 0} {
  lappend failures "$violations router DRC violations in $drc_file"
}
if {[llength $failures]} {
  fail [join $failures {; }]
}
puts "abstract-route $tag: PASS"
