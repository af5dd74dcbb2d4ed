# Constraints on a synthesized netlist

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Read the netlist at the slow corner with ideal clocks
read_views SS
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_verilog $netlist
link_design $top_module

# Read the functional constraints and the level's own, stopping on any that cannot be applied
read_constraints
puts "constraints read: [join [concat [list $sdc_file] $sdc_extra] {, }]"

# Show the handshake paths from the settle mark, where the level has one
foreach port {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid} {
  set marks [get_cells -quiet -hierarchical control_settled*]
  if {[llength $marks] == 0} {
    break
  }
  report_checks -path_delay max -from $marks -to [get_ports $port] -format end
}
