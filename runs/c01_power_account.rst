c01: power account of revision A by class and clock-tree level
===============================================================

Revision C must come to 61.0 mW on the workload at the typical corner in mode ``func``, 11.1 mW below revision
A's 72.1 mW (``signoff/halite_fcmp_revc.limits.toml``). Before any change we split A's figure by cell class and by
clock-tree level, to see whether the budget by lever holds. The source is sign-off's per-instance power of run
a17's final database (``signoff/power/instances.tsv``, 138,123 instances, 72.0614 mW) and the workload activity
that it was computed with (``signoff/activity/activity.tcl``). ``scripts/power_account.tcl`` follows both clocks
from their ports through the database and writes each instance's class, clock, level and nearest clock gate.
``scripts/power_account.py`` joins that with the two sign-off files. The run was::

   make power-account POWER_DIR=<a17 build>/signoff POWER_DB=<a17 build>/halite_fcmp/final.odb

The database given is byte for byte the copy in sign-off's ``layout/`` folder. The SRAM figures rest on the
kit's SRAM Liberty at the typical corner only, so they and every total that contains them are estimates.

Account by class
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 12 12 12 10

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
   * - clock tree
     - 2,169
     - 18.549
     - 9.269
     - 0.003
     - 27.821
     - 38.6%
   * - clock gates
     - 116
     - 0.298
     - 0.008
     - 0.000
     - 0.306
     - 0.4%
   * - gated registers
     - 3,776
     - 4.062
     - 0.024
     - 0.003
     - 4.089
     - 5.7%
   * - free-running registers
     - 3,195
     - 18.793
     - 0.282
     - 0.002
     - 19.078
     - 26.5%
   * - SRAM macros (estimate)
     - 8
     - 16.739
     - 0.008
     - 0.001
     - 16.748
     - 23.2%
   * - combinational logic
     - 36,403
     - 0.516
     - 1.039
     - 0.004
     - 1.559
     - 2.2%
   * - repair buffers
     - 7,257
     - 0.365
     - 1.256
     - 0.001
     - 1.622
     - 2.3%
   * - ties
     - 7,749
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - spares
     - 2,714
     - 0.825
     - 0.000
     - 0.000
     - 0.825
     - 1.1%
   * - diodes
     - 33
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - other (fill, port buffers)
     - 74,703
     - 0.004
     - 0.009
     - 0.000
     - 0.013
     - 0.0%
   * - total
     - 138,123
     - 60.151
     - 11.896
     - 0.014
     - 72.061
     - 100%

The classes add up to the table's total exactly::

   check: classes 72.061369 mW, instances 72.061369 mW, difference 0.000e+00 mW
   POWER-ACCOUNT PASS 138123 instances, 72.0614 mW in 11 classes

The split agrees with the one we had from a13: clock network 28.1 mW with the gates, registers 24.0 mW with the
139 spare flops, SRAMs 16.7 mW, and logic with its repair 3.2 mW. The clock tree counts 2,169 buffers besides
the 116 gates. Repair splits into placement repair (5,051 cells, 1.490 mW), hold (649, 0.076 mW), electrical
(1,527, 0.049 mW) and timing (30, 0.007 mW). The spare flops sit on free-running leaves and cost 5.9 uW each,
0.825 mW in all, while the spare gates cost nothing.

Clock tree
----------

The tree is not all ``sg13g2_buf_16``. It holds 1,927 of them, 234 ``buf_4`` and 8 ``buf_2``, and 19 levels of
``clk_pix`` from the port to the last buffer. A cell's cost depends mostly on whether a clock gate sits above it,
so the table splits each type by branch.

.. list-table::
   :header-rows: 1
   :widths: 34 12 16 16

   * - Cells (``clk_pix``)
     - Cells
     - Total (mW)
     - Per cell (uW)
   * - ``buf_16``, free-running
     - 752
     - 23.070
     - 30.7
   * - ``buf_16``, behind a gate
     - 1,142
     - 3.771
     - 3.3
   * - ``buf_4``, free-running
     - 114
     - 0.741
     - 6.5
   * - ``buf_4``, behind a gate
     - 115
     - 0.055
     - 0.5
   * - ``buf_2``, free-running
     - 8
     - 0.035
     - 4.3

``clk_fab`` adds 38 cells and 0.150 mW. By level, ``clk_pix`` levels 1 to 11 hold 89 cells (2.141 mW), levels 12
to 16 hold 556 cells and the gates (4.937 mW for the buffers), and levels 17 to 19 hold 1,486 ``buf_16`` (20.594
mW), of which 914 are behind a gate. Of the 7,019 ``clk_pix`` sinks, 4,340 hang at level 19, 1,704 at level 18 and
886 at level 20. Every level is in ``build/power_account/account.txt``.

The 892 tree cells on free-running branches cost 24.0 mW and the 1,277 behind gates 3.8 mW. A free-running
``buf_16`` costs about 31 uW against 6.5 uW for a free-running ``buf_4``, close to the 25 uW and 6 uW that we had
estimated from the typical Liberty. Averaged over all of them, a ``buf_16`` costs 14.2 uW. Its input pin is 17.05 fF
against 3.70 fF for a ``buf_4`` (typical Liberty), so each one that is downsized also saves about 2.7 uW of
switching in the cell that drives it.

Clock gates and registers
-------------------------

The enable duty is the share of time that the gate's enable is high. The clocked share is the ratio of ``GCLK`` to
``CLK`` toggles, which is the share of cycles that pass. Both come from the workload activity, and every gate has
its own row in ``build/power_account/gates.tsv``.

.. list-table::
   :header-rows: 1
   :widths: 36 8 12 12 12 12

   * - Gates
     - Count
     - Clocked share
     - Registers
     - Registers (mW)
     - Tree behind (mW)
   * - ``gen_lane[*].u_encode.u_shift_gate``
     - 4
     - 0.5267
     - 1,024
     - 3.310
     - 3.122
   * - ``gen_lane[*].u_encode.g_collect[*].u_gate``
     - 60
     - 0.0585
     - 960
     - 0.479
     - 0.584
   * - ``gen_prefetch[*].u_prefetch.g_entry[*].u_entry_gate``
     - 48
     - 0.0063
     - 1,536
     - 0.299
     - 0.119
   * - ``u_ahb_regs.u_capture_gate``, ``u_held_gate``
     - 2
     - 0.00004 at most
     - 128
     - 0.000
     - 0.000
   * - ``u_code_output.u_done_gate``, ``u_queue_gate``
     - 2
     - 0.00003 at most
     - 128
     - 0.000
     - 0.000

A gated register costs 1.08 uW on average and a free-running one 5.97 uW. Of the 3,195 free-running registers,
1,415 change their output on fewer than 1% of cycles (8.20 mW) and 1,311 more on fewer than 5% (7.73 mW). That is
a ceiling on what gating can take, because a register that loads the same value every cycle (most of
``u_pix_input`` and the predictor pipeline on sparse frames) shows no output toggles but has no enable to gate
with. The script therefore also marks registers whose output reaches their own D input through one or two cells,
which is how synthesis builds a hold under an enable. Of those, 753 change on fewer than 1% of cycles (4.40 mW)
and 628 on 1% to 5% (3.63 mW). The high bits of ``u_cost``'s length accumulators pass this test without being
enabled registers, so it overstates the lever too.

SRAM ports
----------

The power table gives one figure per macro, so the ports below carry their duties from the activity and the
macro's total. Each port is enabled only on an access, as intended.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 16 16

   * - Macros (four of each)
     - Port A enable (write)
     - Port B enable (read)
     - Per macro (mW)
     - Four (mW)
   * - line buffer, ``RM_IHPSG13_2P_256x16``
     - 0.9363
     - 0.9327
     - 4.007
     - 16.027
   * - FIFO, ``RM_IHPSG13_2P_256x32``
     - 0.1339 to 0.1341
     - 0.1339 to 0.1341
     - 0.180 to 0.181
     - 0.721

The line buffers' enable equals ``s_pix_tvalid``'s duty (0.9363), so there is nothing to gate there. Note that the
SRAM figures sit below the Liberty's access energy times the access rate. A line buffer's write costs 18.46 pJ and
its read 14.19 pJ, which at the duties above gives 4.27 mW a macro. A FIFO's write costs 33.45 pJ and its read
26.01 pJ, which gives 1.11 mW. The per-macro figures match the clock-pin energy at the product of each port's
enable and write (or read) duties, as if ``A_MEN`` and ``A_WEN`` were independent, while they switch together. At
the access energies the SRAMs would be about 21.6 mW rather than 16.7 mW. Revision C keeps the SRAMs and their
enables and is judged by the same sign-off, so this cancels in the comparison, but it is one more reason to hold
these figures as estimates.

Budget by lever
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 16 42 20

   * - Lever
     - Estimate
     - What A's account shows
     - Budget from the account
   * - Clock tree cells sized to their loads
     - about 10 mW
     - 752 free-running ``buf_16`` cost 23.07 mW. At a ``buf_4``'s 6.5 uW they would cost 4.9 mW, so the
       ceiling is about 18 mW, and another 3 mW behind gates
     - 10 mW
   * - Gating of registers that A leaves free
     - 1 to 2 mW
     - 753 free-running registers with a hold path change on under 1% of cycles (4.40 mW). Gating them with the
       free-running leaf buffers above them would take most of that
     - 1 to 2 mW, with room above it
   * - Less hold and electrical repair
     - under 0.5 mW
     - hold, electrical and timing repair cost 0.132 mW in all. Placement repair, 1.490 mW, is outside this lever
     - 0.1 mW
   * - SRAM enables
     - none
     - every port is enabled only on an access
     - none
   * - Shared ties
     - none
     - 7,749 ties, 0.4 uW of leakage
     - none
   * - Total
     - 11.1 mW or more
     -
     - 11.1 to 12.1 mW

The account bears the estimate out where it matters. The tree holds 38.6% of A's power, and 24.0 mW of it is on
free-running branches, so about 10 mW from sizing needs roughly half of the free-running ``buf_16`` cost to go.
The account differs from the estimate in four places:

- The tree is not all ``buf_16``. It holds 234 ``buf_4`` and 8 ``buf_2``, and 1,142 of its ``buf_16`` sit behind
  gates, where they cost 3.3 uW each rather than 31 uW.
- Gating has more room than 1 to 2 mW, since free-running registers cost 19.1 mW and a gated one costs less than a
  fifth of a free-running one. How much of that has an enable in the RTL must be read from the RTL.
- Repair can give at most 0.13 mW from hold, electrical and timing buffers together, well under the 0.5 mW
  estimated. Placement repair is the larger cost, at 1.49 mW.
- The levers are not independent. Every register that is newly gated also takes its leaf buffers behind the gate,
  which lowers what sizing those buffers can save. The tree and gating budgets must therefore be judged together
  after C's clock tree.

What was not checked
--------------------

Only revision A was accounted. C's tree does not exist yet, so lever 1 is still to be measured on C's estimated
tree power after its clock tree, before routing. The per-port SRAM split is not the tool's, because the power table has one figure per macro.
The ceilings on gating rest on output toggles and a structural test on the netlist, not on the RTL's enables.

``make power-account`` also runs the script on a copy of the power table cut off halfway, and that run must fail.
It did::

   damaged, power table cut short: POWER-ACCOUNT FAIL build/power_account/damaged/instances.tsv:46999: unparsed
   line 'place15308 sg13g2_buf_1 1.004292471407'

A missing input stops the target before any script runs (``POWER-ACCOUNT FAIL missing input
/tmp/no_such_signoff/layout/final.odb``), an activity file cut short fails on its last line, and a clock gate
without activity fails by name.
