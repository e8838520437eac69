c03: revision C, first whole layout and sign-off
================================================

Run c03 is revision C's flow from synthesis to GDS (``make revc-layout``, eight threads), with revision B's RTL and
``revc/gating.patch``, the tree of record c02, and tie cells shared between neighbouring loads
(``flow/revc_place.tcl``). It ran in a working checkout with the stage scripts as committed with this record, ahead
of the commit. A run without the shared ties (c03t) went alongside, and both routed clean. c03t's extracted insertion
delays were within 3 ps of c03's.

The sign-off command read SIGNOFF FAIL on its first pass for one reason outside the design: ``record`` found no row
of ``halite_fcmp_revc`` in ``runs/signoff.csv``. Every other check passed, and ``drc`` was open on the two density
``tool:`` rows alone, as in revisions A and B. ``make revc-record`` then ran the whole sign-off again with
``--record`` to write those rows, and read::

   SIGNOFF OPEN halite_fcmp_revc (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

with the same figures (power 52.7995 mW, setup +0.2235 ns, hold +0.0395 ns).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Revision A (a17)
     - Revision C (c03)
     - Limit
   * - Power on the workload, typical corner, ``func``
     - 72.06 mW
     - 52.80 mW
     - at most 61.0 mW
   * - Setup, slow corner, ``func`` / ``shift``
     - +0.245 / +1.230 ns
     - +0.223 / +1.015 ns
     - at least 0
   * - Hold, fast corner, ``func``
     - +0.068 ns
     - +0.040 ns
     - at least 0
   * - ``clk_pix`` insertion delay, slow / typ / fast
     - 2.255 / 1.436 / 0.993 ns
     - 2.305 / 1.453 / 0.989 ns
     - within 0.1 ns of A's
   * - ``clk_fab`` insertion delay, slow / typ / fast
     - 1.259 / 0.789 / 0.532 ns
     - 1.215 / 0.760 / 0.511 ns
     - within 0.1 ns of A's
   * - Port registers from the mean, slow
     - 0.112 ns
     - 0.220 ns
     - at most 0.5 ns
   * - Clock-pin slew, typical
     - 55 ps
     - 83 ps
     - at most 150 ps
   * - SRAM clock advance, slow
     - 0.662 ns
     - 0.682 ns
     - about 0.7 ns
   * - SRAM-input hold at fast: data, address, enables
     - +0.042, +0.065, +0.155 ns
     - +0.027, +0.062, +0.130 ns
     - at least 0
   * - Standard-cell area (sign-off)
     - 997,329 um2
     - 906,680 um2
     -
   * - Tie cells
     - 7,749
     - 2,801
     -
   * - Static IR drop, VDD / VSS
     - 0.05% / 0.09%
     - 0.04% / 0.05%
     - at most 2%
   * - Coverage, lines / branches
     - 100% / 99.5%
     - 100% / 99.5%
     - at least 90%
   * - Mutants, all / control
     - 30 of 30 / 15 of 20
     - 29 of 30 / 15 of 20
     - 26 of 30 / 14 of 20

Equivalence with C's synthesized netlist, gate simulation of all twelve bench runs on the synthesized and final
netlists, LVS, routing, antennas, crossings and the frozen ports, pins, pin order and outline against A's final
database all passed. The own checks passed on C's final database and each failed on its bad input: floorplan (62.4%
placed utilization, 0 cells in the strip gaps), scan (eight chains of 1,003 and 104 flops shift), spares (3.36% of
the other cells' area, farthest cell 75.0 um from a group, 138 spare flops all in the chains), clocks and density
over the L (least Activ 35.0%, Metal2 29.3%). The block latency on C's RTL and final netlist equals revision B's (at
most 28 clocks at a row end, 23 with nothing waiting, port to port equal on the netlist).

Power by class
--------------

``make power-account`` on C's sign-off folder gives the split below, beside A's (record c01). The SRAMs are
estimates, as in A.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class (mW)
     - A (a17)
     - C (c03)
     - Change
   * - clock tree
     - 27.821
     - 12.500
     - -15.321
   * - clock gates
     - 0.306
     - 0.374
     - +0.068
   * - gated registers
     - 4.089
     - 6.913
     - +2.824
   * - free-running registers
     - 19.078
     - 12.329
     - -6.749
   * - SRAM macros (estimate)
     - 16.748
     - 16.748
     - 0.000
   * - combinational logic
     - 1.559
     - 1.512
     - -0.047
   * - repair buffers
     - 1.622
     - 1.597
     - -0.025
   * - spares
     - 0.825
     - 0.813
     - -0.012
   * - total
     - 72.061
     - 52.800
     - -19.261

The tree gave 15.3 mW against the 10 mW budgeted, and gating 3.9 mW against 1 to 2 mW. The tree's estimate after
the clock tree (12.75 mW, record c02) came within 2% of sign-off. Hold repair grew from 649 to 955 buffers, which
cost 0.007 mW, because C's arrivals spread wider (0.614 ns at slow against 0.354 ns in A).

Hand-off
--------

``make handoff-revc`` wrote C's views into ``build/handoff/c`` and read each back (HANDOFF PASS for the views). C's
abstract equals A's apart from antenna figures. The drop-in check against A's views then failed on two of its 22
items. The mean arrivals are within 0.1 ns of A's at every corner (``clk_pix`` +0.050, +0.017, -0.004 ns; ``clk_fab``
-0.044, -0.029, -0.021 ns at slow, typ, fast), and so are the Liberty clock tree paths at typ and fast, but not at
slow::

   FAIL insertion/slow/clk_fab tree path min fall moved -0.113 ns, outside 0.100; mean arrival 1.215 (A 1.259)
   FAIL insertion/slow/clk_pix tree path max rise moved +0.140 ns, outside 0.100; mean arrival 2.305 (A 2.255)
   HANDOFF-DROPIN FAIL build/handoff/c against build/handoff/a: 20 passed, 2 failed

The latest ``clk_pix`` register is behind a gate, and the earliest ``clk_fab`` register sits on a branch that the
fabric clock's balance left early. The 946 arcs of both views are listed side by side in ``dropin_arcs.txt``. The
largest moves at slow are ``s_pix_tvalid``'s setup and hold (hold 1.534 against 0.867 ns) and ``ahb_hrdata[3]``'s
clock-to-output time (2.734 against 3.783 ns).

The hand-off extraction also finds two pins over the SDC's fanout limit of 8, where sign-off counts 3 and 5 loads::

   gen_prefetch[1].u_prefetch.read_word[7]$_DFF_P_/Q      8     11     -3 (VIOLATED)
   gen_prefetch[0].u_prefetch.read_word[16]$_DFF_P_/Q      8     10     -2 (VIOLATED)

The rest of their loads are antenna diodes from the global route's repair (``ANTENNA_46`` to ``ANTENNA_53`` on the
first). A's two such pins came from the repair after routing.

What was not checked
--------------------

C has not been through a release run from a clean checkout, so release 1.1 is still to come, and ``make signoff``
fails while the drop-in check fails. The fast-corner hold at the line buffers' data inputs (+0.027 ns) is the least
margin of any SRAM pin class in any revision. The power figures use revision C's own workload activity from its
sign-off, while the estimate in record c02 used A's.

.. image:: c03_final.png
