f01: path-class and area account of revision C at 6.25 ns
=========================================================

The 160 MHz grade starts from revision C's RTL. Before any RTL work we synthesized C's RTL with the grade's
constraints and took it through placement, the clock tree and global routing in ``build/f160``, with ``clk_pix`` at
6.25 ns, 0.21 ns of setup uncertainty, the 6.0 ns crossing bound, no offset-register reserve, scan flops, clock gates
and 5% OCV. The run was ``make f160-grt`` at seven threads, with revision C's placement and clock-tree scripts and
C's SRAM clock advance of 0.65 ns. The accounts below come from ``scripts/path_account.tcl`` and
``scripts/start_account.tcl``, which ``make f160-account`` runs. SRAM paths rest on the kit's SRAM Liberty views at the slow corner.

Synthesis and the 52% start
---------------------------

ABC's delay target at 6.25 ns gave exactly revision C's netlist, byte for byte: 43,024 cells, 6,987 flops and
650,173 um2 of standard cells. The start over the L is 51.9%, and 26,284 um2 remain below 53%, which is 537
registers of 49.0 um2 as synthesized, before scan.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20

   * - Unit (registers)
     - Registers
     - Area as synthesized (um2)
   * - lane packer
     - 2,612
     - 127,959
   * - prefetch
     - 1,880
     - 92,099
   * - predictor
     - 708
     - 34,684
   * - pixel input
     - 449
     - 21,996
   * - cost choice
     - 400
     - 19,596
   * - code output
     - 300
     - 14,697
   * - lane FIFO
     - 240
     - 11,757
   * - register slave
     - 195
     - 9,553
   * - merger intake and window
     - 172
     - 8,426
   * - merger offset and order
     - 31
     - 1,519

Placement, ideal clocks
-----------------------

After timing-driven placement, repair and the scan chains, 10 endpoints fail, all of them SRAM reads into a
prefetch unit's ``read_word`` register (WNS -0.132 ns, TNS -0.264 ns). Ideal clocks leave out the SRAM clock
advance, which the clock tree adds to exactly these paths. So the placement is within the 5% of the period
(0.31 ns) that the plan allows before the clock tree. Endpoints below 0.3 ns, by start and end class:

.. list-table::
   :header-rows: 1
   :widths: 50 12 14

   * - Start and end class
     - Endpoints
     - Worst (ns)
   * - SRAM read to prefetch
     - 128
     - -0.132
   * - port (``rst_pix_n``) to reset recovery
     - 245
     - +0.112
   * - prefetch to merger intake and window
     - 92
     - +0.106
   * - cost choice to lane packer
     - 28
     - +0.128
   * - prefetch to lane FIFO
     - 2
     - +0.156
   * - predictor to cost choice
     - 3
     - +0.234
   * - SRAM read to predictor
     - 5
     - +0.238
   * - port to code output
     - 25
     - +0.253
   * - prefetch to prefetch
     - 1
     - +0.275

The worst logic path is a prefetch unit's ring index through the 12:1 ring mux, the lane select, the intake mask and
the 160-bit shifter into the merger's window (+0.106 ns). Of its 5.59 ns, 2.08 ns go to the five buffer levels that
fan the index out to the mux's 384 select inputs.

After the clock tree, propagated clocks
---------------------------------------

The clock tree stage balances the trees and repairs setup and hold on placement parasitics. With propagated clocks
nothing fails, but 1,233 endpoints lie below 0.6 ns, the amount that global routing typically takes away here:

.. list-table::
   :header-rows: 1
   :widths: 50 12 14

   * - Start and end class
     - Endpoints
     - Worst (ns)
   * - port (``rst_pix_n``) to reset recovery
     - 449
     - +0.180
   * - cost choice to lane packer
     - 259
     - +0.144
   * - prefetch to merger intake and window
     - 169
     - +0.073
   * - SRAM read to prefetch
     - 128
     - +0.080
   * - predictor to cost choice
     - 45
     - +0.126
   * - cost choice to cost choice
     - 43
     - +0.111
   * - port to code output
     - 60
     - +0.210
   * - lane packer to lane packer
     - 38
     - +0.330
   * - prefetch to lane FIFO
     - 22
     - +0.213
   * - crossing (``rst_pix_n`` into the fabric reset synchronizer)
     - 1
     - +0.113

The classes are those the plan expected: the merger's word select, the packer's mode select and its own loop, the
cost choice's tournament, the SRAM reads and the reset recovery. With propagated clocks the recovery paths of
``rst_pix_n`` keep +0.180 ns, where ideal clocks gave +0.112 ns, since the port's budget counts from the mean clock
arrival. The clock tree gave ``clk_pix`` a mean insertion delay of 2.455 ns at the slow corner (C: 2.276 ns) with a
spread of 0.555 ns, and the SRAMs an advance of 0.650 ns.

Global route
------------

The global route had no overflow (Metal2 at 37%, Metal3 at 43%). On its parasitics setup read -0.679 ns before
repair (TNS -64.154 ns), and the stage's repair with its 0.45 ns margin reached -0.200 ns and then +0.003 ns in two
rounds. Its worst endpoints after repair were a prefetch unit's descriptor fields through the read request into the
FIFO's ``read_available`` (+0.003 ns), an SRAM read into ``read_word`` (+0.087 ns), the recovery of
``pair_position`` (+0.101 ns) and ``rst_pix_n`` into the fabric reset synchronizer against the 6.0 ns bound
(+0.032 ns). Every repair round sized or buffered several hundred cells, and the margin that the repair aims at was
not reached.

Detailed route and repair
-------------------------

We then took the global-route database on by hand, outside make, through ``flow/route.tcl``, our extraction and
``flow/eco.tcl`` with the same settings, to see what detailed routing and extraction do to the thin result:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure, slow corner unless named
     - Global route
     - Routed, extracted
   * - setup WNS (ns)
     - +0.003
     - +0.055
   * - hold WNS at fast (ns)
     - +0.077
     - +0.011 (+0.028 after the repair's hold pass, +0.011 re-extracted)
   * - router violations, antenna violations
     -
     - 0, 0
   * - slew, capacitance and fanout misses
     -
     - 0

The repair after routing found nothing to do. These are our own extraction's figures. A sign-off of that database,
which make did not build, passed 29 checks with +0.114 ns of setup, +0.040 ns of hold and 60.5 mW on the workload,
and failed only the kit's density windows over the notch and the record check, for which the grade had no rows yet.

Conclusion
----------

C's RTL reaches 6.25 ns, but only with the repair's whole effort at global route and none of the 0.45 ns margin that
revision A's closure keeps there for detailed routing and extraction, and with 0.011 ns of hold at the fast corner.
The classes at the top of both tables are the ones that the plan's RTL changes address.
