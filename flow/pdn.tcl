# Power grid

source [file join [file dirname [file normalize [info script]]] common.tcl]
open_stage 3_pins
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the reserved M7 bands
# Each band is centred in its slice of the die, so the gaps between bands are centred on the slice edges.
set m7 [[ord::get_db_tech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [microns [$box xMin]] [microns [$box xMax]]]
  }
}
set bands [lsort -real -index 0 $bands]
if {[llength $bands] != $m7_band_count} {
  stop_flow "found [llength $bands] M7 bands, expected $m7_band_count"
}
set band_pitch [expr {[microns [$die dx]] / $m7_band_count}]
set m7_spacing 0.384
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
puts [format "M7 straps: %d pairs in each gap between bands, gaps every %.3f um" $m7_pairs_per_gap $band_pitch]

# Core grid, with the M8 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.24 -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.288 -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
for {set pair 0} {$pair < $m7_pairs_per_gap} {incr pair} {
  set shift [expr {($pair - ($m7_pairs_per_gap - 1) / 2.0) * $m7_pair_step}]
  set offset [expr {$band_pitch + $shift - $m7_pair / 2 - [microns [$core xMin]]}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $band_pitch -offset $offset \
    -number_of_straps [expr {$m7_band_count - 1}]
}
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.0 -pitch $m8_pitch -offset [expr {$m8_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts apart, since the default arrays break the V6 and V7 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $upper_cut_pitch $upper_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [list $upper_cut_pitch $upper_cut_pitch]

# Tie the macros' M4 supply stripes to the M5 straps that cross them
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check that no supply shape lies in a reserved band
set crossings 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[$via getTopLayer] ne $m7 && [$via getBottomLayer] ne $m7} {
          continue
        }
      } elseif {[$shape getTechLayer] ne $m7} {
        continue
      }
      set x1 [microns [$shape xMin]]
      set x2 [microns [$shape xMax]]
      foreach band $bands {
        lassign $band b1 b2
        if {$x1 < $b2 && $b1 < $x2} {
          incr crossings
        }
      }
    }
  }
}
if {$crossings > 0} {
  stop_flow "$crossings supply shapes on M7 lie in reserved bands"
}
puts "no supply shape on M7 in a reserved band"

check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 4_pdn
