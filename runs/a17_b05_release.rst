a17 and b05: release 1.0.1 from a clean checkout
================================================

Run a17 is ``make signoff`` from a clean clone of commit ``3fa7c09`` at 8 flow threads. The clone was placed beside
the locked files, so the sign-off's lock check was judged in both revisions and passed. Commit ``3fa7c09`` adds the
antenna figures of the abstract and their read-back, revision B's latency and SRAM-input hold, one streaming
procedure for both revisions, and the comparison with release 1.0. The run started at 15:07. Revision A's final
database was written at 16:06 and is bit for bit release 1.0's (sha1 ``da0811b1``), and so is revision B's (run
b05, sha1 ``11033e48``). Every figure of ``runs/a15_b03_release.rst`` therefore stands for this run, and the new
ones are below. The layout is that of ``a13_final.png``, and revision B's rerouted nets are those of
``b03_eco_nets.png``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Step
     - Revision A (a17)
     - Revision B (b05)
   * - own checks
     - all pass (floorplan, four-state, latency, scan, spares, clocks, density, SRAM hold)
     - all pass (floorplan, scan, clocks, density, SRAM hold, latency on the RTL and on the final netlist)
   * - layer XOR below Metal1
     -
     - LAYER-XOR PASS: 13 layers below Metal1 compared, none differs
   * - against release 1.0
     - database sha1 equal; GDS equal on 46 layers to release 1.0's stream
     - the same
   * - ``make signoff`` verdict
     - SIGNOFF OPEN: 29 passed, open: drc (the two ``tool:`` density rows)
     - SIGNOFF OPEN: 30 passed, open: drc (the same rows)
   * - hand-off views
     - HANDOFF PASS ``build/handoff/a``
     - HANDOFF PASS ``build/handoff/b``; B's abstract equals A's apart from the antenna figures of three pins

The sign-off figures are release 1.0's: setup +0.245 and +0.222 ns at slow, hold +0.068 ns at fast, power 72.06 and
72.09 mW, for A and B. The drc check's open markers are the same ``AFil.g2`` and ``M1Fil.h`` to ``M5Fil.h`` windows
over the notch as in a15, and ``make density-check`` passed on both (least Activ 36.3%, Metal2 29.0%).

Release 1.0
-----------

``make release-check`` compared both final databases with release 1.0's checksums and passed. It then took release
1.0's ``flow/finish.tcl`` and ``flow/revb_finish.tcl`` from commit ``cb63b5b`` (``git archive``), ran them on this
run's ECO databases, and got release 1.0's checksums again. The GDS files that those scripts streamed were compared
with the ones that ``flow/stream.tcl`` streamed in this run, by XOR on every layer that holds shapes::

   GDS A: LAYER-XOR PASS: 46 layers compared, every layer that holds shapes, none differs
   GDS B: LAYER-XOR PASS: 46 layers compared, every layer that holds shapes, none differs
   RELEASE-CHECK PASS both databases and GDS files as release 1.0

Each XOR took about 6.5 minutes. The XOR's own bad input (``make layer-xor-bad-input``, one cell moved by a site and
streamed through ``flow/stream.tcl``) was run on the working build before this run and failed as it must on
Activ, with every difference within 2 um of the moved cell. It is not part of ``make signoff``, and it was not run
in a17.

SRAM-input hold
---------------

``make sram-hold`` ran on each revision's final database with its own sign-off parasitics:

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 19 19

   * - Corner
     - Class
     - Pins
     - Revision A (ns)
     - Revision B (ns)
   * - slow
     - data
     - 192
     - +0.138
     - +0.139
   * - slow
     - address
     - 128
     - +0.238
     - +0.240
   * - slow
     - enable
     - 32
     - +0.465
     - +0.466
   * - fast
     - data
     - 192
     - +0.042
     - +0.042
   * - fast
     - address
     - 128
     - +0.065
     - +0.065
   * - fast
     - enable
     - 32
     - +0.155
     - +0.156

The worst pins are the same in both revisions: lane 3's FIFO ``A_DIN[3]``, lane 3's line buffer ``B_ADDR[0]`` and
lane 2's line buffer ``B_REN``. The same check with a margin of 0.5 ns failed on both, as it must.

Latency of revision B
---------------------

``make revb-latency`` on B's RTL and ``make revb-latency-netlist`` on B's final netlist passed:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Case
     - Intake, RTL
     - Port to port, RTL
     - Port to port, netlist
   * - mid-row block (row 60)
     - 23
     - 25
     - 25
   * - row end, 0 bits of padding (row 100)
     - 28
     - 31
     - 31
   * - row end, 1 bit of padding (row 140)
     - 25
     - 28
     - 28
   * - row end, 31 bits of padding (row 180)
     - 28
     - 31
     - 31
   * - frame end (row 255)
     - 25
     - 29
     - 29
   * - lane 3 behind three 280-bit blocks, no limit
     -
     - 56
     - 56
   * - tail of row 20, no limit
     -
     - 60
     - 60

Over every block with nothing waiting ahead, in the synthetic, workload and dense frames, the largest latency was
23 clocks (block 532), as in revision A. The limits and what the cases leave out are in ``doc/verification.rst``.

Hand-off
--------

``make handoff`` wrote and read back the views of both revisions. The abstract's read-back took the cell figures
from the kit's LEF (687 gate and 181 diffusion figures) and found every figure in place::

   PASS antenna_gate 162 gate areas on 271 signal pins, 0 missing, stray or off by more than 0.001 um2
   PASS antenna_diff 109 diffusion areas on 271 signal pins, 0 missing, stray or off by more than 0.001 um2
   PASS antenna_metal 271 partial metal areas on 271 signal pins, 0 missing, stray or off by more than 0.001 um2
   damaged, no antenna figures on clk_pix: FAIL antenna_gate/clk_pix gate area missing, recomputed 1.4508 um2
   PASS lef revision B's abstract equals revision A's apart from antenna figures
   PASS lef antenna figures of B against A: 3 pins differ, listed in build/handoff/b/antenna_differences.txt
   HANDOFF PASS build/handoff/a build/handoff/b

The pins whose figures differ are those whose nets B's ECO rewired (``build/handoff/b/antenna_differences.txt``):

.. list-table::
   :header-rows: 1
   :widths: 22 42 18 18

   * - Pin
     - Figure (um2)
     - Revision A
     - Revision B
   * - ``ahb_hrdata[22]``
     - partial metal, Metal2
     - 5.2858
     - 0.3448
   * - ``ahb_hrdata[28]``
     - partial metal, Metal2
     - 4.8726
     - 0.2608
   * - ``ahb_hwdata[4]``
     - gate area
     - 0.0000
     - 0.2418
   * - ``ahb_hwdata[4]``
     - partial metal, Metal2
     - 0.1440
     - 0.9448

``ahb_hwdata[4]`` has no load in revision A and reaches the clear of STATUS bit 4 (FIFO_HIGH) in revision B.

Both revisions' hand-off extraction reports ``fanout24800/X`` and ``place16167/X`` at a fanout of 9 against the
SDC's 8. On the final database their nets carry one and four ``sg13g2_antennanp`` diodes, which the antenna repair
after routing added; the global-route database had eight and five loads on them. The sign-off command counts diodes
as capacitance and not as fanout (its note in the electrical check), so it passed. No database changes in this
release, so the two pins are listed for revision C (``doc/integration.rst``).

The make run ended at 18:04, after 2 h 57 min with exit code 0.
