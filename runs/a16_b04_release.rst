a16 and b04: release 1.0 from a clean checkout
==============================================

Run a16 is ``make signoff`` from a clean clone of commit ``cb63b5b``, the commit that added revision B's density
rows and recorded figures after run a15, at 8 flow threads. It started at 06:50. Revision A's final database was
written at 07:50 and is bit for bit a13's and a15's (sha1 ``da0811b1``). Revision B's (run b04) is bit for bit b03's
(sha1 ``11033e48``), so every figure of ``runs/a15_b03_release.rst`` stands for this run.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Step
     - Revision A (a16)
     - Revision B (b04)
   * - own checks
     - all pass (floorplan, four-state, latency, scan, spares, clocks, density)
     - all pass (floorplan, scan, clocks, density)
   * - layer XOR below Metal1
     -
     - LAYER-XOR PASS: 13 layers below Metal1 compared, none differs
   * - ``make signoff`` verdict
     - SIGNOFF OPEN: 28 passed, open: drc (the two ``tool:`` density rows)
     - SIGNOFF OPEN: 29 passed, open: drc (revision B's two ``tool:`` density rows)
   * - ``signoff run --release``
     - SIGNOFF FAIL: 28 passed, failed: drc (the same rows, which the release bars do not allow)
     - SIGNOFF FAIL: 29 passed, failed: drc (the same rows); record passed on the rows of ``cb63b5b``
   * - hand-off views
     - HANDOFF PASS ``build/handoff/a``, eleven views read back
     - HANDOFF PASS ``build/handoff/b``, eleven views and the layer XOR report; B's abstract equals A's

The release bars fail any open row, so neither revision is signed off, and release 1.0 is handed over with the
kit's density windows over the notch open in both. ``make density-check`` judged the same windows over the L and
passed (least Activ 36.3%, Metal2 29.0%). Every other check passed on both revisions.

The make run ended at 09:30 with exit code 0, after 2 h 40 min: every step passed, and each sign-off's only open
items are its ``tool:`` rows.
