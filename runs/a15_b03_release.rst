a15 and b03: both revisions from one clean checkout, and the release run
=========================================================================

Run a15 is ``make signoff`` from a clean clone of commit ``e044558`` at 8 flow threads: revision A's flow, its own
checks and its sign-off, then revision B's ECO on A's final database (run b03), B's own checks, the layer XOR and B's
sign-off, then the hand-off views of both. It started at 04:17. A's final database was written at 05:18, its sign-off,
beside B's ECO, ended at 06:14. Revision A's flow files are those of run a13, and a15's ``final.odb`` is bit for bit
a13's (sha1 ``da0811b1``), so every figure of a13 stands for a15. The two GDS files have different checksums, and they were not compared layer by layer.

Revision A
----------

Every own check passed (floorplan, four-state, latency, scan, spares, clocks, density), each also failing on its bad
input as it must. The sign-off verdict was::

   OPEN  drc          3 of 9 items passed, 2476 s
         fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area
         [%]: 25.00.' at (1555.52, 1093.10) in halite_fcmp [open: tool: ...]
         fail rule/M2Fil.h: 3 of '5.18. M2Fil.h: ...' at (1200.00, 1093.10), (1555.52, 800.00), (1555.52, 1093.10)
   PASS  record       17 of 17 items passed
   SIGNOFF OPEN halite_fcmp (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, levels,
   faults

Only the two ``tool:`` rows of the kit's 800 um density windows stay open (``AFil.g2`` and ``M1Fil.h`` to
``M5Fil.h``, every marker in a window that overlaps the notch). ``make density-check`` took the same windows clipped
to the L and passed with at least 36.3% Activ and 29.0% Metal2. The lock check is not applicable in a clone outside
the project's folder.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Revision A (a15)
     - Revision B (b03)
   * - setup, slow, ``func``
     - +0.245 ns
     - +0.222 ns
   * - hold, fast, ``func`` and ``shift``
     - +0.068 and +0.069 ns
     - +0.068 ns (worst of all)
   * - power on the workload
     - 72.06 mW
     - 72.09 mW
   * - static drop, VDD and VSS
     - 0.05% and 0.09%
     - passed (2 of 2)
   * - synthesized cells
     - 43,492
     - 43,433
   * - placed cell area
     - 997,329 um2
     - 997,329 um2
   * - wire length
     - 2,600,024 um
     - 2,621,100 um
   * - timed endpoints
     - 30,576
     - 30,640

Revision B
----------

The ECO repeated run b02's second trial exactly: change 1 used 37 spares and rerouted 75 nets (offset register
+1.278 ns at slow, design +0.105 ns), change 2 used 105 spares, 16 of them flops, and rerouted 236 nets (new logic
+0.503 ns, design +0.101 ns, fast hold +0.035 ns). Both routed with 0 router and 0 antenna violations, and 138,123
instances compared equal to revision A's, none added, removed, changed or moved. ``flow/revb_finish.tcl`` found
368 signal nets whose wires differ from revision A, 58 of them not touched by the scripts, which the router moved
around the new wires. The picture ``b03_eco_nets.png`` shows the rerouted nets of change 1 (green, around the merger)
and change 2 (yellow, from the four lanes' fill registers to the toggle and the fabric side).

B's own checks passed on its final database: floorplan, scan (eight chains shift), clocks (SRAM advance 0.662 ns),
density (Activ 36.3%, Metal2 29.0%). The layer XOR of the two GDS files compared 13 layers below Metal1 and found no
difference::

   layer                      gds  shapes first  shapes second     texts  xor polygons  xor area um2
   Activ.drawing             1/0        3337047        3337047         0             0         0.000
   Activ.filler              1/22          6642           6642         0             0         0.000
   GatPoly.drawing           5/0        2617811        2617811         0             0         0.000
   Cont.drawing              6/0        7755240        7755240         0             0         0.000
   NWell.drawing            31/0         415011         415011         0             0         0.000
   LAYER-XOR PASS: 13 layers below Metal1 compared, none differs

B's sign-off in a15 and the release runs
----------------------------------------

B's sign-off in a15 read ``SIGNOFF FAIL halite_fcmp_revb (not signed off): 29 passed; failed: drc``. Commit
``e044558`` listed the density rows of ``halite_fcmp`` only, so the same markers failed drc on ``halite_fcmp_revb``.
It also held no row of B's figures in ``runs/signoff.csv``, which the release run below reported::

   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for halite_fcmp_revb: run once with --record, and commit it

A run with ``--record`` on b03's database, beside the make run, wrote B's 15 figures to ``runs/signoff.csv`` of the
same checkout (setup +0.222 ns, hold +0.068 ns, 72.09 mW). It ended before B's sign-off in the make run reached its
record check, which therefore passed on those rows. B's two density rows went into ``signoff/pending`` with the
figures of ``make density-check`` on B's GDS. Both landed in ``cb63b5b``, whose clean checkout is run a16.

``signoff run --release`` ran on a15's databases in both configurations, beside the make run. The release bars
fail any open row, and both failed on the density rows only, B also on record as above::

   halite_fcmp       FAIL  drc  3 of 9 items passed, 1345 s   (AFil.g2, M1Fil.h to M5Fil.h, open: tool:)
                     SIGNOFF FAIL halite_fcmp (not signed off): 28 passed; failed: drc
   halite_fcmp_revb  FAIL  drc  3 of 9 items passed, 1291 s
                     SIGNOFF FAIL halite_fcmp_revb (not signed off): 28 passed; failed: drc, record

Hand-off views
--------------

``make handoff`` at the end of a15 built the eleven views of each revision and read each back, and ended with::

   PASS layer_xor.txt LAYER-XOR PASS: 13 layers below Metal1 compared, none differs
   PASS lef revision B's abstract equals revision A's
   HANDOFF PASS build/handoff/a build/handoff/b

Revision B's timing models differ from A's by at most 3 ps in every clock insertion and in ``m_code_tvalid``. The
latest ``ahb_hrdata`` clock-to-output grew from 3.789 to 4.085 ns at slow (2.325 to 2.503 ns at typ, 1.507 to
1.616 ns at fast), since bit 4 now passes spare gates of drive strength 1. ``doc/integration.rst`` gives both.

The make run ended with exit code 2, since B's sign-off failed on drc as above. Nothing else failed.
