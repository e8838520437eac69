w01: trial synthesis and placement of the wide derivative
=========================================================

Before the floorplan was fixed we synthesized the derivative's RTL (revision C's with ``wide/patches.mk``) at
7.142 ns and placed it on the derivative's outline in ``build/wide``, with scan flops, clock gates, 5% OCV and
0.21 ns of setup uncertainty. The run was ``make wide-grt`` at seven threads, with ``flow/wide_floorplan.tcl``,
``flow/wide_place.tcl`` and ``flow/wide_cts.tcl``, an SRAM clock advance of 0.8 ns and no offset-register reserve.
The accounts come from ``scripts/start_account.tcl`` and ``scripts/path_account.tcl`` as ``make wide-account``
runs them, plus one run of the path account with every endpoint listed (``ACCOUNT_SLACK=7.2``). SRAM paths rest on
the kit's SRAM Liberty views at the slow corner.

Synthesis and the 52% start
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Revision C
     - Wide derivative
   * - Cells from synthesis
     - 43,024
     - 43,180
   * - Standard-cell area
     - 650,173 um2
     - 655,035 um2
   * - Flops
     - 6,987
     - 7,077
   * - SRAMs
     - 4 x 256x16, 4 x 256x32, 615,149 um2
     - 8 x 256x32, 770,133 um2
   * - Cells at placement, at global route (ceiling 64,000)
     - 
     - 56,282 and 58,790

The 90 new flops are 20 in each lane (the 32-bit pair register, the read flag, two column bits and the select
flags, less one old flag), 7 in ``pix_input`` for the longer row, 1 in ``merge_funnel`` and 2 in ``code_output``.

The floorplan script sets the width from the west arm and the height from the start. The arm holds the core margin,
20 um to the first SRAM, the 1,445.9 um strip and a 68 um crossing, and the notch takes 35% of the width. Of the
heights on the row grid, 1,372.14 um gives the start nearest 52%:

.. code-block:: text

   floorplan: die 2391.36 x 1372.14 um (3281281 um2), notch from (1554.24, 824.04), cells 655035 um2,
              SRAMs 770133 um2, starting utilization 52.0%
   floorplan: strips end at 1476.11 um, east crossing 68.05 um, channels of 355.32 um, 46.47 um between lanes 1 and 2

   L inside the core                                 2741014 um2
   start                                                52.0 %
   room below 53%                                      27569 um2, or 563 registers of 49.0 um2 as synthesized
     hold cells on write data of *u_line_buffer*         2090 um2 (128 pins, 1 sg13g2_dlygate4sd3_1 each)

The box of 3,281,281 um2 is under the 3,350,000 um2 limit, and the notch is 837.12 x 548.10 um. A 2,300 um box, as
the plan first had it, stops the script on its fit check with 9.0 um left west of the notch (design review R27).

Path classes
------------

With ideal clocks at placement nothing fails, and the worst endpoint has +0.087 ns, within the 0.36 ns (5% of the
period) asked before the tree. With the tree built and propagated clocks nothing fails either.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14

   * - Start and end class
     - Endpoints
     - Placement (ns)
     - After the tree (ns)
   * - port to reset recovery (``rst_pix_n``)
     - 748
     - +0.087
     - +0.210
   * - prefetch to merger intake and window
     - 199
     - +0.130
     - +0.105
   * - pixel input to pixel input
     - 651
     - +0.179
     - +0.134
   * - predictor to cost choice
     - 372
     - +0.324
     - +0.175
   * - prefetch to SRAM write
     - 8
     - 
     - +0.185
   * - cost choice to lane packer
     - 1,332
     - +0.230
     - +0.233
   * - SRAM read to prefetch (FIFO read data)
     - 128
     - +0.094
     - +0.712
   * - predictor to predictor (select behind the pair register)
     - 1,192
     - 
     - +0.793
   * - SRAM read to predictor (line-buffer pair register)
     - 128
     - 
     - +1.189
   * - crossing from ``clk_pix`` to the register slave
     - 70
     - 
     - +0.945
   * - port to code output, pixel input, lane packer
     - 
     - 
     - +0.292, +2.295, +2.045

Blank cells were above the 0.36 ns listed at placement. The merger's intake from the prefetch stays the tightest
class after the tree, as in revision C, though its FIFO read data now comes about 280 um farther: the prefetch
registers sit at the FIFOs' pins, and the read itself keeps +0.712 ns. The line buffer's pair register takes the
macro's output at +1.189 ns and the half select behind it leaves +0.793 ns, so the pair read is no timing class of
concern. Reset recovery, judged with propagated clocks as the design review asks, has +0.210 ns.

At global route (``reports/grt_summary.txt``) there is no overflow, and one round of repair gives +0.295 ns of setup
at slow and +0.062 ns of hold at fast, so the run went on to detailed routing.

SRAM inputs and the advance
---------------------------

``reports/place_sram_window.txt`` gives each SRAM input class with ideal clocks. Write data of both kinds needs
about 0.63 ns of advance at slow, and the FIFOs' enables keep their setup up to about 0.95 ns, so the advance is
0.8 ns. After the tree (``reports/cts_summary.txt``) the SRAMs are 0.81 ns ahead of the flops' mean at slow and
0.32 ns at fast:

.. code-block:: text

   SRAM window, line-buffer write data, 128 pins: hold slow 0.157 ns, hold fast 0.040 ns, setup slow 5.300 ns
   SRAM window, FIFO write data, 128 pins: hold slow 0.208 ns, hold fast 0.048 ns, setup slow 5.371 ns
   SRAM window, address, 128 pins: hold slow 0.270 ns, hold fast 0.043 ns, setup slow 5.119 ns
   SRAM window, enables, 32 pins: hold slow 0.533 ns, hold fast 0.122 ns, setup slow 0.213 ns

The line buffers' write data is its own class (design review R30). The tree stage's hold repair gave 41 of its 128
pins one delay cell, 670 um2 of the 2,090 um2 budgeted in the start account.

Latency
-------

``make wide-latency`` on the RTL gives the same figures as revision C's: 23 clocks with nothing waiting ahead, and
28, 25 and 28 at row ends with 0, 1 and 31 bits of padding, against the limit of 30, with the probe at the window
write. The clock-by-clock table of the worst row end (row 100, lane 3, block 31, 280 bits) is:

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 15

   * - Step
     - Edges
     - Wide
     - Revision C
   * - input register, line-buffer read, prediction and map
     - 1 to 7
     - 7
     - 7
   * - last cost update and choice
     - 8 to 9
     - 2
     - 2
   * - descriptor and words into the FIFO
     - 10 to 20
     - 11
     - 11
   * - FIFO read and prefetch register
     - 21 to 22
     - 2
     - 2
   * - funnel intake and window write
     - 23 to 28
     - 6
     - 6
   * - total (limit 30)
     - 
     - 28
     - 28

The pair register loads at edge 4, since column 510 read the pair at edge 3, where C's upper-neighbour register
loads at edge 5; both reach the mapped value at edge 7. Edges 1, 2, 5, 6 and 8 and payload words 12 to 19 are counted
from the RTL, the rest are seen by the bench's probes.

Floorplan check and spares
--------------------------

The floorplan check on the placed database passes 20 of its 21 items. The east crossing carries 201 signal nets
between the north-west arm and the region below the notch, 48.2 um of vertical tracks in the 68.0 um gap (revisions A
and C: 225 and 254 nets in 67.6 um). The item is new, and a copy of this database with the notch 50 um farther
west fails it (92 nets, 22.1 um of tracks in an 18.1 um gap). ``lane_sides`` fails on one register: lane 0's FIFO
``room`` flag lies under the southern strips, 255 um short of lane 0's strip end, pulled toward the pixel input's
ready logic, and three of lane 1's FIFO flags lie there too (lane 1 is allowed eight). ``flow/wide_place.tcl`` now
moves such cells into the east crossing before they are legalized. Placed again that way (run w03, ``build/wide_w03``),
the four flags moved and every item of the check passes, with the same setup slack at placement (+0.087 ns).

.. image:: w01_place_units.png

The spare groups are revision C's, centred on their lattice points: 196 groups, 3.4% of the other cells' area, no
cell farther than 80 um from one. The slimmer groups of the plan (a flop in one group of three, no MUX2 without a
flop) gave 2.97% at placement, under the spare check's 3% floor. The share was high because C's groups are laid east
of their lattice points and left 63 cells along the SRAM edges to extra groups; centred, only 21 extra groups are
needed. Revision C's share fell from 3.55% placed to 3.24% final, so about 3.1 to 3.2% is expected on the final
layout, an estimate until the spare check runs there.
