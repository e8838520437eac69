Halite-FCMP integration notes
=============================

``halite_fcmp`` is a hard block with an L-shaped outline, delivered as GDS, LEF, Liberty, a netlist, SPEF and SDC.
It needs two clocks, two resets and one supply pair, and it talks to the pixel source, the link framer, the
frame-timing unit and the fabric.

Outline
-------

The block is a rectangle with its north-east corner cut out. The notch, 35% of the block's width and 40% of its
height, is left for the frame-timing unit, which sits beside its pads. The notch holds no rows, cells, wires or
power straps of the block, and the LEF abstract's obstructions follow the L, so the chip may place and route there
freely. The run records give the block's built size.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Ports
     - Edge
   * - ``s_pix_*`` (pixel input)
     - west
   * - ``m_code_*`` (coded output, toward the link framer)
     - east, below the notch
   * - ``ftu_*`` (frame timing)
     - the notch's inner edges, near the inner corner
   * - ``ahb_*``, ``clk_pix``, ``clk_fab``, ``rst_pix_n``, ``rst_fab_n``, ``scan_*``
     - south

Signal pins are on Metal2 and Metal3. The block routes its signals on Metal1 to Metal5, so the chip can cross it on
TopMetal1 and TopMetal2 only where its own straps leave room.

Clocks
------

``clk_pix`` runs at 140 MHz (7.142 ns) and ``clk_fab`` at 50 MHz (20 ns). They are asynchronous to each other. In
scan shift both run at 25 MHz. Port budgets are taken from the mean arrival of each clock at the block's registers,
so the chip balances its clock ports to the block's insertion delay, which the Liberty view and the clock reports of
the run records give.

.. list-table:: Port budgets (mode func)
   :header-rows: 1
   :widths: 40 20 40

   * - Interface
     - Budget
     - Outside the block
   * - pixel stream
     - 2.9 ns
     - in and out
   * - frame timing
     - 2.5 ns
     - in
   * - coded stream
     - 3.6 ns
     - out and in
   * - AHB-Lite
     - 9 ns
     - in and out

Every port is timed with ``sg13g2_buf_4`` driving it and 15 fF of load.

Resets
------

``rst_pix_n`` and ``rst_fab_n`` are active low. The chip's reset controller asserts each asynchronously and releases
it synchronously to its own clock, as AHB requires of HRESETn. The block has no synchronizer on a domain's own reset
and times recovery and removal at its flops against that clock, so the release must meet the block's input budget
of its clock. Each reset must be held low for at least 8 cycles of ``clk_fab`` and 24 of ``clk_pix``. Either may be
asserted alone, and the other domain keeps working. The interface description gives the outcome of each.

Supply
------

The block has one supply pair, VDD and VSS at 1.2 V nominal, on its TopMetal2 straps. The SRAMs' array supply is
joined to VDD inside the block. The chip's grid connects to the TopMetal2 straps from above or alongside. The
static drop inside the block stays under 2% of the supply on each rail, and the chip's own drop comes on top.

Test
----

The scan ports are constrained in mode ``shift`` only. The chip holds ``scan_mode`` and ``scan_en`` at 0 in
operation. Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 6 on ``clk_pix`` and chain 7 on
``clk_fab``.
