a19, b07, c05 and g2: release 1.2 from a clean checkout
=======================================================

Run a19 is ``make signoff`` from a clean clone of commit ``1aa7a7f``, placed beside the locked files so that
sign-off's lock check is judged, with ``build`` a link to an empty folder. It builds revision A and revision B's ECO
as release 1.0, revision C (run c05) as release 1.1, and the 160 MHz grade (run g2) from synthesis, runs every own
check and the sign-off of all four, compares A, B and C with their releases and writes the hand-off views of all
four. A ran at 8 threads, C and the grade at 7, each pinned. It started at 10:50 and ended at 15:05 with exit status
0, 4 hours 15 minutes (255 minutes of wall time, 1,754 minutes of user time) on 15 cores against the 5.5 hours
allowed.

Databases
---------

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Revision
     - Final database (sha1)
     - Compared with
   * - A (a19)
     - ``da0811b1``
     - release 1.0: equal; GDS equal on every layer (``make release-check``)
   * - B (b07)
     - ``11033e48``
     - release 1.0: equal; GDS equal on every layer
   * - C (c05)
     - ``cbcc20c8``
     - release 1.1: equal; GDS equal on every layer
   * - 160 MHz grade (g2)
     - ``2850951e``
     - run g1 in the working checkout: equal, so g1's figures stand for g2

The grade's stages came out as g1's on the way as well: its routed database (``422fa1bd``) and its database after the
repair after routing (``1dd2ba40``) equal g1's.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Revision
     - Sign-off, own checks and hand-off
   * - A (a19)
     - SIGNOFF OPEN: 29 passed, open: drc (the two density ``tool:`` rows). Own checks all pass (floorplan, four-state
       simulation, latency, scan, spares, clocks, density over the L, SRAM-input hold). ``make handoff`` wrote and
       read back A's views: HANDOFF PASS ``build/handoff/a``.
   * - B (b07)
     - SIGNOFF OPEN: 30 passed, open: drc (the same rows). Own checks, layer XOR, latency with row-end cases on the
       RTL and the final netlist (28 clocks at the worst row end) and SRAM-input hold all pass. HANDOFF PASS
       ``build/handoff/b``.
   * - C (c05)
     - SIGNOFF OPEN: 30 passed, open: drc (the same rows). Own checks, latency on the RTL and the final netlist and
       SRAM-input hold all pass. HANDOFF PASS ``build/handoff/c``, with the drop-in check against A's views at 22 of
       22 (largest move 0.071 ns, ``clk_pix``'s latest tree path at slow), as in release 1.1.
   * - 160 MHz grade (g2)
     - SIGNOFF OPEN: 30 passed, open: drc (its two density ``tool:`` rows: AFil.g2 and M1Fil.h to M3Fil.h in the 800
       um windows over the notch). Setup +0.144 ns and hold +0.076 ns, 60.504 mW on the workload, and every other
       figure as run g1. Own checks (floorplan, scan, spares, clocks, density over the L), SRAM-input hold, the power
       account by class (60.504 mW in 11 classes) and the latency on the final netlist (23 clocks, 28 at the worst row
       end) all pass. HANDOFF PASS ``build/handoff/f160``: SDC of both modes at 6.25 ns with both crossings bounded at
       6.0 ns, abstract equal to A's apart from antenna figures, no slew, capacitance or fanout miss in the hand-off
       extraction, and the listing beside A's and C's views at 26 of 26 (946 arcs on 273 pins; ``clk_pix``'s latest
       tree path at slow 0.172 ns later than A's).

Each own check's target also runs it on its bad input and fails if that passes, so the exit status of 0 means every
bad input failed, as in release 1.1. Each sign-off's record check, which reads the revision's rows in
``runs/signoff.csv``, passed (the grade's: 17 of 17 items, against run g1's rows). The density rows were tried again:
the kit's deck in sign-off 1.6d fails on 800 um windows over the notch in all four, as before, so the rows stay open
with their reason, and no revision is signed off.

The repair after routing, as changed after this release
-------------------------------------------------------

After ``1aa7a7f``, ``flow/eco.tcl`` gained a new start of the detailed route when the router stops with DRT-1231
(``runs/f03_lane_timing.rst``). Run with the changed script on copies of this run's routed databases, outside make,
at each revision's pinned threads, the repair after routing gave the same databases as this run: A ``72a503b7``, C
``e0cbcc21`` and the grade ``1dd2ba40``. The stages after it (finish, sign-off) read only that database and unchanged
scripts. B's ECO does not use the script.

Run times
---------

Times are of the files each step wrote. A's and C's flows ran side by side from 10:50 and ended at 11:56. The grade's
flow started when A's ended and wrote its final database at 13:27, 88 minutes beside B's ECO and the sign-off of A, B
and C. B's ECO ended at 12:31, A's sign-off at 12:44 and C's at 13:19. The grade's own checks and sign-off (1,732 s
of it in drc) ran beside the release comparison, which wrote its last comparison at 14:41; the hand-off views of all
four took the last 20 minutes. The run's tail is serial: from the grade's final database to the end, 98 minutes.

What was not run
----------------

The project's SBY proofs (``make formal``, ``make revb-formal``, ``make revc-formal``) are not part of ``make
signoff`` and were not run for this release; the grade's RTL is revision C's, on which ``make revc-formal`` last
passed. The SRAM figures in every power result rest on the kit's typical SRAM view and are estimates.
