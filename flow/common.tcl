# Shared stage procedures

source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads
file mkdir $layout_dir

# Stop the stage, so that make stops too
proc stop_flow {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

proc stage_file {name extension} {
  return [file join $::layout_dir $name.$extension]
}

# Read the constraints, and stop on any object that they name and the design lacks
proc read_constraints {} {
  set ::sdc_log ""
  foreach file [concat [list $::sdc_file] $::sdc_extra] {
    if {![file exists $file]} {
      stop_flow "constraints $file not found"
    }
    if {[catch {tee -variable ::sdc_file_log [list read_sdc $file]} message]} {
      stop_flow "constraints $file stopped: $message"
    }
    append ::sdc_log $::sdc_file_log
  }
  set misses [regexp -all -line -inline {.*(?:not found|matched nothing|no match|does nothing).*} $::sdc_log]
  if {[llength $misses] > 0} {
    stop_flow "constraints name objects that the design lacks:\n[join $misses \n]"
  }
  # Drop the setup checks from a free scan enable, which is constant in functional mode and shifts at 10 ns.
  # It is left free only so that repair sees the shift paths' hold, and its setup at the core clock would pull
  # repair toward the clock gates' test enables.
  if {[info exists ::sdc_scan_en_free] && $::sdc_scan_en_free} {
    set_false_path -setup -from [get_ports $::scan_enable_port]
  }
}

# Check the constraints, and stop on any endpoint that they leave untimed
proc check_constraints {file} {
  tee -variable ::setup_log -quiet {check_setup -verbose}
  set out [open $file w]
  puts $out $::setup_log
  close $out
  set warnings [regexp -all -line -inline {^Warning: .*} $::setup_log]
  foreach line $warnings {
    puts $line
  }
  if {[regexp {unconstrained endpoint|no clock|unclocked} $::setup_log]} {
    stop_flow "constraints leave endpoints untimed, listed in $file"
  }
  puts "check_setup: [llength $warnings] warnings, listed in $file"
}

# Copy a sequential library with the clock gates' falling output arc made unconditional
# The kit puts that arc under a condition on ENA and SE. With SE held at 1, as in scan shift, openroad's timer
# then passes no edge through the gate and loses the divided clock's latency up to it, which sign-off keeps.
proc unconditional_gate_copy {file} {
  set copy [file join $::build_dir liberty [file tail $file]]
  file mkdir [file dirname $copy]
  set stream [open $file]
  set text [read $stream]
  close $stream
  set count [regsub -all {(timing_type : combinational_fall;\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
  if {$count == 0} {
    stop_flow "no conditional clock gate arc found in $file"
  }
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

# Read the views of one corner or several (SS, FF, TT), the slow one by default
# The macro has one view, which serves every corner.
proc read_views {{corners SS}} {
  if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
  }
  foreach corner $corners {
    foreach file $::liberty_files {
      set file [string map [list _SS_ _${corner}_] $file]
      if {[info exists ::unconditional_gates] && $::unconditional_gates && [string match *_SEQ_* $file]} {
        set file [unconditional_gate_copy $file]
      }
      if {[llength $corners] > 1} {
        read_liberty -corner [string tolower $corner] $file
      } else {
        read_liberty $file
      }
    }
  }
}

# Set wire values, routing layers and barred cells
proc set_layer_values {} {
  source [file join $::platform_dir setRC.tcl]
  # Give M8 and M9 the extraction rules' resistance, since the platform leaves them without and the drop analysis stops.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  # Estimate clock wires on their own layer, since the platform's value (51 ohm/um) is over twice that of M5.
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
}

# Read a routed layout from its DEF, for the open tools that cannot read the router's database
proc read_layout_def {def_file} {
  if {![file exists $def_file]} {
    stop_flow "$def_file not found: run the stage that writes it first"
  }
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::macro_lef
  read_def $def_file
}

# Give the cut layers the platform's resistance per via before extraction
# The technology LEF gives the cuts none, so the extracted wires would count no via at all. The platform's
# values are in kohm and the database takes ohms.
proc set_cut_resistance {} {
  set stream [open [file join $::platform_dir setRC.tcl]]
  set text [read $stream]
  close $stream
  set count 0
  foreach {line layer resistance} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $text] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $resistance}]
    incr count
  }
  if {$count == 0} {
    stop_flow "no via resistance found in the platform's wire values"
  }
  puts "set the resistance of $count cut layers"
}

# Open the database of an earlier stage, with its views and constraints
# Stages from 8 on hold the clock tree. Their port budgets count from the register nearest the clocks' mean
# arrival, which the constraints pick as they are read, so the wires are estimated first.
proc open_stage {name {corners SS}} {
  set file [stage_file $name odb]
  if {![file exists $file]} {
    stop_flow "$file not found: run the earlier stage first"
  }
  read_views $corners
  read_db $file
  set_layer_values
  if {[regexp {^(\d+)_} $name -> number] && $number >= $::first_clocked_stage} {
    set ::clock_tree_built 1
    estimate_parasitics -placement
  }
  read_constraints
}

# Save the stage for the next one, and as DEF for other tools
proc save_stage {name} {
  write_db [stage_file $name odb]
  write_def [stage_file $name def]
  puts "saved [stage_file $name odb] and [stage_file $name def]"
}

# Convert between microns and database units
proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find the macros by their master
proc find_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::macro_master} {
      lappend macros $inst
    }
  }
  return $macros
}

# Take the bank number from a macro's flat name, whatever escaping the netlist uses
proc bank_of {inst} {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {g_bank\[(\d+)\]\.u_bank[./]u_ram$} $name -> bank]} {
    stop_flow "macro [$inst getName] is not a bank's u_ram"
  }
  return $bank
}

# Stop on a macro outside the core, off the manufacturing grid, off the M4 tracks or on another macro
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [find_macros]
  if {[llength $macros] != 8} {
    stop_flow "found [llength $macros] $::macro_master macros, expected 8"
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
      stop_flow "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      stop_flow "[$inst getName] lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      stop_flow "[$inst getName] is off the manufacturing grid"
    }
    # The first M4 pin sits 0.060 um above the macro's edge, on a track 0.012 um above a multiple of 0.048 um.
    if {([$box yMin] + [dbu 0.060] - [dbu 0.012]) % [dbu 0.048] != 0} {
      stop_flow "[$inst getName] pins miss the M4 tracks"
    }
    foreach other $macros {
      set next [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
          [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        stop_flow "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  puts "8 macros inside the core, on the grid and the M4 tracks, clear of each other"
}

# Stop on any supply pin left without a net
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    stop_flow "[llength $open] supply pins unconnected, first [lrange $open 0 9]"
  }
  puts "every supply pin is connected"
}

# Put hold buffers into the channel fence of the cells they drive, and report how full each fence is
# Repair puts its buffers in no group, and a fence is exclusive, so legalizing would push the hold buffers in front
# of the SRAM inputs out of the channel. A buffer that drives another one is taken on the next pass.
proc join_channel_fences {pattern} {
  set block [ord::get_db_block]
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp $pattern [$inst getName]]} {
        continue
      }
      set groups {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
              set group [[$load getInst] getGroup]
              lappend groups [expr {$group eq "NULL" ? "none" : [$group getName]}]
            }
          }
        }
      }
      set groups [lsort -unique $groups]
      if {[llength $groups] == 1 && $groups ne "none"} {
        [$block findGroup $groups] addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  puts "$joined buffers joined the channel fences of their loads"
  foreach region [$block getRegions] {
    set fence 0.0
    foreach box [$region getBoundaries] {
      set fence [expr {$fence + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
    set area 0.0
    set cells 0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr cells
      }
    }
    puts [format "%s fence: %d cells, %.0f%% of %.0f um2" [$region getName] $cells [expr {100 * $area / $fence}] $fence]
  }
}
