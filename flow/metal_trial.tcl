# Metal-only trial on the routed release 1.3 layout

source [file join [file dirname [file normalize [info script]]] common.tcl]
set_thread_count [setting_from_env ROUTE_THREADS $threads]
set trial_dir [setting_from_env METAL_TRIAL_DIR [file join $layout_dir metal_trial]]
file mkdir $trial_dir
set start [clock seconds]

# Open the final database of the level, which the trial never writes
read_views SS
set database [stage_file 12_final odb]
if {![file exists $database]} {
  stop_flow "$database not found: build the level's final layout first"
}
read_db $database
set_layer_values
set block [ord::get_db_block]
set revision_prefix u_csr.u_revision

# Note every cell's place and master, which a metal-only change must keep
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Find a revision cell and the net of its output
proc revision_cell {bit level} {
  set inst [[ord::get_db_block] findInst "$::revision_prefix.u_bit${bit}_$level"]
  if {$inst eq "NULL"} {
    stop_flow "revision cell $::revision_prefix.u_bit${bit}_$level not found"
  }
  return $inst
}

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  stop_flow "[$inst getName] has no output pin"
}

# Release a dont_touch cell or net for one change, and keep it afterwards
# The flow keeps the revision and spare cells and the tie nets dont_touch, and the database refuses to rewire them.
proc with_touch {objects body} {
  foreach object $objects {
    $object setDoNotTouch 0
  }
  uplevel 1 $body
  foreach object $objects {
    $object setDoNotTouch 1
  }
}

# Move a bit's net from one tie cell of its pair to the other
set touched [dict create]
proc move_bit {bit from to} {
  set old [tie_output [revision_cell $bit $from]]
  set new [tie_output [revision_cell $bit $to]]
  set net [$old getNet]
  if {$net eq "NULL" || [$new getNet] ne "NULL"} {
    stop_flow "bit $bit: expected its net on the $from cell and the $to cell open"
  }
  with_touch [list [$old getInst] [$new getInst]] {
    $old disconnect
    $new connect $net
  }
  dict set ::touched [$net getName] $net
  puts "bit $bit: net [$net getName] moved from the $from cell to the $to cell"
}

global_route -start_incremental

# Flip bits 0 and 1 to 0 by moving their nets to the low cells
move_bit 0 high low
move_bit 1 high low

# Flip bit 2 to 1 through the spare inverter nearest its low cell
# The inverter's input leaves its cluster's tie net for the low cell, and its output takes the bit's net.
set low [revision_cell 2 low]
set bit_net [[tie_output $low] getNet]
if {$bit_net eq "NULL"} {
  stop_flow "bit 2: the low cell drives no net"
}
lassign [$low getLocation] low_x low_y
set spare_inverter_pattern {^spare_\d+_inv}
set inverter "NULL"
set best inf
foreach inst [$block getInsts] {
  if {![regexp $spare_inverter_pattern [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $low_x) + abs($y - $low_y)}]
  if {$distance < $best} {
    set inverter $inst
    set best $distance
  }
}
if {$inverter eq "NULL"} {
  stop_flow "no spare inverter found"
}
set input [$inverter findITerm A]
set output [$inverter findITerm Y]
set tie_net [$input getNet]
if {[$output getNet] ne "NULL"} {
  stop_flow "spare [$inverter getName] is not free: its output drives [[$output getNet] getName]"
}
set new_net [odb::dbNet_create $block "metal_trial_bit2"]
with_touch [list $inverter $low $tie_net] {
  $input disconnect
  [tie_output $low] disconnect
  [tie_output $low] connect $new_net
  $input connect $new_net
  $output connect $bit_net
}
$new_net setDoNotTouch 1
foreach net [list $tie_net $bit_net $new_net] {
  dict set touched [$net getName] $net
}
puts [format "bit 2: net %s driven by spare %s (%.1f um from the low cell), fed from %s" [$bit_net getName] \
  [$inverter getName] [microns $best] [$new_net getName]]

# Stop on any cell that moved, changed or came and went
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $name
  }
}
if {[llength $changed] > 0 || [llength [$block getInsts]] != [dict size $before]} {
  stop_flow "the change touched cells: [lrange $changed 0 9]"
}

# Take the wires off the touched nets and route them again
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets rerouted: [dict size $touched] ([join [dict keys $touched] {, }])"
global_route -end_incremental
set drc_file [file join $trial_dir metal_trial_drc.rpt]
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1 -output_drc $drc_file
if {![file exists $drc_file]} {
  stop_flow "$drc_file not written"
}
set stream [open $drc_file]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "detailed route violations after the change: $violations"

# Stop on a touched net that the router left without wires
# The layers of each new wire are read from the DEF, against the level's own.
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} {
    stop_flow "net $name has no wire after routing"
  }
}

# Check the antennas and the design rules on the whole block, then stop on any cell that the router moved
drt::check_drc -output_file [file join $trial_dir metal_trial_check_drc.rpt]
set stream [open [file join $trial_dir metal_trial_check_drc.rpt]]
set markers [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "design rule violations: $markers"
set antennas [check_antennas -report_file [file join $trial_dir metal_trial_antennas.rpt]]
puts "antenna violations: $antennas"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    stop_flow "the router moved $name"
  }
}

# Write the trial's database, DEF and netlist
write_db [file join $trial_dir metal_trial.odb]
write_def [file join $trial_dir ccm_final.def]
set physical_only [list $tap_master {*}[dict keys $decap_cells] FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
write_verilog -remove_cells $physical_only [file join $trial_dir ccm_final.v]
puts "wrote metal_trial.odb, ccm_final.def and ccm_final.v in $trial_dir"
puts "metal trial: [expr {[clock seconds] - $start}] s"
if {$violations > 0 || $markers > 0} {
  stop_flow "the change left design rule violations"
}
