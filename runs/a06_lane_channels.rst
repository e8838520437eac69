a06: wider lane channels, and the post-route repair worked out on its route
==========================================================================

Run a06 took the fixes that a05 called for from the floorplan on: lane channels of 359 um with a 160 um band
between the pairs (they were 292 um), spare flops with their reset tied high and a flop in every third group,
Metal2 at 0.4 in the global route (it was 0.25), and the new fill. Its routed database then served as the test bed
for the post-route repair stage, ``flow/extract.tcl`` and ``flow/eco.tcl``. It was synthesized before the change
to ``read_slang --no-implicit-memories`` (see ``a05_whole_signoff.rst``), so a07 repeats it on the new netlist and
a06 itself is not signed off.

Placement and clock trees
-------------------------

Placement met setup with ideal clocks (WNS 0.000, worst +0.145 ns) and kept 3.377 ns on the offset register. Lane 1's
encoder, a quarter of which sat below its strip in a05 (280 of 1,309 flops), now has 26 flops between 700 and
800 um, in the middle band, and 71 between 800 and 900 um, the height of the strip's lower edge (827 um). The spare check on the placed database::

    FAIL spare_area     3.51% of the other standard cells' area, target 3% (244 groups, 30134 um2 of spares, 858316 um2 of other cells)
    FAIL spare_reach    worst 80.3 um to the nearest group (gen_lane[3].u_encode.window_count[3]$_DFF_PN0_), limit 80 um, 1 cells beyond
    PASS spare_clocks   88 spare flops, 82 on clk_pix leaves, 6 on clk_fab leaves, 0 elsewhere

The clock trees took 8 minutes (40 in a04) and gave setup +0.098 ns and hold +0.065 / +0.038 ns (slow / fast) with
an SRAM advance of 0.742 ns at the slow corner.

Routing
-------

The global route closed with no overflow on its first try::

    Metal2          272485        119696           43.93%             0 /  0 /  0
    Metal3          355051        161478           45.48%             0 /  0 /  0
    Metal4          468484         40151            8.57%             0 /  0 /  0
    Metal5          540553         60372           11.17%             0 /  0 /  0

The detailed route ended with no violation. On its own extraction (the platform's pattern rules, capacitance 12%
up at slow and down at fast) the routed database read setup -4.730 ns (TNS -115.7 ns) and hold -0.626 / -0.348 ns.
The worst path runs through a ``nor2_1`` in lane 2's cost unit that drives 0.456 pF with a 5.8 ns slew: its cells
sit below lane 2's strip, in the 40 um gap between its line buffer and FIFO, and in the band above, so the net
detours round the strip. The hold misses are SRAM data inputs.

Post-route repair
-----------------

Four things went wrong before the stage worked, each on this route:

* With extraction in the repair's own session, the detailed router then found 546,749 violations (shorts and
  minimum area on Metal2 and Metal3) and stopped once with DRT-1010 on a wire that is orthogonal. Extraction
  reorders every net's wire in the database, and the router misreads a turn whose next point has an extension.
  Extraction now runs in a session of its own that never writes the database.
* With the SPEF alone, the resizer sized new nets on no wire (EST-0027), and its fanout buffers of ``buf_1`` drove
  0.4 to 0.9 pF once routed: setup -2.540 ns, TNS -224.6 ns after the repair.
* With placement estimates first and the SPEF over them, setup came to -1.859 ns (TNS -56.8 ns) and hold to
  +0.161 / -0.004 ns, with 281 cells new or resized and 5,823 nets rerouted, and the detailed route ended clean
  with no antenna violation. Nets whose driver was only resized are estimated again from placement, so the lane 2
  net above still reads short to the resizer and keeps a 2.8 ns slew. A second round on the repaired database's
  extraction saw the same -1.859 ns and again took it for fixed by sizing.
* With global-route estimates first, setup repair reached further (-0.671 ns after slew repair against -1.224),
  but hold repair inserted one buffer and stopped at -0.044 ns, and the incremental global route of the touched
  nets overflowed.

So the stage uses placement estimates and one round. Its remaining misses come from nets that cross a strip, which
the repair cannot shorten. The next placement keeps cells out of the gaps between an SRAM strip's line buffer and
FIFO, so that a lane's logic stays on one side of its strip.

Fill
----

``flow/finish.tcl`` on the repaired database gave Metal2 35.14% and Metal3 38.65% over the L (a05: 28.84% and
31.64%), measured with a KLayout script. The kit's deck (``signoff run --only drc,lvs,slack,electrical,clocks`` on
this GDS) passed M2.j, M3.j and the fill widths, and LVS passed, but found fill shapes closer than 0.42 um::

    fail rule/M2Fil.b: 65 of 'Min. Metal2:filler space = 0.42'
    fail rule/M3Fil.b: 99 of 'Min. Metal3:filler space = 0.42'
    fail rule/M4Fil.b: 21 of 'Min. Metal4:filler space = 0.42'
    fail rule/M5Fil.b: 1 of 'Min. Metal5:filler space = 0.42'

The passes of KLayout's multi-pass fill keep their margin only roughly. The stream now drops every small fill
shape of such a pair, which left none on the same DEF (about 130 shapes of Metal2), and run a07 passes these
rules. The same run read setup -1.750 ns and hold +0.034 ns at sign-off, close to our own extraction.
