b02: change 2 with its lane events from registers
=================================================

Run b01 showed why change 2 missed setup. Each lane's FIFO_HIGH event was ``write & ~read & (fill == 192)``, and the
FIFO's read enable arrives about 6 ns into the 7.142 ns cycle. Spare gates of drive strength 1 then had to carry it
across the block to the event toggle in the same cycle, and the best placement of that logic still missed by
0.399 ns. A chip team would put a register at the lane, so the patch now does: ``at_high_level`` holds
``fill == 192`` from the last clock, and the event is ``at_high_level & (fill == 193)``. The fill moves by at most one
word a clock, so that is exactly the crossing, one ``clk_pix`` clock later and well inside the interface's event
timing (12 ``clk_pix`` plus 5 ``clk_fab``). Every signal that crosses the block now leaves a flop at the start of
the cycle.

Both trials ran ``flow/revb_change2.tcl`` at 4 threads on a copy of run a13's change 1 database (run b01), with the
patched RTL of commit ``e044558``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - b02a: events from registers
     - b02b: counter zero from two-bit groups
   * - spares used
     - 104, of them 16 flops
     - 105, of them 16 flops (11 on ``clk_pix``, 5 on ``clk_fab``)
   * - nets rerouted, wire after
     - 233, 11,866 um
     - 236, 12,434 um
   * - router and antenna violations
     - 0 and 0
     - 0 and 0
   * - instances against the start
     - 138,123 compared, 0 added, removed or moved
     - the same
   * - new logic, slow setup
     - +0.005 ns at the toggle's D input
     - +0.503 ns at the toggle's D input
   * - whole design, slow setup
     - +0.005 ns
     - +0.101 ns
   * - whole design, hold slow and fast
     - +0.139 and +0.035 ns
     - +0.139 and +0.035 ns
   * - run time
     - 29.0 min
     - 20.7 min

In b02a the lane events were no longer critical, but the toggle's next state still came through the wait counter's
zero, which the script built as the tail of the decrement's chain. The path, from our extraction at the slow corner:

::

   spare_093_flop/Q (wait_count)      0.624   3.121
   spare_079_nor2_b/Y                 0.652   3.773
   spare_170_nand2_a/Y                0.467   4.240
   spare_187_nor2_a/Y                 0.784   5.024   0.062 pF
   spare_170_nand2_b/Y                0.338   5.361
   spare_170_a21oi/Y                  1.123   6.485   0.100 pF, 1.30 ns slew
   spare_079_nand2_a/Y                0.300   6.785
   spare_079_inv/Y (zero)             0.580   7.365
   three multiplexers                 1.285   8.650
   spare_187_flop/D                   slack 0.005 ns

The launching flop sits on the east root's tree and the toggle on band 1's, which costs another 0.40 ns of skew.
b02b takes ``zero`` as the NOR of two-bit groups (``nor2(w0, w1)``, ``nor2(w2, w3)``, a NAND2 and an OR with bit 4),
four gates in place of seven, and keeps the chain only for the decrement, which ends at flops of its own. That gave
0.50 ns on the new logic, and the design's worst path is again outside change 2.

The patched RTL passed the sign-off bench and coverage (12 runs, 100% of lines, 99.5% of branches) and the probe
simulation. The mutants check caught 29 of 30 and 15 of 20. Its one new survivor, ``at_high_level`` never reset,
changes no port, which ``make revb-formal`` proves (``doc/verification.rst``).

b02b's database was then streamed with ``flow/revb_finish.tcl`` and judged by the sign-off command
(``signoff/halite_fcmp_revb.toml``) with every check but drc, bench, coverage and mutants, which had run on their own,
so this run is no sign-off. Every check passed, equivalence with the patched RTL and the frozen base layers,
placement and clock tree included:

::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          11 of 11 items passed
   ERROR goals        1 of 2 items passed
         error bench_pixels_per_clock: this run measured no figure bench_pixels_per_clock
   figures: setup_slack_ns=0.22214 hold_slack_ns=0.068354 power_mw=72.092

The goals item needs the bench's figure, which this run left out. The drc check did not run on b02b. Revision B's
database of record is the one that ``make signoff`` builds from a clean checkout (run b03).
