Halite-FCMP integration notes
=============================

``halite_fcmp`` is a hard block with an L-shaped outline. It needs two clocks, two resets and one supply pair, and
it talks to the pixel source on its west edge, the link framer on its east edge, the frame-timing unit in its notch
and the fabric on its south edge. Two revisions are delivered. Revision B is a metal-only change of revision A, so
both have the same outline, pins, grid and placement, and they differ only in their wiring above the cells and in
two functions that firmware and host software see.

Every figure below names the run that made it. Revision A's database is that of run a13, ``make signoff`` from a
clean checkout of commit ``21ebee7``. Run a15, the same from a clean checkout of ``e044558``, built the identical
database and revision B's from it (run b03). Run a17, the same from a clean checkout of ``3fa7c09`` (release 1.0.1),
rebuilt both databases bit for bit and wrote the views with antenna figures (revision B: run b05). Both sign-offs
passed every check that judges the design. Only the kit's density windows over the notch stay open, as the README
explains, so neither revision is signed off yet. The views serve floorplanning and chip timing now, and they will be
replaced by those of the signed-off databases.

Views
-----

``make handoff`` writes the views of both revisions, revision A's from ``build/halite_fcmp/final.*`` into
``build/handoff/a`` and revision B's from ``build/revb/final.*`` into ``build/handoff/b``. It takes each final
database as it stands, so ``make finish`` and revision B's ECO must have built them first. Each view is read back
(below), and ``make handoff`` fails if a view is missing or empty or a check fails. ``make handoff-check`` repeats the
checks alone. In runs a15 and a17 ``make handoff`` built the views of both revisions, and every read-back check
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
   * - ``layer_xor.txt`` (revision B only)
     - The layer XOR of the two revisions' GDS below Metal1 (see Revision A to revision B).

The read-back checks each run on a damaged input too, on which they must fail. The abstract is read beside the
final database: the notch must be free of obstructions and pins, every pin must match the database, and the L must
be obstructed on Metal1 to Metal5 (the tool's own abstract, which obstructs the notch, must fail). Every signal pin
must carry its antenna figures, and each must agree within 0.001 um2 with the figure that the check recomputes from
the kit's LEF and the cells and wires on the pin's net (our abstract with ``clk_pix``'s figures removed must fail). The three models
are loaded into one ``sta`` as three corners, and their clock-to-output must fall from slow to typ to fast (the slow
model loaded as the fast one must fail). Each SDC is read into a bare ``sta`` that holds only the kit's Liberty and
the netlist, and must read without a message and leave no endpoint unconstrained (``constraints/func.sdc`` as
committed, which sources the sign-off tool's helpers, must fail). Revision B's abstract must equal revision A's apart
from the antenna figures, whose differences are listed, and the layer XOR report must be of the two GDS files handed
off and must have passed.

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

Two pins exceed the SDC's fanout limit of 8 when the chip's timer reads our SDC and SPEF, in both revisions:
``fanout24800/X`` (``sg13g2_buf_1``) and ``place16167/X`` (``sg13g2_buf_4``), each with a fanout of 9. The hand-off
extraction reports them (``reports/handoff_electrical.txt``), and so does the flow's own extraction after the
post-route repair (``reports/eco_electrical.txt`` of run a17). The extra loads are antenna diodes
(``sg13g2_antennanp``) that the antenna repair after detailed routing put on the two nets. ``fanout24800`` has eight
logic loads (four of lane 3's prefetch entries, three gates and a scan input of the event wait counter) and one
diode (``ANTENNA_23``). ``place16167`` has five logic loads and four diodes (``ANTENNA_19`` to ``ANTENNA_22``). The
sign-off command leaves antenna diodes out of the fanout count, so its electrical check passes, while OpenSTA counts
every input pin on the net. A diode has no logic function, and its junction capacitance is part of the capacitance
and slew figures, which meet the limits at every corner. The chip can therefore waive the fanout on these two pins
or count loads as our sign-off does. Release 1.0.1 changes no database, so the two nets stay as they are. Revision C has no
such pin (run c04).

Outline
-------

The block is a rectangle with its north-east corner cut out for the frame-timing unit, which must sit beside its
pads. The outline is fixed in the floorplan script, so it is the same in every run since a08 and in both revisions.
The notch holds no rows, cells, wires or power straps of ours, and the database obstructs it on every routing layer.
The LEF abstract leaves it free of obstructions and pins on every layer, so the chip can place and route there. In
the GDS the only shape over the notch is the bounding box on layer 189/4, which the stream takes from the DEF's die
area, beside the L on 189/0.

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

.. list-table:: Antenna figures of some pins, revision A (run a17)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Pin
     - Gate area (um2)
     - Diffusion area (um2)
     - Metal on the pin's layer (um2)
   * - ``clk_pix``, ``clk_fab``
     - 1.4508
     -
     - 2.6968 (Metal2)
   * - ``s_pix_tdata[0]``
     - 0.1092
     -
     - 2.0450 (Metal3)
   * - ``m_code_tdata[0]``
     -
     - 0.7086
     - 2.0450 (Metal3)
   * - ``scan_out[0]``
     -
     - 0.7068
     - 3.5368 (Metal2)
   * - ``rst_fab_n``
     - 0.3614
     -
     - 11.2446 (Metal2), the largest

``ahb_haddr[0]`` and ``ahb_haddr[1]`` state a gate area of 0, because they have no load inside the block. Revision B's ECO rewired three pins' nets, so its figures differ there:
``ahb_hrdata[22]`` and ``ahb_hrdata[28]`` have less Metal2, and ``ahb_hwdata[4]`` now reaches a gate of 0.2418 um2.
``make handoff`` lists them in ``build/handoff/b/antenna_differences.txt``.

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

.. list-table:: Pins (run a13)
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
out.

.. list-table:: Power and static drop (run a13, typ_1p20V_25C)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Power on the workload
     - 72.1 mW, of which 0.014 mW is leakage
   * - Clock network
     - 28.1 mW
   * - Registers
     - 24.0 mW
   * - Combinational logic
     - 3.2 mW
   * - SRAMs
     - 16.7 mW
   * - Static drop on VDD (24 pins)
     - 0.05% (0.63 mV)
   * - Static drop on VSS (25 pins)
     - 0.09% (1.14 mV)

Clocks
------

``clk_pix`` runs at 140 MHz (7.142 ns) and ``clk_fab`` at 50 MHz (20 ns). They are asynchronous to each other, and
the block bounds every path between them to 7.0 ns. In scan shift both run at 25 MHz (40 ns).

Every port budget counts from the mean clock arrival at the block's registers. The SDC names one register near that
mean as the ``-reference_pin`` of each delay (``gen_lane[3].u_encode.collect_value[170]$_DFF_P_`` for ``clk_pix`` and
``u_ahb_regs.frame_number[6]$_DFF_PN0_`` for ``clk_fab`` in run a13). The chip must deliver the clock to the block's
pin earlier by that insertion delay than to its own registers on the same interface.

.. list-table:: Insertion delay in ns (revision A run a13, revision B run b03)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - slow
     - typ
     - fast
   * - ``clk_pix``, A
     - 2.255 (1.515 to 2.401)
     - 1.436 (0.963 to 1.529)
     - 0.993 (0.663 to 1.054)
   * - ``clk_pix``, B
     - 2.257 (1.518 to 2.401)
     - 1.438 (0.962 to 1.529)
     - 0.995 (0.662 to 1.054)
   * - ``clk_fab``, A
     - 1.259 (1.113 to 1.181)
     - 0.789 (0.699 to 0.752)
     - 0.532 (0.478 to 0.517)
   * - ``clk_fab``, B
     - 1.259 (1.114 to 1.181)
     - 0.790 (0.700 to 0.752)
     - 0.533 (0.479 to 0.517)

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

Every port is timed with ``sg13g2_buf_4`` driving it and 15 fF of load. From the models of run a13, the latest
clock-to-output at that load is 3.159, 1.982 and 1.344 ns at slow, typ and fast on ``m_code_tvalid``, and 3.789,
2.325 and 1.507 ns on the slowest bit of ``ahb_hrdata``, both counted from the clock pin. In revision B (run b03)
``m_code_tvalid`` stays within 2 ps, and ``ahb_hrdata`` grows to 4.085, 2.503 and 1.616 ns, because bit 4 passes
through spare gates of drive strength 1 on its way to the port buffer.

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

.. list-table:: Scan chains (run a13)
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Clock
     - Flops
   * - 0 to 6
     - ``clk_pix``
     - 1,001 or 1,002 each
   * - 7
     - ``clk_fab``
     - 99

The longest chain sets the load, so one pattern takes 1,002 shift cycles (40.1 us at 25 MHz). On run a13's final
database ``make scan-check`` shifted at least 200 bits through each of the eight chains and checked them at
``scan_out``.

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

In run a13 the GDS holds shapes on the 13 layers below Metal1 that are listed in the table. A copy of the file
compared with itself passes on all 13. With ``_35956_`` (``sg13g2_nand2_1``) moved from x = 161.28 to 161.76 um, the
XOR fails on Activ, GatPoly and Cont by area (2.331, 2.271 and 0.518 um2) and on pSD, NWell and the cell boundaries
by shape count, and every difference that has an area lies within 2 um of the moved cell. In run a15 the XOR of
revision A's GDS against revision B's (run b03) found no difference on any of the 13 layers, with the same shape
counts as in the table, and its report is handed over with revision B's views.

.. list-table:: Layers compared (run a13)
   :header-rows: 1
   :widths: 40 20 40

   * - Layer
     - GDS
     - Shapes
   * - Activ.drawing
     - 1/0
     - 3,337,047
   * - Activ.filler
     - 1/22
     - 6,642
   * - GatPoly.drawing
     - 5/0
     - 2,617,811
   * - GatPoly.filler
     - 5/22
     - 849
   * - Cont.drawing
     - 6/0
     - 7,755,240
   * - pSD.drawing
     - 14/0
     - 646,210
   * - DigiBnd.drawing
     - 16/0
     - 169,984
   * - SRAM.drawing
     - 25/0
     - 115,200
   * - NWell.drawing
     - 31/0
     - 415,011
   * - TEXT.drawing
     - 63/0
     - 1,780,888 texts
   * - Recog.diode
     - 99/31
     - 472
   * - prBoundary.drawing
     - 189/0
     - 1
   * - prBoundary.boundary
     - 189/4
     - 138,252

The LEF abstract of revision B must equal revision A's, which ``make handoff`` checks, while its GDS, netlist,
Liberty, SPEF and SDC come from its own final database. Firmware and host software see the two changes below. The
interface description gives their rules in sections Row padding (revision B), AHB-Lite registers and FIFO level
(revision B).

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
ports and chains. The module chip takes it in place of revision B with no change to its own layout or clocking:
``make handoff`` requires its LEF abstract to equal revision A's apart from the antenna figures, and
``make handoff-dropin`` compares its timing views with revision A's.

Each clock's insertion delay, the mean register clock arrival on the extracted final layout that every port budget
counts from, stays within 0.1 ns of revision A's at each corner (``make clock-check``). The figures in parentheses
are the earliest and latest register paths that the Liberty views give as the clock tree path (rise), which the
drop-in check holds to the same window.

.. list-table:: Insertion delay in ns (revision A run a13, revision C run c04)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - slow
     - typ
     - fast
   * - ``clk_pix``, A
     - 2.255 (1.515 to 2.401)
     - 1.436 (0.963 to 1.529)
     - 0.993 (0.663 to 1.054)
   * - ``clk_pix``, C
     - 2.276 (1.503 to 2.471)
     - 1.437 (0.961 to 1.557)
     - 0.980 (0.668 to 1.066)
   * - ``clk_fab``, A
     - 1.259 (1.113 to 1.181)
     - 0.789 (0.699 to 0.752)
     - 0.532 (0.478 to 0.517)
   * - ``clk_fab``, C
     - 1.238 (1.114 to 1.183)
     - 0.775 (0.702 to 0.750)
     - 0.524 (0.477 to 0.517)

The largest move is the latest ``clk_pix`` path at slow, 0.071 ns after A's, and ``make handoff-dropin`` passes at
every corner. Run c03's tree had left it 0.140 ns late, because the tree builder gave each clock gate a deep tree of
its own, and ``clk_fab``'s earliest path 0.113 ns early. C's registers still spread wider around the mean than A's
(about 0.53 ns at slow against 0.35 ns), and the port registers stay within 0.231 ns of the mean, against 0.5 ns
allowed. Each port's Liberty arcs stand beside revision A's in ``dropin_arcs.txt`` of C's hand-off folder. The
largest moves at slow are ``rst_pix_n``'s setup arc to ``clk_pix`` (1.073 ns against 0.127 ns), the hold arc of
``ftu_frame_number[11]`` (1.150 ns against 0.651 ns) and the clock-to-output time of ``ahb_hrdata[3]`` (2.768 ns
against 3.783 ns). The chip should time its paths to and from C with C's own views, while the insertion delay by
which it delivers the clocks early needs no change.

C's hand-off extraction has no slew, capacitance or fanout miss with antenna diodes counted as loads (``make
handoff-revc`` fails otherwise). The two prefetch read registers that run c03's antenna repair had left at a fanout
of 10 and 11 now drive a repeater each, since C's placement buffers every wire longer than 400 um.

Firmware and host software see no difference between revisions B and C. The registers, the coded stream with its
row padding, and STATUS bit 4 behave exactly as in revision B, so the stepping must be learned from the chip, as
between A and B. Power on the workload at the typical corner is 52.8 mW against revision A's 72.1 mW (sign-off of
runs c04 and a17), of which the SRAM figures are estimates from the kit's typical SRAM view.

The 160 MHz grade
-----------------

The grade ``halite_fcmp_f160`` is the compressor of the detector's faster module chip, which runs ``clk_pix`` at 160
MHz. It carries revision C's function and clock gating and is laid out anew in revision A's outline, notch, pins and
pin order, with the same SRAMs, scan ports and chains, so it takes the same slot of the module chip. Its views are in
``build/handoff/f160`` (``make handoff-f160``), and its LEF abstract equals revision A's apart from the antenna
figures.

What changes for the chip is the clock and the timing at the ports. ``clk_pix`` runs at 6.25 ns with the same 0.21 ns
of setup uncertainty, and the port budgets stay in ns as at 140 MHz. The chip re-closes its own timing at 160 MHz, so
the grade's views are not held to revision A's within a window. ``listing_insertion.txt`` and ``listing_arcs.txt``
beside the views give each clock's insertion delay and each port's arcs at every corner beside A's and C's. The
figures below are of run g1; release 1.2's run g2 built the same final database from a clean checkout and wrote the
same listing apart from the folders that its first lines name (26 of 26 items passed).

.. list-table:: Insertion delay in ns, the mean register clock arrival (revision A run a13, C run c04, grade run g1)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - slow
     - typ
     - fast
   * - ``clk_pix``, A / C / grade
     - 2.255 / 2.276 / 2.313
     - 1.436 / 1.437 / 1.458
     - 0.993 / 0.980 / 0.991
   * - ``clk_fab``, A / C / grade
     - 1.259 / 1.238 / 1.235
     - 0.789 / 0.775 / 0.774
     - 0.532 / 0.524 / 0.523

The mean ``clk_pix`` arrival moves by 0.058 ns from A's at slow, but the grade's registers spread wider: its earliest
register path in the slow model is 0.132 ns earlier than A's and its latest 0.172 ns later. The largest moves of the
pixel-side arcs at slow, against C's, are the setup arc of ``rst_pix_n`` (0.145 ns against C's 1.073 ns, A's 0.127
ns), the setup arc of ``m_code_tready`` (-0.619 ns against 0.140 ns) and the setup and hold arcs of ``s_pix_tvalid``
(-1.417 and 1.586 ns against -0.810 and 0.991 ns on the falling edge). The chip should time its paths to and from the
grade with the grade's own views.

Power on the workload at the typical corner is 60.5 mW at 160 MHz (sign-off of run g1, bound 69.7 mW), against 52.8 mW
for revision C at 140 MHz. The SRAM share is an estimate from the kit's typical SRAM view. The grade's hand-off
extraction has no slew, capacitance or fanout miss with antenna diodes counted as loads.

What does not change is the function. The registers, the coded stream with its row padding and STATUS bit 4 behave
exactly as in revisions B and C, and the throughput and latency limits count the same clocks (30 clocks is 187.5 ns).
The block has no identification register, so firmware can't tell the grade from revision C by reading it, and must
learn the grade from the module chip, as it learns the stepping between revisions B and C.

The wide derivative
-------------------

``halite_fcmp_wide`` is the compressor of the wide module chip, which reads two sensors side by side as one 2,048 x
256 tile. It carries revision C's function, ports, clocks, port budgets, clock gating and register map on a tile
twice as wide, and it is laid out anew in an L of its own (``doc/interface_wide.rst``). Its views are in
``build/handoff/wide`` (``make handoff-wide``), written from the final database of run w04, and
``listing_insertion.txt`` and ``listing_arcs.txt`` there give each clock's insertion delay and each port's arcs at
every corner beside revisions A's and C's.

What changes for the chip:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Revision C
     - Wide derivative
   * - Bounding box (LEF ``SIZE``)
     - 1,955.52 x 1,493.10 um (2.920 mm2)
     - 2,391.36 x 1,372.14 um (3.281 mm2)
   * - Notch, from its south-west corner to the north-east corner
     - from (1,271.04, 895.86), 684.48 x 597.24 um
     - from (1,554.24, 824.04), 837.12 x 548.10 um
   * - Pixel input pins (west edge, Metal3)
     - at the middle of each lane pair's channel
     - counts of lanes 0 and 1 from y = 994.1 to 1,020.2 um, of lanes 2 and 3 with ``s_pix_tvalid``, ``s_pix_tlast``
       and ``s_pix_tready`` from y = 375.1 to 403.6 um
   * - Coded output pins (east edge, Metal3)
     - below the notch
     - from y = 611.9 to 667.4 um
   * - Frame timing pins
     - on the notch's inner edges beside its corner
     - the same, from (1,554.24, 824.04)
   * - Clocks, resets, scan and AHB-Lite pins (south edge, Metal2)
     - east of the southern strips
     - x = 1,516.3 to 1,536.5 um and 1,776.5 to 1,854.2 um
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
     - 52.8 mW (run c04)
     - 46.3 mW (runs w02 to w04), an estimate for the SRAMs' share, which rests on the kit's typical SRAM view

What does not change: the ports and their widths, the pin edges (pixel input west, coded output east below the notch,
frame timing on the notch's inner edges, AHB-Lite, clocks, resets and scan south), the supply pins on TopMetal2 over
the L, the clocks and their periods, the port budgets, the 7.0 ns bound on crossings, the register map and the reset
rules. FIFO_HIGH is still set at 192 words. The block has no identification register, so firmware tells the wide
stream from the 1,024-wide one by the header constant.

.. list-table:: Insertion delay in ns, the mean register clock arrival, from the listing (A release 1.0, C release 1.1, wide runs w03 and w04, equal)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - slow
     - typ
     - fast
   * - ``clk_pix``, A / C / wide
     - 2.255 / 2.305 / 2.379
     - 1.436 / 1.453 / 1.500
     - 0.993 / 0.989 / 1.020
   * - ``clk_fab``, A / C / wide
     - 1.259 / 1.215 / 1.215
     - 0.789 / 0.760 / 0.764
     - 0.532 / 0.511 / 0.518

The wider outline spreads ``clk_pix``'s registers further: its earliest register path in the slow model is 0.140 ns
earlier than A's and its latest 0.200 ns later. The largest moves of port arcs at slow against A's are the clock to
output of ``s_pix_tready`` (+1.064 ns) and the setup and hold arcs of ``scan_in[2]`` (-0.900 and +0.897 ns). The chip
should time its paths to and from the derivative with the derivative's own views.

The hand-off extraction of run w04, with antenna diodes counted as loads, finds no pin over the SDC's fanout limit.
In run w03 it found ``place13900/X``, a repair buffer whose net took four antenna diodes in routing, at a fanout of 10
against 8, where sign-off, which leaves the diodes out, counts 6. The derivative's repair after routing now splits
such a net behind a buffer, the diodes staying beside the gates they serve (``flow/eco.tcl``, ``ECO_FANOUT_SPLIT``);
in w04 it split that net and one more.
