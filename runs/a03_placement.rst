a03: placement after the fixes
==============================

This run has ``RICE_K_COUNT`` = 6, the reset budgets and the new beat counter of a02, and holds the offset
register's D inputs 2.5 ns tighter during placement and repair, so that the slack reserved for revision B is kept
by construction and not by chance. Setup is met at the slow corner with ideal clocks and placement parasitics, scan
flops, clock gates, 5% variation and 0.21 ns of uncertainty.

.. image:: a03_place.png
   :width: 600

From ``place_summary.txt`` and a timing session on ``3_place.odb``::

    tns max 0.000
    wns max 0.000
    worst slack max 0.111
    worst slack min -0.639
    offset register setup slack 3.486 ns

    max_delay/setup group clk_pix
    gen_lane[1].u_encode.item_code[0][3]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.573    6.461    0.112 (MET)

The worst ``clk_pix`` register path runs from ``choice_valid`` through the encoder's Rice code selection, 18 gates
deep. The worst of all is the recovery of ``rst_pix_n`` at the far FIFO pointers (+0.111 ns), whose reset tree
spans the die. Both will move with the clock tree. The worst hold slack (-0.639 ns, fast corner, ideal clocks) is
the removal check of ``u_ahb_regs.u_enable_sync`` behind the ``reset_sync``, which is left to hold repair after the
tree.

The floorplan check (``make check-floorplan``) passes all 14 items::

    PASS utilization_placed     62.1% (cells 897645 um2, SRAMs 615149 um2, L 2436287 um2), at most 70%
    PASS utilization_start      52.0% of the L from synthesis, the specification's 52%
    PASS macros                 8 SRAMs, R0 or MX as their lanes need, spaced and on grid
    PASS pin_sides              273 ports, 0 off their edges, 49 supply pins
    PASS scan_chains            8 chains, clk_pix: 1011 1011 1011 1011 1011 1011 1011; clk_fab: 99
    PASS spares                 237 groups, 4.5% of the other cells' area, 0 cells farther than 80 um
    PASS spares_offset          7 groups within 110 um of the offset register

The die is 1,955 x 1,493 um with the notch from (1,270.6, 895.9) to the north-east corner, 35% of the width and 40%
of the height. The spares take 4.5% of the other cells' area against the 3% budget. A group within 80 um of every
cell needs a grid of 237 groups at this size, and each group has three tie cells because of the fanout limit of 8.
The budget is listed as a miss. Not run here: the clock tree, routing, IR drop and every layout check.
