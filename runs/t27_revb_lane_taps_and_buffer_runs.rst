t27b and t27g: revision B's lane taps and the grade's runs of repair buffers, on run a26's databases
=================================================================================================

Why
---

Run a26 left two misses (``a26_b14_c12_g9_w11_signoff.rst``):

* Revision B's change 1 (``flow/revb_change1.tcl``) stopped on a design worst slack of -0.235 ns at the slow corner
  after the change, on A's new final database.
* The 160 MHz grade's sign-off failed ``slack`` by 0.027 ns on one endpoint, lane 1's prefetch path from
  ``gen_prefetch[1].u_prefetch.arriving_last[2]`` into ``read_pending_descriptor``. Its repair after routing had left
  that endpoint at -0.146 ns on its own extraction, with two sizing passes at -0.101 and -0.102 ns.

Both trials ran on 2026-12-28 in folders of their own under ``/var/cache``, from a26's saved databases, with the
scripts as committed in ``6036e7d``. Revision B's ran at the flow's 8 threads, the grade's at its 7.

Revision B: where change 1 lost its slack
-----------------------------------------

The failed database of change 1 and A's final database were extracted as change 1 extracts them
(``extracted_timing`` of ``flow/revb_spares.tcl``) and their worst setup paths listed. A alone reads +0.090 ns at the
slow corner in that extraction. After change 1 the three worst paths all start at ``u_merge_funnel.lane[0]`` and end
in the 224-bit window (``window[69]`` -0.235 ns, ``window[223]`` -0.142 ns, ``window[197]`` -0.138 ns). On
``window[69]`` every stage but the first matches A's; ``lane[0]``'s output went from 7 loads and 0.057 pF to 8 loads
and 0.123 pF, its delay from 0.572 to 0.867 ns, and its inverter's from 0.419 to 0.597 ns, so the path lost 0.522 ns
(+0.287 to -0.235 ns). Change 1 decodes ``lane == 3`` at the offset loop, and the nearest copy of ``lane[0]`` with room
for a load was its register's output, so its new load sat at the loop, far from the register.

Change 1 now takes each lane bit through a spare inverter beside its register, and a NOR2 at the loop gives the last
lane in place of the NAND2 and inverter there.

.. list-table:: Change 1 on a26's final database of A
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (slow corner unless named)
     - a26 (stopped)
     - t27b
   * - design setup worst slack
     - -0.235 ns
     - +0.087 ns
   * - design hold, slow / fast
     - +0.128 / +0.037 ns
     - +0.128 / +0.037 ns
   * - offset register setup slack
     - +0.478 ns
     - +0.214 ns
   * - ``fill`` and ``fill_copy`` fast hold
     - +0.393 ns
     - +0.353 ns
   * - nets rerouted, wire before and after
     - 71, 581 and 3,953 um
     - 74, 628 and 4,237 um
   * - router and antenna violations, electrical misses on rerouted nets
     - 0, 0, 0
     - 0, 0, 0
   * - instances against A
     - 139,550 equal
     - 139,550 equal

Change 2 and the finish then ran on t27b's database: change 2's new registers +0.377 ns setup and +0.181 ns fast
hold, design +0.087 ns, 241 nets rerouted with 0 violations, 139,550 instances equal to A, and the GDS streamed.
B's sign-off was not run in the trial.

The grade: runs of repair buffers in series
-------------------------------------------

On a26's grade, the failing path went through 23 ``rebuffer`` cells in series, each the only load of the one before,
which took 2.77 ns of the path (``gen_prefetch[1]``'s ``_53048_/Y`` at 5.151 ns to the D pin at 7.919 ns). A scan of
a26's final databases for such runs of two or more found:

.. list-table:: Runs of ``rebuffer`` cells in series, a26's final databases
   :header-rows: 1
   :widths: 24 20 40

   * - Level
     - ``rebuffer`` cells
     - runs of two or more, their lengths
   * - A
     - 59
     - none
   * - C
     - 30
     - none
   * - grade
     - 446
     - 14: 23, 5, 3 and eleven of 2
   * - derivative
     - 66
     - 2: 3 and 2

The grade's global route ran three rounds of repair (``grt_summary.txt``): -0.105, -0.040 and then -0.371 ns, the
only level that needed more than one. The repair after routing (``flow/eco.tcl``) now removes each run of four or
more such cells before its sizing, by editing the database, and reroutes the loads' nets with the rest. The
resizer's ``remove_buffers`` was tried first and stopped with GRT-0703 (no routed segment at a removed buffer's pin).

.. list-table:: The grade's repair after routing on a26's route
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (own extraction, slow corner)
     - a26 (g9)
     - t27g
   * - runs removed, cells
     - none
     - 2 runs, 28 cells (23 and 5)
   * - sizing passes
     - -0.101, -0.102 ns
     - -0.021, +0.074, +0.074 ns
   * - cells resized, added, removed; nets rerouted
     - 16, 0, 0; 42
     - 8, 0, 28; 30
   * - router violations, kit-deck markers, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - setup worst slack after the repair
     - -0.146 ns
     - +0.106 ns
   * - hold, slow / fast
     - +0.184 / +0.035 ns
     - +0.184 / +0.035 ns

Neither trial was signed off; run a27 (``a27_b15_c13_g10_w12_signoff.rst``) makes both with the committed scripts.
