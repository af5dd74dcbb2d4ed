# Scan flop swap

source [file join [file dirname [file normalize [info script]]] common.tcl]
open_stage 5_taps
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL" || [$block findBTerm $scan_enable_port] eq "NULL"} {
  stop_flow "port $scan_enable_port not found"
}

# Find every flop and its twin
set swaps {}
set missing {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $scan_twins $name]} {
    lappend swaps $inst
  } elseif {[regexp {^DFF} $name]} {
    lappend missing "[$inst getName] ($name)"
  }
}
if {[llength $missing] > 0} {
  stop_flow "[llength $missing] flops have no scan twin, first [lrange $missing 0 4]"
}

# Replace each flop by its twin under the same name
# SI is tied to scan_en until the chains are stitched: it is then low in every mode but shift,
# and needs no tie cell or new timing path.
set count 0
foreach inst $swaps {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  foreach pin {CLK D QN} {
    if {![dict exists $nets $pin]} {
      stop_flow "flop $name has no net on $pin"
    }
  }
  set group [$inst getGroup]
  $inst rename "${name}__old"
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SI] connect $scan_enable
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  odb::dbInst_destroy $inst
  incr count
}
puts "swapped $count flops for scan flops"

global_connect
check_supply_pins

save_stage 6_scan
