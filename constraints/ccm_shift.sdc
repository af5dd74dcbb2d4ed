# Scan shift mode

# Scan enable opens every clock gate, so the control clock follows every core clock edge in this mode.
set core_period 10000
set control_edges {1 2 3}
source [file join [file dirname [info script]] ccm_clocks.sdc]

# Hold the test controls
# Shift runs with scan enable set and the reset synchronizers bypassed.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Input drivers
# Timing views are written with sdc_without_drivers set, since the driver would count into every arc of the view.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# Output loads
set_load 8 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set control_clock [at_mean_arrival ctl_clk]

# Core clock ports
# The resets are bypassed by test_mode, so they are timed here like any other input.
set core_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready scan_in[*] scan_en test_mode rst_n ctl_rst_n}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast scan_out[*]}]
set_input_delay {*}$core_clock -max 4000 $core_in
set_input_delay {*}$core_clock -min 0 $core_in
set_output_delay {*}$core_clock -max 4000 $core_out
set_output_delay {*}$core_clock -min 0 $core_out

# Control clock ports
set control_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set control_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$control_clock -max 4000 $control_in
set_input_delay {*}$control_clock -min 0 $control_in
set_output_delay {*}$control_clock -max 4000 $control_out
set_output_delay {*}$control_clock -min 0 $control_out
set_output_delay {*}$control_clock -max 4000 [get_ports ctl_clk_out]
set_output_delay {*}$control_clock -min 0 [get_ports ctl_clk_out]
