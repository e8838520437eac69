# Halite-FCMP 160 MHz grade limits: revision A's, with clk_pix at 160 MHz and a bound on power.
# The grade carries revision C's function in revision A's outline and pins, for the detector's 2.25 kHz variant.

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
max_delay_ns = 6.0

# functional clocks: 160 MHz pixel, 50 MHz fabric; setup uncertainty as at 140 MHz, since jitter does not
# shrink with the period, and 50 ps hold uncertainty
[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 6.25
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

# port budgets by interface, in ns as the specification gives them for 140 MHz:
# the neighbours' launch and wire delays don't shrink with the clock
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

# the outline at the specification's 52% starting utilization, frozen with the RTL:
# bounding box of the L (about 1,956 x 1,493 um, notch included)
[[goal]]
figure = "die_area_um2"
max = 2920000.0

# power on the sustained workload at the typical corner, in mode func, at 160 MHz:
# at most 69.7 mW, the energy per pixel of revision C's bound (61.0 mW at 140 MHz)
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 69.7
