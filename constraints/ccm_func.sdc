# Functional mode

# Core clock period in ps, 1000 unless the level sets CCM_CORE_PERIOD_PS
# Every figure below that stands for one core period follows it.
set core_period 1000
if {[info exists ::env(CCM_CORE_PERIOD_PS)]} {
  set core_period $::env(CCM_CORE_PERIOD_PS)
}
set control_edges {1 2 5}
source [file join [file dirname [info script]] ccm_clocks.sdc]

# Hold the test controls
# Functional mode runs with the reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::sdc_scan_en_free] || !$::sdc_scan_en_free} {
  # Functional mode runs with scan shift off. Layout may leave scan_en free instead, so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# Input drivers
# Timing views are written with sdc_without_drivers set, since the driver would count into every arc of the view.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# Output loads
set_load 4 [get_ports s_axis_tready]
set_load 12 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_load 8 [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_load 8 [get_ports {scan_out[*] ctl_clk_out}]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set control_clock [at_mean_arrival ctl_clk]

# Pixel input
set pixel_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$core_clock -max 400 $pixel_in
set_input_delay {*}$core_clock -min 0 $pixel_in
set_output_delay {*}$core_clock -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# Pixel output
set pixel_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$core_clock -max 500 $pixel_out
set_output_delay {*}$core_clock -min 0 $pixel_out
set_input_delay {*}$core_clock -max 500 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]

# AXI4-Lite on the control clock
# A level may count the fabric's budget from ctl_clk_out, the forwarded clock that the fabric's registers take
# (CCM_CONTROL_REFERENCE = forwarded, the speed grade ccm8k). The released levels count it from the mean ctl_clk arrival.
set control_reference $control_clock
if {[info exists ::env(CCM_CONTROL_REFERENCE)] && $::env(CCM_CONTROL_REFERENCE) eq "forwarded"} {
  set control_reference [list -clock ctl_clk_out]
}
set control_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set control_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$control_reference -max 1100 $control_in
set_input_delay {*}$control_reference -min 0 $control_in
set_output_delay {*}$control_reference -max 1100 $control_out
set_output_delay {*}$control_reference -min 0 $control_out

# Scan and test ports
set test_in [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_clock -max 500 $test_in
set_input_delay {*}$core_clock -min 0 $test_in
set_output_delay {*}$core_clock -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# Resets and the forwarded clock
# The reset delays count from the clock source, without a reference pin, so that the bound below keeps its 500 ps for the wire after the tree is built.
set_input_delay -clock clk -max 500 [get_ports {rst_n ctl_rst_n}]
set_input_delay -clock clk -min 0 [get_ports {rst_n ctl_rst_n}]
set_output_delay {*}$control_clock -max 500 [get_ports ctl_clk_out]
set_output_delay {*}$control_clock -min 0 [get_ports ctl_clk_out]
# rst_n and ctl_rst_n are asynchronous and reach only the first stage of their two-register synchronizers, so their path is bounded to one core period without clock latency in place of a setup check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
# The synchronizers take the resets at any time, so there is no hold requirement on them.
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
