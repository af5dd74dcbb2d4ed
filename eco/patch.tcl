# White clip patch on the routed 1.0 layout

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
set_thread_count [setting_from_env ROUTE_THREADS $threads]
set report_dir [file join $layout_dir reports]
file mkdir $report_dir
set start_file [setting_from_env ECO_START ""]
set synth_netlist [setting_from_env ECO_NETLIST ""]
set chain_file [setting_from_env ECO_CHAINS ""]
foreach {name file} [list ECO_START $start_file ECO_NETLIST $synth_netlist ECO_CHAINS $chain_file] {
  if {$file eq "" || ![file exists $file]} {
    stop_flow "$name does not name an existing file ($file)"
  }
}
set prefix eco_clip_
set flop_master SDFHx1_ASAP7_75t_L

# Open the routed 1.0 database
read_db $start_file
set block [ord::get_db_block]
puts "eco: opened $start_file with [llength [$block getInsts]] cells"

# Note where every 1.0 cell stands, for the counts of the later stages, and where its extracted wires are
set stream [open [file join $layout_dir eco_start_cells.txt] w]
puts $stream "# start [file normalize $start_file]"
foreach inst [$block getInsts] {
  puts $stream [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
close $stream

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Index the scan flops by their register name, the flat name up to the suffix that synthesis added
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set name [plain [$inst getName]]
    dict lappend registers [string range $name 0 [string first \$ $name]-1] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    stop_flow "register $name not found once in the 1.0 database"
  }
  return [lindex [dict get $::registers $name] 0]
}

# Return the net of a register's only output, which carries its inverted value
proc qn {name} {
  return [[[register $name] findITerm QN] getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]]
}

# Find the reset copy in front of a register: the nearest register of that name in the fan-in of its D pin
# Buffers and inverters count as no level, so the copy is found however repair buffered it.
proc reset_copy {name copies} {
  set nets [list [[[register $name] findITerm D] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set found {}
    set inputs {}
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      set iterm [driver $net]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        if {[string first $copies [plain [$inst getName]]] == 0} {
          lappend found $inst
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          if {[is_buffer $inst]} {
            lappend nets [$input getNet]
          } else {
            lappend inputs [$input getNet]
          }
        }
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] > 1} {
      stop_flow "$name has [llength $found] $copies registers in front of it"
    }
    if {[llength $found] == 1} {
      return [lindex $found 0]
    }
    set nets $inputs
  }
  stop_flow "no $copies register found in front of $name"
}

# Return the clock net of a register after checking that it comes from the clock's root without another gate
proc ungated_clock {name domain} {
  set clock [[[register $name] findITerm CLK] getNet]
  set net $clock
  while {1} {
    if {$domain eq "clk" && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $::clock_port] >= 0} {
      return $clock
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      stop_flow "clock of $name does not reach $domain"
    }
    set inst [$iterm getInst]
    if {$domain eq "ctl_clk" && [plain [$inst getName]] eq $::divider_gate} {
      return $clock
    }
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      stop_flow "clock of $name passes [$inst getName] before reaching $domain"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Follow an input port through the buffers in front of its logic, and return the buffered net
proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    stop_flow "port $port not found"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

# Add one gate with a new net on its output, and return that net
proc gate {signal cell pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    stop_flow "no cell ${cell}_ASAP7_75t_L"
  }
  set inst [odb::dbInst_create $block $master $::prefix$signal]
  if {$inst eq "NULL"} {
    stop_flow "cell $::prefix$signal exists already"
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $net eq "NULL"} {
      stop_flow "$::prefix$signal: no pin $pin on $cell, or no net for it"
    }
    $iterm connect $net
  }
  set out [odb::dbNet_create $block $::prefix${signal}_net]
  [$inst findITerm Y] connect $out
  lappend ::new_cells $inst
  return $out
}

# Put a new net in front of a register's D pin, and return the net that drove it
proc take_d {name} {
  set pin [[register $name] findITerm D]
  set old [$pin getNet]
  $pin disconnect
  lappend ::changed_inputs $name
  return $old
}

proc drive_d {name net} {
  [[register $name] findITerm D] connect $net
}

# Add a register under the name that the patched synthesis gave it
proc new_register {name signal clock} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::flop_master] \
    [string map {[ \\[ ] \\]} $name]]
  set net [odb::dbNet_create [ord::get_db_block] $::prefix$signal]
  [$inst findITerm QN] connect $net
  [$inst findITerm CLK] connect $clock
  lappend ::new_cells $inst
  lappend ::new_registers $inst
  return $inst
}

set new_cells {}
set new_registers {}
set changed_inputs {}
set removed {}

# Take the new register names from the patched synthesis
set stream [open $synth_netlist]
set text [read $stream]
close $stream
foreach {group pattern} {clip {u_csr\.clip_level\[(\d+)\]\$\w+} white {u_matrix\.white_level\[(\d+)\]\$\w+}} {
  set names($group) [dict create]
  foreach {match name index} [regexp -all -inline "DFF\\w*\\s+\\\\($pattern)\\s" $text] {
    dict set names($group) $index $name
  }
  if {[lsort -integer [dict keys $names($group)]] ne {0 1 2 3 4 5 6 7 8 9 10 11}} {
    stop_flow "the patched netlist names [dict size $names($group)] $group registers, expected bits 0 to 11"
  }
}
unset text
puts "eco: register names from $synth_netlist, [dict get $names(clip) 0] to [dict get $names(white) 11]"

# Find the reset copies and clocks of both units
set port_reset [reset_copy u_csr.s_axil_awready control_reset\[]
set read_reset [reset_copy u_csr.s_axil_rdata\[0\] control_reset\[]
set core_reset [reset_copy u_matrix.product_valid core_reset\[]
puts "eco: reset copies: [plain [$port_reset getName]] (write port), [plain [$read_reset getName]] (read data),\
  [plain [$core_reset getName]] (matrix)"
set control_clock [ungated_clock u_csr.s_axil_awready ctl_clk]
set core_clock [ungated_clock u_matrix.product_valid clk]
puts "eco: clock leaves: [$control_clock getName] (ctl_clk), [$core_clock getName] (clk)"

# Add the registers
for {set i 0} {$i < 12} {incr i} {
  set clip($i) [new_register [dict get $names(clip) $i] level_qn_$i $control_clock]
  set white($i) [new_register [dict get $names(white) $i] white_qn_$i $core_clock]
  set not_level($i) [[$clip($i) findITerm QN] getNet]
  set not_white($i) [[$white($i) findITerm QN] getNet]
}
puts "eco: added 12 CSR registers on [$control_clock getName] and 12 matrix registers on [$core_clock getName]"

# Decode a CLIP write in its handshake cycle: no target bit, no error
set not_reset [[$port_reset findITerm QN] getNet]
set not_edge [qn u_clock_div.phase_copy]
set free_low [gate write_free_low AND5x1 [list A [qn u_csr.write_target\[0\]] B [qn u_csr.write_target\[1\]] \
  C [qn u_csr.write_target\[2\]] D [qn u_csr.write_target\[3\]] E [qn u_csr.write_target\[4\]]]]
set free_high [gate write_free_high AND4x1 [list A [qn u_csr.write_target\[5\]] B [qn u_csr.write_target\[6\]] \
  C [qn u_csr.write_target\[7\]] D [qn u_csr.write_target\[8\]]]]
set held [gate write_held NAND3x1 [list A [qn u_csr.write_error] B $free_low C $free_high]]
set no_write [gate no_write OR2x2 [list A [qn u_csr.s_axil_awready] B $held]]
set reset [gate reset INVx1 [list A $not_reset]]
set edge [gate edge INVx1 [list A $not_edge]]

# Select each strobed byte, for the register and for the level offered to the frame
# The reset is folded into the selects, so that the reset copy and control_edge each take four loads.
foreach byte {0 1} {
  set not_strobe [qn u_csr.write_strobe\[$byte\]]
  set take($byte) [gate take_$byte NOR3x1 [list A $no_write B $not_strobe C $reset]]
  set keep($byte) [gate keep_$byte OA21x2 [list A1 $no_write A2 $not_strobe B $not_reset]]
  set frame_take($byte) [gate frame_take_$byte AND2x2 [list A $edge B $take($byte)]]
  set frame_keep($byte) [gate frame_keep_$byte OR2x2 [list A $not_edge B $keep($byte)]]
}

# Write CLIP, reset to 0xFFF, and offer the frame the level after this edge
for {set i 0} {$i < 12} {incr i} {
  set byte [expr {$i < 8 ? 0 : 1}]
  set not_data [qn u_csr.write_data\[$i\]]
  [$clip($i) findITerm D] connect [gate next_$i AOI22x1 [list A1 $take($byte) A2 $not_data \
    B1 $keep($byte) B2 $not_level($i)]]
  set frame_inverted($i) [gate frame_inverted_$i AO22x2 [list A1 $frame_take($byte) A2 $not_data \
    B1 $frame_keep($byte) B2 $not_level($i)]]
}
puts "eco: CLIP write, reset and frame level: [llength $new_cells] cells so far"

# Decode the CLIP address on both ports
foreach {side port} {write s_axil_awaddr read s_axil_araddr} {
  for {set bit 2} {$bit < 16} {incr bit} {
    set address($bit) [port_net "$port\[$bit\]"]
  }
  # CLIP's byte address 0x0010 has address bit 4 set and bits 2, 3 and 5 to 15 clear.
  set high_a [gate ${side}_address_a OR4x1 [list A $address(2) B $address(3) C $address(5) D $address(6)]]
  set high_b [gate ${side}_address_b OR4x1 [list A $address(7) B $address(8) C $address(9) D $address(10)]]
  set high_c [gate ${side}_address_c OR5x1 [list A $address(11) B $address(12) C $address(13) D $address(14) \
    E $address(15)]]
  set zero($side) [gate ${side}_address_zero NOR3x1 [list A $high_a B $high_b C $high_c]]
  set other_address($side) [gate ${side}_address_other NAND2x1 [list A $address(4) B $zero($side)]]
  set address_bit($side) $address(4)
}

# Clear the write error of a CLIP write
drive_d u_csr.write_error [gate write_error AND2x2 [list A [take_d u_csr.write_error] B $other_address(write)]]

# Answer OKAY to a CLIP read
drive_d u_csr.s_axil_rresp\[1\] [gate read_error OA21x2 [list A1 [qn u_csr.s_axil_arready] A2 $other_address(read) \
  B [take_d u_csr.s_axil_rresp\[1\]]]]

# Read CLIP back on data bits 11 to 0, cleared by the read data reset copy
set not_read_reset [[$read_reset findITerm QN] getNet]
set read_off [gate read_off NAND3x1 [list A $address_bit(read) B $zero(read) C $not_read_reset]]
for {set i 0} {$i < 12} {incr i} {
  set level_bit [gate read_bit_$i NOR2x1 [list A $read_off B $not_level($i)]]
  drive_d u_csr.s_axil_rdata\[$i\] [gate read_data_$i OR2x2 [list A [take_d u_csr.s_axil_rdata\[$i\]] B $level_bit]]
}

# Read STATUS.REVISION as 1, in place of the tie cell on data bit 12
set tied [take_d u_csr.s_axil_rdata\[12\]]
set tie [driver $tied]
if {$tie eq "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]] || [llength [$tied getITerms]] != 1} {
  stop_flow "data bit 12 of s_axil_rdata is not held by a tie cell alone"
}
set status [gate status_target INVx1 [list A [qn u_csr.read_target\[3\]]]]
drive_d u_csr.s_axil_rdata\[12\] [gate revision AND2x2 [list A $status B $not_read_reset]]
set tie [$tie getInst]
lappend removed [list [plain [$tie getName]] [[$tie getMaster] getName] {*}[$tie getLocation] \
  "tie cell of s_axil_rdata\[12\], whose input now reads STATUS.REVISION"]
odb::dbInst_destroy $tie
odb::dbNet_destroy $tied
puts "eco: CSR address decode, write error, read response and read data: [llength $new_cells] cells so far"

# Sample the frame level when a frame's first pixel enters the matrix result, or 0xFFF when the frame is disabled
set not_valid [qn u_matrix.product_valid]
set not_side [qn u_matrix.product_side\[0\]]
set not_core_reset [[$core_reset findITerm QN] getNet]
set sample_raw [gate sample_enabled NOR3x1 [list A $not_valid B $not_side C [qn u_matrix.product_enable\[0\]]]]
set sample_take [gate sample_take AND2x2 [list A $not_core_reset B $sample_raw]]
set sample_keep [gate sample_keep OA21x2 [list A1 $not_valid A2 $not_side B $not_core_reset]]
for {set i 0} {$i < 12} {incr i} {
  [$white($i) findITerm D] connect [gate white_next_$i AOI22x1 [list A1 $sample_take A2 $frame_inverted($i) \
    B1 $sample_keep B2 $not_white($i)]]
  set white_true($i) [gate white_$i INVx2 [list A $not_white($i)]]
}

# Find the loads on the queue's side of each result bit
# Each result net drives the output queue's entries through an inverter and the next flop's scan input.
# Only the queue's side moves to the clipped value, so the scan chain stays as it is.
proc end_loads {iterm} {
  set inst [$iterm getInst]
  if {![is_buffer $inst]} {
    return [list $iterm]
  }
  set ends {}
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend ends {*}[end_loads $load]
    }
  }
  return $ends
}

for {set bit 0} {$bit < 36} {incr bit} {
  set not_pixel($bit) [qn u_matrix.out_pixel\[$bit\]]
  set queue_loads($bit) {}
  foreach iterm [$not_pixel($bit) getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set queue 0
    set elsewhere 0
    foreach end [end_loads $iterm] {
      if {[regexp {^u_queue\.g_entry\[\d+\]\.stored\[\d+\]} [plain [[$end getInst] getName]]] &&
          [[$end getMTerm] getName] eq "D"} {
        incr queue
      } else {
        incr elsewhere
      }
    }
    if {$queue > 0 && $elsewhere > 0} {
      stop_flow "[[$iterm getInst] getName] on out_pixel\[$bit\] leads both to the queue and elsewhere"
    }
    if {$queue > 0} {
      lappend queue_loads($bit) $iterm
    }
  }
  if {[llength $queue_loads($bit)] == 0} {
    stop_flow "out_pixel\[$bit\] reaches no queue entry"
  }
}

# Clip each colour to the white level
# The compare is the carry of x + ~w, kept inverted so that only the white level needs its true value, which the
# three colours share. A chain is low when the colour's bits so far lie above the white level's. The upper six bits
# are chained for both values of the lower carry and selected by it, since one 12-bit chain left the path to the
# queue 69 ps at placement. The chain is monotonic in its carry, so the select is one AND-OR gate.
proc carry_chain {name first bits carry} {
  set below $first
  foreach {not_pixel white_true} $bits {
    incr carry
    set below [gate ${name}_$carry MAJx2 [list A $not_pixel B $white_true C $below]]
  }
  return $below
}

foreach colour {red green blue} base {0 12 24} {
  set low {}
  set high {}
  for {set i 1} {$i < 12} {incr i} {
    if {$i < 6} {
      lappend low $not_pixel([expr {$base + $i}]) $white_true($i)
    } elseif {$i > 6} {
      lappend high $not_pixel([expr {$base + $i}]) $white_true($i)
    }
  }
  set first [gate ${colour}_below_1 OR2x2 [list A $not_pixel($base) B $white_true(0)]]
  set below_low [carry_chain ${colour}_below $first $low 1]
  set first [gate ${colour}_no_carry_7 OR2x2 [list A $not_pixel([expr {$base + 6}]) B $white_true(6)]]
  set below_no_carry [carry_chain ${colour}_no_carry $first $high 7]
  set first [gate ${colour}_carry_7 AND2x2 [list A $not_pixel([expr {$base + 6}]) B $white_true(6)]]
  set below_carry [carry_chain ${colour}_carry $first $high 7]
  set below [gate ${colour}_below AO21x2 [list A1 $below_low A2 $below_no_carry B $below_carry]]
  set above [gate ${colour}_above INVx3 [list A $below]]
  for {set i 0} {$i < 12} {incr i} {
    set bit [expr {$base + $i}]
    set clipped [gate pixel_$bit AO22x1 [list A1 $above A2 $not_white($i) B1 $below B2 $not_pixel($bit)]]
    foreach iterm $queue_loads($bit) {
      $iterm disconnect
      $iterm connect $clipped
    }
  }
}
puts "eco: white level sample and clip of 36 result bits: [llength $new_cells] cells in all"

# Check that every pin of the new cells is connected and every new net has a load
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND" && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ni {SE SI}} {
      stop_flow "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
    if {[$iterm isOutputSignal] && [llength [[$iterm getNet] getITerms]] < 2} {
      stop_flow "[$inst getName] drives nothing"
    }
  }
}

# Aim each new cell at the cells that it connects to: the driver of each input, the loads of its output
# Scan enable and scan input are left out, and the new cells settle among themselves over a few passes. A register
# leans on its clock leaf's buffer as much as on all its data pins together, since the leaf takes 12 more sinks
# and must keep its clock slew under the limit at the typical corner.
proc place_of {inst} {
  if {[dict exists $::targets [$inst getName]]} {
    return [dict get $::targets [$inst getName]]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set targets [dict create]
foreach inst $new_cells {
  dict set targets [$inst getName] {}
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      foreach other [$net getITerms] {
        if {$other ne $iterm && ([$iterm isOutputSignal] || [$other isOutputSignal])} {
          lappend points [place_of [$other getInst]]
        }
      }
    }
    set points [lsearch -all -inline -not $points {}]
    if {[lsearch -exact $new_registers $inst] >= 0} {
      set leaf [place_of [[driver [[$inst findITerm CLK] getNet]] getInst]]
      set points [concat $points [lrepeat [llength $points] $leaf]]
    }
    if {[llength $points] > 0} {
      set x 0
      set y 0
      foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      dict set targets [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}

# Load the rows around the new cells, each a list of {x0 x1 kind name} from west to east
# Fillers and decaps may give way to a new cell, every other cell stays, and sites in a fence are never used.
proc load_rows {x0 y0 x1 y1} {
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
    if {![dict exists $lines [$box yMin]] || [$box xMax] < $x0 || [$box xMin] > $x1} {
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
        "sites taken by [plain [$inst getName]]"]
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

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Place the registers first, then the gates from the widest down
set xs {}
set ys {}
dict for {name point} $targets {
  lappend xs [lindex $point 0]
  lappend ys [lindex $point 1]
}
load_rows [expr {[tcl::mathfunc::min {*}$xs] - 40000}] [expr {[tcl::mathfunc::min {*}$ys] - 40000}] \
  [expr {[tcl::mathfunc::max {*}$xs] + 40000}] [expr {[tcl::mathfunc::max {*}$ys] + 40000}]
set order [lsort -integer -decreasing -index 0 [lmap inst $new_cells {list [[$inst getMaster] getWidth] $inst}]]
set distance 0.0
foreach entry $order {
  set inst [lindex $entry 1]
  lassign [dict get $targets [$inst getName]] tx ty
  place_cell $inst $tx $ty
  set box [$inst getBBox]
  set distance [expr {$distance + [distance [center $inst] [list $tx $ty]]}]
}
set decaps [llength [lsearch -all -index 1 $removed DECAP*]]
set fillers [llength [lsearch -all -index 1 $removed FILLER*]]
puts [format "eco: placed %d new cells, on average %.2f um from their targets; %d decaps and %d fillers gave way" \
  [llength $new_cells] [expr {[microns $distance] / [llength $new_cells]}] $decaps $fillers]

# Read the 1.0 scan chains
set stream [open $chain_file]
set chain_lines [split [string trimright [read $stream] \n] \n]
close $stream
set chain_header [lindex $chain_lines 0]
set chains {}
foreach line [lrange $chain_lines 1 end] {
  if {[lindex $line 0] eq "chain"} {
    lappend chains [list [lrange $line 1 end] {}]
  } else {
    lset chains end 1 [concat [lindex $chains end 1] [list [string trim $line]]]
  }
}

# Count the loads of every scan enable buffer's net, by the place of the buffer
set scan_enables {}
# Only the tree's own buffers count: the same cell serves the clock tree and timing repair elsewhere.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_enable_buffer || ![string match scan_enable_buffer_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
  lappend scan_enables [list $net [center $inst] $loads]
}
if {[llength $scan_enables] == 0} {
  stop_flow "no $scan_enable_buffer found on the scan enable tree"
}

# Take the scan enable of the nearest buffer that has a load to spare
# The neighbours' nets are full, since the 1.0 tree gave each buffer the limit where it could.
proc scan_enable_for {inst} {
  set best -1
  for {set index 0} {$index < [llength $::scan_enables]} {incr index} {
    lassign [lindex $::scan_enables $index] net at loads
    if {$loads >= $::scan_enable_fanout_limit} {
      continue
    }
    set length [distance $at [center $inst]]
    if {$best < 0 || $length < $best_length} {
      set best $index
      set best_length $length
    }
  }
  if {$best < 0} {
    stop_flow "no scan enable buffer has a load to spare for [$inst getName]"
  }
  lassign [lindex $::scan_enables $best] net at loads
  lset ::scan_enables $best 2 [expr {$loads + 1}]
  return $net
}

# Thread a group of new registers into the hop of a chain that passes them closest
# The hop must be a plain link from one flop's QN to the next one's SI. It is broken and rejoined through the group,
# walking from the flop before the hop to the nearest new flop each time.
proc stitch {group domain} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach inst $group {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set middle [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
  set best {}
  for {set index 0} {$index < [llength $::chains]} {incr index} {
    lassign [lindex $::chains $index] header flops
    if {[lindex $header 1] ne $domain} {
      continue
    }
    for {set k 0} {$k + 1 < [llength $flops]} {incr k} {
      set before [register [string range [lindex $flops $k] 0 [string first \$ [lindex $flops $k]]-1]]
      set after [register [string range [lindex $flops $k+1] 0 [string first \$ [lindex $flops $k+1]]-1]]
      if {[[$after findITerm SI] getNet] ne [[$before findITerm QN] getNet]} {
        continue
      }
      set cost [expr {[distance [center $before] $middle] + [distance $middle [center $after]] -
        [distance [center $before] [center $after]]}]
      if {[llength $best] == 0 || $cost < [lindex $best 0]} {
        set best [list $cost $index $k $before $after]
      }
    }
  }
  if {[llength $best] == 0} {
    stop_flow "no plain hop on a $domain chain"
  }
  lassign $best cost index k before after
  set walk {}
  set left $group
  set here [center $before]
  while {[llength $left] > 0} {
    set next [lindex [lsort -integer -index 0 [lmap inst $left {list [distance $here [center $inst]] $inst}]] 0 1]
    lappend walk $next
    set here [center $next]
    set left [lsearch -all -inline -not -exact $left $next]
  }
  set net [[$after findITerm SI] getNet]
  [$after findITerm SI] disconnect
  foreach inst $walk {
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect [scan_enable_for $inst]
    set net [[$inst findITerm QN] getNet]
  }
  [$after findITerm SI] connect $net
  set names [lmap inst $walk {plain [$inst getName]}]
  lassign [lindex $::chains $index] header flops
  lset header 2 [expr {[llength $flops] + [llength $walk]}]
  lset ::chains $index [list $header [linsert $flops $k+1 {*}$names]]
  set length [expr {-[distance [center $before] [center $after]]}]
  set here [center $before]
  foreach inst [concat $walk [list $after]] {
    set length [expr {$length + [distance $here [center $inst]]}]
    set here [center $inst]
  }
  puts [format "eco: chain %d (%s) takes %d flops between %s and %s, now %d long, %.1f um more scan wire" $index $domain \
    [llength $walk] [plain [$before getName]] [plain [$after getName]] [lindex $header 2] [microns $length]]
}

# Stitch the new registers into scan: CSR ones into the ctl_clk chain, matrix ones into the nearest clk chain
stitch [lmap i {0 1 2 3 4 5 6 7 8 9 10 11} {set clip($i)}] ctl_clk
stitch [lmap i {0 1 2 3 4 5 6 7 8 9 10 11} {set white($i)}] clk

set fullest [tcl::mathfunc::max {*}[lmap entry $scan_enables {lindex $entry 2}]]
puts "eco: scan enable buffers drive at most $fullest pins after the stitch (limit $scan_enable_fanout_limit)"
if {$fullest > $scan_enable_fanout_limit} {
  stop_flow "a scan enable buffer drives $fullest pins, over $scan_enable_fanout_limit"
}

# Write the chain table in the format of the 1.0 stitch
set stream [open [file join $layout_dir scan_chains.txt] w]
puts $stream $chain_header
foreach chain $chains {
  lassign $chain header flops
  puts $stream "chain [join $header]"
  foreach flop $flops {
    puts $stream "  $flop"
  }
}
close $stream
puts "eco: wrote [file join $layout_dir scan_chains.txt]"

# Check the register fanout limit, counted through buffers and inverters
source [file join $flow_dir fanout.tcl]
if {[report_register_fanout $fanout_limit [file join $report_dir eco_register_fanout.rpt]] > 0} {
  stop_flow "registers over the fanout limit of $fanout_limit after the patch"
}

# Connect the supplies of the new cells and check the placement
global_connect
check_supply_pins
check_placement -verbose

# Report what was added and removed, and which register inputs changed
set stream [open [file join $report_dir eco_changes.txt] w]
puts $stream "Release 1.1 white clip patch of [file tail $start_file]"
puts $stream "\nAdded registers ([llength $new_registers])"
foreach inst $new_registers {
  puts $stream [format "  %-36s %-22s %9.3f %9.3f" [plain [$inst getName]] [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] {microns $value}]]
}
set gates [lmap inst $new_cells {expr {[lsearch -exact $new_registers $inst] < 0 ? $inst : [continue]}}]
puts $stream "\nAdded gates ([llength $gates])"
foreach inst $gates {
  puts $stream [format "  %-36s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] {microns $value}]]
}
puts $stream "\nRegister inputs changed ([llength $changed_inputs])"
foreach name $changed_inputs {
  puts $stream "  $name"
}
puts $stream "\nRemoved cells ([llength $removed])"
foreach entry $removed {
  lassign $entry name master x y reason
  puts $stream [format "  %-36s %-22s %9.3f %9.3f  %s" $name $master [microns $x] [microns $y] $reason]
}
close $stream
puts "eco: added [llength $new_registers] registers and [llength $gates] gates, removed [llength $removed] cells,\
  listed in [file join $report_dir eco_changes.txt]"

save_stage 1_patched
