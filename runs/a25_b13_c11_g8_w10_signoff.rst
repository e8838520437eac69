a25, b13, c11, g8 and w10: every level laid out with the mended RTL
=====================================================================

Run a25 is ``make signoff`` from a clean clone of commit ``482db83``, placed beside the locked files, with ``build`` a
link to an empty folder, started at 02:34:00. It builds every level from synthesis with the two mends of ``461c1d1``,
the grade's placement with its SRAM read registers at their pins except the lane FIFOs' descriptor bits
(``c00998c``), and the repair after routing that splits a net of 16 loads or more behind two or more buffers
(``482db83``), makes revision B again from revision A's new final database, and signs off every level with
``--record``. A clean clone of a later commit, ``b6a7069``, which changes no file that the flow reads, passed the
landing check (``.ci/run``) at the same time in 24 minutes. The run shared the 15 cores with run a24's last
sign-offs until 03:52 and with that landing check from 04:12 to 04:36, so its times are longer than its own.

Flow
----

.. list-table:: Synthesis, placement (ideal clocks), global route and the repair after routing
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - A (a25)
     - C (c11)
     - grade (g8)
     - derivative (w10)
   * - cells in synthesis
     - 44,732
     - 44,095
     - 44,095
     - 44,248
   * - placement, worst setup slack
     - +0.122 ns
     - +0.121 ns
     - +0.080 ns
     - +0.070 ns
   * - global route after repair, setup / hold
     - +0.165 / +0.003 ns (one round)
     - +0.271 / +0.048 ns (one round)
     - -0.067 / +0.080 ns (three rounds)
     - +0.287 / +0.061 ns (one round)
   * - repair after routing: before, setup / hold
     - -0.167 / -0.012 ns
     - -0.039 / -0.004 ns
     - -0.323 / +0.017 ns
     - -0.064 / +0.032 ns
   * - repair after routing: after, setup / hold
     - +0.068 / +0.022 ns
     - +0.062 / +0.027 ns
     - +0.036 / +0.024 ns
     - +0.022 / +0.032 ns
   * - nets split for diode-loaded fanout (buffers)
     - 1 (2)
     - 1 (1)
     - 0
     - 2 (2)
   * - router and antenna violations, metal markers, fanout misses
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - offset register, setup slack (own extraction)
     - 3.422 ns (reserve 2.5 ns)
     - 3.345 ns
     - 0.940 ns at global route, no reserve
     - 1.258 ns, no reserve

Slacks of the repair after routing are on our own extraction with new nets estimated from placement. Revision A's
flow ended at 04:55:06 and revision C's at 05:00:54. The net of 16 loads that stopped run a24's revision A
(``place16289``, 8 antenna diodes beside 8 gates) was split behind two buffers and left no miss. The grade's repair
after routing took its setup from -0.323 ns to +0.036 ns with 6 cells resized and 2 added.

Revision B (b13)
----------------

Revision B was made again from revision A's new final database by the scripts of ``eco/`` and ``flow/revb_*.tcl``.
Change 1 (row padding) used 37 spare cells and rerouted 72 nets, change 2 (FIFO_HIGH) 104 spare cells and 241 nets,
each with 0 router and antenna violations, and each compared 139,400 instances against the start with none added,
removed, of another master or moved. After change 1 the offset register keeps 0.754 ns of setup slack (run b03: 1.278
ns), and change 2's new registers and ``ahb_hrdata[4]`` +0.286 ns of setup and +0.144 ns of fast hold. The design's
worst slacks after both changes are +0.065 ns setup and +0.022 ns fast hold.

Own checks
----------

.. list-table:: Own checks on the final databases
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - A (a25)
     - C (c11)
     - derivative (w10)
   * - utilization at the start, placed
     - 52.6%, 67.1%
     - as run c10: 52.3%, 63.1%
     - 52.1%, 61.9%
   * - east crossing (nets, tracks against the gap)
     - 279 nets, 67.0 um in 67.6 um: PASS
     - as run c10: 292 nets, 70.1 um in 67.6 um: FAIL
     - 192 nets, 46.1 um in 68.0 um: PASS
   * - scan chains
     - 1,010 to 1,011 flops on ``clk_pix``, 99 on ``clk_fab``, each shifts
     - as run c10: 1,011 to 1,012, 104
     - 1,024 to 1,025, 104
   * - spares
     - 204 groups, 3.02%, farthest cell 76.6 um
     - as run c10: 194 groups, 3.18%, 74.0 um
     - 200 groups, 3.23%, 74.7 um
   * - SRAM clock advance, slow
     - 0.689 ns
     - as run c10: 0.625 ns
     - 0.887 ns

Sign-off
--------

.. list-table:: Sign-off (signoff 1.6d) and the own checks after it
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Figure
     - A (a25)
     - B (b13)
     - C (c11)
     - grade (g8)
     - derivative (w10)
   * - verdict
     - SIGNOFF OPEN, 28 passed, ``drc`` open
     - SIGNOFF OPEN, 29 passed, ``drc`` open
     - SIGNOFF OPEN, 29 passed, ``drc`` open
     - SIGNOFF OPEN, 29 passed, ``drc`` open
     - SIGNOFF OPEN, 28 passed, ``drc`` open
   * - setup, hold (slow, every corner)
     - +0.279, +0.055 ns
     - +0.227, +0.055 ns
     - +0.232, +0.055 ns
     - +0.065, +0.048 ns at 6.25 ns
     - +0.149, +0.058 ns
   * - power on the workload
     - 73.703 mW
     - 73.732 mW
     - 53.125 mW
     - 61.072 mW (bound 69.7 mW)
     - 46.662 mW (bound 61.0 mW)
   * - mutants, all / control (own bench)
     - 96.7% / 75.0%
     - 93.3% / 75.0% (survivor 9)
     - 93.3% / 75.0% (survivor 9, ``at_high_level`` never reset)
     - 93.3% / 75.0% (survivor 9)
     - 90.0% / 85.0%
   * - SRAM-input hold, fast (data, address, enables)
     - +0.041, +0.078, +0.144 ns
     - +0.041, +0.078, +0.144 ns
     - +0.027, +0.052, +0.088 ns
     - +0.020, +0.039, +0.181 ns
     - FIFO +0.066, line buffer +0.032, +0.063, +0.225 ns
   * - ``make density-check``, least Activ and Metal2
     - 36.3%, 29.0%
     - 36.3%, 28.9%
     - 35.2%, 28.7%
     - 35.5%, 28.3%
     - 34.9%, 28.8%

In every sign-off that ended, ``drc`` fails only the kit's 800 um density windows over the notch, which
``signoff/pending`` holds open as ``tool:`` rows, and ``make density-check`` passes over the L. The five control
survivors are those of earlier runs (``read_word_valid``, ``frame_open`` and ``item_valid`` never reset, two
``lane_predict`` conditions stuck at 1), which ``make formal`` proves change no port.

Revision A's lane passed ``make formal`` (7 proofs), ``revb-formal``, ``revc-gating-formal`` and ``revc-formal`` (8
proofs), each with its reachable mutants failing, and ``wide-formal`` (7 proofs, 8 mutants failing). The
hand-off views of A and C were written and passed their checks. The grade's sign-off was started by hand at 05:49
with the lane's command and folder, beside the run's two sign-off slots, after its lane's waiting slot was stopped;
the lane then ran its checks after sign-off before the sign-off had written them and logged them as failed, and they
were run again (``f160-after-signoff``) once it had ended: SRAM-input hold, power account (61.072 mW in 11 classes)
and the grade's netlist latency passed. Revision B's RTL latency check passed; its netlist latency check and views and the
closing hand-off check, with C's drop-in check against A's views, were still to come when the run was last read at
06:41; the next run of ``make signoff`` gives them.

The floorplan check fails its east-crossing estimate on B (289 nets, 69.4 um of tracks in the 67.6 um gap), C (292,
70.1 um) and the grade (291, 69.8 um), and passes on A (279, 67.0 um) and the derivative. Every level routed with 0
router violations, so the estimate's pitch is not met by the wider funnel's nets, not the route itself; the check
stays failed and listed.


After the run
-------------

On 2026-12-28, in a25's clone and on its databases, with every final file kept (``make -o``): revision B's netlist
latency check passed (``revb-latency-netlist``: B's netlist gives the RTL's port-to-port figures), B's hand-off views
were written and passed their check, and the closing ``make handoff`` ran. A's and B's views passed, and so did the
grade's and the derivative's listings beside A and C (26 of 26 items each, every bad input failing as it should).
Revision C's drop-in check against A failed 4 of its 22 items: the insertion delay of ``clk_pix`` at all three
corners and of ``clk_fab`` at the slow corner moved more than 0.1 ns from A's. Record ``t26_clock_gate_trials.rst``
gives the figures and causes, and the trials of the fix.

The floorplan check's east-crossing item drew its line at lane 1's strip bottom, where the core is open to the east,
so it counted nets that never enter the gap. The item now counts nets with a pin north of the notch's bottom edge,
where the FIFO and the notch both bound the gap, clock nets included (commit ``88f24aa``). On a25's databases it then
passes on every level:

.. list-table:: East crossing on a25's databases, the item as first written and as it stands
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level and database
     - as first written (signal nets, tracks)
     - as it stands (nets, of them clock, tracks)
     - gap
   * - A, placed / routed
     - 259, 62.2 um / 279, 67.0 um
     - 163 (10), 39.1 um / 187 (11), 44.9 um
     - 67.6 um
   * - B, routed
     - 289, 69.4 um
     - 193 (11), 46.3 um
     - 67.6 um
   * - C, placed / routed
     - 270, 64.8 um / 292, 70.1 um
     - 182 (11), 43.7 um / 201 (11), 48.2 um
     - 67.6 um
   * - grade, placed / routed
     - 259, 62.2 um / 291, 69.8 um
     - 215 (14), 51.6 um / 243 (20), 58.3 um
     - 67.6 um
   * - derivative, routed
     - 192, 46.1 um
     - 113 (4), 27.1 um
     - 68.0 um

On A's routed database, ``scripts/routed_crossing.py`` counts 196 nets with a vertical wire across y = 900 um within
the gap (x 1,193.4 to 1,271.0 um): 79 on Metal2 and 117 on Metal4. Of the 20 to 32 nets that the first count gained
between placement and the routed database, 12 on every level were the enable nets of lane 0's prefetch entry gates,
which the tree builder had moved from beside their enable logic to their registers below the notch; at placement the
gates' clock nets crossed instead, which the first count left out. With the damaged input of
``make check-floorplan-bad-input`` (the merger's 211 named cells moved into the arm), the item fails with 709 nets.
