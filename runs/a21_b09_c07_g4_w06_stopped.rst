a21, b09, c07, g4 and w06: release 1.3's second run, stopped
==========================================================

Run a21 is ``make signoff`` from a clean clone of commit ``bb7c4f0``, placed beside the locked files, with ``build`` a
link to an empty folder, on an otherwise idle machine. It ran the schedule of ``3d75ba9``: revision A's and C's flows
side by side, then the grade's and the derivative's flows from the end of A's, and after A's flow one chain of steps
(A's checks and sign-off, B's ECO, checks and sign-off, the proofs, C's checks, the grade's checks, the release
comparison, then the derivative's checks, sign-off and hand-off). It started at 03:59:13 and was stopped at 06:47,
2 hours 48 minutes in, while revision B's sign-off ran its layer XOR.

Times
-----

Times are of the files each step wrote.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Ended
     - Into the run
   * - Revision C's flow
     - 05:16
     - 1 h 17
   * - Revision A's flow
     - 05:17
     - 1 h 18
   * - Revision B's ECO (final GDS)
     - 06:05
     - 2 h 06
   * - Revision A's sign-off
     - 06:17
     - 2 h 18
   * - The derivative's detailed route (flow started 05:22)
     - 06:31
     - 2 h 32

In release 1.3's first run (``runs/a20_b08_c06_g3_w05_release.rst``) revision B's ECO ended 1 hour 32 minutes in and
the release comparison 4 hours 23 minutes in, after which the derivative's checks, sign-off and the hand-off took
1 hour 27 minutes. In this run revision B's ECO ended 34 minutes later, since the grade's and the derivative's flows
(14 threads) now ran beside A's checks, A's sign-off and B's ECO, and the load stood between 13 and 24 on 15 cores.
The steps from B's ECO to the end are one chain that took 4 hours 17 minutes in run a20, so this run was on course
to end at about 6 hours 20 minutes. Starting the derivative's flow earlier took it off the longest chain, but that
chain was then the steps after A's flow, run one at a time.

What it decided
---------------

``make signoff`` now runs each level's steps as a lane of its own, the lanes side by side: the derivative's flow
starts with A's and C's, each level's own checks write into a folder of their own, the release comparison is split
into one part a level that runs as soon as that level's final database stands, and each level's hand-off views are
written in its lane, so that the last step only checks across the five. The run was stopped so that the machine
could run that schedule.

What it does not show
---------------------

No database of this run was compared with its release, and its build folder was removed after the stop. The only
verdict it reached is revision A's sign-off: SIGNOFF OPEN, 29 passed, with only drc open, as in run a20.
