w04: the wide derivative with the repair after routing splitting diode-loaded nets and clearing the kit's markers
================================================================================================================

Run w03 left two misses: one Metal2 spacing violation (M2.b) that sign-off's drc found at a 5 nm jog between two vias
of ``net12845``, which the router's own checker does not flag, and a repeater, ``place13900/X``, that the hand-off
extraction, antenna diodes counted as loads, read at a fanout of 10 against the cells' limit of 8. Run w04 adds two
steps to the repair after routing (``flow/eco.tcl``), both set for the derivative only in ``wide/flow.mk``:

* ``ECO_FANOUT_SPLIT``: after the SRAM output buffers, each net whose driver misses the fanout limit in the timer,
  which counts diodes, has its loads taken in order of distance from the driver, and the farther half moves behind a
  new ``sg13g2_buf_2`` at their centre, so that each diode stays on the net with the gates beside it. After the
  antenna rounds the fanout is counted again, and a miss stops the stage.
* ``ECO_METAL_CHECK``: after the antenna rounds, the stage streams its own database, runs the kit's deck on its
  tables of Metal1 to Metal5 and their vias (``scripts/metal_markers.py``: ``metal1``, ``metaln``, ``via1``,
  ``vian``, about 2.5 minutes on this die), finds the routed nets within 0.3 um of each marker in the DEF, and
  routes them again from their guides, twice at most, with an antenna round after each. Routed again alone on w03's
  database, ``net12845`` came out without the jog, so this is the fix for that marker wherever it appears. A deck
  that does not complete, a missing report or an unparsed marker stops the stage (seen on a missing GDS: status 2,
  "table metal1 did not complete").

Revisions A to C and the grade leave both variables unset. Revision A's routed database holds three nets over the
fanout limit with diodes counted, so the split would change it; its databases stay as released.

w04 ran in ``build/wide_w04`` from w03's routed database (``5_route.odb``, the stages before it equal w03's stamps)
at seven threads, ``make wide-finish WIDE_DIR=build/wide_w04``. Its final database's sha1 is ``b82e4778``.

The repair after routing
------------------------

.. code-block:: text

   fanout with diodes counted: 2 nets split by a buffer, 0 misses left on ports or clock nets (), 0 misses now
   setup pass 2: slow setup worst slack 0.081 ns on the routed parasitics
   repair: 8 cells resized, 7 added, 0 removed, 0 moved, 12 with a pin on a new net, 44 nets rerouted
   metal check pass 1: M2.b at (1368.477, 261.493) on net12845
   metal check pass 1: 1 markers, 1 nets routed again
   metal check: 0 markers left by the kit's deck
   route: 0 router violations, 0 antenna violations after 2 rounds of repair
   fanout with diodes counted after routing: 0 misses
   run time 37.5 min

The two split nets are ``net13900`` (``place13900/X``: six gates and four diodes before, now four gates, one diode
and the buffer, which drives two gates and three diodes) and ``net26631`` (``wire26632/X``: four repeaters and six
diodes before, now three repeaters, two diodes and the buffer, which drives one repeater and four diodes). The
marker on ``net12845`` comes from the routing stage, so the repair met it again; the second pass of the deck found
none. The stage took 37.5 minutes beside release 1.3's run, against 26.7 for w03's.

Sign-off
--------

``make wide-record WIDE_DIR=build/wide_w04`` reads SIGNOFF OPEN: 28 checks pass, and ``drc`` is open on the density
windows over the notch alone (the ``tool:`` rows); the M2.b of w03 is gone. It renewed the derivative's rows of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - w04
     - w03
   * - Setup, slow, ``func``
     - +0.237 ns (prefetch head index to ``beat_data``)
     - +0.238 ns
   * - Recovery, slow
     - +0.237 ns (``rst_pix_n``)
     - +0.237 ns
   * - Hold, fast, ``func`` and ``shift``
     - +0.048 ns and +0.053 ns
     - +0.048 ns and +0.053 ns
   * - Slew, capacitance, fanout
     - 0 pins over at every corner (worst fanout 8)
     - 0
   * - Clock-pin slew at typical, port-register skew at slow
     - 82 ps, 0.322 ns
     - 82 ps, 0.322 ns
   * - IR drop
     - 0.055% on VDD, 0.048% on VSS
     - 0.055%, 0.048%
   * - Power on the workload
     - 46.30 mW
     - 46.30 mW
   * - DRC
     - density windows over the notch only (``tool:`` rows)
     - the same, and one M2.b

Own checks
----------

``make wide-checks WIDE_DIR=build/wide_w04`` passes all five checks, each with its bad input failing, with w03's
figures: floorplan check 0 lane cells outside their channels, 21 nets across each of strips 1 and 2, 206 nets
through the east crossing; spares 3.22%, 196 groups, farthest cell 75.2 um; SRAM advance 0.904 ns at slow; density
over the L least Activ 34.9%, Metal2 29.5%.

After sign-off and hand-off
---------------------------

``make wide-after-signoff WIDE_DIR=build/wide_w04`` passes: SRAM-input hold by class at fast reads line-buffer data
+0.029 ns, FIFO data +0.077 ns, addresses +0.022 ns and enables +0.211 ns (w03's figures); the power account finds
46.30 mW in 11 classes; and the final netlist gives the RTL's port-to-port latency figures (23 clocks with nothing
waiting ahead, row ends at most 28). The netlist simulation took 40 minutes beside release 1.3's run, at about a third
of a core, close to its 2,400 s time-out.

``make handoff-wide WIDE_DIR=build/wide_w04``, listed beside release 1.2's views of A and C, reads HANDOFF PASS: the
hand-off extraction, antenna diodes counted, finds no slew, capacitance or fanout miss, and the listing passes 26 of
26 items.
