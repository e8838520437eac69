a05: first routed database and a partial sign-off
=================================================

``make route finish`` took a04 through global routing, repair on the global route's parasitics, antenna repair,
detailed routing, fill cells and the GDS stream. We then ran ``signoff run`` on the routed database with the
layout and timing checks (``--only lock,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,
electrical,sdc,constrained,exceptions``). DRC, LVS, power, IR drop, gate simulation, equivalence and crossings were
not run.

.. image:: a05_route.png
   :width: 600

Global routing
--------------

The first global route overflowed by 1,639 with Metal2 at 0.65 and Metal4 at 0.15. Metal2 and Metal4 are the only
upright layers, and the SRAM strips block both, so every north-south net crosses a strip in the gaps beside its
SRAMs, and about 65 nets were forced across lane 1's strip. With Metal2 at 0.25, Metal3 at 0.4, Metal4 at 0 and
Metal5 at 0.1 the route closed::

    Metal3          355069        159568           44.94%             0 /  0 /  0
    Metal4          468646         31134            6.64%             0 /  0 /  0
    Metal5          540461         61251           11.33%             0 /  0 /  0
    Total          1702873        382853           22.48%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3864967 um

Detailed routing ended with no violation and no antenna violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    Total number of vias = 438576.

Sign-off on the routed database
-------------------------------

Placement, macros, grid, routing, antennas, corners, parasitics, constraints, exceptions and the SDC pass. Three
checks miss::

    fail setup/func/slow_1p08V_125C: -1.7555 ns (at least 0), gen_lane[1].u_encode.pair_count[2]$_DFF_PN0_/Q to
         gen_lane[1].u_encode.window[59]$_DFF_P_/D; 225 of 14567 endpoints miss, by 97.58 ns in all
    fail recovery/func/slow_1p08V_125C: -0.43178 ns (at least 0), rst_pix_n to spare_042_flop/RESET_B;
         16 of 1029 endpoints miss
    fail slew/func/slow_1p08V_125C: 29 pins over; worst _68114_/A 3.975 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 10 pins over; worst place14639/X 400.4 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 225.44 ps (at most 150), spare_095_flop/CLK; 2 of 7176 pins over
    figures: setup_slack_ns=-1.7555 hold_slack_ns=0.008055 cell_area_um2=1.0109e+06 wire_length_um=2.8996e+06

Diagnosis
---------

The worst setup path loses 3.4 ns in two cells. ``place11642`` (``sg13g2_buf_1``) drives 291 fF with a 1.84 ns
slew, and the ``nand2_2`` behind it drives 327 fF in 2.05 ns. Both were sized at placement, when the encoder's
select net looked short, and the routed net runs far longer. The same buffers make the slew and capacitance misses.
No repair runs after detailed routing, so nothing caught them. Of the 225 failing endpoints, 63 are in lane 1's
encoder, whose cells the placer spread over both sides of lane 1's SRAM strip, so those nets detour through the gap
beside the strip (one runs from y = 864 to y = 1033 um behind ``buf_1`` and ``o21ai`` cells), and 88 are in the
funnel's window register (worst -0.41 ns). The recovery misses are spare flops, whose reset pins
hang on ``rst_pix_n`` through the same kind of weak buffers, and the two clock pins over 150 ps are spare flops at
the far ends of leaf nets. Hold is met (+0.008 ns).

Density
-------

The kit's density deck on ``final.gds`` finds Metal2 at 28.84% and Metal3 at 31.64% against a minimum of 35% (rules
M2.j and M3.j). The routing on those layers leaves no room for more fill, while Metal4 and Metal5 carry only 6.6%
and 11% of the routing. Activ (36.66%), GatPoly (21.74%), Metal1, Metal4, Metal5 and both top metals pass. The
deck's 800 x 800 um window rules (AFil.g2, MxFil.h) also mark the windows that overlap the notch, since they count
the notch's empty area. Active and poly fill keep 1.1 um from every cell outline and metal fill lies on rasters from
the die origin, so both follow from the placed database alone.

Next run
--------

Keep each lane's cells on the channel side of its strip, so that no lane net has to cross a strip. Move routing
from Metal2 and Metal3 to Metal4 and Metal5 over the rows, which also lets fill reach the density minimum on Metal2
and Metal3. Tie the spare flops' reset pins high, as their other inputs are, which takes them off the reset tree. Repair slew,
capacitance and timing on the global route's parasitics with margins, and run an incremental repair and detailed
route on the routed database's extracted parasitics before fill. Then run the whole sign-off, DRC and LVS included.

.. list-table::
   :header-rows: 1

   * - Figure
     - a04 (after the tree, placement parasitics)
     - a05 (routed, sign-off extraction)
   * - setup WNS, slow (ns)
     - +0.068
     - -1.756
   * - hold WNS (ns)
     - +0.035
     - +0.008
   * - overflow
     - 
     - 0
   * - router violations
     - 
     - 0
   * - cell area (um2)
     - 
     - 1,010,900
