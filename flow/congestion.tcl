# Congestion map

source [file join [file dirname [file normalize [info script]]] common.tcl]
set_thread_count [setting_from_env PICTURE_THREADS $threads]
set def_file [setting_from_env PICTURE_DEF [file join $layout_dir 7_placed.def]]
set map_file [setting_from_env CONGESTION_MAP [file join $layout_dir congestion.csv]]

# Read the placed layout
read_layout_def $def_file

# Route on the flow's layers at their full capacity, as the routing stage does
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 0
}

# Route globally, keeping any overflow so that the map can show it
set report_file [file rootname $map_file].rpt
set command [list global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $report_file]
if {[catch {tee -variable groute_log $command} error]} {
  stop_flow "global route failed: $error"
}

# Print the overflow of each layer and the total
set layers [regexp -all -line -inline {^M\d+\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*\d+\s*$} $groute_log]
if {[llength $layers] == 0} {
  stop_flow "global route printed no congestion line for any layer"
}
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $groute_log total overflow]} {
  stop_flow "global route printed no congestion total"
}
foreach line [concat $layers [list $total]] {
  puts "congestion: $line"
}
puts "global route overflow: $overflow"

# Write the congestion of every gcell over all routing layers, for scripts/draw_layout.py to draw
# openroad's own picture of the map holds some 190,000 colours and takes about 1 MB at 800 pixels, three times the
# limit. It fills a heat map only when it draws one, so the map is drawn once at a small size first.
gui::set_heatmap Routing Layer All
gui::set_heatmap Routing Direction All
gui::set_heatmap Routing Type Congestion
set scratch_file [file rootname $map_file]_scratch.png
save_image -width 64 -display_option {Heat\ Maps/Routing\ Congestion true} $scratch_file
file delete -force $scratch_file $map_file
if {[catch {gui::dump_heatmap Routing $map_file} error]} {
  stop_flow "congestion map not written: $error"
}
if {![file exists $map_file] || [file size $map_file] == 0} {
  stop_flow "congestion map $map_file not written"
}
puts "wrote $map_file"
