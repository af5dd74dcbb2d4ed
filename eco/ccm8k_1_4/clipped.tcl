# Release 1.4 of ccm8k: STATUS.CLIPPED in metal alone

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow common.tcl]
set_thread_count [setting_from_env ROUTE_THREADS $threads]
set start_database [setting_from_env ECO_START ""]
set report_dir [file join $layout_dir reports]
file mkdir $report_dir
set start [clock seconds]

# Open release 1.3's final database, which this stage only reads
if {$start_database eq "" || ![file exists $start_database]} {
  stop_flow "ECO_START must name release 1.3's 12_final.odb (found '$start_database')"
}
if {[file normalize $layout_dir] eq [file normalize [file dirname $start_database]]} {
  stop_flow "LAYOUT_DIR must not be the folder of the database that the change starts from"
}
read_views SS
read_db $start_database
set_layer_values
set block [ord::get_db_block]

# Note every cell's place, master and orientation, and every net's wiring
proc wiring {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? "" : "[$wire length] [$wire count]"}]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set wired [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wired [$net getName] [wiring $net]
  }
}

# Release a dont_touch cell or net for one change, and keep it afterwards
# The spare gates, tie nets and revision cells are dont_touch, and the database refuses to rewire them.
proc with_touch {objects body} {
  foreach object $objects {
    $object setDoNotTouch 0
  }
  uplevel 1 $body
  foreach object $objects {
    $object setDoNotTouch 1
  }
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  stop_flow "[$inst getName] has no output pin"
}

# Find a net by name, creating the change's own nets (eco_*) on first use
set touched [dict create]
set created {}
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      stop_flow "net $name not found in the release 1.3 database"
    }
    set net [odb::dbNet_create $block $name]
    lappend ::created $name
  }
  if {[$net isSpecial]} {
    stop_flow "net $name is a supply net"
  }
  dict set ::touched $name $net
  return $net
}

# Move a revision bit's net from one tie cell of its pair to the other
proc move_bit {bit from to} {
  set block [ord::get_db_block]
  set cells {}
  foreach level [list $from $to] {
    set inst [$block findInst "u_csr.u_revision.u_bit${bit}_$level"]
    if {$inst eq "NULL"} {
      stop_flow "revision cell u_csr.u_revision.u_bit${bit}_$level not found"
    }
    lappend cells $inst
  }
  lassign $cells old new
  set net [[output_pin $old] getNet]
  if {$net eq "NULL" || [[output_pin $new] getNet] ne "NULL"} {
    stop_flow "revision bit $bit: expected its net on the $from cell and the $to cell open"
  }
  with_touch $cells {
    [output_pin $old] disconnect
    [output_pin $new] connect $net
  }
  dict set ::touched [$net getName] $net
  puts "revision bit $bit: net [$net getName] moved from the $from cell to the $to cell"
}

# Give a spare a function: each pin takes the named net
# An input must still be on its cluster's tie net, and an output must be open; a flop keeps its clock and its
# scan connections, and its QN stays on its chain net, which the logic then reads.
set used [dict create]
set taps {}
proc take_spare {name function pins} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} $name -> cluster kind]} {
    stop_flow "spare $name not found"
  }
  set tie [$block findNet "spare_${cluster}_tie"]
  set changes {}
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      stop_flow "spare $name has no pin $pin"
    }
    set net [eco_net $net_name]
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        stop_flow "spare $name is not free: $pin drives [[$iterm getNet] getName]"
      }
    } elseif {[$iterm getNet] ne $tie} {
      stop_flow "spare $name is not free: $pin is not on spare_${cluster}_tie"
    }
    lappend changes $iterm $net
    if {![$iterm isOutputSignal] && ![string match eco_* $net_name]} {
      lappend ::taps [list $net_name $name/$pin $function]
    }
  }
  set objects [list $tie]
  if {[$inst isDoNotTouch]} {
    lappend objects $inst
  }
  with_touch $objects {
    foreach {iterm net} $changes {
      $iterm disconnect
      $iterm connect $net
    }
  }
  dict set ::touched [$tie getName] $tie
  dict set ::used $name [list $cluster $kind $function]
  puts [format "spare %-18s %-28s %s" $name $function [join $pins " "]]
}

# Move one input of a release 1.3 cell to another net
proc move_pin {inst_name pin net_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    stop_flow "pin $inst_name/$pin not found"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [eco_net $net_name]
  set objects [expr {[$inst isDoNotTouch] ? [list $inst] : {}}]
  with_touch $objects {
    $iterm disconnect
    $iterm connect $net
  }
  dict set ::touched [$old getName] $old
  puts "pin $inst_name/$pin moved from [$old getName] to $net_name"
}

global_route -start_incremental

# Set REVISION to 4: bits 0 and 1 to their low cells, bit 2 to its high cell
move_bit 0 high low
move_bit 1 high low
move_bit 2 low high

# Rebuild each colour's clamp decision as keep = carry_21 ? keep_with : keep_without
# The matrix has no net of keep itself: synthesis merged it into the result bits. Its carry into bit 21,
# keep_without and the complement of keep_with are nets of their own in each colour. The carry is taken only as
# the complement, which a strong cell drives, and inverted in the cluster: its true net comes from an x1 inverter
# on the stage's worst path, which a spare load slowed by 23 ps at SS.
take_spare spare_9_inv_0    {carry 21 of colour 0} {A u_matrix._0372_ Y eco_clipped_carry_0}
take_spare spare_9_oai22_0  {keep of colour 0} {A1 u_matrix._0372_ A2 u_matrix._0297_ B1 eco_clipped_carry_0 B2 u_matrix._0374_ Y eco_clipped_keep_0}
take_spare spare_8_nand2_1  {carry 21 of colour 1} {A u_matrix._0511_ B u_matrix._0511_ Y eco_clipped_carry_1}
take_spare spare_8_aoi22_0  {keep of colour 1} {A1 eco_clipped_carry_1 A2 u_matrix._0535_ B1 u_matrix._0511_ B2 u_matrix._0537_ Y eco_clipped_keep_1}
take_spare spare_59_inv_0   {carry 21 of colour 2} {A u_matrix._0674_ Y eco_clipped_carry_2}
take_spare spare_59_aoi22_0 {keep of colour 2} {A1 eco_clipped_carry_2 A2 u_matrix._0698_ B1 u_matrix._0674_ B2 u_matrix._0700_ Y eco_clipped_keep_2}

# Register the matrix term: product_valid & product_enable[0] & any colour clamped
take_spare spare_8_nand2_0  {keep of colours 1 and 2, low} {A eco_clipped_keep_1 B eco_clipped_keep_2 Y eco_clipped_keep_12_n}
take_spare spare_8_inv_0    {keep of colours 1 and 2} {A eco_clipped_keep_12_n Y eco_clipped_keep_12}
take_spare spare_72_nor2_0  {enabled pixel in the stage} {A u_matrix._0219_ B u_matrix._0001_ Y eco_clipped_enabled}
take_spare spare_72_nand2_0 {no enabled pixel} {A eco_clipped_enabled B eco_clipped_enabled Y eco_clipped_enabled_n}
take_spare spare_72_aoi22_0 {clamp_seen next state} {A1 eco_clipped_keep_12 A2 eco_clipped_keep_0 B1 eco_clipped_enabled_n B2 eco_clipped_enabled_n Y eco_clipped_clamp_next}
take_spare spare_72_flop_0  {clamp_seen} {D eco_clipped_clamp_next}

# Decode the clearing write: control_edge, the STATUS write, write data bit 10 and the strobe of byte 1
take_spare spare_121_nand2_0 {write at the control edge, low} {A _5147_ B u_csr._0065_ Y eco_clipped_write_edge_n}
take_spare spare_1_nand2_0   {STATUS strobe of byte 1, low} {A u_csr._0265_ B u_csr._0068_ Y eco_clipped_status_strobe_n}
take_spare spare_121_nor2_0  {STATUS write at the edge} {A eco_clipped_write_edge_n B eco_clipped_status_strobe_n Y eco_clipped_status_write}
take_spare spare_122_inv_0   {write data bit 10} {A _0237_ Y eco_clipped_data_10}
take_spare spare_121_nand2_1 {status_clear, low} {A eco_clipped_status_write B eco_clipped_data_10 Y eco_clipped_clear_n}

# Set the sticky flag from the matrix term, the white clip's term qualified by out_valid, or its own value
# out_valid stands at the east end of the stage, about 70 um from the flag, so a spare BUFx4 beside it drives
# the long net.
take_spare spare_79_nor2_0   {no colour lowered by 1 or 2} {A net710 B net712 Y eco_clipped_lowered_12_n}
take_spare spare_79_nand2_0  {any colour lowered} {A eco_clipped_lowered_12_n B u_queue._0842_ Y eco_clipped_lowered}
take_spare spare_100_buf_0   {out_valid} {A u_queue._0819_ Y eco_clipped_out_valid}
take_spare spare_72_inv_0    {status_clipped} {A spare_72_flop_1_qn Y eco_clipped_status}
take_spare spare_79_aoi22_0  {neither clipped nor held, low} {A1 eco_clipped_out_valid A2 eco_clipped_lowered B1 eco_clipped_status B2 eco_clipped_clear_n Y eco_clipped_set_n}
take_spare spare_72_oai22_0  {status_clipped next state} {A1 u_matrix._0231_ A2 spare_72_flop_0_qn B1 u_matrix._0231_ B2 eco_clipped_set_n Y eco_clipped_status_next}
take_spare spare_72_flop_1   {status_clipped} {D eco_clipped_status_next}

# Read the flag into STATUS bit 10 beside the other sources of read data bit 10
take_spare spare_1_aoi22_0 {read data bit 10, low} {A1 eco_clipped_status A2 u_csr._0102_ B1 u_csr._0161_ B2 u_csr._0161_ Y eco_clipped_read_n}
take_spare spare_1_inv_0   {read data bit 10} {A eco_clipped_read_n Y eco_clipped_read}
move_pin u_csr._0630_ A2 eco_clipped_read

# Act on a transfer only at its handshake
# The port registers write_ready and read_ready raise the readies, and every action of a write or read took them
# alone. Each action now takes write_ready & awvalid & wvalid, or read_ready & arvalid, so that a transfer whose
# master drops its valids in reset does nothing. The busy terms of the start logic take the new terms too, which
# changes no start, since a start needs the same valids. write_ready_before keeps write_ready itself.
proc net_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
    stop_flow "pin $inst_name/$pin not found or open"
  }
  return [[$inst findITerm $pin] getNet]
}

# Find the net that a port's input buffer drives
proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    stop_flow "port $port not found"
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    stop_flow "port $port: expected one input buffer"
  }
  return [[output_pin [[lindex $loads 0] getInst]] getNet]
}

# Take the free spare of a kind nearest to a cell
proc nearest_spare {kind inst_name} {
  set block [ord::get_db_block]
  lassign [[$block findInst $inst_name] getLocation] x y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_(\\d+)_${kind}_\\d+\$" $name -> cluster] || [dict exists $::used $name]} {
      continue
    }
    set tie [$block findNet "spare_${cluster}_tie"]
    set free 1
    foreach iterm [$inst getITerms] {
      if {([$iterm isInputSignal] && [$iterm getNet] ne $tie) || ([$iterm isOutputSignal] && [$iterm getNet] ne "NULL")} {
        set free 0
      }
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$free && ($best eq "" || $distance < $best_distance)} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    stop_flow "no free $kind spare left"
  }
  return $best
}

# Move every load of a net but the listed pins to another net
proc move_loads {net_name to keep} {
  set net [[ord::get_db_block] findNet $net_name]
  set moved 0
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal] && $pin ni $keep} {
      move_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] $to
      incr moved
    }
  }
  return $moved
}

set write_flop {u_csr.write_ready$_SDFF_PP0_}
set write_before {u_csr.write_ready_before$_DFF_P_}
set read_flop {u_csr.read_ready$_DFF_P_}
set awvalid [[port_net s_axil_awvalid] getName]
set wvalid [[port_net s_axil_wvalid] getName]
set arvalid [[port_net s_axil_arvalid] getName]

# Find write_ready: an inverter on the flop's QN drives it, and write_ready_before's D is on it
set write_ready_n [[net_of $write_flop QN] getName]
set write_ready [[net_of $write_before D] getName]
set write_ready_driver ""
foreach iterm [[net_of $write_before D] getITerms] {
  if {[$iterm isOutputSignal]} {
    set write_ready_driver [$iterm getInst]
  }
}
if {$write_ready_driver eq "" || ![string match INV* [[$write_ready_driver getMaster] getName]] \
  || [[[$write_ready_driver findITerm A] getNet] getName] ne $write_ready_n} {
  stop_flow "write_ready_before's D is not write_ready inverted from $write_flop"
}

# Build write_ready & awvalid & wvalid, buffered for its loads, and move every load of write_ready onto it
take_spare [nearest_spare nand2 $write_flop] {write offered, low} [list A $awvalid B $wvalid Y eco_write_offer_n]
take_spare [nearest_spare nor2 $write_flop] {write handshake} [list A $write_ready_n B eco_write_offer_n Y eco_write_fire]
take_spare [nearest_spare buf $write_flop] {write handshake, buffered} {A eco_write_fire Y eco_write_handshake}
set moved [move_loads $write_ready eco_write_handshake [list "$write_before/D"]]
puts "write handshake: $moved loads of $write_ready moved, $write_before/D kept"

# Build read_ready & arvalid, low, and move every load of read_ready's QN onto it but the scan input
set read_ready_n [[net_of $read_flop QN] getName]
take_spare [nearest_spare inv $read_flop] {read_ready} [list A $read_ready_n Y eco_read_ready]
take_spare [nearest_spare nand2 $read_flop] {read handshake, low} [list A eco_read_ready B $arvalid Y eco_read_handshake_n]
set keep {}
foreach iterm [[net_of $read_flop QN] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI" || [string match eco_* [[[output_pin [$iterm getInst]] getNet] getName]]} {
    lappend keep "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
set moved [move_loads $read_ready_n eco_read_handshake_n $keep]
puts "read handshake: $moved loads of $read_ready_n moved, kept [join $keep {, }]"

# Stop on a new net without exactly one driver or without a load
foreach name $created {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    stop_flow "net $name has $drivers drivers and $loads loads"
  }
}
puts "spares used: [dict size $used], new nets: [llength $created], release 1.3 nets tapped: [llength $taps]"

# List the release 1.3 nets that the spares now load, with the spare's pin and function, for the timing of the tap
set stream [open [file join $report_dir tapped_nets.txt] w]
foreach tap [lsort -index 0 $taps] {
  lassign $tap net pin function
  puts $stream "$net $pin $function"
}
close $stream

# Stop on any cell that moved, changed or came and went
proc check_cells {when} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {![dict exists $::before $name] || [dict get $::before $name] ne $now} {
      lappend changed $name
    }
  }
  if {[llength $changed] > 0 || [llength [$block getInsts]] != [dict size $::before]} {
    stop_flow "$when touched cells: [lrange $changed 0 9]"
  }
  puts "$when: every one of the [dict size $::before] cells kept its place, master and orientation"
}
check_cells "the change"

# Take the wires off the touched nets and route them again
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "touched nets: [dict size $touched], $destroyed of them with release 1.3 wires taken off"
global_route -end_incremental
set route_start [clock seconds]
set drc_file [file join $report_dir eco_route_drc.rpt]
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1 -output_drc $drc_file
if {![file exists $drc_file]} {
  stop_flow "$drc_file not written"
}
set stream [open $drc_file]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "detailed route: [expr {[clock seconds] - $route_start}] s, violations: $violations"

# Count the nets whose wiring changed, and stop on a net with a load but no wire
set rerouted_touched {}
set rerouted_other {}
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set now [wiring $net]
  if {![dict exists $wired $name] || [dict get $wired $name] ne $now} {
    if {[dict exists $touched $name]} {
      lappend rerouted_touched $name
    } else {
      lappend rerouted_other $name
    }
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open $name
  }
}
puts "nets rerouted: [expr {[llength $rerouted_touched] + [llength $rerouted_other]}]\
  ([llength $rerouted_touched] touched, [llength $rerouted_other] others moved by the router)"
if {[llength $rerouted_other] > 0} {
  puts "nets moved by the router: [join [lrange $rerouted_other 0 19] {, }]"
}
if {[llength $open] > 0} {
  stop_flow "[llength $open] nets left without wires, first [lrange $open 0 4]"
}

# Check the design rules on the whole block, then stop on any cell that the router moved
set check_file [file join $report_dir eco_check_drc.rpt]
drt::check_drc -output_file $check_file
set stream [open $check_file]
set markers [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "design rule violations: $markers"
set antennas [check_antennas -report_file [file join $report_dir eco_antennas.rpt]]
puts "antenna violations: $antennas"
check_cells "the route"

# Count the spares used and those left free in their clusters and within reach of them
# A spare is free while every input but its clock and scan pins is on its tie net and its output is open.
proc free_spare {inst tie} {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && [$iterm getNet] ne $tie} {
      return 0
    }
    if {[$iterm isOutputSignal] && $pin ne "QN" && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}
set centres [dict create]
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind] && $kind ne "tie"} {
    lassign [$inst getLocation] x y
    dict lappend centres $cluster [list $x $y]
    if {[free_spare $inst [$block findNet "spare_${cluster}_tie"]]} {
      dict lappend free $cluster $kind
    }
  }
}
proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set report [open [file join $report_dir eco_changes.txt] w]
puts $report "spare function pins"
dict for {name entry} $used {
  lassign $entry cluster kind function
  set inst [$block findInst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK SE SI VDD VSS}} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $report "$name {$function} $pins"
}
set reach [dbu $spare_reach]
foreach cluster [lsort -integer -unique [lmap entry [dict values $used] {lindex $entry 0}]] {
  set kinds {}
  dict for {name entry} $used {
    if {[lindex $entry 0] == $cluster} {
      lappend kinds [lindex $entry 1]
    }
  }
  lassign [centre [dict get $centres $cluster]] x y
  set near {}
  set near_count 0
  dict for {other points} $centres {
    lassign [centre $points] other_x other_y
    if {$other != $cluster && abs($other_x - $x) + abs($other_y - $y) <= $reach && [dict exists $free $other]} {
      lappend near $other
      incr near_count [llength [dict get $free $other]]
    }
  }
  set left [expr {[dict exists $free $cluster] ? [dict get $free $cluster] : {}}]
  set line [format "cluster %d at %.1f %.1f um: used %s; left %s; %d free cells in %d clusters within %.0f um (%s)" \
    $cluster [microns $x] [microns $y] [join $kinds ", "] [expr {[llength $left] ? [join $left ", "] : "none"}] \
    $near_count [llength $near] $spare_reach [join $near ", "]]
  puts $line
  puts $report $line
}
puts $report "nets rerouted: [expr {[llength $rerouted_touched] + [llength $rerouted_other]}]"
puts $report "  touched: [join $rerouted_touched { }]"
puts $report "  moved by the router: [join $rerouted_other { }]"
close $report

# Write the database, DEF and netlist of the release
write_db [stage_file 12_final odb]
write_def [file join $layout_dir ccm_final.def]
set physical_only [list $tap_master {*}[dict keys $decap_cells] FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
write_verilog -remove_cells $physical_only [file join $layout_dir ccm_final.v]
puts "wrote 12_final.odb, ccm_final.def and ccm_final.v in $layout_dir"
puts "metal change: [expr {[clock seconds] - $start}] s"
if {$violations > 0 || $markers > 0} {
  stop_flow "the change left design rule violations"
}
