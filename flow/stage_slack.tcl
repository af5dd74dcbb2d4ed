# Stage slack table

source [file join [file dirname [file normalize [info script]]] common.tcl]
set source_kind [setting_from_env STAGE_SOURCE synth]
set out_dir [setting_from_env STAGE_DIR [file join $build_dir stage_slack $source_kind]]
file mkdir $out_dir

# Open the design at the slow corner
# A synthesized netlist has no wires and ideal clocks, a placed one estimated wires and ideal clocks, and a routed one
# its extracted wires and the built tree, with the clock gates' arc as final timing reads it.
if {$source_kind eq "routed"} {
  set ::unconditional_gates 1
}
read_views SS
switch $source_kind {
  synth {
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    read_lef $macro_lef
    read_verilog $netlist
    link_design $top_module
    read_constraints
  }
  placed {
    read_db [stage_file 7_placed odb]
    set_layer_values
    estimate_parasitics -placement
    read_constraints
  }
  routed {
    read_layout_def [file join $layout_dir ccm_final.def]
    set_layer_values
    read_spef [file join $layout_dir ccm_final.spef]
    set ::clock_tree_built 1
    read_constraints
  }
  default {
    stop_flow "STAGE_SOURCE must be synth, placed or routed, not $source_kind"
  }
}
puts "timing $source_kind at a core period of [format %.0f [get_property [get_clocks clk] period]] ps"

# List every endpoint's worst slack
set endpoint_file [file join $out_dir endpoints.txt]
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end > $endpoint_file

# Pick the worst endpoint of each stage and unit
set picked_file [file join $out_dir picked.tsv]
if {[catch {exec python3 [file join $root_dir scripts stage_slack.py] pick $endpoint_file --out $picked_file} message]} {
  stop_flow "stage slack: $message"
}
puts $message

# Report each picked path in full, with its clocks
set path_file [file join $out_dir paths.txt]
close [open $path_file w]
set stream [open $picked_file]
foreach line [split [string trim [read $stream]] \n] {
  set pin [lindex [split $line \t] 3]
  set handle [open $path_file a]
  puts $handle "PATH $pin pin"
  close $handle
  report_checks -path_delay max -to [get_pins $pin] -format full_clock_expanded -fields {fanout} -digits 1 >> $path_file
}
close $stream

# Report the port groups
set port_file [file join $out_dir ports.tsv]
set port_stream [open $port_file w]
set port_groups [list \
  pixel_input -from {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast} \
  s_axis_tready -to {s_axis_tready} \
  pixel_output -to {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast} \
  m_axis_tready -from {m_axis_tready} \
  axi_lite_input -from {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready} \
  axi_lite_output -to {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
foreach {name direction ports} $port_groups {
  puts $port_stream "$name\t[expr {$direction eq {-from} ? {input} : {output}}]"
  set handle [open $path_file a]
  puts $handle "PATH $name port"
  close $handle
  report_checks -path_delay max $direction [get_ports $ports] -format full_clock_expanded -fields {fanout} -digits 1 \
    >> $path_file
}
close $port_stream

# Tabulate
set table_file [file join $out_dir stage_slack.tsv]
set title "$source_kind, slow corner, core period [format %.0f [get_property [get_clocks clk] period]] ps"
if {[catch {exec python3 [file join $root_dir scripts stage_slack.py] table $picked_file $path_file $port_file \
    --title $title --out $table_file} message]} {
  stop_flow "stage slack: $message"
}
puts $message
