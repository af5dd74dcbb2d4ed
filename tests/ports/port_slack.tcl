# Port path slack of a synthesized netlist

# NETLIST names the netlist and PORT_SLACK_OUT the table. The period comes from CCM_CORE_PERIOD_PS, which the
# functional constraints read. The netlist has ideal clocks, so every figure counts from the clock source.
set root [file normalize [file join [file dirname [info script]] .. ..]]
foreach name {NETLIST PORT_SLACK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "port slack: FAIL $name not set"
    exit 1
  }
}
set netlist $::env(NETLIST)
set table_file $::env(PORT_SLACK_OUT)

# Read the slow corner
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty [file join $lib_dir asap7sc7p5t_[format $group $vt]]
  }
}
read_liberty [file join $lib_dir asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
read_liberty [file join $lib_dir fakeram_256x128.lib]
read_verilog $netlist
link_design ccm

# Read the functional constraints and the settle mark's
read_sdc [file join $root constraints ccm_func.sdc]
read_sdc [file join $root constraints ccm_settle.sdc]
set period [get_property [get_clocks clk] period]
puts "port slack: $netlist at a core period of [format %.0f $period] ps"

# Report the worst path of each port group
set groups {
  {pixel data in}     from {s_axis_tdata[*] s_axis_tuser s_axis_tlast}
  {s_axis_tvalid}     from {s_axis_tvalid}
  {s_axis_tready}     to   {s_axis_tready}
  {pixel data out}    to   {m_axis_tdata[*] m_axis_tuser m_axis_tlast}
  {m_axis_tvalid}     to   {m_axis_tvalid}
  {m_axis_tready}     from {m_axis_tready}
  {AXI4-Lite address and data} from {s_axil_awaddr[*] s_axil_wdata[*] s_axil_wstrb[*] s_axil_araddr[*]}
  {AXI4-Lite handshake inputs} from {s_axil_awvalid s_axil_wvalid s_axil_arvalid s_axil_bready s_axil_rready}
  {AXI4-Lite outputs} to {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}
}
set table [open $table_file w]
close [open [file rootname $table_file].paths.txt w]
puts $table "group\tslack_ps\tstartpoint\tendpoint"
set missing 0
foreach {name direction ports} $groups {
  set objects [get_ports $ports]
  sta::redirect_string_begin
  report_checks -path_delay max -$direction $objects -group_path_count 1 -digits 1 -fields {fanout cap slew}
  set text [sta::redirect_string_end]
  if {![regexp {Startpoint: (\S+)} $text -> first] || ![regexp {Endpoint: (\S+)} $text -> last]
      || ![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
    puts "port slack: FAIL no timed path for $name"
    set missing 1
    continue
  }
  puts $table "$name\t$slack\t$first\t$last"
  puts [format "port slack: %-28s %8.1f ps  %s -> %s" $name $slack $first $last]
  set paths [open [file rootname $table_file].paths.txt a]
  puts $paths "== $name\n$text"
  close $paths
}
close $table
if {$missing} {
  exit 1
}
puts "port slack: wrote $table_file"
