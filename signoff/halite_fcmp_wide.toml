# The wide-tile derivative of halite_fcmp: revision C's function on a 2,048 x 256 tile with pair line buffers on
# 256x32 macros, laid out anew in its own L outline, at the derivative's limits
include = "signoff/halite_fcmp_wide.limits.toml"
design = "$wide/halite_fcmp.json"
patience = 4

# Build folder of the derivative, which make passes with -D
[vars]
wide = "build/wide"

[files]
synth = "$wide/synth.v"
odb = "$wide/final.odb"
gds = "$wide/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and scan_mode at 0"

# Resets are released on their own clock by the chip's reset controller
[[timing.port]]
name = "rst_*"
input_ns = [0.0, 2.9]

# Scan ports carry a pixel-stream budget in func, where the chains are idle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# The tester's budget on every port while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# A backlog behind a stalled output, which the merger must send at a beat a clock once the output is ready again
[[extra_bench]]
top = "throughput_tb"
files = ["tests/throughput/throughput_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=group512 +pixels=tests/cases/throughput/wide +expected=tests/cases/throughput/wide +row_beats=512"]

# Netlist structure
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register slave answers every transfer with zero wait states and OKAY (Halite-FCMP interface, section AHB-Lite registers)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are word-aligned and written by word transfers only, and a sequential transfer is taken like a non-sequential one"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "CTRL holds one bit (ENABLE, bit 0) and STATUS clears its four sticky bits 1 to 4 on a write of 1; the other write data bits are reserved and ignored"

# Clock-domain crossings, all inside ahb_regs, as in revision B. The FIFO_HIGH toggle comes first, since the first entry that
# matches takes a crossing.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.g_event[3].u_sync.async_in"]
stages = 3
reason = "FIFO_HIGH toggle of clk_pix (revision B's change), fed by the four lane FIFOs' crossings of 192 words, three stages into clk_fab like the other event toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.g_event[*].u_sync.async_in"]
stages = 3
reason = "frame-done, frame-error and drop toggles of clk_pix, three stages into clk_fab so that a pixel reset is seen one clock before the toggles that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.busy_pix", "u_ahb_regs.ctrl_enable"]
reason = "BUSY into clk_fab and ENABLE into clk_pix are levels that change at most once a frame, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["rst_pix_n"]
to = ["u_ahb_regs.u_pixel_reset_sync.stage"]
reason = "the pixel reset is read as data on clk_fab through two flops, so that the fabric side stops recording while the pixel side is in reset"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_ahb_regs.u_fabric_reset_sync.stage"]
reason = "the fabric reset's copy on clk_pix, asserted at once and released after two clk_pix edges, resets the ENABLE synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.held_number", "u_ahb_regs.held_bytes"]
to = ["u_ahb_regs.frame_number", "u_ahb_regs.frame_bytes"]
reason = "held once a frame on clk_pix, and captured on clk_fab only by the clock gate that the synchronized frame-done toggle opens"
