a23, b11, c09, g6 and w08: every level laid out again with the mended RTL
=========================================================================

Run a23 is ``make signoff`` from a clean clone of commit ``f5b26cf``, placed beside the locked files, with ``build`` a
link to an empty folder. It builds every level from synthesis with the two mends of ``461c1d1`` (the merger's
224-bit window and the held start after a ``s_pix_tlast`` error), makes revision B again from revision A's new
final database by the ECO scripts of ``eco/`` and ``flow/revb_*.tcl``, and signs off all five with ``--record``. The
repair after routing now splits diode-loaded fanout and routes the kit's metal markers again in every level.

The run was first started at ``461c1d1`` at 20:02:58 and stopped 15 minutes in, during the clock trees, because its
sign-offs would have run without ``--record`` and its latency benches still probed a 160-bit window. It was started
again at ``f5b26cf`` at 20:18:30 in the same folder. Only the RTL's comments differed, so synthesis wrote the same
netlists and every level went on from its clock tree.

Flow
----

.. list-table:: Synthesis, placement (ideal clocks) and global route, slow setup and fast hold
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - A (a23)
     - C (c09)
     - grade (g6)
     - derivative (w08)
   * - cells, standard-cell area in synthesis
     - 44,732, 665,575 um2
     - 44,095, 659,144 um2
     - 44,095, 659,144 um2
     - 44,248, 664,289 um2
   * - placement, worst setup slack
     - +0.122 ns
     - +0.121 ns
     - -0.066 ns (SRAM reads into ``read_word``)
     - +0.070 ns
   * - global route before repair, setup / hold
     - -0.661 / -0.036 ns
     - -0.559 / -0.002 ns
     - -1.079 / +0.016 ns
     - -0.615 / -0.033 ns
   * - global route after repair, setup / hold
     - +0.165 / +0.003 ns (one round)
     - +0.271 / +0.048 ns (one round)
     - -0.333 / +0.080 ns (three rounds)
     - +0.287 / +0.061 ns (one round)
   * - global route overflow
     - 0
     - 0
     - 0
     - 0
   * - offset register, setup slack at global route
     - 3.186 ns (reserve 2.5 ns)
     - 3.121 ns
     - no reserve
     - 1.249 ns, no reserve

Against the last layouts (a15, c04, g1, w04) synthesis has 1,240, 1,073, 1,073 and 1,068 more cells, the 64 more
window flops and the wider funnel shifter of the 224-bit window. Revision A's outline is frozen, so its start rises
from 52.1% to about 52.9% of the L.

The grade misses setup at global route after its three rounds of repair, where run g1 reached +0.016 ns. Its worst
endpoints are SRAM reads of lane 1's FIFO into ``gen_prefetch[1].u_prefetch.read_word[25]`` and ``[26]`` (-0.333 and
-0.321 ns), then the pixel reset's crossing (-0.077 ns). The FIFO's read takes 5.620 ns from ``B_CLK`` at the slow
corner, and the read data then passes six repeaters, 1.07 ns, to a register 500 um east of the macro::

     5.620    7.368 ^ gen_lane[1].u_fifo.u_ram.u_macro/B_DOUT[25] (RM_IHPSG13_2P_256x32_c2_bm_bist)
     0.145    7.513 ^ wire30395/X (sg13g2_buf_8)
     ...
     0.430    8.430 ^ wire29964/X (sg13g2_buf_16)
                        8.435   data arrival time            -0.333   slack (VIOLATED)

Lane 1's read data bit 25 leaves the macro's north edge at x = 1,085 um. Its register, and a copy of it that the
repair made, sit just beyond the macro's east end, about 144 um from the pin, yet the net's six repeaters lie at x =
1,026, 755, 479, 634, 861 and 1,199 um, so the wire runs 600 um west and back before it reaches the register. The
cause of that detour was not found in run a23's databases. The ``read_word`` registers of every lane spread along their
macro and up to 300 um beyond its east end at placement: they also feed the prefetch's head-word bypass into the
funnel shifter, which grew with the window. The placement scripts do not hold an SRAM's output register at its pin,
although the plan puts it at the macro. At 7.142 ns the other levels stay positive.

The grade's detailed route and its lane were stopped at 23:31, since a routed database that misses setup by a third
of a nanosecond at global route cannot be signed off. Run g7 puts every register fed by an SRAM's read-data pin alone
next to that pin in the grade's placement (``SRAM_READ_AT_PINS``, ``flow/revc_place.tcl``).

After routing
-------------

.. list-table:: Repair after routing, own extraction at the slow and fast corners
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - A (a23)
     - C (c09)
     - derivative (w08)
   * - setup slack, slow
     - +0.098 ns
     - +0.062 ns
     - +0.023 ns
   * - hold slack, fast
     - +0.025 ns
     - +0.027 ns
     - +0.032 ns
   * - offset register, setup slack
     - 3.417 ns
     - 3.345 ns
     - not read
   * - router and antenna violations, metal markers
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - nets split for diode-loaded fanout
     - 0
     - 1
     - 2

Revision C's flow ended at 00:12:55 and revision A's at 00:20:26. Revision A's own clock check passed with an SRAM
clock advance of 0.689 ns. The mean insertion delay of ``clk_pix`` at the slow corner after the clock tree was
2.785 ns in A against 2.639 ns in C, a gap that C's drop-in check against A's views, with its 0.1 ns window, may not
pass.

End of the run
--------------

The machine was restarted at about 00:45, while revision B's first change was being made on A's database and
revision C's sign-off was running, and the build folder went with it. No level's sign-off verdict was read, and
neither the hand-off views nor the SBY proofs of this run were made. Run a24 (b12, c10, g7, w09) starts again from
synthesis.
