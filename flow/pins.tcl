# I/O pins

source [file join [file dirname [file normalize [info script]]] common.tcl]
open_stage 2_macros
set block [ord::get_db_block]

# Sort ports by bus name, then by bit
proc port_order {a b} {
  regexp {^([^\[]*)(\[(\d+)\])?$} $a -> name_a - bit_a
  regexp {^([^\[]*)(\[(\d+)\])?$} $b -> name_b - bit_b
  if {$name_a ne $name_b} {
    return [expr {[lsearch -exact $::bus_order $name_a] - [lsearch -exact $::bus_order $name_b]}]
  }
  if {$bit_a eq "" || $bit_b eq ""} {
    return 0
  }
  return [expr {$bit_a - $bit_b}]
}

# Edge of each bus, in order along the edge (south: west to east, with the clock near the middle)
set west_buses {s_axis_tdata s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tready}
set east_buses {m_axis_tdata m_axis_tvalid m_axis_tuser m_axis_tlast m_axis_tready}
set south_buses {
  scan_in scan_en test_mode
  s_axil_awaddr s_axil_awvalid s_axil_awready s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_wready
  s_axil_bresp s_axil_bvalid s_axil_bready
  rst_n clk ctl_rst_n ctl_clk_out
  s_axil_araddr s_axil_arvalid s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready
  scan_out
}
set bus_order [concat $west_buses $east_buses $south_buses]

foreach side {west east south} {
  set ports($side) {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regexp {^([^\[]*)} $name -> bus
  if {[lsearch -exact $west_buses $bus] >= 0} {
    lappend ports(west) $name
  } elseif {[lsearch -exact $east_buses $bus] >= 0} {
    lappend ports(east) $name
  } elseif {[lsearch -exact $south_buses $bus] >= 0} {
    lappend ports(south) $name
  } else {
    stop_flow "port $name has no edge"
  }
}

# Band below the macro row
set core [$block getCoreArea]
set die [$block getDieArea]
set band_top [microns [$core yMax]]
foreach inst [find_macros] {
  set band_top [expr {min($band_top, [microns [[$inst getBBox] yMin]] - $macro_halo_y)}]
}
set band_bottom [microns [$core yMin]]
set die_right [microns [$die xMax]]

# Spread the pins of one edge evenly over a span, each on a track of its layer
proc place_edge {side names low high layer track_offset track_pitch} {
  set count [llength $names]
  set step [expr {($high - $low) / ($count + 1)}]
  if {$step < $track_pitch} {
    stop_flow "$count pins do not fit the $side edge"
  }
  set index 0
  foreach name [lsort -command port_order $names] {
    incr index
    set along [expr {$low + $index * $step}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
    set depth [expr {$::pin_length / 2}]
    switch $side {
      west {
        place_pin -pin_name $name -layer $layer -location [list $depth $along] \
          -pin_size [list $::pin_length 0.024] -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer $layer -location [list [expr {$::die_right - $depth}] $along] \
          -pin_size [list $::pin_length 0.024] -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer $layer -location [list $along $depth] \
          -pin_size [list 0.024 $::pin_length] -force_to_die_boundary
      }
    }
  }
  puts [format "%s edge: %d pins on %s from %.3f to %.3f um" $side $count $layer $low $high]
}

place_edge west $ports(west) $band_bottom $band_top $pin_layer_horizontal 0.012 0.048
place_edge east $ports(east) $band_bottom $band_top $pin_layer_horizontal 0.012 0.048
place_edge south $ports(south) [microns [$core xMin]] [microns [$core xMax]] $pin_layer_vertical 0.012 0.048

save_stage 3_pins
