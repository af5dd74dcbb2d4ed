# Scan chain stitching

source [file join [file dirname [file normalize [info script]]] common.tcl]
open_stage $stitch_from
set block [ord::get_db_block]

# Follow a clock pin back to its source, through buffers and clock gates
# Returns ctl_clk when the path passes the divider's gate, clk when it reaches the clk port.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $::clock_port} {
        return clk
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[string map {\\ ""} [$driver getName]] eq $::divider_gate} {
      return ctl_clk
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  stop_flow "clock of [$inst getName] reaches neither $::clock_port nor $::divider_gate"
}

# Tell whether a flop samples a reset port directly, as a synchronizer's first stage does
proc samples_reset_port {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $::reset_ports} {
      return 1
    }
  }
  return 0
}

# Order flops along a band, in columns of alternating direction
proc serpentine {flops axis step} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$axis eq "x"} {
      set column [expr {int(floor([microns $x] / $step))}]
      set along [expr {$column % 2 ? -$y : $y}]
    } else {
      set column [expr {int(floor([microns $y] / $step))}]
      set along [expr {$column % 2 ? -$x : $x}]
    }
    lappend keyed [list $column $along $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Sort the scan flops by clock
set flops(clk) {}
set flops(ctl_clk) {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF} $master]} {
    continue
  }
  # Falling-edge flops would have to lead their chain; the netlist has none, and the stitch stops on one.
  if {![regexp {^SDFH} $master]} {
    stop_flow "[$inst getName] ($master) is not a rising-edge scan flop"
  }
  lappend flops([clock_domain $inst]) $inst
}
set total [expr {[llength $flops(clk)] + [llength $flops(ctl_clk)]}]
puts "scan flops: [llength $flops(clk)] on clk, [llength $flops(ctl_clk)] on ctl_clk"

# Share the chains between the clocks, so that no chain needs a lockup latch
set control_chains [expr {max(1, round(double($scan_chain_count) * [llength $flops(ctl_clk)] / $total))}]
set core_chains [expr {$scan_chain_count - $control_chains}]

# Cut each clock's flops into bands of equal count, south to north, each band one chain
# A band is ordered west to east, since every scan_in pin lies west of every scan_out pin on the south edge.
set chains {}
foreach {domain count} [list ctl_clk $control_chains clk $core_chains] {
  set keyed [lmap flop $flops($domain) {list [lindex [$flop getLocation] 1] $flop}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set size [llength $sorted]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $size / $count}]
    set last [expr {($band + 1) * $size / $count - 1}]

    # Keep the flops of one clock net together, west to east by their mean place
    # Neighbours on different gated branches share little of the tree, and their shift paths would need hold buffers
    # for the on-chip variation of all the rest.
    set branches [dict create]
    foreach flop [lrange $sorted $first $last] {
      dict lappend branches [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set keyed {}
    dict for {net members} $branches {
      set x 0
      foreach flop $members {
        incr x [lindex [$flop getLocation] 0]
      }
      lappend keyed [list [expr {$x / [llength $members]}] $members]
    }
    set order {}
    foreach entry [lsort -integer -index 0 $keyed] {
      lappend order {*}[serpentine [lindex $entry 1] x $scan_column_width]
    }

    # Keep a synchronizer's first stage off the chain end, where shift would put its metastable capture on scan_out
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [samples_reset_port [lindex $order $end]]} {
      set order [lreplace $order $end-1 $end [lindex $order $end] [lindex $order $end-1]]
      incr end -1
    }
    lappend chains [list $domain $order]
  }
}

# Remove a net that drives nothing, with its driver and whatever then drives nothing in front of it
proc remove_unloaded_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver $iterm
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded_driver $input
  }
}

# Stitch each chain from its scan_in port to its scan_out port
# Each scan flop has only QN, so the chain inverts at every stage, which the shift simulation takes into account.
set chain_file [open [stage_file scan_chains txt] w]
puts $chain_file "# chain clock length scan_in scan_out, then the flops from scan_in to scan_out"
set index 0
foreach chain $chains {
  lassign $chain domain order
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    stop_flow "scan ports of chain $index not found"
  }
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $net
  }
  puts $chain_file "chain $index $domain [llength $order] scan_in\[$index\] scan_out\[$index\]"
  foreach flop $order {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [[$flop findITerm QN] getNet]
    # Give a spare flop's open QN a net
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_qn"]
      [$flop findITerm QN] connect $net
    }
    puts $chain_file "  [string map {\\ ""} [$flop getName]]"
  }

  # Take the tie cell and its buffers off scan_out
  # A net left behind would keep the port's name and, written as Verilog, drive the port a second time.
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    $output disconnect
    remove_unloaded_driver $tied
  }
  $output connect $net
  puts "chain $index: $domain, [llength $order] flops"
  incr index
}
close $chain_file
puts "wrote [stage_file scan_chains txt]"

# Stop on any flop left with SI on scan_en
set scan_enable [$block findNet $scan_enable_port]
foreach iterm [$scan_enable getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    stop_flow "[[$iterm getInst] getName] left out of the chains"
  }
}

save_stage 7_2_stitched
