# ----------------------------------------------------------------------
# bintan_gated.limits.toml
# Sign-off limits of the clock-gated compact block
# ----------------------------------------------------------------------
kind = "block"
kit = "ihp-sg13g2"
cells = 42000                       # planned size of 1.0, four lanes; the size check allows 1.5 times

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # TopMetal2 belongs to the chip

# Clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333                   # 120 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0                    # 50 MHz
uncertainty_ns = [0.05, 0.6]

# Clocks, scan shift at 20 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# Sample stream from the abutting channelizer, west edge
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

# Symbol stream to the MAC buffer, east edge
[[timing.port]]
name = ["m_sym_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

# AHB-Lite on the fabric clock, north edge
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

# AHB bus reset, released synchronously to hclk
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Clocks and resets in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput of continuous search, from the workload run
[[goal]]
figure = "bench_windows_per_us"
min = 64.0

[[goal]]
figure = "bench_overruns"
max = 0

# Four 512x32 and two 256x64 SRAMs
[[goal]]
figure = "macro_area_um2"
min = 505000

# Compact outline, 1.4:1, about 70% starting utilization:
# 17.5% less die than 1.0's 2,303,490 um2
[[goal]]
figure = "die_area_um2"
max = 1900000

# Power on the whole workload run, at the typical corner in func:
# 83% of the 48.12 mW of the compact outline's release
[power]
mode = "func"
corner = "typ_1p20V_25C"

[[goal]]
figure = "power_mw"
max = 40.0

[[goal]]
figure = "workload_ns"
min = 678000
