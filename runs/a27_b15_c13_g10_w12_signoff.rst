a27, b15, c13, g10 and w12: revision B made again and the grade's buffer runs removed
=====================================================================================

Run a27 is ``make signoff`` at commit ``28f6fc7``, in a clean clone with ``build`` a link to run a26's build folder,
beside the locked files, started at 16:48:45 and ended at 19:32:27 on 2026-12-28 (2 hours 44 minutes) with no lane
or step failed. Make redoes a stage when the content of its inputs changes, so the run redid what ``6036e7d`` changed
and took the rest from a26 (``a26_b14_c12_g9_w11_signoff.rst``):

* The repair after routing (``flow/eco.tcl``) of all four flows, since the script changed. A's, C's and the
  derivative's wrote the same ``5_2_eco.odb`` as in a26 (no run of four or more repair buffers in series), so their
  finish stages were not redone and their final databases are a26's: A ``f81343ca``, C ``adb282b4``, the derivative
  ``34e0980b`` (first eight hex digits of sha1). The grade's removed 28 buffers in two runs and its finish was redone
  (``69a70d7b``).
* Revision B's ECO from change 1 (``flow/revb_change1.tcl`` changed), then change 2 and the finish on A's final
  database (``22bbc669``).
* Every level's own checks, sign-off, checks after sign-off and hand-off views, the SBY proofs of ``make
  release-formal``, and the closing ``make handoff``.

Every earlier stage, synthesis to routing, is a26's, laid out from a clean clone of ``5f9c587`` (A's repair after
routing again at ``e12bf1f``); the scripts of those stages are the same at ``28f6fc7``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 16 16

   * - Figure
     - A (a27)
     - B (b15)
     - C (c13)
     - grade (g10)
     - derivative (w12)
   * - sign-off verdict
     - SIGNOFF OPEN, 28 passed, only ``drc`` open
     - SIGNOFF OPEN, 29 passed, only ``drc`` open
     - SIGNOFF OPEN, 29 passed, only ``drc`` open
     - SIGNOFF OPEN, 29 passed, only ``drc`` open
     - SIGNOFF OPEN, 28 passed, only ``drc`` open
   * - setup, slow; hold
     - +0.247; +0.063 ns
     - +0.244; +0.063 ns
     - +0.181; +0.046 ns
     - +0.233 ns at 6.25 ns; +0.061 ns
     - +0.186; +0.047 ns
   * - power on the workload
     - 72.9 mW
     - 73.0 mW
     - 53.0 mW
     - 60.9 mW
     - 46.7 mW
   * - repair after routing, own extraction: setup / fast hold; offset register
     - +0.090 / +0.037 ns; 3.420 ns
     - change 1: +0.087 / +0.037 ns; 0.214 ns after change 1
     - +0.015 / +0.020 ns; 3.347 ns
     - +0.106 / +0.035 ns; 1.237 ns (no reserve)
     - +0.032 / +0.021 ns; 1.301 ns (no reserve)
   * - east crossing (floorplan check)
     - pass, 178 nets, 42.7 um of 67.6 um
     - pass, 184 nets, 44.2 um
     - pass, 202 nets, 48.5 um
     - pass, 243 nets, 58.3 um
     - pass, 113 nets, 27.1 um of 68.0 um
   * - SRAM clock advance, slow
     - 0.692 ns
     - 0.692 ns
     - 0.670 ns
     - 0.801 ns
     - 0.855 ns
   * - SRAM-input hold, fast: data, address, enables
     - +0.037, +0.066, +0.146 ns
     - +0.037, +0.066, +0.146 ns
     - +0.020, +0.028, +0.131 ns
     - +0.050, +0.035, +0.174 ns
     - FIFO data +0.071, line data +0.021, address +0.052, enables +0.222 ns
   * - density over the L, least Activ, Metal2
     - 36.2%, 29.0%
     - 36.2%, 29.0%
     - 35.2%, 28.7%
     - 35.6%, 28.4%
     - 35.0%, 28.8%
   * - ``clk_pix`` mean insertion, slow / typ / fast (hand-off views)
     - 2.243 / 1.429 / 0.988 ns
     - 
     - 2.251 / 1.421 / 0.969 ns
     - 2.241 / 1.415 / 0.964 ns
     - 2.389 / 1.508 / 1.028 ns
   * - ``clk_fab`` mean insertion, slow / typ / fast
     - 1.140 / 0.714 / 0.481 ns
     - 
     - 1.107 / 0.696 / 0.471 ns
     - 1.100 / 0.690 / 0.466 ns
     - 1.169 / 0.737 / 0.503 ns

Revision B's change 1 on A's new database: 38 spare cells, 74 nets rerouted, 0 router and antenna violations, design
worst slack +0.087 ns at the slow corner, ``fill`` and ``fill_copy`` fast hold +0.353 ns; change 2's new registers
+0.377 ns setup and +0.181 ns fast hold; 139,550 instances equal to A, none added, removed, resized or moved, and the
layer XOR below Metal1 finds no difference on 13 layers. B's netlist latency check (23 clocks to the window mid-row,
row ends at most 27, frame end 25) and views passed. C's sign-off passed ``frozen`` against A's final files.

The closing hand-off check passed: the views of A, B, C, the grade and the derivative, C's drop-in check against A's
views (22 of 22 items, largest move -0.078 ns on ``clk_pix``'s latest tree path, fall, at slow) with its bad input
failing as it must, and the listings of the grade and the derivative beside A and C (26 of 26 each). The proofs of
``make formal``, ``revb-formal``, ``revc-gating-formal``, ``revc-formal`` and ``wide-formal`` passed. Every own check
passed on every level, and the derivative's four-state check and reset-window bench passed.

The only open rows are the kit's density windows over the notch (``drc``, the ``tool:`` rows of ``signoff/pending``),
for which ``make density-check`` passes over the L on every level. No level is signed off while they stand.

Pictures
--------

* ``a27_final.png``: revision A's routed layout (the database of a26 and a27).
* ``g10_final.png``: the grade's routed layout after the removal of the buffer runs.
* ``b15_eco_nets.png``: revision B's layout with the nets that changes 1 and 2 rerouted highlighted, change 1 in the
  first colour.

What was not done
-----------------

* The run was not a build from an empty folder: the stages before the repair after routing are run a26's. A whole
  run from an empty folder of this commit was not made.
* The databases were not compared with a second build of the same commit, so a bit-for-bit rebuild of the grade and
  of B is not shown here; A's, C's and the derivative's repair after routing gave the same database twice (a26 and
  a27).
