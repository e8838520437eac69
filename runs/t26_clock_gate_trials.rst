t26a and t26c: the clock trees with their gates at their registers, on run a25's placements
==========================================================================================

Why
---

After run a25, the closing hand-off check was run by hand on a25's views (``make handoff-dropin`` in a25's clone, on
2026-12-28). Revision C's drop-in check against A failed 4 of its 22 items: ``clk_pix`` at every corner and
``clk_fab`` at the slow corner moved by more than the 0.1 ns window.

.. list-table:: Insertion delay at the slow corner in a25's hand-off views (ns)
   :header-rows: 1
   :widths: 16 30 14 14 14

   * - Clock
     - Figure
     - A (a25)
     - C (c11)
     - Move
   * - ``clk_pix``
     - mean register arrival
     - 2.615
     - 2.460
     - -0.155
   * - ``clk_pix``
     - tree path min, rise
     - 1.803
     - 1.721
     - -0.083
   * - ``clk_pix``
     - tree path max, rise / fall
     - 3.020 / 3.065
     - 2.753 / 2.631
     - -0.267 / -0.434
   * - ``clk_fab``
     - mean register arrival
     - 1.152
     - 1.233
     - +0.081
   * - ``clk_fab``
     - tree path min, rise
     - 0.975
     - 1.111
     - +0.137

At typical and fast, ``clk_pix``'s tree path max fall moved -0.323 and -0.249 ns; ``clk_fab`` passed there.

Causes
------

``clk_pix`` in A. At the end of a25's clock-tree stage A's registers arrived at a mean of 2.785 ns with a spread of
0.805 ns (2.593 to 3.398 ns); the latest was ``gen_prefetch[0].u_prefetch.entry[101]``. The twelve entry gates of
lane 0's prefetch unit stood in the placed database at x 1,202 to 1,225 um, y 890 to 920 um, beside their enable
logic in the gap east of lane 1's FIFO. The flow's clock-tree script assigns each clock pin to a region by its
position before it calls the tree builder, so these gates joined the tree of the band between lanes 0 and 1. The
tree builder of the installed OpenROAD then moved each gate to the centre of its registers, at x 1,532 to 1,574 um,
y 815 to 856 um below the notch, about 350 um away, so their clock came from the arm's tree through the east crossing.
The branch balance delays every branch up to the latest region branch, which was 2.754 ns, so the whole tree came out
late, and those registers later still.

``clk_fab`` in C. Revision C's clock-tree script pads each clock, between the port and its first buffer, to a target
taken from A's mean arrival at the same stage. The targets were run a17's, 2.420 ns for ``clk_pix`` and 1.245 ns for
``clk_fab``. In a25, A's ``clk_fab`` came to 1.160 ns at that stage, while C's was padded from 1.157 to 1.275 ns.

Trials
------

Each trial copied a25's placed database (``3_place.odb``) into a folder of its own and ran the clock-tree stage alone
at 7 threads (A's flow runs at 8), with each clock gate set at the centre of its registers' box before the regions are
formed (``flow/cts.tcl``, ``flow/revc_cts.tcl``): t26a with A's script, t26c with C's, still with run a17's targets.
Both are judged at the end of the clock-tree stage, on the flow's estimates, not routed.

.. list-table:: End of the clock-tree stage, slow corner unless named (ns)
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - A, a25
     - A, t26a
     - C, c11
     - C, t26c
   * - ``clk_pix`` latest region branch balanced to
     - 2.754
     - 2.365
     - 2.583
     - 2.367
   * - ``clk_pix`` registers, mean (min to max)
     - 2.785 (2.593 to 3.398)
     - 2.393 (2.189 to 2.546)
     - 2.639 (2.351 to 2.972)
     - 2.402 (2.115 to 2.546)
   * - ``clk_pix`` registers, mean at fast
     - 1.360
     - 1.190
     - 1.274
     - 1.169
   * - SRAM clock pins (advance on the mean)
     - 2.114 to 2.129 (0.663)
     - 1.717 to 1.802 (0.634)
     - 1.999 to 2.019 (0.631)
     - 1.706 to 1.802 (0.648)
   * - ``clk_fab`` registers, mean
     - 1.160
     - 1.156
     - 1.262
     - 1.262
   * - worst setup, slow; worst hold, fast
     - +0.120; +0.020
     - +0.117; +0.019
     - +0.210; +0.012
     - +0.130; +0.038
   * - clock-tree cells
     - 2,320
     - 2,268
     - 1,779
     - 1,773

With the gates at their registers, A's ``clk_pix`` tree is 0.39 ns earlier and its spread halves, and A and C end
within 0.01 ns of each other in mean and latest register. C's ``clk_fab`` is still padded to 1.262 ns against A's
1.156 ns, so C's targets now take t26a's figures, 2.393 and 1.156 ns: at t26c's 2.416 and 1.157 ns before padding,
neither clock would be padded.

What changed
------------

Commit ``5f9c587`` sets each clock gate at its registers' centre before the regions are formed, in A's script and in
C's, which the grade and the wide derivative also run, and gives C's script t26a's targets. Run a26 lays out every
level with it from a clean checkout.
