a05: the whole sign-off of the first routed database
====================================================

We ran ``signoff run signoff/halite_fcmp.toml`` on the a05 database and GDS, every check in both modes, to find
what the checks that had not run yet ask of the design and the flow. Its verdict was SIGNOFF FAIL, with 17 checks
passed. Gate simulation, equivalence, power, IR drop and LVS passed. Their rows in ``signoff/pending`` only said
"not run", so the command failed them for a pending row under which nothing fails, and the rows went.

What passed
-----------

::

    PASS  bench        14 of 14 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  gatesim      20 of 21 items passed  (fail pending/*: nothing fails under the pending row)
    FAIL  equiv        6 of 7 items passed    (the same)
    FAIL  power        4 of 5 items passed    (the same)
    FAIL  ir           2 of 3 items passed    (the same)
    FAIL  lvs          11 of 12 items passed  (the same)
    figures: power_mw=76.546 setup_slack_ns=-1.7555 hold_slack_ns=0.008055

The power figure comes from the bench's activity without cell delays, so glitch power is left out.

Structure and crossings
-----------------------

Structure found two constant outputs (``ahb_hreadyout``, ``ahb_hresp``) and 31 unread inputs (``ahb_haddr[1:0]``,
``ahb_htrans[0]``, ``ahb_hwdata[31:4]``), all as the interface description has them. They are listed under
``[[allow]]`` with that reason. Crossings found five schemes with no entry: the three-stage event toggles, BUSY and
ENABLE, the pixel reset read as data on ``clk_fab``, the fabric reset's copy on ``clk_pix``, and the held frame
statistics. With the entries now in ``signoff/halite_fcmp.toml`` a run of ``--only lock,structure,crossings`` on
the same netlist passes both.

Comparison with the RTL
-----------------------

::

    fail registers: 476 of 6832 registers' next states differ from the RTL: gen_lane[0].u_encode.shift_value[1][10], ...
    note: 152 registers of the RTL have no partner: gen_lane[1].u_encode.item_length[1][4], ...
    note: 208 registers of the final netlist have no partner: gen_lane[0].u_encode.item_code[0][32], ...

Equivalence with the synthesized netlist passed and the bench passed on the final netlist, so the difference lay in
how registers were paired. Yosys had inferred every unpacked array (the encoder's shift store, its item codes) as a
memory and mapped it back to flops, which then carried the names of other wires: bits of ``shift_value`` came out as
``g_pair[0].plane[k]`` and the item codes as one 64-bit ``item_code[0]``. The list of points had 420 unmatched
registers (``fifo_data``, ``window``, ``window_count``, ``plane``) and 56 that differ (``shift_value[1][2..15]`` in
each lane). Synthesis now reads the RTL with ``read_slang --no-implicit-memories``. On that netlist alone (in a
scratch database, nothing placed) the check passes, 6 of 6 items, and on the old netlist it fails as before::

    PASS  rtl          6 of 6 items passed, 48 s

The change costs nothing: 43,285 logic cells against 43,316, 651,264 um2 against 650,498.

DRC
---

The whole deck took 38 minutes. Its misses were all fill and density::

    fail rule/M2Fil.a1: 7874 of 'Min. Metal2:filler width = 1.00'
    fail rule/M3Fil.a1: 18583 of 'Min. Metal3:filler width = 1.00'
    fail rule/M4Fil.a1: 32097 of 'Min. Metal4:filler width = 1.00'
    fail rule/M5Fil.a1: 39784 of 'Min. Metal5:filler width = 1.00'
    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
    fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.'
    fail rule/AFil.g2: 2 of '... Min. Activ coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00.'
    fail rule/M1Fil.h .. M5Fil.h: 1 to 4 windows each, at (1555.04, 800.00) and (1555.04, 1093.10)

The 0.6 um fill bars that ``flow/stream.py`` put between routed wires are under the fill rules' 1 um width. The
fill now uses 1 um bars and squares in several passes, each fitted to what the last left, and large squares 1 um
apart, 0.42 um from the drawn metal as in the kit's own filler. On the same DEF this took Metal2 from 28.84% to
34.47% and Metal3 from 31.64% to 38.31% over the L, measured with a KLayout script. Metal2 stays short on this
routing, and the next run moves routing from Metal2 to Metal4.

The window misses lie in windows that reach over the notch. The deck steps 800 um windows over the layout's
bounding box and counts the notch, which is not our area, as empty. The window at (1155, 693) to (1955, 1493) is
64% notch, so its L part would need 69%, above Activ's window maximum of 65% and far above the metals' global
maximum of 60%. ``scripts/density_windows.py`` takes the same windows clipped to
the L, and ``make density-check`` runs it on the final GDS and on a copy without Metal2 fill, where it must fail.
On the re-filled a05 GDS it passes every layer, and over the bounding box it fails the notch windows as the deck
does (Activ 12.9%, Metal2 11.4% in the north-east window).

Also open from this run: setup, recovery, slew and capacitance (as in ``a05_first_route.rst``), two spare-flop
clock pins at 225 ps typical slew, and ``record``, which needs a run with ``--record``.
