# Chip timing trial of the block's models

set test_dir [file dirname [file normalize [info script]]]
source [file join [file dirname [file dirname $test_dir]] flow settings.tcl]
set views [setting_from_env CHIP_TIMING_VIEWS [file join $root_dir views 1.1]]
set cell [setting_from_env CHIP_TIMING_CELL ccm]
set corner [string toupper [setting_from_env CHIP_TIMING_CORNER SS]]
set sdc_file [setting_from_env CHIP_TIMING_SDC [file join $test_dir chip_top.sdc]]
set out_dir [setting_from_env CHIP_TIMING_OUT [file join $build_dir chip_timing]]
set tag ${cell}_[string tolower $corner]
file mkdir $out_dir

# The fabric's share of the AXI4-Lite cycle and the hold margin that the integration notes ask at the block's ports
set fabric_budget 1100
set hold_margin 6

# Stop the session with a message that make shows
proc fail {message} {
  puts "chip-timing $::tag: FAIL: $message"
  exit 1
}

# Check the block's model
set model [file join $views ${cell}_[string tolower $corner].lib]
if {![file exists $model]} {
  fail "$model not found"
}

# Read the kit's flops and buffers at this corner, and the block's model
foreach file $liberty_files {
  if {[string match *_SEQ_LVT_* $file] || [string match *_INVBUF_LVT_* $file]} {
    read_liberty [string map [list _SS_ _${corner}_] $file]
  }
}
read_liberty $model
puts "chip-timing $tag: read [llength [get_libs *]] libraries, model $model"

# Write the test top for this cell and link it
set stream [open [file join $test_dir chip_top.v]]
set text [read $stream]
close $stream
if {[regsub -line {^(\s*)ccm(\s+u_block\s*\()} $text "\\1$cell\\2" text] != 1} {
  fail "no block instance found in the test top"
}
set top_file [file join $out_dir chip_top_$cell.v]
set stream [open $top_file w]
puts -nonewline $stream $text
close $stream
read_verilog $top_file
link_design chip_top

# Read the constraints once with the AXI4-Lite exception and once without it, each as a mode of its own
# Both modes are read before their scenes are defined. With each scene defined right after its own mode, the
# second scene found no paths at all.
foreach case {with without} {
  set ::chip_axil_multicycle [expr {$case eq "with"}]
  read_sdc -mode $case $sdc_file
}
set libraries [lmap library [get_libs *] {get_name $library}]
foreach case {with without} {
  define_scene $case -mode $case -liberty $libraries
}

# Find the AXI4-Lite pins of the block and the fabric nets on them
set axil_in [get_pins u_block/s_axil_* -filter "direction == input"]
set axil_out [get_pins u_block/s_axil_* -filter "direction == output"]
puts "chip-timing $tag: [llength $axil_in] AXI4-Lite inputs, [llength $axil_out] outputs"
if {[llength $axil_in] != 73 || [llength $axil_out] != 41} {
  fail "expected 73 AXI4-Lite inputs and 41 outputs on u_block"
}

# Give each fabric wire the whole fabric budget on its late path
# The test top has no fabric logic, so the budget stands in for it. The early path keeps no wire delay, as the
# notes' minimum of 0 asks. The fabric registers' own clock-to-output and setup come on top, so the trial is
# stricter than the budget.
foreach pin $axil_in {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  foreach case {with without} {
    set_assigned_delay -net -scene $case -max -from $driver -to $pin $fabric_budget
  }
}
foreach pin $axil_out {
  set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  foreach case {with without} {
    set_assigned_delay -net -scene $case -max -from $pin -to $loads $fabric_budget
  }
}

# List the AXI4-Lite inputs that the model checks
# An input without a setup arc is one that the block never reads, and it has no path to report.
set checked_in {}
set unchecked_in {}
foreach pin $axil_in {
  if {[llength [get_timing_edges -from [get_pins u_block/clk] -to $pin]]} {
    lappend checked_in $pin
  } else {
    lappend unchecked_in [get_full_name $pin]
  }
}
puts "chip-timing $tag: [llength $checked_in] inputs with checks, unread: [lmap pin $unchecked_in {file tail $pin}]"

# Report the worst path of a direction and a check, and return its slack
# Every pin must have a path, so that an exception or a missing arc can't drop a path unseen.
proc worst_path {case direction check pins report} {
  set through [expr {$direction eq "in" ? "-to" : "-through"}]
  set worst_slack ""
  foreach pin $pins {
    set path [find_timing_paths -scenes $case -path_delay $check $through $pin]
    if {![llength $path]} {
      fail "$case: no $check path through [get_full_name $pin]"
    }
    set slack [get_property $path slack]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_pin $pin
    }
  }
  set stream [open $report a]
  puts $stream "== $case exception, [dict get {in inputs out outputs} $direction], [dict get {max setup min hold} $check]"
  close $stream
  report_checks -scenes $case -path_delay $check $through $worst_pin -format full_clock_expanded -digits 1 >> $report
  return $worst_slack
}

# Report both cases
set report [file join $out_dir $tag.rpt]
file delete $report
set summary [file join $out_dir $tag.txt]
set stream [open $summary w]
puts $stream "case direction setup_ps hold_ps"
set slack [dict create]
foreach case {with without} {
  foreach {direction pins} [list in $checked_in out $axil_out] {
    set setup [worst_path $case $direction max $pins $report]
    set hold [worst_path $case $direction min $pins $report]
    dict set slack $case $direction [list $setup $hold]
    set line [format "%-7s %-3s %8.1f %8.1f" $case $direction $setup $hold]
    puts $stream $line
    puts "chip-timing $tag: $line"
  }
}
close $stream

# Record the clock-to-pin delays of the forwarded clock's rising edge and of the AXI4-Lite outputs
# The chip must delay its capture for the earliest output and still meet setup for the latest, so the spread
# of the outputs against ctl_clk_out is what the output setup above rests on.
proc pin_delays {pins edges} {
  set early ""
  set late ""
  foreach pin $pins {
    foreach edge $edges {
      set min [get_property $pin arrival_min_$edge]
      set max [get_property $pin arrival_max_$edge]
      if {$early eq "" || $min < $early} {
        set early $min
      }
      if {$late eq "" || $max > $late} {
        set late $max
      }
    }
  }
  return [format "%.1f to %.1f" $early $late]
}
set handshake_pins {}
set other_pins {}
foreach pin $axil_out {
  if {[regexp {/s_axil_(awready|wready|bvalid|arready|rvalid)$} [get_full_name $pin]]} {
    lappend handshake_pins $pin
  } else {
    lappend other_pins $pin
  }
}
if {[llength $handshake_pins] != 5} {
  fail "expected the five AXI4-Lite handshake outputs, found [llength $handshake_pins]"
}
set stream [open [file join $out_dir $tag.spread.txt] w]
foreach {name pins edges} [list ctl_clk_out [get_pins u_block/ctl_clk_out] rise handshakes $handshake_pins {rise fall} \
  "other outputs" $other_pins {rise fall}] {
  set line "$name [pin_delays $pins $edges] ps"
  puts $stream $line
  puts "chip-timing $tag: clock to pin, $line"
}
close $stream

# Judge the cases
# With the exception every path must meet setup and keep the hold margin. Without it each direction must miss
# setup, since each half of the exception is then shown to be needed.
set failures {}
foreach direction {in out} {
  lassign [dict get $slack with $direction] setup hold
  if {$setup < 0} {
    lappend failures "with the exception, $direction setup slack $setup ps"
  }
  if {$hold < $hold_margin} {
    lappend failures "with the exception, $direction hold slack $hold ps, under $hold_margin ps"
  }
  lassign [dict get $slack without $direction] setup hold
  if {$setup >= 0} {
    lappend failures "without the exception, $direction setup still meets ($setup ps)"
  }
}
if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "chip-timing $tag: PASS, report $report"
