c02: revision C's clock tree, judged before routing
===================================================

Revision A's tree is almost all ``sg13g2_buf_16``, and its free-running part cost 24.2 mW of the workload's 72.1 mW
(record c01). Revision C keeps A's tree structure (port buffer, trunks to the regions, a tree per region and per
clock gate, region and gate balance, the SRAM branch) and sizes every ``clk_pix`` buffer below the regions' roots to
its load (``flow/revc_cts.tcl``). Three things must hold at the same time: the tree's power, the balance of its
branches, and the insertion delay, which the module chip counts on (within 0.1 ns of A's at every corner).

Each trial ran ``flow/revc_cts.tcl`` on a placement of revision C's RTL. Trials t1 and t2 placed revision B's RTL,
the later ones the RTL with ``revc/gating.patch``. The arrivals are the mean register clock arrival on estimated
wires, the same estimate as A's tree stage, where A read 2.420 ns at slow and 1.196 ns at fast (run a17), and 2.255
and 0.993 ns once routed and extracted.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 10 10 10 18

   * - Trial
     - Tree
     - slow (ns)
     - fast (ns)
     - Spread, slow (ns)
     - buf_16
     - Other buffers
   * - A
     - revision A (run a17)
     - 2.420
     - 1.196
     - 0.354
     - 1,927
     - 234 buf_4, 8 buf_2
   * - t1
     - every buffer to 0.14 ns of slew at slow, repeaters 100 um apart
     - 2.976
     - 1.374
     - 0.612
     - 77
     - 934 buf_4, 1,147 buf_2
   * - t2
     - leaves 0.14 ns, buffers that drive buffers 0.07 ns
     - 2.507
     - 1.206
     - 0.585
     - 171
     - 394 buf_8, 695 buf_4, 863 buf_2
   * - t3
     - t2, with buffers behind gates at 0.10 and 0.05 ns
     - 2.568
     - 1.240
     - 0.512
     - 428
     - 441 buf_8, 949 buf_4, 500 buf_2
   * - t4
     - t2, with late branches' buffers grown
     - 2.498
     - 1.213
     - 0.502
     - 531
     - 372 buf_8, 842 buf_4, 545 buf_2
   * - t5
     - t2, with each region's gates on a root and tree of their own
     - 2.665
     - 1.277
     - 0.667
     - 282
     - 373 buf_8, 996 buf_4, 731 buf_2
   * - x2
     - repeaters 150 um apart, 0.14 and 0.07 ns
     - 2.532
     - 1.228
     - 0.577
     - 238
     - 269 buf_8, 745 buf_4, 930 buf_2
   * - x1
     - repeaters 200 um apart, leaves 0.12 ns, buffers that drive buffers 0.08 ns
     - 2.469
     - 1.199
     - 0.495
     - 171
     - 287 buf_8, 1,084 buf_4, 615 buf_2

Trial t1 showed why uniform small buffers miss the insertion delay: each of the region trees' upper levels took
about 0.19 ns on a ``buf_2`` against 0.13 ns on a ``buf_16``, so the tree came out 0.55 ns late. Holding buffers that
drive buffers to a tighter slew (t2) took most of that back. What stayed was the gated branches, which the tree
builder hangs among the registers at the foot of each region's tree, for the delay of their own trees in ``buf_16``.
Sized, they arrive up to 0.16 ns after the free-running registers. Growing their buffers (t3, t4) or giving the gates
a tree of their own (t5) made more ``buf_16`` without curing it, because delay can only be added. Fewer repeater levels
did better (x1): repeaters 200 um apart cost less delay than they save in slew once sized. The flow keeps x1's
settings, and its run at eight threads gave exactly x1's figures.

The clock-tree power of x1 was estimated with ``make tree-power`` on its tree database, with the workload activity of
revision A's sign-off (run a17) and the enable duties of the twenty new gates from ``revc/gate_duties.txt``. The same
estimate on A's tree database gives 28.23 mW, against 27.82 mW in A's sign-off, so the estimates below are about 1.5%
high. The register figures change with the gating patch, which puts 1,147 more registers behind gates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class, estimate before routing (mW)
     - A (a17 tree)
     - C (x1 tree)
     - Change
   * - clock tree, ``clk_pix`` free-running
     - 24.232
     - 9.741
     - -14.491
   * - clock tree, ``clk_pix`` behind gates
     - 3.849
     - 2.865
     - -0.984
   * - clock tree, ``clk_fab``
     - 0.151
     - 0.143
     - -0.008
   * - clock gates
     - 0.306
     - 0.365
     - +0.059
   * - gated registers
     - 4.090
     - 6.914
     - +2.824
   * - free-running registers
     - 19.098
     - 12.335
     - -6.763
   * - total of these classes
     - 51.726
     - 32.363
     - -19.363

By level, A's tree holds 1,486 ``buf_16`` at levels 17 to 19 from the port (20.6 mW in sign-off). In C the last two
levels of buffers (16 and 17) hold 1,491 cells, 947 ``buf_4``, 389 ``buf_2``, 136 ``buf_8`` and 19 ``buf_16``, for
7.0 mW. ``make tree-power`` writes every level into ``tree_power.txt`` in its output folder.

What was not settled here: the estimate reads C's new logic with few activities (its names differ from A's), so its
design total means little, and the registers' and tree's figures are A's workload activity applied to C's netlist.
The spread of C's arrivals (0.495 ns against 0.354 ns in A) is the gated branches' lateness, which the branch
balance does not remove, and it must show at sign-off in hold repair and in the port registers' offset from the mean
(0.125 ns at this stage, limit 0.5 ns).

After run c03
-------------

Run c03's hand-off (record c03) showed that the tree's extremes at slow, not its mean, break the drop-in window: the
latest ``clk_pix`` register path is 0.140 ns later than A's and the earliest ``clk_fab`` path 0.113 ns earlier. One
cause lies in the branch balance. ``flow/revc_cts.tcl`` balances every branch to the latest *region* mean, while
revision A's ``flow/cts.tcl`` balances to the latest of the branches below the regions' roots, so C leaves branches
that are later than their region's mean where they are. Two trials on c03's placement took A's rule back (eight
threads' figures may differ slightly, since these ran at seven):

.. list-table::
   :header-rows: 1
   :widths: 8 36 12 12 12 12 12

   * - Trial
     - Tree
     - ``clk_pix`` slow (ns)
     - Spread (ns)
     - ``clk_fab`` slow (ns)
     - ``clk_fab`` spread (ns)
     - buf_16
   * - c03
     - x1 (as committed)
     - 2.469
     - 0.495
     - 1.236
     - 0.173
     - 171
   * - v1
     - x1, balanced to the latest branch below the roots
     - 2.568
     - 0.508
     - 1.285
     - 0.047
     - 171
   * - v2
     - v1, buffers that drive buffers to 0.06 ns
     - 2.532
     - 0.405
     - 1.285
     - 0.047
     - 336
   * - g1
     - x1, no repair buffer behind a gate whose output meets the slew target
     - 2.462
     - 0.495
     - 1.214
     - 0.137
     - 172
   * - g2
     - g1, balanced to the latest branch below the roots
     - 2.560
     - 0.449
     - 1.262
     - 0.035
     - 172

A's rule fixes ``clk_fab``, whose spread falls from 0.173 to 0.047 ns (A: 0.034 ns), but on ``clk_pix`` it raises the
mean by 0.1 ns, about the whole window, because the late branches are the gated ones and delay can only be added.
c03 went from 2.469 ns here to 2.305 ns once extracted, as A went from 2.420 to 2.255 ns, so v1 and v2 would land
about 0.15 and 0.11 ns above A's mean. The next tree must therefore make the gated branches faster rather than
delay the rest: the gates hang at the foot of their regions' trees, a gate and one or two buffer levels deeper than
the registers beside them. Trial g1 shows that the buffer which A's repair puts behind each gate is not the cause,
since almost every gate in C already drives a single ``buf_4`` and gets none. Trial g2 shows that A's rule with
``clk_fab``'s trim lands ``clk_fab`` at 1.262 ns with a spread of 0.035 ns, as in A.

Gated branches, after run c03
-----------------------------

The late ``clk_pix`` registers of run c03 are gated. On c03's tree database, read again at the slow corner on
estimated wires (``flow/revc_cts.tcl``'s estimate), the tree builder had hung the gates four or five buffer levels
below their region's root, against eight or nine for the free-running leaves, to allow for the delay of the gates'
own trees. Those trees are deep: each prefetch entry keeps its 32 registers beside the columns that read them, a box
of about 500 by 140 um, and its gate drove four buffer levels; each lane's shift gate (256 registers, about 360 by
250 um) drove five. The entries of ``gen_prefetch[3]`` and lane 3's shift gate came 0.22 ns after their region's
free-running registers. Four trials on c03's placement, at six threads, each with revision A's balance rule on
``clk_fab`` only:

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 10 10 10 12

   * - Trial
     - Tree
     - ``clk_pix`` mean (ns)
     - latest (ns)
     - spread (ns)
     - ``clk_fab`` spread (ns)
     - buffers
   * - c03
     - x1, as run c03
     - 2.469
     - 2.714
     - 0.495
     - 0.173
     - 2,157
   * - L1
     - a gate more than 40 ps late moved to its leaf driver's input, up to three times
     - 2.388
     - 2.715
     - 0.617
     - 0.069
     - 2,110
   * - S1
     - each gate copied so that no copy's registers span more than 150 um (259 copies)
     - 2.454
     - 2.789
     - 0.569
     - 0.017
     - 2,693
   * - F1
     - each gate's tree built again, groups of 8 by halving the box, ``buf_4`` to start
     - 2.528
     - 2.882
     - 0.663
     - 0.044
     - 2,414
   * - F3
     - as F1 with ``buf_16`` to start, as the builder's trees are before sizing
     - 2.425
     - 2.618
     - 0.399
     - 0.060
     - 1,649
   * - F4
     - F3, ``clk_pix`` balanced to its latest branch as well
     - 2.491
     - 2.700
     - 0.486
     - 0.060
     - 1,641

Moving gates up (L1) put them at the end of longer wires on nets that then missed the slew target (20 pins over
150 ps), and left as many gates late. Copies of the gates (S1) are local, so the builder hung them at the leaves, a
gate and a repair buffer deeper than the free-running registers beside them. Rebuilding each gate's tree with one
level per factor of eight (F1, F3) keeps the gates where the builder hung them and takes two or three levels out
below them, so the gated branches come early and get their delay behind the gates. F1 started its buffers at
``buf_4``, which the slew repair ahead of sizing split again into more levels; F3 starts them at ``buf_16``, as the
builder does, and lets the sizing make them smaller. F3 has the least mean, latest register and spread of all, with
508 fewer buffers than c03, and its tree's estimated power on the workload is the same: 12.68 mW against 12.75 mW for
c03's tree (``make tree-power`` with run c03's sign-off activity). By level from the root, F3's last three buffer
levels (16 to 18) hold 1,084 cells for 7.41 mW, against 1,557 cells and 7.45 mW in c03's tree, and 53 sinks hang
below level 18 against 408 (A's tree: 1,486 ``buf_16`` at levels 17 to 19, 20.6 mW in sign-off). Balancing ``clk_pix`` to its latest branch as well
(F4) only adds delay. On c03, the latest register at slow came 0.245 ns after the mean at this stage and 0.235 ns in
the hand-off view; F3's 0.193 ns would put it about 0.04 ns after revision A's, within the 0.1 ns window.
``flow/revc_cts.tcl`` now builds F3's tree. Run c04 built exactly F3's tree on its own placement, and its hand-off
view put the latest register 0.071 ns after revision A's (record a18_b06_c04_release), so the estimate here was
0.03 ns short.
