a22, b10, c08, g5 and w07: release 1.3's third run, on the lane schedule
=======================================================================

Run a22 is ``make signoff`` from a clean clone of commit ``a780aed``, placed beside the locked files, with ``build`` a
link to an empty folder. It was the first whole run of the lane schedule, in which each level's steps run as a lane
of their own and the lanes run side by side. It started at 06:51:51 and ended at 11:40:47 with exit status 0, after
4 hours 49 minutes of wall time (2,839 minutes of user time) on 15 cores, within the 5.5 hours. The figures below
were read from its log and build folder on the machine that ran it. That machine was replaced before this record was
written, so neither the log nor the databases were kept, and nothing here was read again.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - Release comparison
     - RELEASE-CHECK PASS. The final databases of A (``da0811b1``), B (``11033e48``), C (``cbcc20c8``) and the grade
       (``2850951e``) equal releases 1.0, 1.1 and 1.2, and each GDS equals on all 46 layers by XOR the GDS that its
       release's own script streams from it.
   * - The derivative
     - final database ``b82e4778``, the same as run w04's
   * - SBY proofs
     - ``formal`` (7 pass, and the caught mutant fails), ``revb-formal``, ``revc-gating-formal`` (both bad inputs
       fail), ``revc-formal`` (8 pass, both mutants fail) and ``wide-formal`` (7 pass, 8 mutants fail)
   * - Sign-off
     - SIGNOFF OPEN at every level with only ``drc`` open on the density ``tool:`` rows: A 29 passed, B 30, C 30,
       the grade 30, the derivative 29
   * - Own checks of the derivative
     - all pass, among them ``wide-xcheck`` and ``wide-reset-window`` with its bad input, the first time either ran
       inside ``make signoff``; SRAM hold, latency on the netlist, and the power account at 46.3002 mW in 11 classes
       (an estimate, since the SRAMs' power rests on the kit's typical SRAM view)
   * - Hand-off
     - HANDOFF PASS for A, B, C, the grade and the derivative

Times
-----

Revision A's and C's flows ended 1 hour 39 minutes in. The lanes of C, the derivative, A and B ended between 3 hours
and 3 hours 32 minutes in. The grade's lane, whose flow started only when A's had ended, was the last by over an
hour: its detailed route ended 3 hours 32 minutes in and its lane 4 hours 45 minutes in, and the hand-off checks
across the five took the last 4 minutes.

At 3 hours in, three sign-off commands (about 7 GB each, with their deck's processes about 2 GB each) ran beside the
grade's detailed route and left about 2 GB of 47 GB free. A watch on free memory, outside the repository, stopped the
grade's detailed route by its process id for 5.5 minutes and let it go on. That changes no result, only the time.

What it decided
---------------

The lane schedule ends within the 5.5 hours. Commit ``577773d`` then started the grade's flow at once, with its
checks and sign-off waiting for A's flow, ran A's release part beside its own checks and allowed two sign-off
commands at once. That schedule was run with stand-in commands only, never in a whole run of the released levels.

What it does not show
---------------------

This record was not landed while the run's log stood, and release 1.3 was not named from it. Two faults of the RTL
were found afterwards in every level (``runs/a23_b11_c09_g6_w08_signoff.rst``), so the derivative's database of
this run is not the one that this checkout builds.
