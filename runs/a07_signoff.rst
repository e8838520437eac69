a07: the database at this commit, and its whole sign-off
========================================================

Run a07 is a06 again from synthesis, on the netlist that ``read_slang --no-implicit-memories`` gives, with the
floorplan, spares and fill of a06. It is what ``make finish`` builds from this commit, and ``signoff run
signoff/halite_fcmp.toml --record`` ran on it whole, in modes ``func`` and ``shift`` at every corner.

.. image:: a07_final.png
   :width: 600

Flow
----

Synthesis gave 43,285 logic cells (651,264 um2). Placement met setup with ideal clocks (WNS 0.000, worst +0.155 ns),
kept 3.219 ns on the offset register, and reached 61.7% of the L. The clock trees gave setup +0.098 ns and hold
+0.058 / +0.039 ns (slow / fast) on placement parasitics, with the SRAMs 0.736 ns ahead of the flops at slow.

The global route overflowed twice before it closed. With Metal2 at 0.4 it left 25 overflows and with 0.3 nine,
all in global cells at the west edge of lane 2's FIFO, where nets from cells in the gap between its line buffer and
FIFO have nowhere to go::

    violation type: Vertical congestion
        srcs: net:clknet_7_30_0_clk_pix_regs
        comment: capacity:0 usage:1 overflow:1
        bbox = (504.0000, 648.0000) - (511.2000, 655.2000) on Layer -

A region adjustment over the bands between the strips, with none in the gaps, made the router count Metal2 at 126
times its tracks (``-12550.70%`` reduction), so it was stopped at once. Metal2 went back to 0.25, a05's value, and
the route closed::

    Metal2          338698        131114           38.71%             0 /  0 /  0
    Metal3          355051        160338           45.16%             0 /  0 /  0
    Metal4          468690         30674            6.54%             0 /  0 /  0
    Metal5          540553         64295           11.89%             0 /  0 /  0

Detailed routing ended with no violation, and two rounds of antenna repair left none.

The post-route repair (``make eco``) stopped on this route each time with::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

first in setup repair with buffering, then in hold repair with setup repair sizing only, and again with the nets of
every antenna diode held. A global route made anew after the repair, in place of the incremental one, stopped
with congestion at once. A last variant repaired with no global route running, then opened one and disconnected
and reconnected a pin of each touched net so that it rerouted them: the repair and the global route went through,
but the detailed router was left with 23 violations (shorts and spacing on Metal2 to Metal5) after 62 iterations.
So ``make finish`` takes the routed database as it is, and the repair stays a stage of its own until this is
solved.

Sign-off
--------

The whole run took 29 minutes, most of it the DRC deck, and its verdict is SIGNOFF OPEN::

    PASS  structure, crossings, gatesim, equiv, rtl, power, ir, lvs, routing, antenna, macros, grid, placement,
          corners, parasitics, sdc, constrained, exceptions, bench, coverage, mutants, size, lock, design, goals
    OPEN  slack        35 of 42 items passed
        fail setup/func/slow_1p08V_125C: -4.8628 ns, gen_lane[2].mapped_value[7]$_DFF_P_/Q to
             gen_lane[2].u_cost.rice_length[59]$_DFF_P_/D; 162 of 14416 endpoints miss
        fail hold/func/typ_1p20V_25C: -0.37933 ns, gen_lane[1].u_predict.lookup_value[12]$_DFF_P_/Q to
             gen_lane[1].u_predict.neighbour_value[8]$_DFF_P_/SCD (and five more hold items, every corner and mode)
    OPEN  electrical   9 of 19 items passed: 75 slew misses (worst 6.358 ns) and 27 capacitance misses
             (worst 596.7 fF on u_pix_input.position[3]) at slow
    OPEN  clocks       12 of 16 items passed: clock-pin slew 404.86 ps at typical on 15 of 7025 pins;
             port skew 0.729 ns on 58 of 870 clk_pix port registers
    OPEN  drc          3 of 9 items passed: AFil.g2 and M1Fil.h to M5Fil.h, only in windows over the notch
    figures: power_mw=75.525 setup_slack_ns=-4.8628 hold_slack_ns=-0.37937 ir_drop_pct=0.086
    SIGNOFF OPEN halite_fcmp (not signed off): 25 passed; open: drc, slack, clocks, electrical

Metal2 and Metal3 reach 35.22% and 38.73% over the L, so M2.j and M3.j pass, and the fill's width and space
rules pass. ``runs/signoff.csv`` holds this run's figures. The IR drop is static, fed over all 49 TopMetal2 pin
shapes, and the power comes from the bench's activity without cell delays.

The own checks on the final layout (``make signoff`` runs them before the command)::

    check-floorplan   14 passed, 0 failed (utilization 61.7% placed, 52.0% from synthesis)
    xcheck            XCHECK PASS
    latency           LATENCY PASS (23 clocks at most)
    scan-check        SCAN-CHECK PASS, on the final netlist
    spare-check       FAIL spare_area 2.99% (target 3%), FAIL spare_reach 81.6 um (3 cells beyond 80 um)
    clock-check       FAIL sram_advance 0.199 ns at slow (registers 2.360, SRAMs 2.161), between 0.5 and 0.9
    density-check     DENSITY 6 passed, 0 failed (least Metal2 window 30.6% over the L)

Diagnosis
---------

Setup misses by 4.863 ns at slow on 162 endpoints. The worst path leaves ``gen_lane[2].mapped_value[7]``, whose
flop drives 0.555 pF with a 3.5 ns slew, and an ``inv_1`` behind it drives 0.497 pF. Lane 2's predictor sits above
its strip and its cost unit below, so these nets cross the strip through the 40 um gap between line buffer and FIFO
or round its ends. The hold misses are scan paths, led by ``lookup_value`` to ``neighbour_value``'s scan input in
lane 1's predictor (-0.365 ns at slow), where the routed clock skew exceeds what the tree stage's hold repair
allowed for, and no repair ran after routing. The SRAM clock branch
runs 0.5 ns slower routed than placed, which takes the SRAM advance from 0.736 to 0.199 ns. The 15 clock pins over
150 ps at typical are lane 1 encoder registers behind their clock gates, and the 58 port registers over 0.5 ns
from the mean are led by the pixel input's ``beat_last``, whose clock arrives 0.73 ns after the mean.

Next run
--------

A placement blockage over the gap between each strip's line buffer and FIFO, so that a lane's cells sit on the side
that its SRAM pins face and no cell sits where only the gap's tracks reach it. Then the post-route repair on a
route whose global route accepts incremental changes, which run a06's did: it took setup from -4.730 to -1.859 ns
and hold from -0.626 to +0.161 ns there. The SRAM branch buffered for its routed length, the clock gates of lane 1's
encoder given their own leaf buffers, and the pixel input's registers balanced with the rest of the tree.
