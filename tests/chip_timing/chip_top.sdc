# Chip constraints for the timing trial

# Chip clock, 1000 ps unless CHIP_TIMING_PERIOD_PS gives the block's grade (833 for ccm8k)
set chip_period 1000
if {[info exists ::env(CHIP_TIMING_PERIOD_PS)] && $::env(CHIP_TIMING_PERIOD_PS) ne ""} {
  set chip_period $::env(CHIP_TIMING_PERIOD_PS)
}
create_clock -name clk -period $chip_period [get_ports clk]

# Control clock of the block
# The block lets clk through on every second cycle and forwards it on ctl_clk_out, so the fabric clock is a
# generated clock on that pin with the block's edges, timed through the model's arc from clk. Its source is the
# chip's clock port, because with the source on the instance's clk pin the timer never finished its clock search.
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_block/ctl_clk_out]
set_propagated_clock [all_clocks]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

# AXI4-Lite pins of the block
set axil_in [get_pins u_block/s_axil_* -filter "direction == input"]
set axil_out [get_pins u_block/s_axil_* -filter "direction == output"]

# AXI4-Lite two-cycle paths
# The models relate every AXI4-Lite arc to clk, but the block samples and drives these pins only on ctl_clk edges,
# which are every second clk edge. Setup is taken over two clk cycles, counted on clk at the block's end of each
# path (-end into the block, -start out of it), and each hold counterpart puts the hold check back on the
# launching edge. The ends are given because with the default ones the outputs' setup spans three clk cycles and
# every hold check moves by one clk cycle.
if {![info exists ::chip_axil_multicycle] || $::chip_axil_multicycle} {
  set_multicycle_path 2 -setup -end -from [get_clocks ctl_clk] -through $axil_in -to [get_clocks clk]
  set_multicycle_path 1 -hold -end -from [get_clocks ctl_clk] -through $axil_in -to [get_clocks clk]
  set_multicycle_path 2 -setup -start -from [get_clocks clk] -through $axil_out -to [get_clocks ctl_clk]
  set_multicycle_path 1 -hold -start -from [get_clocks clk] -through $axil_out -to [get_clocks ctl_clk]
}
