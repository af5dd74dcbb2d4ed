# Hold ECO on the routed design

source [file join [file dirname [file normalize [info script]]] common.tcl]
set_thread_count [setting_from_env ROUTE_THREADS $threads]
set report_dir [file join $layout_dir reports]
file mkdir $report_dir
set mode [setting_from_env ECO_MODE func]
set corner [setting_from_env ECO_CORNER FF]
set eco_from [setting_from_env ECO_FROM 10_routed]
set eco_to [setting_from_env ECO_TO 10_eco]
set eco_hold_margin 10
set forward_port ctl_clk_out
# The last delay cell drives the port. A level whose fabric hangs many registers on the port may take a stronger one
# (CCM_FORWARD_DELAY_CELL): the grade ccm8k takes a BUFx12.
set delay_cell [setting_from_env CCM_FORWARD_DELAY_CELL BUFx2_ASAP7_75t_L]
set delay_limit 4
# The port's own hold margin, which a level may raise (CCM_FORWARD_HOLD_MARGIN, ps) to forward the clock later: release
# 1.3 of ccm8k, whose forwarded clock came 15 ps earlier than the grade's, so that the chip timing trial's AXI4-Lite
# outputs missed setup by 9.9 ps at SS at the plain margin. The outputs' own hold repair follows the later clock, so
# the gain is small.
set forward_hold_margin [setting_from_env CCM_FORWARD_HOLD_MARGIN $eco_hold_margin]

# Open the routed design at one corner, with the wires of the round before extracted as sign-off extracts them
# Each round times one mode at one corner, as sign-off does.
read_views $corner
read_db [stage_file $eco_from odb]
set_layer_values
read_spef [file join $layout_dir $eco_from.spef]
set ::clock_tree_built 1
set ::sdc_scan_en_free 0
set sdc_file [file join $root_dir constraints ccm_$mode.sdc]
set sdc_extra [expr {$mode eq "func" ? $func_sdc_extra : {}}]
read_constraints
set block [ord::get_db_block]
set tag [string tolower ${mode}_$corner]

# Find the ends that miss the hold margin
proc hold_misses {} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $::eco_hold_margin] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $ends
}
set misses [hold_misses]
puts "$tag: [llength $misses] hold ends under $eco_hold_margin ps before the ECO"
foreach miss [lrange $misses 0 19] {
  puts [format "  %s %.1f ps" {*}$miss]
}
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 1 > [file join $report_dir eco_${tag}_before.rpt]

# Note where every cell stands, to find what the ECO adds, moves or resizes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# Delay the forwarded control clock at its port
# Its data is the clock itself, where hold repair only pads other paths, so a buffer goes in front of the port
# until the port leaves after the control registers' mean arrival.
if {$mode eq "func"} {
  set forward_slack [get_property [get_ports $forward_port] slack_min]
  set added 0
  while {$forward_slack < $forward_hold_margin && $added < $delay_limit} {
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_ports $forward_port] \
      -buffer_name ${forward_port}_delay -net_name ${forward_port}_delay]
    set_dont_touch $buffer
    incr added
    set forward_slack [get_property [get_ports $forward_port] slack_min]
    puts [format "added %s (%s) before %s: hold slack %.1f ps" [get_full_name $buffer] $delay_cell $forward_port \
      $forward_slack]
  }
  if {$forward_slack < $forward_hold_margin} {
    stop_flow "$forward_port still misses hold by [format %.1f $forward_slack] ps after $added buffers"
  }
}

# Repair the data ends that miss the hold margin
set data_misses [lsearch -all -inline -not -index 0 [hold_misses] $forward_port]
if {[llength $data_misses] > 0} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
set left [hold_misses]
puts "$tag: [llength $left] hold ends under $eco_hold_margin ps after the ECO"
foreach miss [lrange $left 0 19] {
  puts [format "  %s %.1f ps" {*}$miss]
}

# Place the new cells, and take the wires off every net of a cell that is new, moved or resized
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set rewired 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "$tag: [dict size $touched] nets touched, $rewired of them still wired before routing again"

# Route what changed
global_route -end_incremental
set drc_file [file join $report_dir eco_${tag}_drc.rpt]
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1 -output_drc $drc_file
if {![file exists $drc_file]} {
  stop_flow "$drc_file not written"
}
set stream [open $drc_file]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "$tag: detailed route violations after the ECO: $violations"

# Save the repaired design before any extraction, and stop on what the router left
save_stage $eco_to
if {$violations > 0} {
  stop_flow "$violations violations left by the detailed route, listed in $drc_file"
}

