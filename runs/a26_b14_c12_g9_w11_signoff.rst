a26, b14, c12, g9 and w11: the clock trees with their gates at their registers
=============================================================================

Run a26 is ``make signoff`` from a clean clone of commit ``5f9c587``, beside the locked files, with ``build`` a link
to an empty folder, started at 07:31 on 2026-12-28. It lays out every level with each clock gate at its registers'
centre before the clock regions are formed, and with revision C's insertion-delay targets taken from trial t26a
(``t26_clock_gate_trials.rst``). This record was written at the end of the session from the run's logs; the layout
pictures were not made.

Course of the run
-----------------

* Revision A's repair after routing stopped at 09:55: one fanout miss with antenna diodes counted, on
  ``gen_prefetch[2].u_prefetch.read_word[12]$_DFF_P_/Q``, which the repair took for a port's miss because it looked
  the instance up without the escapes that the database puts on brackets. Commit ``5904a39`` mends the lookup. The
  run's top-level recipe was stopped at 10:14 (its C, grade and derivative lanes went on), the clone was brought to
  ``e12bf1f``, and ``make signoff-a-b`` made A's flow again from its repair after routing (3 nets split by 3 buffers,
  0 misses left) and ran the lanes of A and B. The grade's repair after routing ran with the mended script.
* Revision C's sign-off ran while A had no final database, so ``frozen`` failed on the missing file. Run again alone
  against A's new final database (``signoff run ... --only frozen --out build/signoff_revc_frozen``), it passed 4 of
  4 items. No whole sign-off of C with both was run.
* Revision B's first change stopped (``revb_change1.tcl``): offset register setup slack 0.478 ns, worst slack into
  ``fill`` and ``fill_copy`` 0.393 ns, design worst slack -0.235 ns. B was not made, and B's sign-off, netlist latency
  check and views did not run.
* The closing ``make handoff`` was not run by the run; C's drop-in check against A's views was run alone.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - A (a26)
     - C (c12)
     - grade (g9)
     - derivative (w11)
   * - sign-off verdict
     - SIGNOFF OPEN, 28 passed, only ``drc`` open
     - SIGNOFF FAIL, 28 passed, ``frozen`` failed on A's missing database (passed alone later), ``drc`` open
     - SIGNOFF FAIL, 28 passed, ``slack`` failed, ``drc`` open
     - SIGNOFF OPEN, 28 passed, only ``drc`` open
   * - setup, slow; hold
     - +0.247; +0.063 ns
     - +0.181; +0.046 ns
     - -0.027 ns at 6.25 ns (1 of 14,709 endpoints, ``gen_prefetch[1].u_prefetch.arriving_last[2]`` to
       ``read_pending_descriptor``); +0.061 ns
     - +0.186; +0.047 ns
   * - power on the workload
     - 72.9 mW
     - 53.0 mW
     - 60.9 mW
     - 46.7 mW
   * - ``clk_pix`` mean insertion, slow / typ / fast (hand-off views)
     - 2.243 / 1.429 / 0.988 ns
     - 2.251 / 1.421 / 0.969 ns
     - 
     - 
   * - ``clk_fab`` mean insertion, slow / typ / fast
     - 1.140 / 0.714 / 0.481 ns
     - 1.107 / 0.696 / 0.471 ns
     - 
     - 

C's drop-in check against A's views passed 22 of 22 items; the largest move was -0.078 ns (``clk_pix`` tree path max
fall at slow). A's own checks, its hand-off views and C's passed in the lanes; the derivative's own checks, four-state
check and reset-window bench passed. The grade's lane logged its sign-off as failed.

Open after the run
------------------

* The grade misses setup by 0.027 ns on one endpoint of lane 1's prefetch unit.
* Revision B's change 1 stops on its design worst slack of -0.235 ns after the change on A's new database.
* No whole ``make signoff`` of the present commit ended, and no level is signed off while the density rows stand.
