# Well taps

source [file join [file dirname [file normalize [info script]]] common.tcl]
open_stage 4_pdn
set block [ord::get_db_block]

# Place the taps, with taps as end caps too, so that the short rows between macros are tapped at both ends
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Find rows that got no tap
set tap [[ord::get_db] findMaster $tap_master]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set untapped {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    lappend untapped $row
  }
}
if {[llength $untapped] > 0} {
  stop_flow "[llength $untapped] of [llength [$block getRows]] rows have no tap"
}
puts "every one of [llength [$block getRows]] rows has a tap"

global_connect
check_supply_pins

save_stage 5_taps
