# Paths through the ECO's cells

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
set_thread_count [setting_from_env ROUTE_THREADS $threads]
set corner [setting_from_env FINAL_CORNER slow]
set mode [setting_from_env FINAL_MODE func]
set report_dir [file join $layout_dir reports]
file mkdir $report_dir

# Open the ECO's final design at one corner with its extracted wires, as the final timing does
set ::sdc_scan_en_free 0
set ::unconditional_gates 1
set spef_file [file join $layout_dir ccm_final.spef]
if {![file exists $spef_file]} {
  stop_flow "$spef_file not found: run the extraction of the final design first"
}
read_views [dict get {slow SS fast FF} $corner]
read_layout_def [file join $layout_dir ccm_final.def]
set_layer_values
read_spef $spef_file
set ::clock_tree_built 1
set sdc_file [file join $root_dir constraints ccm_$mode.sdc]
read_constraints

# Collect the new cells: the registers under their synthesis names, and the gates and buffers under the prefix
set new_cells [get_cells -quiet {eco_clip_* u_csr.clip_level* u_matrix.white_level*}]
if {[llength $new_cells] == 0} {
  stop_flow "no cell of the ECO found in [file join $layout_dir ccm_final.def]"
}
set clip_cells [get_cells -quiet eco_clip_pixel_*]
if {[llength $clip_cells] != 36} {
  stop_flow "found [llength $clip_cells] clip output gates, expected 36"
}
puts "$mode $corner: [llength $new_cells] cells of the ECO"

# Report the worst setup path through the clip, and the worst paths through any new cell
set file [file join $report_dir eco_${mode}_${corner}_paths.rpt]
set stream [open $file w]
close $stream
foreach {title side through} [list \
  "setup through the clip" max $clip_cells \
  "setup through any new cell" max $new_cells \
  "hold through any new cell" min $new_cells] {
  set paths [find_timing_paths -path_delay $side -through [get_pins -of_objects $through -filter "direction == output"] \
    -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    stop_flow "no $title path found"
  }
  set path [lindex $paths 0]
  puts [format "%s %s: worst %s %.1f ps at %s" $mode $corner $title [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay $side -through [get_pins -of_objects $through -filter "direction == output"] \
    -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $file
}
puts "wrote $file"
