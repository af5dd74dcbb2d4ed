# Register fanout

# Count the loads of a net, looking through buffers and inverters
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB[0-9]|CKINV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr loads [net_loads [$output getNet]]
        }
      }
    } else {
      incr loads
    }
  }
  return $loads
}

# List every register over the limit, worst first
proc report_register_fanout {limit file} {
  set rows {}
  set registers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    incr registers
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr loads [net_loads [$iterm getNet]]
      }
    }
    if {$loads > $limit} {
      lappend rows [list $loads [$inst getName]]
    }
  }
  set rows [lsort -integer -decreasing -index 0 $rows]
  set out [open $file w]
  puts $out "registers [llength $rows] of $registers over $limit loads"
  foreach row $rows {
    puts $out [format "%6d  %s" {*}$row]
  }
  close $out
  puts "[llength $rows] of $registers registers drive more than $limit loads, listed in $file"
  foreach row [lrange $rows 0 29] {
    puts [format "  %6d  %s" {*}$row]
  }
  return [llength $rows]
}
