# Borbalo-CCM speed grade ccm8k limits: release 1.2 of ccm closed at 1.2 GHz for the 8K30 product
kind = "block"
kit = "asap7"

# Twice the grade's estimate of 48,000 cells, since synthesis settings alone move the count by half
# Release 1.2 synthesized to 42,639 cells at 1.0 GHz; faster adders and multipliers and more repair at 833 ps add
# about an eighth.
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Each SRAM macro counts 3 mW in power and static IR drop
[power]
macro_mw = { fakeram_256x128 = 3.0 }

# Core clock, functional mode: 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

# Control clock, generated from clk by two: 600 MHz
[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Pixel input, west edge
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Pixel output, east edge
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 12.0

# AXI4-Lite, south edge, on the control clock
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

# Clock, resets and the forwarded control clock, functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

# Sustained workload: FIGURE rate_pct, the pixel rate as a percentage of the rate that LANES sets
# 8K30 with blanking (9000 x 4400 pixels a frame) needs 1,188 of the 1,200 Mpixel/s that nine lanes give at 1.2 GHz.
[[goal]]
figure = "bench_rate_pct"
min = 99.0

# FIGURE latency_cycles: input handshake to output valid, without backpressure
# The grade keeps the 17 cycles of ccm, by which the line-timing controller delays the frame's metadata.
[[goal]]
figure = "bench_latency_cycles"
max = 17

# The outline of ccm, which the chip's floorplan keeps for the grade: 52% starting utilization and 1.4:1 for ccm
# About 6,300 um2 of cells and 11,236 um2 of macros need about 33,700 um2 of core and 35,300 um2 of die with its
# 2.16 um margin. The bounds leave room for the row and track rounding of the outline.
[[goal]]
figure = "die_area_um2"
min = 34000.0
max = 36500.0

# Power on the sustained workload at TT, with 3 mW a macro: the budget that release 1.2 set for ccm
[[goal]]
figure = "power_mw"
max = 45.5

# Hold margin kept for chip-level timing at SS and FF, in both modes: at least 6 ps of the flow's 10 ps
[[goal]]
figure = "hold_slack_ns"
min = 0.006
