# Placement

source [file join [file dirname [file normalize [info script]]] common.tcl]
open_stage 7_2_stitched
set block [ord::get_db_block]

# Take out the buffers and inverter pairs that global placement put on the scan enable, keeping its pins
set source [$block findNet $scan_enable_port]
set pins {}
set nets [list $source 0]
set removed 0
while {[llength $nets] > 0} {
  set next {}
  foreach {net inverted} $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend next [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {INV} $master]}]
        odb::dbInst_destroy $inst
        incr removed
      } elseif {$inverted} {
        stop_flow "[$inst getName] takes the scan enable inverted"
      } else {
        lappend pins $iterm
      }
    }
    if {$net ne $source} {
      odb::dbNet_destroy $net
    }
  }
  set nets $next
}
foreach pin $pins {
  $pin disconnect
  $pin connect $source
}
puts "scan enable: [llength $pins] pins, $removed buffers and inverters of global placement taken out"

# Build the scan enable tree by place, each buffer driving at most scan_enable_fanout_limit pins
# Each level cuts the pins into columns across the die and each column into runs along it.
set scan_master [[ord::get_db] findMaster $scan_enable_buffer]
set level 0
while {[llength $pins] > $scan_enable_fanout_limit} {
  # Keep the pins of each channel fence apart, so that every buffer can stand beside its own pins
  set partitions [dict create]
  foreach pin $pins {
    set group [[$pin getInst] getGroup]
    dict lappend partitions [expr {$group eq "NULL" ? "none" : [$group getName]}] $pin
  }
  set next {}
  dict for {fence members} $partitions {
    set groups [expr {int(ceil(double([llength $members]) / $scan_enable_fanout_limit))}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set by_x [lsort -integer -index 1 [lmap pin $members {list $pin [lindex [[$pin getInst] getLocation] 0]}]]
    for {set column 0} {$column < $columns} {incr column} {
      set first [expr {$column * [llength $by_x] / $columns}]
      set last [expr {($column + 1) * [llength $by_x] / $columns - 1}]
      set by_y [lsort -integer -index 1 [lmap entry [lrange $by_x $first $last] {
        list [lindex $entry 0] [lindex [[[lindex $entry 0] getInst] getLocation] 1]}]]
      for {set start 0} {$start < [llength $by_y]} {incr start $scan_enable_fanout_limit} {
        set run [lmap entry [lrange $by_y $start [expr {$start + $scan_enable_fanout_limit - 1}]] {lindex $entry 0}]
        # Name the buffer apart from its net, since netlist and parasitic readers take a shared name for one object
        set index "${level}_[llength $next]"
        set buffer [odb::dbInst_create $block $scan_master "scan_enable_buffer_$index"]
        set net [odb::dbNet_create $block "scan_enable_$index"]
        set x 0
        set y 0
        foreach pin $run {
          lassign [[$pin getInst] getLocation] pin_x pin_y
          incr x $pin_x
          incr y $pin_y
          $pin disconnect
          $pin connect $net
        }
        $buffer setLocation [expr {$x / [llength $run]}] [expr {$y / [llength $run]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $source
        if {$fence ne "none"} {
          [$block findGroup $fence] addInst $buffer
        }
        lappend next [$buffer findITerm A]
      }
    }
  }
  puts "scan enable tree level $level: [llength $next] buffers for [llength $pins] pins"
  set pins $next
  incr level
}
set_dont_touch [get_cells scan_enable_*]
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout, with a margin for the later moves
buffer_ports -inputs -outputs
if {$keep_port_buffers} {
  # Keep each input's own buffer
  # Kept output buffers held the AXI4-Lite outputs 30 ps later, and the repairs never removed one.
  set port_buffers {}
  foreach port [all_inputs -no_clocks] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
      set cell [get_cells -of_objects $pin]
      if {[string match {*BUF*} [get_property [get_lib_cells -of_objects $cell] name]]} {
        lappend port_buffers $cell
      }
    }
  }
  set_dont_touch $port_buffers
  puts "port buffers kept: [llength $port_buffers]"
}
repair_design -slew_margin $repair_margin -cap_margin $repair_margin

# Legalize, then repair setup against ideal clocks
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# Repair the slew that the timing repair left on long nets, then legalize again
estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement
improve_placement

# Fix the spare cells and revision cells where legalization left them, and complete their record with the places
if {$spare_clusters} {
  set record_file [stage_file spares txt]
  if {![file exists $record_file]} {
    stop_flow "$record_file not found: run the spares stage first"
  }
  set stream [open $record_file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set placed {}
  set fixed 0
  set orientations {R0 N R180 S MX FS MY FN R90 W R270 E MXR90 FW MYR90 FE}
  foreach line $lines {
    if {[string match #* $line]} {
      continue
    }
    lassign $line cluster clock name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      stop_flow "recorded cell $name ($master) is gone or changed"
    }
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    lappend placed [format "%s %s %s %s %.3f %.3f %s" $cluster $clock $name $master [microns $x] [microns $y] \
      [dict get $orientations [$inst getOrient]]]
    incr fixed
  }
  set stream [open $record_file w]
  puts $stream "# cluster clock cell master x y orientation (DEF), as legalized and fixed by the placement stage"
  puts $stream [join $placed \n]
  close $stream
  puts "spare cells and revision cells fixed: $fixed, recorded in $record_file"
}

# Report the scan enable tree level by level, and stop on a net over the limit
set scan_nets [list [$block findNet $scan_enable_port]]
set scan_fanout 0
set level 0
while {[llength $scan_nets] > 0} {
  set next {}
  set largest 0
  set pins 0
  foreach net $scan_nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } else {
        incr pins
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  puts "scan enable depth $level after repair: [llength $scan_nets] nets, $pins scan and gate pins, largest fanout $largest"
  set scan_fanout [expr {max($scan_fanout, $largest)}]
  set scan_nets $next
  incr level
}
if {$scan_fanout > $scan_enable_fanout_limit} {
  stop_flow "a scan enable net drives $scan_fanout pins, over $scan_enable_fanout_limit"
}

# Check the placement, the macros and the supply pins
check_placement -verbose
check_macros
global_connect
check_supply_pins
report_design_area

# Save the stage, and the netlist without taps for the equivalence check
save_stage 7_placed
write_verilog -remove_cells [list $tap_master] [file join $layout_dir ccm_placed.v]
puts "wrote [file join $layout_dir ccm_placed.v]"
