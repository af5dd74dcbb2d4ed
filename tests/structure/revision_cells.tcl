# Revision cell structure

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set wrapper u_csr.u_revision
set first_bit 12
set depth_limit 6
set buffer_limit 8
set partner_reach 3.0

proc fail_now {message} {
  puts "revision cells: FAIL $message"
  exit 1
}

# Read the kit and the design
set netlist [expr {[info exists ::env(REVISION_CELLS_NETLIST)] ? $::env(REVISION_CELLS_NETLIST) : ""}]
set def_file [expr {[info exists ::env(REVISION_CELLS_DEF)] ? $::env(REVISION_CELLS_DEF) : ""}]
if {($netlist eq "") == ($def_file eq "")} {
  fail_now "give exactly one of REVISION_CELLS_NETLIST and REVISION_CELLS_DEF"
}
foreach file [list $netlist $def_file] {
  if {$file ne "" && ![file exists $file]} {
    fail_now "$file not found"
  }
}
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef} {
  read_lef [file join $platform_dir lef $lef]
}
if {$netlist ne ""} {
  set library_dir [file join $platform_dir lib NLDM]
  foreach vt {LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty [file join $library_dir asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz]
    }
    read_liberty [file join $library_dir asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
  }
  read_liberty [file join $library_dir asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
  read_liberty [file join $library_dir fakeram_256x128.lib]
  read_verilog $netlist
  link_design ccm
  puts "revision cells: netlist $netlist"
} else {
  read_def $def_file
  puts "revision cells: layout $def_file"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail_now "no design read"
}
set units [$block getDbUnitsPerMicron]

proc bare_name {name} {
  return [string map {\\ ""} $name]
}

proc is_tie {master_name} {
  return [regexp {^TIE(HI|LO)} $master_name]
}

proc is_sequential {master_name} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} $master_name]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_terms {inst} {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend terms $iterm
    }
  }
  return $terms
}

proc is_placed {inst} {
  return [expr {[lsearch {PLACED FIRM FIXED LOCKED COVER} [$inst getPlacementStatus]] >= 0}]
}

# Index the tie cells by their names without escapes, since a DEF may keep the netlist's escapes
array set tie_cells {}
set placed_cells 0
foreach inst [$block getInsts] {
  if {[is_tie [[$inst getMaster] getName]]} {
    set tie_cells([bare_name [$inst getName]]) $inst
  }
  if {[is_placed $inst]} {
    incr placed_cells
  }
}
set check_placement [expr {$def_file ne "" && $placed_cells > 0}]
if {$def_file ne "" && !$check_placement} {
  puts "revision cells: the layout has no placed cells, so the partner distance is not checked"
}

set faults 0
set revision 0
for {set bit 0} {$bit < 4} {incr bit} {
  set port "s_axil_rdata\[[expr {$first_bit + $bit}]\]"
  set line "bit $bit $port"

  # Walk back from the port through buffers and inverters to the read data register
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "revision cells: $line FAIL port not found"
    incr faults
    continue
  }
  set driver [driver_of [$bterm getNet]]
  set steps 0
  while {$driver ne "NULL" && $steps < $buffer_limit} {
    set master_name [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master_name]} {
      break
    }
    append line " <- [bare_name [[$driver getInst] getName]]"
    set driver [driver_of [[lindex [input_terms [$driver getInst]] 0] getNet]]
    incr steps
  }
  if {$driver eq "NULL" || ![regexp {^(DFF|SDF)} [[[$driver getInst] getMaster] getName]]} {
    set what [expr {$driver eq "NULL" ? "nothing" : "[bare_name [[$driver getInst] getName]] ([[[$driver getInst] getMaster] getName])"}]
    puts "revision cells: $line FAIL driven through $steps buffers by $what, not by a register"
    incr faults
    continue
  }
  set register [$driver getInst]
  append line " <- register [bare_name [$register getName]]"

  # Search back from the register's data input through logic for tie cells
  set data_net [[$register findITerm D] getNet]
  set frontier [list [driver_of $data_net]]
  set found {}
  array unset seen
  for {set depth 0} {$depth < $depth_limit && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach iterm $frontier {
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set name [bare_name [$inst getName]]
      if {[info exists seen($name)]} {
        continue
      }
      set seen($name) 1
      set master_name [[$inst getMaster] getName]
      if {[is_tie $master_name]} {
        lappend found $name
      } elseif {![is_sequential $master_name]} {
        foreach input [input_terms $inst] {
          lappend next [driver_of [$input getNet]]
        }
      }
    }
    set frontier $next
  }
  set own {}
  set other {}
  foreach name $found {
    if {[regexp "^[string map {. \\.} $wrapper]\\.u_bit${bit}_(high|low)\$" $name]} {
      lappend own $name
    } else {
      lappend other $name
    }
  }
  if {[llength $own] != 1} {
    set tie_list [expr {[llength $found] ? [join $found ", "] : "none"}]
    puts "revision cells: $line FAIL [llength $own] revision cells of bit $bit within $depth_limit cells of the data input (tie cells found: $tie_list)"
    incr faults
    continue
  }
  if {[llength $other] > 0} {
    puts "revision cells: $line FAIL tie cells of other bits or of synthesis reach the data input: [join $other {, }]"
    incr faults
    continue
  }

  # Take the tie cell's value from its kind, which must match its name
  set tie_name [lindex $own 0]
  set tie $tie_cells($tie_name)
  set tie_master [[$tie getMaster] getName]
  set high [string match *_high $tie_name]
  if {$high != [string match TIEHI* $tie_master]} {
    puts "revision cells: $line FAIL $tie_name is a $tie_master"
    incr faults
    continue
  }
  set revision [expr {$revision | ($high << $bit)}]
  append line " <- $tie_name ($tie_master, $high)"

  # Find the partner of the other kind, with its output open
  set partner_name "$wrapper.u_bit${bit}_[expr {$high ? "low" : "high"}]"
  if {![info exists tie_cells($partner_name)]} {
    puts "revision cells: $line FAIL partner $partner_name not found"
    incr faults
    continue
  }
  set partner $tie_cells($partner_name)
  set partner_master [[$partner getMaster] getName]
  if {[string match TIEHI* $partner_master] == $high} {
    puts "revision cells: $line FAIL partner $partner_name is a $partner_master, the same kind"
    incr faults
    continue
  }
  set partner_loads 0
  foreach iterm [$partner getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set partner_net [$iterm getNet]
      set partner_loads [expr {[llength [$partner_net getITerms]] - 1 + [llength [$partner_net getBTerms]]}]
    }
  }
  if {$partner_loads > 0} {
    puts "revision cells: $line FAIL partner $partner_name drives $partner_loads loads"
    incr faults
    continue
  }
  append line ", open partner $partner_name ($partner_master)"

  # Measure the pair's distance in a placed layout
  if {$check_placement} {
    if {![is_placed $tie] || ![is_placed $partner]} {
      puts "revision cells: $line FAIL the pair is not placed"
      incr faults
      continue
    }
    set tie_box [$tie getBBox]
    set partner_box [$partner getBBox]
    set dx [expr {([$tie_box xMin] + [$tie_box xMax] - [$partner_box xMin] - [$partner_box xMax]) / 2.0}]
    set dy [expr {([$tie_box yMin] + [$tie_box yMax] - [$partner_box yMin] - [$partner_box yMax]) / 2.0}]
    set distance [expr {(abs($dx) + abs($dy)) / $units}]
    if {$distance > $partner_reach} {
      puts "revision cells: $line FAIL at [format %.3f $distance] um, over $partner_reach um"
      incr faults
      continue
    }
    append line " at [format %.3f $distance] um"
  }
  puts "revision cells: $line"
}

# Compare the value that the cells give with the expected one
if {$faults == 0} {
  puts "revision cells: the cells give REVISION = $revision"
  if {[info exists ::env(REVISION_CELLS_EXPECT)] && $::env(REVISION_CELLS_EXPECT) ne ""} {
    if {$revision != $::env(REVISION_CELLS_EXPECT)} {
      puts "revision cells: REVISION $revision, expected $::env(REVISION_CELLS_EXPECT)"
      incr faults
    }
  }
}
if {$faults > 0} {
  fail_now [expr {$faults == 1 ? "1 fault" : "$faults faults"}]
}
puts "revision cells: PASS"
