Halite-FCMP integration notes
=============================

``halite_fcmp`` is a hard block with an L-shaped outline. It needs two clocks, two resets and one supply pair, and
it talks to the pixel source on its west edge, the link framer on its east edge, the frame-timing unit in its notch
and the fabric on its south edge. Revisions A and B are delivered as a pair. Revision B is a metal-only change of
revision A, so both have the same outline, pins, grid and placement, and they differ only in their wiring above the
cells and in two functions that firmware and host software see. Revision C, the 160 MHz grade and the wide
derivative are handed off too, each in its own section below.

Every figure below names the run that made it. The views are those of run a27, ``make signoff`` at commit
``28f6fc7``, which laid out every level with the RTL as mended at ``461c1d1``: revision A (run a27), revision B (run
b15), revision C (run c13), the 160 MHz grade (run g10) and the wide derivative (run w12). Run a27 took the stages up
to routing from run a26 and redid the repair after routing. For A, C and the derivative that repair gave the same
databases as in run a26, so their final databases are a26's, while revision B's ECO and the grade's finish were built
again. A whole build of this commit from an empty folder was not made. Every sign-off passed every check that judges
the design. Only the kit's density windows over the notch stay open, as the README explains, so no level is signed
off yet. The views serve floorplanning and chip timing now, and they will be replaced by those of the signed-off
databases. Releases 1.0 to 1.2 were built from the RTL before the mend, so their views do not describe this design.

Views
-----

``make handoff`` writes the views of every level, revision A's from ``build/halite_fcmp/final.*`` into
``build/handoff/a``, revision B's from ``build/revb/final.*`` into ``build/handoff/b``, and revision C's, the grade's
and the derivative's into ``build/handoff/c``, ``f160`` and ``wide``. It takes each final database as it stands, so
each level's flow, and revision B's ECO, must have built them first. Each view is read back (below), and ``make
handoff`` fails if a view is missing or empty or a check fails. ``make handoff-check`` repeats the checks of
revisions A and B alone. Run a27 wrote each level's views and ended with ``make handoff``, and every read-back check
passed, each also failing on its damaged input.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``halite_fcmp.gds``
     - The final GDS, filled, with the L outline on prBoundary (189/0).
   * - ``halite_fcmp.lef``
     - Abstract with the bounding box as ``SIZE``, the pins as placed with their antenna figures, and obstructions
       that follow the L.
   * - ``halite_fcmp.v``
     - Final netlist, without fill cells.
   * - ``halite_fcmp_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models in mode ``func`` at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C.
   * - ``halite_fcmp_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics of the final database, with wire capacitance 12% above nominal at slow and 12% below at fast.
   * - ``halite_fcmp_func.sdc``, ``halite_fcmp_shift.sdc``
     - Constraints of each mode. They source no file and read in a bare ``sta`` with the kit's Liberty and the
       netlist.
   * - ``layer_xor.txt``, ``antenna_differences.txt`` (revision B only)
     - The layer XOR of the two revisions' GDS below Metal1 (see Revision A to revision B), and the pins whose
       antenna figures differ from revision A's.
   * - ``dropin_insertion.txt``, ``dropin_arcs.txt`` (revision C only)
     - Each clock's insertion delay and each port's Liberty arcs at every corner beside revision A's.
   * - ``listing_insertion.txt``, ``listing_arcs.txt`` (grade and derivative)
     - The same figures beside revisions A's and C's.

The read-back checks each run on a damaged input too, on which they must fail. The abstract is read beside the final
database: the notch must be free of obstructions and pins, every pin must match the database, and the L must be
obstructed on Metal1 to Metal5 (the tool's own abstract, which obstructs the notch, must fail). Every signal pin must
carry its antenna figures, and each must agree within 0.001 um2 with the figure that the check recomputes from the
kit's LEF and the cells and wires on the pin's net (our abstract with ``clk_pix``'s figures removed must fail). The
three models are loaded into one ``sta`` as three corners, and their clock-to-output must fall from slow to typ to
fast (the slow model loaded as the fast one must fail). Each SDC is read into a bare ``sta`` that holds only the
kit's Liberty and the netlist, and must read without a message and leave no endpoint unconstrained
(``constraints/func.sdc`` as committed, which sources the sign-off tool's helpers, must fail). Revision B's abstract
must equal revision A's apart from the antenna figures, whose differences are listed, and the layer XOR report must
be of the two GDS files handed off and must have passed.

Each Liberty model was written in an OpenROAD session that held only its own corner, because with several corners
loaded the fast model gets the slow corner's clock-to-output. The models were written without driving cells on the
inputs, so the chip's own drivers and the pin capacitance in the models give the delay up to each pin. They carry no
on-chip variation, because ``write_timing_model`` leaves out the SDC's derates, so the chip derates the block's arcs
as it derates its own cells. The chip's timer must propagate ``clk_pix`` and ``clk_fab``. OpenSTA takes the model's
clock tree path out of every output arc and adds it back only as the latency of a propagated clock, so with ideal
clocks the outputs read early by the clock tree path. Recovery and removal on the resets appear in the models as
setup and hold arcs. Mode ``shift`` has no model, so the chip times scan shift flat, with the netlist, the SPEF and
the shift SDC. The SDC names reference registers of the netlist of its own run and revision, so the two are used
together.

The chip's timer counts an antenna diode as a load against the SDC's fanout limit of 8, while the sign-off command
leaves diodes out. The repair after routing of every level therefore splits a net whose driver misses the limit with
its diodes counted, and moves the farther loads behind a new buffer, so that each diode stays beside the gates it
serves (``flow/eco.tcl``, ``ECO_FANOUT_SPLIT``). Each level's hand-off extraction reads its SPEF with the hand-off
SDC in OpenSTA, which counts every input pin on a net, and ``make handoff`` fails on a slew, capacitance or fanout
miss there for revision C, the grade and the derivative.

.. list-table:: Hand-off checks (A run a27, B run b15, C run c13, grade run g10, derivative run w12)
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Read-back of the views of all five levels
     - passed, and each check failed on its damaged input
   * - Slew, capacitance and fanout misses in the hand-off extraction, diodes counted
     - none at any level
   * - Revision B's abstract against revision A's
     - equal apart from the antenna figures of one pin (``ahb_hwdata[4]``)
   * - Layer XOR of revisions A and B below Metal1
     - no difference on 13 layers
   * - Revision C's abstract, and the grade's, against revision A's
     - equal apart from the antenna figures
   * - Revision C's drop-in check against revision A (``make handoff-dropin``)
     - 22 of 22 items passed, largest insertion move -0.078 ns, and the bad input (``clk_pix``'s slow tree path
       moved 0.15 ns earlier) failed on that item alone
   * - Listing of the grade beside revisions A and C
     - 26 of 26 items passed, and each of its three bad inputs failed where it must
   * - Listing of the derivative beside revisions A and C
     - 26 of 26 items passed, and each of its three bad inputs failed where it must

Outline
-------

The block is a rectangle with its north-east corner cut out for the frame-timing unit, which must sit beside its
pads. The outline is fixed in the floorplan script, so revisions A, B and C and the grade share it. The notch holds
no rows, cells, wires or power straps of ours, and the database obstructs it on every routing layer. The LEF abstract
leaves it free of obstructions and pins on every layer, so the chip can place and route there. In the GDS the only
shape over the notch is the bounding box on layer 189/4, which the stream takes from the DEF's die area, beside the L
on 189/0.

.. list-table:: Outline (origin at the south-west corner)
   :header-rows: 1
   :widths: 50 50

   * - Dimension
     - Value
   * - Bounding box (LEF ``SIZE``)
     - 1,955.52 x 1,493.10 um (2.920 mm2)
   * - Notch, from (1,271.04, 895.86) to the north-east corner
     - 684.48 x 597.24 um (35% of the width, 40% of the height)
   * - Area of the L
     - 2.511 mm2
   * - Core inside the die edge
     - 10.08 um west and east, 11.34 um south and north

The obstructions cover the whole L on Metal1 to Metal5, except a gap of the layer's minimum spacing around each pin.
On TopMetal1 only the block's own power straps are obstructed, so the chip can route between them. The TopMetal2
straps are the supply pins.

Antenna figures
---------------

Every signal pin of the abstract, the clocks and scan ports included, carries the LEF 5.8 antenna figures of a hard
block, taken from the final database of its own revision. An input states the gate area that its net reaches inside
the block (``ANTENNAMODEL OXIDE1`` and ``ANTENNAGATEAREA``), an output the diffusion area of its driver
(``ANTENNADIFFAREA``), and every pin the area of our metal on the pin's layer (``ANTENNAPARTIALMETALAREA`` with the
pin's ``LAYER``). An output whose net also feeds gates inside the block states that gate area too, and an input with
an antenna diode on its net states the diode's diffusion. The cell figures are those of the kit's cell and SRAM
LEF, and a cell pin with figures on several layers counts with the largest.

.. list-table:: Antenna figures of some pins, revision A (run a27)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Pin
     - Gate area (um2)
     - Diffusion area (um2)
     - Metal on the pin's layer (um2)
   * - ``clk_pix``
     - 1.4508
     -
     - 2.6968 (Metal2)
   * - ``clk_fab``
     - 1.4508
     -
     - 14.8888 (Metal2)
   * - ``s_pix_tdata[0]``
     - 0.1092
     -
     - 4.2530 (Metal3)
   * - ``m_code_tdata[0]``
     -
     - 0.7086
     - 4.8170 (Metal3)
   * - ``scan_out[0]``
     -
     - 0.7068
     - 4.3138 (Metal2)
   * - ``rst_pix_n``
     - 0.7085
     -
     - 58.5186 (Metal2), the largest

In revision A, 31 inputs state a gate area of 0, because they have no load inside the block: ``ahb_haddr[1:0]``,
``ahb_htrans[0]`` and ``ahb_hwdata[31:4]``. Revision B's ECO rewired one pin's net, so its figures differ there.
``ahb_hwdata[4]`` now reaches a gate of 0.2418 um2 and carries 8.9766 um2 of Metal2 against 0.1440 um2 (run b15).
``make handoff`` lists the differences in ``build/handoff/b/antenna_differences.txt``.

With these figures the chip's router and antenna check can judge a chip wire that ends on one of our pins from the
abstract: the gate area that the wire charges, our metal on the same layer that adds to it, and the diffusion of our
output drivers that discharges it. The partial metal figure is the union of all our wire, via and pin metal of the
net on the pin's layer, including pieces that join only through other layers, so it is an upper bound. The abstract
states no cumulative ratios, no cut areas and no metal of our net on other layers, so a cumulative-ratio check
across the boundary, and the kit's own antenna deck on the drawn shapes, still need the merged GDS.

Pins
----

Signal pins are 0.2 um wide and reach 0.72 um into the block from its edge (0.8 um at the notch). The pixel counts
enter where their lanes are: lanes 0 and 1 (``s_pix_tdata[31:0]``) at the west end of the channel between the two
northern SRAM strips, and lanes 2 and 3 (``s_pix_tdata[63:32]``) with the stream's valid, last and ready at the west
end of the channel between the two southern strips.

.. list-table:: Pins (run a27)
   :header-rows: 1
   :widths: 22 12 40 26

   * - Edge
     - Layer
     - Ports
     - Span
   * - west
     - Metal3
     - ``s_pix_tdata[31:0]``, bit 0 at the top
     - y = 1,084.76 to 1,111.00 um
   * - west
     - Metal3
     - ``s_pix_tdata[63:32]``, bit 32 at the top, with ``s_pix_tlast``, ``s_pix_tready`` and ``s_pix_tvalid``
       between bits 47 and 48
     - y = 405.20 to 433.96 um
   * - east, below the notch
     - Metal3
     - ``m_code_*`` (67 pins)
     - y = 723.56 to 779.20 um
   * - notch, west edge
     - Metal3
     - ``ftu_frame_number[15:0]``
     - y = 899.12 to 911.92 um
   * - notch, south edge
     - Metal2
     - ``ftu_frame_start``, ``ftu_frame_number[31:16]``
     - x = 1,274.78 to 1,290.34 um
   * - south
     - Metal2
     - ``scan_*``, ``clk_fab``, ``clk_pix``, ``rst_fab_n``, ``rst_pix_n``, ``ahb_*`` (104 pins, in that order
       from west to east)
     - x = 1,233.98 to 1,525.06 um

The frame-timing pins sit at the inner corner of the notch. Every input goes into a register near its pin, and
every output comes from one, except ``ahb_hrdata`` (a read multiplexer), ``ahb_hwdata`` (the addressed register's
data input) and ``m_code_tready`` (the load enables of the output register slice).

Supply and grid
---------------

The block has one supply pair, VDD and VSS at 1.2 V nominal. Its pins are its TopMetal2 straps, 4 um wide and
running east-west at a pitch of 60 um for each net, with VSS at y = 29.34 um + 60 um steps and VDD 30 um above each.
There are 24 VDD and 25 VSS straps. Below the notch they span the core from x = 10.08 to 1,945.44 um, and above it
they stop at x = 1,269.04 um. The chip connects its grid to them alongside the block or with TopMetal2 straps on top.

.. list-table:: Grid inside the block
   :header-rows: 1
   :widths: 22 78

   * - Layer
     - Use
   * - Metal1
     - Follow-pin rails, 0.44 um, under every row.
   * - Metal5
     - Straps of 3 um at a 20 um pitch over the SRAMs, joining their Metal4 supply pins (VDD!, VDDARRAY!, VSS!).
       The SRAM array supply is tied to VDD.
   * - TopMetal1
     - Straps running north-south, 4 um at a 60 um pitch, over the whole L.
   * - TopMetal2
     - The supply pins above.

The specification limits the static drop to 2% of the supply on each rail, and the drop inside the block adds to the
chip's. Sign-off computed it from each cell's power on the bench's workload at the typical corner, with each rail
fed at all of its TopMetal2 pin shapes as ideal supplies. Real feed points will raise it, so the chip should repeat
the analysis with its own bumps. The activity comes from a bench run without cell delays, so glitch power is left
out. The SRAMs' power comes from the kit's typical SRAM view, so their share, and the total with it, is an estimate.

.. list-table:: Power and static drop (run a27, typ_1p20V_25C)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Power on the workload
     - 72.9 mW, of which 0.015 mW is leakage
   * - Clock network, gates included
     - 28.4 mW
   * - Registers, spare flops included
     - 24.4 mW
   * - Combinational logic and the other cells
     - 3.4 mW
   * - SRAMs (an estimate)
     - 16.7 mW
   * - Static drop on VDD (24 pins)
     - 0.06% (0.74 mV)
   * - Static drop on VSS (25 pins)
     - 0.10% (1.20 mV)

Clocks
------

``clk_pix`` runs at 140 MHz (7.142 ns) and ``clk_fab`` at 50 MHz (20 ns). They are asynchronous to each other, and
the block bounds every path between them to 7.0 ns. In scan shift both run at 25 MHz (40 ns).

Every port budget counts from the mean clock arrival at the block's registers. The SDC names the register nearest
that mean at every corner as the ``-reference_pin`` of each delay. The chip must deliver the clock to the block's pin
earlier by that insertion delay than to its own registers on the same interface.

.. list-table:: Reference registers of the hand-off SDC (runs a27, b15, c13, g10, w12)
   :header-rows: 1
   :widths: 16 48 36

   * - Level
     - ``clk_pix``
     - ``clk_fab``
   * - A, B
     - ``gen_lane[0].u_encode.collect_value[183]$_DFF_P_``
     - ``u_ahb_regs.frame_number[6]$_DFF_PN0_``
   * - C
     - ``gen_prefetch[0].u_prefetch.entry[226]$_DFF_P_``
     - ``u_ahb_regs.frame_bytes[18]$_DFF_PN0_``
   * - grade
     - ``gen_lane[1].u_encode.window[83]$_DFF_P_``
     - ``u_ahb_regs.frame_bytes[11]$_DFF_PN0_``
   * - derivative
     - ``spare_109_flop``
     - ``u_ahb_regs.frame_bytes[1]$_DFF_PN0_``

.. list-table:: Insertion delay in ns (revision A run a27, revision B run b15)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - slow
     - typ
     - fast
   * - ``clk_pix``, A
     - 2.243 (1.394 to 2.377)
     - 1.429 (0.893 to 1.515)
     - 0.988 (0.621 to 1.047)
   * - ``clk_pix``, B
     - 2.243 (1.395 to 2.377)
     - 1.429 (0.894 to 1.515)
     - 0.988 (0.621 to 1.047)
   * - ``clk_fab``, A
     - 1.140 (0.971 to 1.093)
     - 0.714 (0.615 to 0.691)
     - 0.481 (0.421 to 0.476)
   * - ``clk_fab``, B
     - 1.142 (0.971 to 1.096)
     - 0.716 (0.615 to 0.693)
     - 0.482 (0.421 to 0.477)

The first figure is the mean arrival at the registers that the budgets rest on, with ``sg13g2_buf_4`` driving the
clock pin and 5% on-chip variation. The range in parentheses is the models' clock tree path for a rising edge, from
the pin with no driver and no derate. The two differ by the driver's delay into the clock pin and by the derate,
which is why the mean arrival of ``clk_fab`` lies above the models' range.

.. list-table:: Port budgets, mode func (outside the block)
   :header-rows: 1
   :widths: 40 20 40

   * - Interface
     - Budget
     - Direction
   * - pixel stream (``s_pix_*``)
     - 2.9 ns
     - in and out
   * - frame timing (``ftu_*``)
     - 2.5 ns
     - in
   * - coded stream (``m_code_*``)
     - 3.6 ns
     - out and in
   * - AHB-Lite (``ahb_*``)
     - 9 ns
     - in and out
   * - resets (``rst_pix_n``, ``rst_fab_n``)
     - 2.9 ns
     - in, each on its own clock

Every port is timed with ``sg13g2_buf_4`` driving it and 15 fF of load. From the models of run a27, the latest
clock-to-output at that load is 3.145, 1.976 and 1.342 ns at slow, typ and fast on ``m_code_tvalid``, and 3.797,
2.323 and 1.495 ns on the slowest bit of ``ahb_hrdata`` (bit 30), both counted from the clock pin. In revision B (run
b15) ``m_code_tvalid`` stays within 1 ps, and ``ahb_hrdata`` grows to 4.010, 2.418 and 1.539 ns on bit 4, which
passes through spare gates of drive strength 1 on its way to the port buffer.

Resets
------

``rst_pix_n`` and ``rst_fab_n`` are active low. The chip's reset controller asserts each asynchronously and releases
it synchronously to its own clock, as AHB requires of HRESETn. The block has no synchronizer on a domain's own reset
and times recovery and removal at its flops, so the release must meet the reset's 2.9 ns budget on its clock. Each
reset must be held low for at least 8 cycles of ``clk_fab`` and 24 of ``clk_pix``. Either may be asserted alone, and
the other domain keeps working. The interface description, section Resets, gives the outcome of each.

Test
----

In operation the chip holds ``scan_mode`` and ``scan_en`` at 0. With ``scan_mode`` at 1 the reset synchronizers are
bypassed and the SRAMs are disabled, and with ``scan_en`` at 1 every flop shifts and every clock gate is open. The
tester shifts at 25 MHz with 10 ns of input and output delay on every port but the resets, which keep their 2.9 ns
(mode ``shift``). In mode ``func`` the scan ports get the pixel stream's 2.9 ns on their chain's clock, because
``scan_in`` still reaches the first flop of each chain.

.. list-table:: Scan chains, revisions A and B (run a27)
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Clock
     - Flops
   * - 0 to 6
     - ``clk_pix``
     - 1,010 or 1,011 each
   * - 7
     - ``clk_fab``
     - 99

The longest chain sets the load, so one pattern takes 1,011 shift cycles (40.4 us at 25 MHz). On run a27's final
database ``make scan-check`` shifted at least 200 bits through each of the eight chains and checked them at
``scan_out``, and it did the same on revision B's (run b15). Revision C's and the grade's chains hold up to 1,012
flops on ``clk_pix`` and 104 on ``clk_fab`` (runs c13 and g10), and the derivative's up to 1,025 and 104 (run w12).

The eight SRAMs have no test access from the chip. Their wrappers tie every BIST input to 0, the bit masks to all
ones and ``A_DLY`` and ``B_DLY`` to 1, and hold both memory enables low while ``scan_mode`` is 1, so the scan test
does not cover the arrays.

Revision A to revision B
------------------------

Revision B rewires spare cells of revision A's routed database and moves or adds no cell. Every layer below Metal1
(active, poly and their fill, wells, implants, contacts and the cells' marker layers) is therefore the same in both
GDS files, which ``make layer-xor`` shows. It compares the two files layer by layer with KLayout, naming each layer
by its layer/datatype in the kit's layer table. It fails on any difference, on a layer that the table does not name,
and when active, poly, their fill, contacts, NWell or pSD are empty. ``make layer-xor-bad-input`` moves one standard
cell of revision A's final database by one site, streams it as the flow does, and requires the XOR to fail on
Activ with every difference within 2 um of that cell.

Revision A's GDS of run a27 holds shapes on the 13 layers below Metal1 that are listed in the table. The XOR of
revision A's GDS against revision B's (run b15) found no difference on any of the 13 layers, with the same shape
counts in both, and its report is handed over with revision B's views. The bad input is not part of ``make
signoff`` and was not run on run a27's databases. On run a13's GDS, which held the same 13 layers, a copy of the file
compared with itself passed on all 13, and with ``_35956_`` (``sg13g2_nand2_1``) moved from x = 161.28 to 161.76 um
the XOR failed on Activ, GatPoly and Cont by area (2.331, 2.271 and 0.518 um2) and on pSD, NWell and the cell
boundaries by shape count, with every difference that has an area within 2 um of the moved cell.

.. list-table:: Layers compared (revision A, run a27)
   :header-rows: 1
   :widths: 40 20 40

   * - Layer
     - GDS
     - Shapes
   * - Activ.drawing
     - 1/0
     - 3,343,945
   * - Activ.filler
     - 1/22
     - 6,642
   * - GatPoly.drawing
     - 5/0
     - 2,621,006
   * - GatPoly.filler
     - 5/22
     - 849
   * - Cont.drawing
     - 6/0
     - 7,811,083
   * - pSD.drawing
     - 14/0
     - 649,152
   * - DigiBnd.drawing
     - 16/0
     - 169,984
   * - SRAM.drawing
     - 25/0
     - 115,200
   * - NWell.drawing
     - 31/0
     - 416,438
   * - TEXT.drawing
     - 63/0
     - 1,780,936 texts
   * - Recog.diode
     - 99/31
     - 520
   * - prBoundary.drawing
     - 189/0
     - 1
   * - prBoundary.boundary
     - 189/4
     - 139,679

The LEF abstract of revision B must equal revision A's apart from the antenna figures, which ``make handoff``
checks, while its GDS, netlist, Liberty, SPEF and SDC come from its own final database. Firmware and host software
see the two changes below. The interface description gives their rules in sections Row padding (revision B),
AHB-Lite registers and FIFO level (revision B).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Revision A
     - Revision B
   * - Coded stream
     - Blocks follow each other across row ends.
     - After each row's last block (block 15 of lane 3) zero bits pad the stream to the next multiple of 32, so
       every row starts on a 32-bit position and the host can decode rows in parallel.
   * - FRAME_BYTES
     - Header, blocks and frame-end padding.
     - The same with the row padding, at most 31 bits for each of the 256 rows, so a frame is at most 992 bytes
       longer than in revision A.
   * - STATUS bit 4
     - Reserved, reads 0.
     - FIFO_HIGH, sticky, cleared by writing 1. Set when a lane FIFO comes to hold more than 192 of its 256 words.
   * - Other registers and ports
     - Unchanged.
     - Unchanged.

FIFO_HIGH is set as the other sticky bits are, within 12 cycles of ``clk_pix`` plus 5 of ``clk_fab`` after the
``clk_pix`` edge at which a lane FIFO goes from 192 to 193 words. Its event reaches the toggle one ``clk_pix`` clock
after that edge, because a register in each ``lane_fifo`` (``at_high_level``) holds the previous clock's comparison.

Nothing in the registers tells the two revisions apart, so the acquisition software must learn the stepping from the
chip and choose its decoder by it. A revision A decoder misreads a revision B stream from the first row with padding
onward. Firmware that writes 1 to STATUS bit 4 changes nothing on revision A, so it can clear FIFO_HIGH on both.

Revision C
----------

Revision C is a full-mask stepping with revision B's function at lower power. Its RTL is revision B's with 20 more
clock gates, and it was laid out anew in revision A's outline, notch, pins and pin order, with the same SRAMs, scan
ports and eight chains. The module chip takes it in place of revision B with no change to its own layout or clocking:
``make handoff`` requires its LEF abstract to equal revision A's apart from the antenna figures, and ``make
handoff-dropin`` compares its timing views with revision A's.

Each clock's insertion delay, the mean register clock arrival on the extracted final layout that every port budget
counts from, stays within 0.1 ns of revision A's at each corner. So does every clock tree path of the Liberty views,
earliest and latest, for a rising and for a falling edge. ``make handoff-dropin`` holds all 30 figures to that window
and lists them in ``dropin_insertion.txt`` of C's hand-off folder. The figures in parentheses below are the earliest
and latest register paths for a rising edge.

.. list-table:: Insertion delay in ns (revision A run a27, revision C run c13)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - slow
     - typ
     - fast
   * - ``clk_pix``, A
     - 2.243 (1.394 to 2.377)
     - 1.429 (0.893 to 1.515)
     - 0.988 (0.621 to 1.047)
   * - ``clk_pix``, C
     - 2.251 (1.433 to 2.398)
     - 1.421 (0.917 to 1.519)
     - 0.969 (0.636 to 1.036)
   * - ``clk_fab``, A
     - 1.140 (0.971 to 1.093)
     - 0.714 (0.615 to 0.691)
     - 0.481 (0.421 to 0.476)
   * - ``clk_fab``, C
     - 1.107 (0.968 to 1.029)
     - 0.696 (0.615 to 0.655)
     - 0.471 (0.423 to 0.454)

The largest move is ``clk_pix``'s latest tree path for a falling edge at slow, 2.277 ns against A's 2.356 ns
(-0.078 ns). C's registers spread wider than A's, from 1.897 to 2.428 ns at slow against 1.986 to 2.414 ns, and
sign-off finds its port registers within 0.244 ns of the mean at slow, against A's 0.172 ns and 0.5 ns allowed.
Each port's Liberty arcs stand beside revision A's in ``dropin_arcs.txt``. The largest moves at slow are the
clock-to-output time of ``scan_out[2]`` (3.986 ns against 3.267 ns), that of ``ahb_hrdata[3]`` (2.679 ns against
3.339 ns, falling), and the hold and setup arcs of ``scan_in[1]`` (0.827 and -0.708 ns against 1.360 and -1.228 ns).
C also has the setup and hold arcs of ``ahb_hwdata[4]``, which A lacks because the bit has no load there. The chip
should time its paths to and from C with C's own views, while the insertion delay by which it delivers the clocks
early needs no change.

Firmware and host software see no difference between revisions B and C. The registers, the coded stream with its
row padding, and STATUS bit 4 behave exactly as in revision B, so the stepping must be learned from the chip, as
between A and B. Power on the workload at the typical corner is 53.0 mW against revision A's 72.9 mW (sign-off of
runs c13 and a27). The SRAMs take 16.7 mW of each, an estimate from the kit's typical SRAM view.

The 160 MHz grade
-----------------

The grade ``halite_fcmp_f160`` is the compressor of the detector's faster module chip, which runs ``clk_pix`` at 160
MHz. It carries revision C's function and clock gating and is laid out anew in revision A's outline, notch, pins and
pin order, with the same SRAMs, scan ports and eight chains, so it takes the same slot of the module chip. Its views
are in ``build/handoff/f160`` (``make handoff-f160``), and its LEF abstract equals revision A's apart from the
antenna figures.

What changes for the chip is the clock and the timing at the ports. ``clk_pix`` runs at 6.25 ns with the same 0.21 ns
of setup uncertainty, and the port budgets stay in ns as at 140 MHz. The grade's SDC bounds the paths between the two
clocks to 6.0 ns instead of 7.0 ns. The chip re-closes its own timing at 160 MHz, so the grade's views are not held
to revision A's within a window. ``listing_insertion.txt`` and ``listing_arcs.txt`` beside the views give each
clock's insertion delay and each port's arcs at every corner beside A's and C's.

.. list-table:: Insertion delay in ns, the mean register clock arrival (revision A run a27, C run c13, grade run g10)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - slow
     - typ
     - fast
   * - ``clk_pix``, A / C / grade
     - 2.243 / 2.251 / 2.241
     - 1.429 / 1.421 / 1.415
     - 0.988 / 0.969 / 0.964
   * - ``clk_fab``, A / C / grade
     - 1.140 / 1.107 / 1.100
     - 0.714 / 0.696 / 0.690
     - 0.481 / 0.471 / 0.466

The mean ``clk_pix`` arrival is within 0.002 ns of A's at slow, but the grade's registers spread wider, from 1.963
to 2.472 ns against A's 1.986 to 2.414 ns. In the slow model its earliest register path is 0.084 ns earlier than A's
(1.310 against 1.394 ns) and its latest 0.060 ns later (2.437 against 2.377 ns). The largest moves of the port arcs
at slow against C's are the setup and hold arcs of ``s_pix_tvalid`` (-1.340 and 1.492 ns against -0.681 and 0.825 ns
on the rising edge), the clock-to-output time of ``scan_out[4]`` (4.111 ns against 3.461 ns) and the setup arcs of
``rst_fab_n`` (2.405 ns against 1.838 ns) and ``rst_pix_n`` (0.001 ns against 0.564 ns, and A's 0.839 ns). The chip
should time its paths to and from the grade with the grade's own views.

Power on the workload at the typical corner is 60.9 mW at 160 MHz (sign-off of run g10, bound 69.7 mW), against
53.0 mW for revision C at 140 MHz (run c13). The SRAMs take 19.1 mW of it, an estimate from the kit's typical
SRAM view.

What does not change is the function. The registers, the coded stream with its row padding and STATUS bit 4 behave
exactly as in revisions B and C, and the throughput and latency limits count the same clocks (30 clocks is 187.5 ns).
The block has no identification register, so firmware can't tell the grade from revision C by reading it, and must
learn the grade from the module chip, as it learns the stepping between revisions B and C.

The wide derivative
-------------------

``halite_fcmp_wide`` is the compressor of the wide module chip, which reads two sensors side by side as one 2,048 x
256 tile. It carries revision C's function, ports, clocks, port budgets, clock gating and register map on a tile
twice as wide, and it is laid out anew in an L of its own (the wide-tile interface description). Its views are in
``build/handoff/wide`` (``make handoff-wide``), written in run w12, and ``listing_insertion.txt`` and
``listing_arcs.txt`` there give each clock's insertion delay and each port's arcs at every corner beside revisions
A's and C's. Run a28 laid the derivative out again from an empty folder (run w13), and its placement came out
slightly different, because the placement does not always repeat. Run w13's listing passed beside A's and C's as
well, but its views were not compared with w12's item by item, so the figures below are w12's alone.

What changes for the chip:

.. list-table:: Revision C and the derivative (runs c13 and w12)
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Revision C
     - Wide derivative
   * - Bounding box (LEF ``SIZE``)
     - 1,955.52 x 1,493.10 um (2.920 mm2)
     - 2,391.36 x 1,379.70 um (3.299 mm2)
   * - Notch, from its south-west corner to the north-east corner
     - from (1,271.04, 895.86), 684.48 x 597.24 um
     - from (1,554.24, 827.82), 837.12 x 551.88 um
   * - Pixel input pins (west edge, Metal3)
     - at the middle of each lane pair's channel
     - counts of lanes 0 and 1 from y = 999.9 to 1,026.2 um, of lanes 2 and 3 with ``s_pix_tvalid``, ``s_pix_tlast``
       and ``s_pix_tready`` from y = 376.6 to 405.4 um
   * - Coded output pins (east edge, Metal3)
     - below the notch
     - from y = 611.8 to 667.5 um
   * - Frame timing pins
     - on the notch's inner edges beside its corner
     - the same, from (1,554.24, 827.82)
   * - Clocks, resets, scan and AHB-Lite pins (south edge, Metal2)
     - east of the southern strips
     - x = 1,516.2 to 1,536.6 um and 1,776.4 to 1,854.3 um
   * - Tile, beats a row and a frame
     - 1,024 x 256, 256 and 65,536
     - 2,048 x 256, 512 (``s_pix_tlast`` on beat 511) and 131,072
   * - Header constant in bits 63:32 of a frame's first beat
     - ``0x4843_4D50``
     - ``0x4843_4D57``
   * - Frames a second at 140 MHz without row gaps
     - about 2,140
     - about 1,070
   * - FRAME_BYTES, all-zero frame to 280-bit blocks
     - 18,440 to 573,448 bytes
     - 36,872 to 1,146,888 bytes
   * - Power on the workload, typical corner, ``func``
     - 53.0 mW, of which the SRAMs' 16.7 mW is an estimate
     - 46.7 mW, of which the SRAMs' 8.7 mW is an estimate

What does not change: the ports and their widths, the pin edges (pixel input west, coded output east below the notch,
frame timing on the notch's inner edges, AHB-Lite, clocks, resets and scan south), the supply pins on TopMetal2 over
the L, the clocks and their periods, the port budgets, the 7.0 ns bound on crossings, the register map and the reset
rules. FIFO_HIGH is still set at 192 words. The block has no identification register, so firmware tells the wide
stream from the 1,024-wide one by the header constant.

.. list-table:: Mean register clock arrival in ns, from the listing (A run a27, C run c13, derivative run w12)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - slow
     - typ
     - fast
   * - ``clk_pix``, A / C / wide
     - 2.243 / 2.251 / 2.389
     - 1.429 / 1.421 / 1.508
     - 0.988 / 0.969 / 1.028
   * - ``clk_fab``, A / C / wide
     - 1.140 / 1.107 / 1.169
     - 0.714 / 0.696 / 0.737
     - 0.481 / 0.471 / 0.503

The wider outline spreads ``clk_pix``'s registers further, from 2.050 to 2.618 ns at slow against A's 1.986 to 2.414
ns, and their mean arrives 0.146 ns later than A's. In the slow model the latest register path is 0.206 ns later
than A's (2.583 against 2.377 ns), while the earliest is within 0.013 ns. The largest moves of port arcs at slow
against A's are the clock-to-output time of ``s_pix_tready`` (3.837 ns against 3.033 ns) and the setup and hold arcs
of ``ahb_hwrite`` (-0.076 and 0.576 ns against 0.687 and -0.104 ns, the setup on the rising edge and the hold on the
falling one). The chip should time its paths to and from the derivative with the derivative's own views.
