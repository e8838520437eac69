a18, b06 and c04: release 1.1 from a clean checkout
==================================================

Run a18 is ``make signoff`` from a clean clone of commit ``10ac79b``, placed beside the locked files so that
sign-off's lock check is judged. It builds revision A and revision B's ECO as release 1.0, and revision C (run c04)
from synthesis, beside A's flow at 7 threads (A at 8). It started at 00:59 and ended at 04:25 with exit status 0. A
first start of the same run at 00:48 was stopped after 11 minutes, because a command meant for another run in the
working checkout also ended the release's revision C flow. The build folder was emptied and the run started again
from the clean clone.

Revision A's final database is bit for bit release 1.0's (sha1 ``da0811b1``), and so is revision B's (run b06, sha1
``11033e48``). Their GDS files equal release 1.0's stream on every layer (``make release-check``). Every figure of A
and B in ``runs/a15_b03_release.rst`` and ``runs/a17_b05_release.rst`` therefore stands for this run. Revision C's
final database has sha1 ``cbcc20c8``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Step
     - Revision A (a18)
     - Revision B (b06)
     - Revision C (c04)
   * - own checks
     - all pass
     - all pass
     - all pass (floorplan, scan, spares, clocks, density, SRAM hold, latency on the RTL and on the final netlist)
   * - ``make signoff`` verdict
     - SIGNOFF OPEN: 29 passed, open: drc (the two ``tool:`` density rows)
     - SIGNOFF OPEN: 30 passed, open: drc (the same rows)
     - SIGNOFF OPEN: 30 passed, open: drc (the same rows); record within 2% of run c03's figures
   * - hand-off
     - HANDOFF PASS ``build/handoff/a``
     - HANDOFF PASS ``build/handoff/b``; layer XOR below Metal1: 13 layers, none differs
     - HANDOFF PASS ``build/handoff/c``: abstract equal to A's apart from antenna figures, drop-in 22 of 22, no electrical miss

Revision C
----------

C's flow is run c03's with two changes. Each ``clk_pix`` gate's tree is built again with one buffer level per eight
registers, and ``clk_fab`` is balanced to its latest branch, as judged on c03's placement in record c02 (trial F3).
Repeaters go on every wire longer than 400 um (``flow/revc_place.tcl``), which puts the two prefetch read registers
that run c03's antenna repair had left at a fanout of 10 and 11 behind a buffer each. The repeaters were first seen
in this run. The tree came out exactly as trial
F3's on the same placement (mean ``clk_pix`` arrival 2.425 ns at slow on estimated wires, latest 2.618 ns), and the
ECO after routing ended with no slew, capacitance or fanout miss and no antenna repair round.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Revision A (a17)
     - Revision C (c04)
     - Limit
   * - Power on the workload, typical corner, ``func``
     - 72.06 mW
     - 52.77 mW
     - at most 61.0 mW
   * - Setup, slow corner, ``func`` / ``shift``
     - +0.245 / +1.230 ns
     - +0.229 / +1.137 ns
     - at least 0
   * - Hold, fast corner, ``func`` / ``shift``
     - +0.068 / +0.069 ns
     - +0.055 / +0.055 ns
     - at least 0
   * - ``clk_pix`` insertion delay, slow / typ / fast
     - 2.255 / 1.436 / 0.993 ns
     - 2.276 / 1.437 / 0.980 ns
     - within 0.1 ns of A's
   * - ``clk_fab`` insertion delay, slow / typ / fast
     - 1.259 / 0.789 / 0.532 ns
     - 1.238 / 0.775 / 0.524 ns
     - within 0.1 ns of A's
   * - Port registers from the mean, slow
     - 0.112 ns
     - 0.231 ns
     - at most 0.5 ns
   * - Clock-pin slew, typical
     - 55 ps
     - 83 ps
     - at most 150 ps
   * - SRAM clock advance, slow
     - 0.662 ns
     - 0.653 ns
     - about 0.7 ns
   * - SRAM-input hold at fast: data, address, enables
     - +0.042, +0.065, +0.155 ns
     - +0.029, +0.059, +0.135 ns
     - at least 0
   * - Standard-cell area (sign-off)
     - 997,329 um2
     - 906,209 um2
     -
   * - Static IR drop
     - 0.09%
     - 0.05%
     - at most 2%
   * - Coverage, lines / branches
     - 100% / 99.5%
     - 100% / 99.5%
     - at least 90%
   * - Mutants, all / control
     - 30 of 30 / 15 of 20
     - 29 of 30 / 15 of 20
     - 26 of 30 / 14 of 20

Every own check passed on C's final database and failed on its bad input: floorplan (62.4% placed, 0 cells in the
strip gaps, 14 nets across each of strips 1 and 2), scan (seven chains of 1,003 flops and one of 104 shift), spares
(3.36% of the other cells' area, 201 groups, farthest cell 73.4 um, 138 spare flops all in the chains), clocks (SRAM
advance 0.653 ns at slow, ``clk_fab``'s tree within 14.4 um of its registers), density over the L (least Activ 35.0%,
Metal2 29.2%) and SRAM-input hold. The block latency on C's RTL and final netlist equals revision B's.

``make power-account`` on C's sign-off gives the split below, beside A's (record c01) and run c03. The SRAMs are
estimates from the kit's typical view, as in A.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class (mW)
     - A (a17)
     - C (c03)
     - C (c04)
   * - clock tree
     - 27.821
     - 12.500
     - 12.440
   * - clock gates
     - 0.306
     - 0.374
     - 0.373
   * - gated registers
     - 4.089
     - 6.913
     - 6.911
   * - free-running registers
     - 19.078
     - 12.329
     - 12.313
   * - SRAM macros (estimate)
     - 16.748
     - 16.748
     - 16.747
   * - combinational logic
     - 1.559
     - 1.512
     - 1.510
   * - repair buffers
     - 1.622
     - 1.597
     - 1.649
   * - spares
     - 0.825
     - 0.813
     - 0.813
   * - total
     - 72.061
     - 52.800
     - 52.769

The rebuilt gated trees have 508 fewer buffers than c03's (1,649 clock tree cells), for the same power, since their
buffers switch only while their gates are open. Repair buffers rose by 0.05 mW with the repeaters on long wires, and
hold repair took 775 buffers against 955 in c03, with the registers' arrivals spread less widely than there.

Drop-in
-------

``make handoff-revc`` wrote C's views and read each back. C's abstract equals A's apart from antenna figures, its
hand-off extraction has no slew, capacitance or fanout miss with diodes counted (run c03 had two fanout misses), and
the drop-in check against A's views passed::

   PASS insertion/slow/clk_pix largest move +0.071 ns (tree path max rise), within 0.100; mean arrival 2.276 (A 2.255);
     tree path min rise 1.503 (A 1.515); tree path max rise 2.471 (A 2.401)
   PASS insertion/slow/clk_fab largest move -0.047 ns (tree path max fall), within 0.100; mean arrival 1.238 (A 1.259);
     tree path min rise 1.114 (A 1.113); tree path max rise 1.183 (A 1.181)
   HANDOFF-DROPIN PASS build/handoff/c against build/handoff/a: 22 passed, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Slow corner (ns)
     - A
     - C (c03)
     - move
     - C (c04)
     - move
   * - ``clk_pix`` tree path max, rise
     - 2.401
     - 2.540
     - +0.140
     - 2.471
     - +0.071
   * - ``clk_pix`` mean arrival
     - 2.255
     - 2.305
     - +0.050
     - 2.276
     - +0.021
   * - ``clk_fab`` tree path min, fall
     - 1.049
     - 0.935
     - -0.113
     - 1.036
     - -0.013

At typ and fast every figure moved by 0.045 ns or less. The largest arc moves at slow are ``rst_pix_n``'s setup arc to
``clk_pix`` (1.073 against 0.127 ns), ``ftu_frame_number[11]``'s hold arc (1.150 against 0.651 ns) and
``ahb_hrdata[3]``'s clock-to-output time (2.768 against 3.783 ns). ``s_pix_tvalid``'s hold arc, 1.534 ns in c03, is
back at 0.938 ns (A 0.867 ns).

What was not checked
--------------------

The SRAM figures in the power rest on the kit's typical SRAM view and are estimates. The drop-in check compares
Liberty views and mean arrivals, not a timing run of the module chip with C in place of A. The fast-corner hold at the
line buffers' data inputs (+0.029 ns) is the least margin of any SRAM pin class in any revision.

.. image:: c04_final.png
