# Placed power on the workload

source [file join [file dirname [file normalize [info script]]] common.tcl]
set_thread_count [setting_from_env POWER_THREADS 4]
open_stage 7_placed TT
estimate_parasitics -placement

# Find the dump
set vcd_file [setting_from_env POWER_VCD ""]
if {![file exists $vcd_file]} {
  stop_flow "activity dump '$vcd_file' not found"
}
set scope [setting_from_env POWER_SCOPE ccm_tb/dut]
set table_file [setting_from_env POWER_TABLE [file join $layout_dir placed_power instances.tsv]]

# Take the streaming window from the figures that the workload run printed, where a log is given
set window_log [setting_from_env POWER_WINDOW_LOG ""]
set window_options {}
if {$window_log ne ""} {
  set stream [open $window_log]
  set text [read $stream]
  close $stream
  set window {}
  foreach edge {begin end} {
    if {![regexp -line "^FIGURE stream_${edge}_ns (\[0-9.\]+)\$" $text -> time]} {
      stop_flow "no stream_${edge}_ns figure in $window_log"
    }
    lappend window $time
  }
  lassign $window begin_ns end_ns
  if {$end_ns <= $begin_ns} {
    stop_flow "the streaming window of $window_log ends at $end_ns ns, before it begins at $begin_ns ns"
  }

  # Convert the window to the dump's time steps
  set stream [open $vcd_file]
  set header [read $stream 4096]
  close $stream
  if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> count unit]} {
    stop_flow "no timescale at the head of $vcd_file"
  }
  set step_ns [expr {$count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
  set window_options [list -begin_time [expr {round($begin_ns / $step_ns)}] -end_time [expr {round($end_ns / $step_ns)}]]
  puts [format "power window: %.1f to %.1f ns of the workload run" $begin_ns $end_ns]
}

# Read the activity
puts "power: reading $vcd_file under $scope"
set start [clock seconds]
read_vcd -scope $scope {*}$window_options $vcd_file
puts "power: dump read in [expr {[clock seconds] - $start}] s"
report_power -digits 3

# Write each instance's power, and count the signal pins by the source of their activity
# Pins on clock nets take their activity from the clocks of the constraints, or through the divider's gate,
# and not from the dump, so they are counted apart.
set partial_file $table_file.part
set unannotated_file [file rootname $table_file]_unannotated.txt
set table [open $partial_file w]
set unannotated [open $unannotated_file w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set origins [dict create vcd 0]
set kinds [dict create]
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }

  # Sum the power by kind of cell
  if {$cell eq $macro_master} {
    set kind macros
  } elseif {[regexp {^(DFF|SDF)} $cell]} {
    set kind registers
  } elseif {[regexp {^ICG} $cell]} {
    set kind gates
  } else {
    set kind logic
  }
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind {0 0.0 0.0 0.0 0.0}
  }
  lassign [dict get $kinds $kind] count internal switching leakage total
  lassign $power cell_internal cell_switching cell_leakage cell_total
  dict set kinds $kind [list [incr count] [expr {$internal + $cell_internal}] [expr {$switching + $cell_switching}] \
    [expr {$leakage + $cell_leakage}] [expr {$total + $cell_total}]]

  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ne "vcd"} {
      puts $unannotated "[get_full_name $pin] $origin"
    }
  }
}
close $table
close $unannotated

# Stop below 95% of the signal pins annotated from the dump
if {$pins == 0} {
  file delete $partial_file
  stop_flow "no signal pin found on a cell with a Liberty view"
}
set share [expr {100.0 * [dict get $origins vcd] / $pins}]
puts [format "pins: %d signal pins, %.2f%% annotated from the dump; by source: %s" $pins $share $origins]
if {$share < 95.0} {
  file delete $partial_file
  stop_flow [format "only %.2f%% of the pins are annotated from the dump, under 95%%; the rest are listed in %s" \
    $share $unannotated_file]
}
file rename -force $partial_file $table_file
puts "power: instances in $table_file"

# Report the power by kind of cell, and add the specified power of each SRAM macro
puts [format "power %-36s %9s %9s %9s %9s %7s" "by kind of cell (mW)" internal switching leakage total cells]
set cell_total 0.0
foreach {kind name} {registers registers gates "clock gates" logic "logic and buffers"} {
  if {![dict exists $kinds $kind]} {
    continue
  }
  lassign [dict get $kinds $kind] count internal switching leakage total
  puts [format "power %-36s %9.3f %9.3f %9.3f %9.3f %7d" $name \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}] $count]
  set cell_total [expr {$cell_total + $total}]
}
puts [format "power %-36s %39.3f" "standard cells" [expr {1e3 * $cell_total}]]
set macro_count 0
set macro_total 0.0
if {[dict exists $kinds macros]} {
  lassign [dict get $kinds macros] macro_count internal switching leakage macro_total
  puts [format "power %-36s %9.3f %9.3f %9.3f %9.3f %7d" "SRAM macros, Liberty" \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $macro_total}] $macro_count]
}
set macro_added [expr {$macro_count * $macro_power}]
puts [format "power %-36s %39.3f %7d" [format "SRAM macros, %.0f mW each added" [expr {1e3 * $macro_power}]] \
  [expr {1e3 * $macro_added}] $macro_count]
puts [format "power total: %.3f mW" [expr {1e3 * ($cell_total + $macro_total + $macro_added)}]]
