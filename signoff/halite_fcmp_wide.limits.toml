# Halite-FCMP wide-tile derivative limits: revision C's, with the derivative's own outline.
# The wide derivative codes a 2,048 x 256 tile with revision C's function, clocks and ports.

kind = "block"
kit = "ihp-sg13g2"

# about 32,000 cells as placed; ceiling at twice that
cells = 64000

[limits]
# static IR drop per rail
ir_drop_pct = 2.0

[routing]
# signals on Metal1 to Metal5; grid on Metal5, TopMetal1, TopMetal2
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
# the chip is filled, active and poly included
density = true

[timing]
# longest bound on a crossing between clk_pix and clk_fab
max_delay_ns = 7.0

# functional clocks: 140 MHz pixel, 50 MHz fabric, 3% setup and 50 ps hold uncertainty
[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets by interface
[[timing.port]]
name = "s_pix_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "ftu_*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "m_code_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 15

# clocks, resets and scan ports
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

# four pixels per clock on the sustained workload (FIGURE pixels_per_clock)
[[goal]]
figure = "bench_pixels_per_clock"
min = 4.0

# the outline at the specification's 52% starting utilization: bounding box of the L,
# notch included (about 3.28 mm2 with revision C's cells and eight 256x32 SRAMs)
[[goal]]
figure = "die_area_um2"
max = 3350000.0

# power on the sustained workload at the typical corner, in mode func:
# at most 61.0 mW, revision C's bound
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 61.0
