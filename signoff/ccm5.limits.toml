# Borbalo-CCM five-lane derivative ccm5 limits
kind = "block"
kit = "asap7"

# Twice the planned 27,500 cells, since synthesis settings alone move the count by half
# Five lanes synthesized to 27,351 cells at the trial synthesis, before the white clip, so the derivative plans about 27,500.
cells = 55000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Each SRAM macro counts 3 mW in power and static IR drop
[power]
macro_mw = { fakeram_256x128 = 3.0 }

# Core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Control clock, generated from clk by two
[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 2.0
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
[[goal]]
figure = "bench_rate_pct"
min = 98.0

# FIGURE latency_cycles: input handshake to output valid, without backpressure
[[goal]]
figure = "bench_latency_cycles"
max = 20

# Outline at 52% starting utilization and 1.4:1
# The five-lane trial synthesis gave 4,042 um2 of cells, so about 4,050 um2 with the white clip, and with 11,236 um2
# of macros they need about 29,400 um2 of core and 30,900 um2 of die with its 2.16 um margin. The bounds leave room
# for the row and track rounding of the outline and for the cell area's own change.
[[goal]]
figure = "die_area_um2"
min = 30000.0
max = 32800.0
