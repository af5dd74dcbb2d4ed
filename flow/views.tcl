# Hand-off views

source [file join [file dirname [file normalize [info script]]] common.tcl]
set_thread_count [setting_from_env ROUTE_THREADS $threads]
set corner [setting_from_env VIEW_CORNER slow]
set view_dir [setting_from_env VIEW_DIR [file join $layout_dir views]]
file mkdir $view_dir
set corner_tag [dict get {slow ss fast ff} $corner]

# Read one corner's libraries, the final design and that corner's extracted parasitics
# Each corner's model is written in a session of its own, since with both loaded the fast model takes the slow
# clock-to-output and hides hold misses at the top.
read_views [dict get {slow SS fast FF} $corner]
set database [stage_file 12_final odb]
set spef_file [file join $layout_dir ccm_$corner.spef]
foreach file [list $database $spef_file] {
  if {![file exists $file]} {
    stop_flow "$file not found: run the final stage at the $corner corner first"
  }
}
read_db $database
set_layer_values
read_spef $spef_file
set copy [file join $view_dir ccm_$corner_tag.spef]
file copy -force $spef_file $copy
file mtime $copy [clock seconds]

# Read the functional constraints without input drivers
# A driver would count into every arc of the model, and the top gives its own.
set ::clock_tree_built 1
set ::sdc_scan_en_free 0
set ::sdc_without_drivers 1
read_constraints

# Write the timing model
set liberty_file [file join $view_dir ccm_$corner_tag.lib]
write_timing_model -library_name ccm_$corner_tag -cell_name ccm $liberty_file
puts "wrote $liberty_file"

# Write the abstract, and take the final netlist and constraints, once
# The M7 blockages only kept the block's own wires out of the reserved bands, so they are dropped first, and
# the abstract leaves the bands free for the buses that cross the block.
if {$corner eq "slow"} {
  set m7 [[ord::get_db_tech] findLayer M7]
  set dropped 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
      odb::dbObstruction_destroy $obstruction
      incr dropped
    }
  }
  puts "dropped $dropped M7 blockages for the abstract"
  write_abstract_lef [file join $view_dir ccm.lef]
  foreach {source copy} {ccm_final.v ccm.v ccm_final.sdc ccm.sdc} {
    file copy -force [file join $layout_dir $source] [file join $view_dir $copy]
    file mtime [file join $view_dir $copy] [clock seconds]
  }
  puts "wrote ccm.lef, and copied ccm.v and ccm.sdc, in $view_dir"
}
