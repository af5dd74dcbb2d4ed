# Paths through the nets that the metal change taps

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow common.tcl]
set_thread_count [setting_from_env ROUTE_THREADS $threads]
set corner [setting_from_env FINAL_CORNER slow]
set mode [setting_from_env FINAL_MODE func]
set def_file [setting_from_env PATHS_DEF [file join $layout_dir ccm_final.def]]
set spef_file [setting_from_env PATHS_SPEF [file rootname $def_file].spef]
set tap_file [setting_from_env PATHS_TAPS [file join $layout_dir reports tapped_nets.txt]]
set label [setting_from_env PATHS_LABEL "release 1.4"]
set report_file [setting_from_env PATHS_REPORT [file join $layout_dir reports tap_${mode}_$corner.rpt]]
file mkdir [file dirname $report_file]

# Open the layout at one corner with its extracted wires, as the final timing does
set ::sdc_scan_en_free 0
set ::unconditional_gates 1
foreach file [list $def_file $spef_file $tap_file] {
  if {![file exists $file]} {
    stop_flow "$file not found"
  }
}
read_views [dict get {slow SS fast FF} $corner]
read_layout_def $def_file
set_layer_values
read_spef $spef_file
set ::clock_tree_built 1
set sdc_file [file join $root_dir constraints ccm_$mode.sdc]
set sdc_extra [expr {$mode eq "func" ? $func_sdc_extra : {}}]
read_constraints

# Read the tap on the matrix: the nets that the spares of each colour's clamp decision read
# Each line gives a tapped net, the spare pin that loads it and the spare's function.
set stream [open $tap_file]
set matrix_nets {}
foreach line [split [read $stream] \n] {
  if {[regexp {^(u_matrix\.\S+)\s+\S+\s+.* of colour \d$} $line -> name]} {
    lappend matrix_nets $name
  }
}
close $stream
set matrix_nets [lsort -unique $matrix_nets]
if {[llength $matrix_nets] == 0} {
  stop_flow "no matrix net listed in $tap_file"
}

# Report the worst path of each group, and stop where a group has none
set stream [open $report_file w]
close $stream
proc worst {title side args} {
  set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "$::label $::mode $::corner: no $title path"
    return
  }
  set path [lindex $paths 0]
  puts [format "%s %s %s: worst %s %.1f ps at %s" $::label $::mode $::corner $title [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
  set stream [open $::report_file a]
  puts $stream "# $title"
  close $stream
  report_checks -path_delay $side {*}$args -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $::report_file
}
set taps [get_nets $matrix_nets]
puts "$label $mode $corner: [llength $matrix_nets] tapped matrix nets"
worst "setup through the matrix tap" max -through $taps
worst "hold through the matrix tap" min -through $taps
worst "setup into the matrix result" max -to [get_pins -quiet u_matrix.out_pixel*/D]
worst "hold into the matrix result" min -to [get_pins -quiet u_matrix.out_pixel*/D]
set flag_pins [get_pins -quiet {spare_72_flop_0/D spare_72_flop_1/D u_csr.s_axil_rdata\[10\]$_DFF_P_/D}]
worst "setup into clamp_seen, status_clipped and read data bit 10" max -to $flag_pins
worst "hold into clamp_seen, status_clipped and read data bit 10" min -to $flag_pins
puts "wrote $report_file"
