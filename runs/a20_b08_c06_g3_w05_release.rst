a20, b08, c06, g3 and w05: release 1.3's first run from a clean checkout
========================================================================

Run a20 is ``make signoff`` from a clean clone of commit ``e5538d8``, placed beside the locked files so that
sign-off's lock check is judged, with ``build`` a link to an empty folder. It builds revision A and revision B's ECO
as release 1.0, revision C (run c06) as release 1.1, the 160 MHz grade (run g3) as release 1.2 and the wide
derivative (run w05) from synthesis, runs every own check, the SBY proofs of all five levels and the sign-off of all
five, compares A, B, C and the grade with their releases and writes the hand-off views of all five. A ran at 8
threads, C, the grade and the derivative at 7, each pinned. It started at 21:35:20 and ended at 03:24:42 with exit
status 0, after 5 hours 49 minutes (349 minutes of wall time, 2,324 minutes of user time) on 15 cores. That is 19
minutes over the 5.5 hours allowed, so this run does not make release 1.3 by itself.

For the first two and a half hours the run shared the machine with run w04's repair after routing, sign-off and
hand-off (7 threads and the kit's deck, then the sign-off command at a lower priority) and two landing checks, and
the load stood between 17 and 29 on 15 cores.

Databases
---------

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Level
     - Final database (sha1)
     - Compared with
   * - A (a20)
     - ``da0811b1``
     - release 1.0: equal
   * - B (b08)
     - ``11033e48``
     - release 1.0: equal
   * - C (c06)
     - ``cbcc20c8``
     - release 1.1: equal
   * - 160 MHz grade (g3)
     - ``2850951e``
     - release 1.2: equal
   * - Wide derivative (w05)
     - ``b82e4778``
     - run w04 in the working checkout: equal, so w04's figures stand for w05

The derivative's stages came out as w03's and w04's on the way: its synthesized netlist, placed database
(``0622d2c3``), database after the tree (``406cc231``) and routed database (``a272fe1a``) equal w03's, and its
repair after routing split the same two nets and routed the same Metal2 marker again as in w04.

Proofs
------

``make release-formal`` ran every level's SBY proofs from this checkout for the first time:

.. code-block:: text

   formal: 7 proofs pass, and the reachable mutant fails
   revb-formal: the proof passes, and the reachable mutant fails
   revc-gating-formal: revision C matches revision B, and both bad inputs fail
   revc-formal: 8 proofs pass on revision C's RTL, and both reachable mutants fail
   wide-formal: 7 proofs pass on the derivative's RTL, and 8 mutants fail

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Sign-off and own checks
   * - A (a20)
     - SIGNOFF OPEN: 29 passed, open: drc (the two density ``tool:`` rows). Own checks all pass.
   * - B (b08)
     - SIGNOFF OPEN: 30 passed, open: drc (the same rows). Own checks, layer XOR, latency on the RTL and the final
       netlist and SRAM-input hold all pass.
   * - C (c06)
     - SIGNOFF OPEN: 30 passed, open: drc (the same rows). Own checks, latency and SRAM-input hold all pass.
   * - 160 MHz grade (g3)
     - SIGNOFF OPEN: 30 passed, open: drc (its density ``tool:`` rows). Own checks, SRAM-input hold, power account and
       latency on the final netlist all pass.
   * - Wide derivative (w05)
     - SIGNOFF OPEN: 29 passed, open: drc on the density windows over the notch alone (AFil.g2, M1Fil.h to M5Fil.h,
       the ``tool:`` rows); its record check passes 17 of 17 items against run w04's rows of ``runs/signoff.csv``.
       Its five own checks pass.

``make release-check`` reads RELEASE-CHECK PASS: the four databases have their releases' sha1, each is rebuilt with
its sha1 by its release's own scripts, and each GDS equals its release's on all 46 layers that hold shapes. Each
sign-off's record check passes 17 of 17 items.

Hand-off
--------

``make handoff`` wrote and read back the views of all five: HANDOFF PASS for A, B, C, the grade and the derivative.
C's drop-in check against A's views passes 22 of 22, the grade's and the derivative's listings beside A's and C's
pass 26 of 26 each, and the hand-off extraction of C, the grade and the derivative, antenna diodes counted, finds no
slew, capacitance or fanout miss. The derivative's SRAM-input hold, power account (46.30 mW in 11 classes) and
netlist latency (the RTL's port-to-port figures) pass as in run w04.

Run times
---------

Times are of the files each step wrote.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Ended
     - Into the run
   * - A's and C's flows, side by side
     - 22:36 and 22:39
     - 1 h 04
   * - B's ECO
     - 23:07
     - 1 h 32
   * - Derivative's flow (started 23:10, behind B's ECO)
     - 00:52
     - 3 h 17
   * - Grade's flow (started 22:36)
     - 00:15
     - 2 h 40
   * - Release comparison
     - 01:58
     - 4 h 23
   * - Derivative's own checks, then its sign-off (2,054 s of it in drc)
     - 02:07, 02:52
     - 5 h 17
   * - Derivative's SRAM hold, power and netlist latency
     - 02:58
     - 5 h 23
   * - Hand-off views of all five (26 minutes)
     - 03:24
     - 5 h 49

The derivative's flow is the run's longest chain, and it waited 34 minutes for B's ECO after A's flow ended, since
``make signoff`` started it only once C's flow and B's ECO had ended. Run w04 beside the first two and a half hours
also slowed it: its netlist latency took 40 minutes there and 5 minutes in this run's tail. After ``e5538d8``, the
derivative's flow starts when A's ends and its netlist latency runs beside its sign-off (``3d75ba9``), which would
have taken about 40 minutes off this run's chain. That schedule has not been run yet.

What was not run
----------------

The derivative's four-state simulation and its reset-window bench came after ``e5538d8`` and are not in this run. The
SRAM figures in every power result rest on the kit's typical SRAM view and are estimates.
