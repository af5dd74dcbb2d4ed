# Synthesis of ccm

set root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(BUILD)] && $::env(BUILD) ne ""} {
  set build_dir [file normalize $::env(BUILD)]
} else {
  set build_dir [file join $root build]
}
set out_dir [file join $build_dir synth]
file mkdir $out_dir
set report [file join $out_dir ccm_report.txt]
set_thread_count 4

# Read the slow corner, LVT first so that its units (ps, fF) lead
# Only the LVT flops are read, so every register maps to a cell that has a scan twin.
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty [file join $lib_dir asap7sc7p5t_[format $group $vt]]
  }
  if {$vt eq "LVT"} {
    read_liberty [file join $lib_dir asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
  }
}
read_liberty [file join $lib_dir fakeram_256x128.lib]

# Bar cells that layout would not keep
# Flops are limited to DFFHQNx1 to x3, whose twins SDFHx1 to x3 the scan swap puts in their place.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
              ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group cells by module for counting
set_keep_hierarchy -all -across

# Keep the reset synchronizers whole
# Their test_mode bypass then stays inside the synchronizer and is not merged into the logic that the synchronized reset drives.
set_keep_hierarchy ccm_reset_sync

# Read the RTL
set file_list [file join $root rtl ccm.f]
if {[llength $argv] > 0} {
  set file_list [file normalize [lindex $argv 0]]
}
set sources {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
    continue
  }
  lappend sources [file join $root $line]
}
close $list_channel
# LANES keeps the RTL default unless a trial names another
if {[info exists ::env(SYNTH_LANES)] && $::env(SYNTH_LANES) ne ""} {
  puts "LANES = $::env(SYNTH_LANES)"
  read_rtl -parameter LANES=$::env(SYNTH_LANES)
}
# Keep a level's black boxes as instances, so that no value behind them reaches the logic
# The release 1.3 revision cells are linked into the netlist after synthesis.
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  set boxes $::env(SYNTH_BLACKBOX)
}
foreach module $boxes {
  puts "black box: $module"
  read_rtl -blackbox $module
}
read_rtl -top ccm {*}$sources

# Read the functional constraints, then the level's own (FUNC_SDC_EXTRA, from the repository's root)
read_sdc -read_dir /opt/signoff [file join $root constraints ccm_func.sdc]
if {[info exists ::env(FUNC_SDC_EXTRA)]} {
  foreach name $::env(FUNC_SDC_EXTRA) {
    read_sdc -read_dir /opt/signoff [file join $root $name]
  }
}

# Leave room for layout
# Synthesis takes a late derate 5% above the constraints' own, as room for what placement and routing lose.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

# Keep every instantiated clock gate, always-enabled ones included
set clock_gates [get_cells -hierarchical *u_icg]
puts "clock gates: [llength $clock_gates]"
set_dont_touch $clock_gates

# Synthesize
# The stages guide the equivalence check, so those of an older run are removed first.
file delete -force [file join $out_dir stages]
synthesize -stages [file join $out_dir stages]

# Report
report_results > $report
report_self_check >> $report
report_cell_usage -flat >> $report
report_check_types >> $report
report_estimate -path_count 4 >> $report
report_checks -path_count 20 >> $report

# Write the netlist, every cell named after its unit
if {[llength $boxes] > 0} {
  write_netlist -flat -paths [file join $out_dir ccm_boxed.v]
} else {
  write_netlist -flat -paths [file join $out_dir ccm.v]
}
