# Clock figures of one corner

source [file join [file dirname [file normalize [info script]]] common.tcl]
set corner [setting_from_env CLOCK_CORNER SS]
set stage [setting_from_env CLOCK_STAGE 8_cts]
open_stage $stage $corner
set report_dir [file join $layout_dir reports]
file mkdir $report_dir
set out [open [file join $report_dir clock_$corner.txt] w]
puts $out "corner $corner stage $stage"

# Take each register's latency midway between its early and late arrival, as the port budgets do
# Clock gates and macros are no sinks of the tree, and are left out.
proc register_latencies {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(SDF|DFF|DLL|DHL)} [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
  return $found
}

# Insertion delay and skew of each clock
# The timer also counts the ctl_clk registers as registers of clk, their master, so those are taken off clk.
set latencies(ctl_clk) [register_latencies ctl_clk]
set latencies(clk) [dict filter [register_latencies clk] script {pin latency} {expr {![dict exists $latencies(ctl_clk) $pin]}}]
foreach clock {clk ctl_clk} {
  set values [lsort -real [dict values $latencies($clock)]]
  if {[llength $values] == 0} {
    puts $out "error no registers on $clock"
    continue
  }
  set mean($clock) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set ranked [lsort -real -stride 2 -index 1 $latencies($clock)]
  puts $out [format "latency %s registers %d min %.1f mean %.1f max %.1f skew %.1f earliest %s latest %s" $clock \
    [llength $values] [lindex $values 0] $mean($clock) [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] \
    [lindex $ranked 0] [lindex $ranked end-1]]
}
if {[info exists mean(clk)] && [info exists mean(ctl_clk)]} {
  puts $out [format "between clk ctl_clk mean %.1f" [expr {$mean(ctl_clk) - $mean(clk)}]]
}

# Find the registers on port paths
# The clock, the resets (timed without latency) and the test controls (constant in functional mode) are left out.
set quiet_ports [list $clock_port {*}$reset_ports $scan_enable_port test_mode ctl_clk_out]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $quiet_ports} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ni $quiet_ports} {
    lappend outputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
  if {[llength $clock_pin] == 1} {
    dict set port_registers [get_full_name $clock_pin] 1
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only] {
  if {[string first / [get_full_name $pin]] >= 0} {
    dict set port_registers [get_full_name $pin] 1
  }
}

# Port registers against the mean of their clock
foreach clock {clk ctl_clk} {
  if {![info exists mean($clock)]} {
    continue
  }
  set count 0
  set worst 0.0
  set worst_pin none
  dict for {pin latency} $latencies($clock) {
    if {![dict exists $port_registers $pin]} {
      continue
    }
    incr count
    if {abs($latency - $mean($clock)) > abs($worst)} {
      set worst [expr {$latency - $mean($clock)}]
      set worst_pin $pin
    }
  }
  puts $out [format "ports %s registers %d worst %.1f at %s" $clock $count $worst $worst_pin]
}

# Slew at register clock pins
set slew 0.0
set slew_pin none
foreach pin [all_registers -clock_pins] {
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value > $slew} {
      set slew $value
      set slew_pin [get_full_name $pin]
    }
  }
}
puts $out [format "slew %.1f at %s" $slew $slew_pin]

# Clock periods, for the limits that scale with them
foreach clock {clk ctl_clk} {
  puts $out [format "period %s %.1f" $clock [get_property [get_clocks $clock] period]]
}
close $out
puts "wrote [file join $report_dir clock_$corner.txt]"

# Find the clock gate that drives a register, through buffers, or nothing for the free clock
proc register_gate {inst} {
  set iterm [$inst findITerm CLK]
  set driver "NULL"
  while {[$iterm getNet] ne "NULL"} {
    set driver "NULL"
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set iterm [$driver findITerm A]
  }
  if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
    return $driver
  }
  return "NULL"
}

# Write the latency of each unit, gated and free registers apart, with the depth of buffers below each gate
# The divider's gate counts as the root of ctl_clk, not as a gate of its registers.
set divider [[ord::get_db_block] findInst $divider_gate]
set groups [dict create]
foreach clock {clk ctl_clk} {
  dict for {pin latency} $latencies($clock) {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set gate [register_gate [[ord::get_db_block] findInst $name]]
    set kind [expr {$gate eq "NULL" || $gate eq $divider ? "free" : "gated"}]
    set path [split [string map {\\ ""} $name] .]
    set unit [expr {[llength $path] == 1 ? "top" : [lindex $path 0]}]
    if {[string match g_bank* $unit]} {
      append unit . [lindex $path 1]
    }
    regsub -all {\[\d+\]} $unit {[*]} unit
    dict lappend groups "$unit $clock $kind" $latency
  }
}
set out [open [file join $report_dir clock_groups_$corner.txt] w]
puts $out [format "%-24s %-8s %-6s %8s %8s %8s %8s" unit clock kind registers min mean max]
foreach key [lsort [dict keys $groups]] {
  set values [lsort -real [dict get $groups $key]]
  puts $out [format "%-24s %-8s %-6s %8d %8.1f %8.1f %8.1f" {*}$key [llength $values] [lindex $values 0] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}
close $out
puts "wrote [file join $report_dir clock_groups_$corner.txt]"
