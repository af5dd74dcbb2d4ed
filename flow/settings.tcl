# Layout settings

# Paths
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]

# Take a path from the environment where make gives one
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set build_dir [setting_from_env BUILD [file join $root_dir build]]
set layout_dir [setting_from_env LAYOUT_DIR [file join $build_dir layout]]
set netlist [setting_from_env LAYOUT_NETLIST [file join $build_dir synth ccm.v]]
set sdc_file [setting_from_env LAYOUT_SDC [file join $root_dir constraints ccm_func.sdc]]
# Functional constraints of the level's own, read after the shared ones (release 1.2: the settle mark)
set func_sdc_extra {}
foreach name [setting_from_env FUNC_SDC_EXTRA {}] {
  lappend func_sdc_extra [file join $root_dir $name]
}
set sdc_extra $func_sdc_extra
set top_module ccm
set threads 8

# Kit
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set cell_lefs [list \
  [file join $platform_dir lef asap7sc7p5t_28_L_1x_220121a.lef] \
  [file join $platform_dir lef asap7sc7p5t_28_SL_1x_220121a.lef]]
set macro_master fakeram_256x128
set macro_lef [file join $platform_dir lef $macro_master.lef]
set site asap7sc7p5t

# Slow corner views as synthesis reads them, LVT first so that its units (ps, fF) lead
# Flops come in LVT only, so that every register has a scan twin.
set library_dir [file join $platform_dir lib NLDM]
set liberty_files {}
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend liberty_files [file join $library_dir asap7sc7p5t_[format $group $vt]]
  }
  if {$vt eq "LVT"} {
    lappend liberty_files [file join $library_dir asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
  }
}
lappend liberty_files [file join $library_dir $macro_master.lib]

# Keep repair off thin drives, which crowd the pins, and off scan flops and clock gates
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Floorplan
set utilization 0.52
set aspect_ratio 1.4
set utilization_tolerance 0.02
set aspect_tolerance 0.03
# Rows and the M4 track pitch repeat together every 2.16 um (8 rows of 0.27, 45 tracks of 0.048).
set core_margin 2.16
set height_step 2.16
# The die width is a multiple of three M7 pitches, so a third of the M7 tracks is a whole number.
set width_step 0.192
# A new layout of a handed-off block keeps that block's die, given as width and height in um, so that its
# abstract, pins and bands stay as they were. Empty sizes the die from the cell area.
set die_outline [setting_from_env LAYOUT_OUTLINE ""]

# Macros
# A channel takes the M4 pins of two macros (2 x 267, 2 x 227 in use) and the registers behind them.
# About 400 wires leave it at its south end, where 15 um give some 880 vertical tracks on M3, M5 and the free M7.
# At 12 um the upper ends of the channels came out over-full in the first global routing.
set channel_width 15.0
set macro_halo_x 1.08
set macro_halo_y 2.16
set channel_fill_limit 0.60
# Cells named for banks 2c and 2c+1 (address, write and read registers) belong in channel c.
# The x stage of the corner order is found from the read registers, since it has no name of its own.
set channel_pattern {^g_bank\[(%d|%d)\][./]}

# Pins
# West and east pins are on M4 and south pins on M5, the lowest layers above the cells' own wiring
# whose direction crosses each edge.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.24

# Reserved M7 bands, on the platform's M7 tracks
set m7_band_count 8
set m7_pitch 0.064
set m7_offset 0.016

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pairs_per_gap 3
set m7_pair_step 5.4
set m8_width 1.6
set m8_pitch 10.8
set upper_cut_pitch 0.078
# Each macro counts 3 mW in the drop estimate
set macro_power 0.003

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Scan
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
  DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
  DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}
set scan_enable_port scan_en
set scan_chain_count 16
# Chains run west to east through 2 um columns, a few flops each, in alternating direction.
set scan_column_width 2.0
set reset_ports {rst_n ctl_rst_n}
# Leave scan_en free in the flow's timing, so that repair also holds the shift paths; sign-off fixes it in each mode.
set sdc_scan_en_free 1
set scan_enable_fanout_limit 32
set scan_enable_buffer BUFx4_ASAP7_75t_L

# Placement
set place_density 0.62
set repair_margin 20
set fanout_limit 32
# A level may keep the input buffers out of later repairs (CCM_KEEP_PORT_BUFFERS=1): release 1.3 of ccm8k, whose
# repair after the tree removed the buffer of s_axil_bready once it fed both the control register and the handshake
# register, which left the port straight on logic.
set keep_port_buffers [setting_from_env CCM_KEEP_PORT_BUFFERS 0]

# Spare clusters
# A level with CCM_SPARES=1 adds them after the first global placement, and the stitch then opens their stage.
set spare_clusters [setting_from_env CCM_SPARES 0]
set stitch_from [setting_from_env STITCH_FROM 7_1_global]
# Kind, master and count of the cells in one cluster. The tie cell holds every spare input.
set spare_kinds {
  flop  SDFHx1_ASAP7_75t_L  2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  xor2  XOR2x1_ASAP7_75t_L  1
  inv   INVx1_ASAP7_75t_L   1
  buf   BUFx4_ASAP7_75t_L   1
  tie   TIELOx1_ASAP7_75t_L 1
}
# Every register has both flops of a cluster of its own clock within spare_reach (um, Manhattan) in the final layout.
# Clusters are planned spare_margin closer, which leaves room for legalization and the spread of a cluster's cells.
set spare_reach 15.0
set spare_margin 3.0
# Extra clusters where late fixes fall most often: name, register name pattern (empty takes every register of the
# clock), clock and count. The registers of each region are cut into that many groups along the region's longer side.
set spare_regions {
  control     {}                            ctl_clk 3
  pixel_input {^u_indexer\.(pixel|s_axis_)} clk     2
  output      {^u_queue\.}                  clk     3
  matrix_last {^u_matrix\.out_}             clk     2
}
# Revision tie cells, one pair a bit, the unconnected cell of each pair placed beside the connected one
set revision_pattern {^u_csr\.u_revision\.u_bit(\d+)_(high|low)$}

# Clock tree
set first_clocked_stage 8
set clock_port clk
set divider_gate u_clock_div.u_gate.u_icg
set clock_wire_layer M5
# The builder also puts the root buffer behind every clock gate, where a BUFx24 costs power and hold buffers.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_max_skew 30
# Leaves aim at 60 ps of slew at SS, which keeps the clock pins under the 60 ps limit at TT.
set clock_max_slew 60
# ctl_clk_out leaves after the control registers' mean clock, since its output delay counts from there.
# A level may drive the port harder (CCM_FORWARD_BUFFER): the grade ccm8k, whose fabric takes ctl_clk_out at 600 MHz,
# uses a BUFx12, since the chip timing trial hangs the fabric's registers on the port with no tree of their own.
set forward_buffer [setting_from_env CCM_FORWARD_BUFFER BUFx4_ASAP7_75t_L]
set forward_clock_lag 30
# Hold is repaired again once the wires are routed, so the margin here is small.
set hold_margin 5
set slvt_limit 0.32
# Each macro is clocked from a buffer of its own, fed from a tree net within 160 um, so that at the fast corner
# its late clock comes macro_clock_lead before the mean early clock of the registers that drive it.
# The fast corner binds the SRAM inputs' hold, and the lead shrinks there on routed wires, where the long feed
# counts more: at a lead set at the slow corner, the inputs missed hold by 7 ps at the fast one after global
# routing. The read registers' hold at the slow corner bounds the lead from above.
set macro_clock_buffer BUFx4_ASAP7_75t_L
# A second buffer, where the feed leaves the tree, drives the long wire to the macro's own buffer.
set macro_feed_buffer BUFx12_ASAP7_75t_L
# A macro behind a clock gate of its own takes the gate in its buffer's place, sized like the buffer for the pin.
set macro_clock_gate ICGx4_ASAP7_75t_L
set macro_clock_lead 50
# The early nets of the tree pass near the middle of the die. Within 120 um, banks 0 and 1 found none early enough
# and kept only 11 and 12 ps of lead.
set clock_feed_reach 160
set clock_feed_delay 20
# A level may ask for the feed's place to be searched along its source net (CCM_MACRO_FEED_SEARCH=1): release 1.3
# of ccm8k, whose banks 2 and 3, fed at the net's nearest cell, kept 5.0 and -2.0 ps of lead at the fast corner.
set macro_feed_search [setting_from_env CCM_MACRO_FEED_SEARCH 0]

# Decaps
# The kit gives no capacitance for its decap cells, so each figure (fF) is an estimate of 0.071 fF a fin from the
# kit's cell netlists and TT model card: a 20 nm gate over a fin 32 nm high and 6.5 nm wide at 1 nm EOT, and both overlaps.
set decap_cells {
  DECAPx10_ASAP7_75t_L 4.28
  DECAPx6_ASAP7_75t_L 2.57
  DECAPx4_ASAP7_75t_L 1.71
  DECAPx2_ASAP7_75t_L 0.86
  DECAPx1_ASAP7_75t_L 0.43
}
# Decaps go first into the channel fences, then within decap_clock_reach (um) of a cell that drives a clock net,
# then into bins of decap_bin_size (um) whose cells cover at least decap_dense_fill of the row area.
set decap_clock_reach 2.0
set decap_bin_size 10.0
set decap_dense_fill 0.4
# Every free stretch keeps 8 sites (a BUFx4f) open and decaps take at most 60% of the free sites, so that the hold
# ECO can still place its buffers next to their loads.
set decap_gap_reserve 8
set decap_area_share 0.6
