Halite-FCMP design plan
=======================

Halite-FCMP is the lossless frame compressor of the detector module's back-end chip. It takes a 1,024 x 256 tile of
16-bit photon counts, four counts per clock, and sends every frame out as a 64-bit stream of coded blocks behind a
header that carries the frame number. It is one flat block, ``halite_fcmp``, in IHP SG13G2 with eight SRAMs, closed
at a 140 MHz pixel clock. Revision A is signed off first. Revision B adds row padding and a FIFO level flag by a
metal-only ECO on revision A's routed database.

The ports and registers are specified in the interface description, which is the document to verify from. This
plan gives the function, the units that carry it out, and the sizes, margins, clocks and floorplan behind them.

Function
--------

Column dealing
~~~~~~~~~~~~~~

A beat of the pixel stream carries four counts. Count ``i`` of beat ``j`` of a row is tile column ``4*j + i`` and
goes to lane ``i``, so each of the four lanes sees its own image of 256 x 256 pixels at one pixel per clock. The
lanes run in lockstep. Within a lane, pixel ``(r, c)`` is row ``r`` and lane column ``c`` (beat ``c`` of row ``r``).

Prediction and mapping
~~~~~~~~~~~~~~~~~~~~~~

Each lane predicts pixel ``x = (r, c)`` from its own neighbours: the left pixel ``a = (r, c-1)``, the upper pixel
``b = (r-1, c)`` and the upper-left pixel ``d = (r-1, c-1)``. A neighbour outside the lane's image reads as zero, so
row 0 uses no stored row and column 0 has ``a = d = 0``. The prediction is the median edge predictor::

    if d >= max(a, b):   p = min(a, b)
    elif d <= min(a, b): p = max(a, b)
    else:                p = a + b - d

``a + b - d`` lies between ``min(a, b)`` and ``max(a, b)`` in the third case, so ``p`` always fits in 16 bits.
The residual ``e = (x - p) mod 2^16`` is read as a signed 16-bit number and mapped to the unsigned value
``v = (e << 1) xor (e >> 15)`` (arithmetic shift, 16 bits). Small residuals of either sign give small values:
residuals 0, -1, +1, -2 map to 0, 1, 2, 3.

Blocks
~~~~~~

A block is 16 consecutive pixels of one lane row, lane columns ``16*m`` to ``16*m + 15``, so each lane row holds 16
blocks. Pixel ``i`` of a block is lane column ``16*m + i``. Every block is coded on its own in one of two forms, and
the shorter one is sent.

Each block starts with a 4-bit mode field. Modes 0 to ``K-1`` are Rice codes with parameter ``k = mode``, where
``K`` is the top parameter ``RICE_K_COUNT``. Mode 15 is the bit-shuffled form. The other codes are reserved and are
never sent.

*Rice form.* Each of the 16 values is coded in pixel order. With ``q = v >> k``, a value with ``q < 16`` is sent as
``q`` one bits, a zero bit, and then the ``k`` low bits of ``v``. A value with ``q >= 16`` is sent as 16 one bits
followed by all 16 bits of ``v``. A value costs ``q + 1 + k`` bits, or 32 bits in the escape case.

*Bit-shuffled form.* Let ``n`` be the number of the highest bit plane that is non-zero in any value of the block,
plus one (0 for an all-zero block, up to 16). The form sends ``n`` in 5 bits. For ``n >= 2`` it then sends one flag
bit for each plane ``0`` to ``n-2``, in that order, which is 1 when that plane holds a one bit in some value. Plane
``n-1`` is non-zero by definition and has no flag. Then each non-zero plane ``t`` is sent as a 16-bit word, from
plane 0 upward, in which bit ``i`` is bit ``t`` of pixel ``i``'s value. An all-zero block is 9 bits long (mode and
``n``).

*Choice.* The cost of the Rice form with parameter ``k`` is 4 plus the sum of the value costs, and the cost of the
bit-shuffled form is ``4 + 5 + max(n - 1, 0) + 16 * (number of non-zero planes)``. The block takes the form with the
smallest cost. A tie goes to the bit-shuffled form, and among Rice parameters to the smallest ``k``. The
bit-shuffled form never exceeds ``4 + 5 + 15 + 256 = 280`` bits, so no block sent is longer than 280 bits, although
a Rice form on its own can reach 516.

*Bit order.* All fields are packed least significant bit first. A field of ``w`` bits with value ``f`` puts bit 0
of ``f`` at the current stream position, bit 1 at the next position, and so on. The unary part of a Rice value is
sent one bit at a time, ones first. The stream position of a frame's coded data counts from bit 0 of the first beat
after the header.

For example, a block whose 16 values are all zero costs 9 bits bit-shuffled and 20 bits as Rice with ``k = 0``, so
it is sent as mode 15 (bits ``1111``) followed by ``n = 0`` (bits ``00000``). A block with a single value of 1 costs
``4 + 5 + 0 + 16 = 25`` bits bit-shuffled against 21 bits as Rice ``k = 0``, so it is sent as Rice.

Frames
~~~~~~

A frame is opened by a frame start from the frame-timing unit and carries exactly 65,536 beats, 256 rows of 256
beats. Its output on the coded stream is one header beat, then the coded blocks of the frame in frame order, then
zeros up to the next 64-bit boundary, so a frame whose blocks end exactly on a beat boundary gets no padding.
``m_code_tlast`` marks the last beat. Frame order is row by row; within a row,
block by block (``m = 0`` to 15); and within a block position, lane 0 to 3. So the four blocks of block position
``m`` of a row form a group covering tile columns ``64*m`` to ``64*m + 63``, and a frame has 16,384 blocks.

The header beat holds the frame number in bits 31:0 and the constant ``0x4843_4D50`` in bits 63:32. The coded data
that follows is a plain concatenation of blocks with no alignment between them. A frame's byte count is eight times
the number of its beats, header and padding included.

Revision B pads every tile row. After the last block of a row (block 15 of lane 3) the stream gets zeros up to the
next stream position that is a multiple of 32, so every row starts on a 32-bit boundary and a host that knows where
the rows start can decode them in parallel. The frame-end padding to 64 bits then follows the last row's padding.
The interface description, section Row padding, gives the rule with its count.

Units
-----

The block is built from the units below. Each lane has its own copy of the lane units and of the registers that
steer them, so no flop drives more than one lane across the die.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Unit
     - Copies
     - Job
   * - ``pix_input``
     - 1
     - Input beat register, frame start register at the notch and its pipeline across the die, frame opening and
       the held start, row and beat counters, the ``s_pix_tlast`` check, the registered ``s_pix_tready``, and one
       register set per lane that deals the counts.
   * - ``lane_predict``
     - 4
     - Line buffer (``sram_2p_256x16``) holding the lane's previous row, the median predictor, the residual and the
       map.
   * - ``lane_cost``
     - 4
     - Cost of the block for every Rice parameter and for the bit-shuffled form, accumulated pixel by pixel, and the
       choice at the block's end.
   * - ``lane_encode``
     - 4
     - Double-buffered block store of 16 x 16 bits, the encoder and the 32-bit packer. It writes a descriptor word
       and then the block's words.
   * - ``lane_fifo``
     - 4
     - FIFO of 256 words of 32 bits (``sram_2p_256x32``), its pointers and its fill count.
   * - ``merge_prefetch``
     - 4
     - Reads its FIFO at one word per clock, registers the SRAM output at the macro, and keeps up to 12 words and
       the next descriptor beside the funnel.
   * - ``merge_funnel``
     - 1
     - Frame order, the bit-offset loop, the funnel shifter and the 224-bit output window.
   * - ``code_output``
     - 1
     - Frame numbers of opened frames, header beats, frame-end padding and ``m_code_tlast``, the byte count, and the
       two-entry register slice of the port.
   * - ``ahb_regs``
     - 1
     - AHB-Lite slave, registers, and every crossing between ``clk_pix`` and ``clk_fab``.

Wrappers stand between the RTL and the kit. ``sram_2p_256x16`` and ``sram_2p_256x32`` hold one
``RM_IHPSG13_2P_256x16_c2_bm_bist`` or ``RM_IHPSG13_2P_256x32_c2_bm_bist`` each, with port A as the write port and
port B as the read port, both on ``clk_pix``. They tie the BIST inputs to 0, the bit masks to all ones and
``A_DLY`` and ``B_DLY`` to 1, and hold both memory enables at 0 while ``scan_mode`` is 1. ``clock_gate`` holds one
``sg13g2_slgcp_1`` with ``scan_en`` on its test enable. ``cdc_sync`` is a chain of flops on the receiving clock, two
unless stated. ``reset_sync`` asserts its output asynchronously, releases it after two clocks, and is bypassed while
``scan_mode`` is 1.

Lane data path
~~~~~~~~~~~~~~

``pix_input`` gives each lane a registered pixel with its row and lane column. ``lane_predict`` reads the upper
pixel from the line buffer with the pixel's column as the address, registers the SRAM output straight away, and
writes the pixel back at the same address two clocks later. So the read of a column always leads the write of that
column, the read of row ``r`` at column ``c`` returns row ``r-1``, and the two ports never meet on one address in
one cycle. The left and upper-left pixels are the lane's previous pixel and previous upper pixel, held in registers
that load only on a valid pixel. Row 0 and column 0 substitute zero. The prediction and the map take one register
stage each.

``lane_cost`` adds each value's Rice cost for every ``k`` into ``K`` accumulators and ORs the values into a plane
mask. After the sixteenth value it forms the bit-shuffled cost from the mask, compares the ``K + 1`` costs with the
tie order of the Function section, and hands the mode and the block length in bits to ``lane_encode``.

``lane_encode`` stores each block's values in one half of its block store while the other half is encoded. The
encoder writes the descriptor word, then the block's bits packed least significant bit first into 32-bit words, one
word per clock. A block is at most 280 bits, so it takes at most 10 FIFO words with its descriptor, and the encoder
finishes every block within the 16 clocks that the next one takes to arrive.

.. list-table:: FIFO words of a block
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Contents
   * - descriptor
     - Bits 8:0 hold the block length in bits (9 to 280). Bits 31:9 are 0.
   * - payload ``w``
     - Bits ``32*w`` to ``32*w + 31`` of the block, for ``w`` from 0 to ``ceil(length / 32) - 1``. Bits past the
       block's end are 0.

``lane_fifo`` makes a word readable only in the cycle after its write, so the SRAM never sees a read and a write
of one address in one cycle. It reports its fill count in words (written and not yet read) to ``pix_input`` and,
in revision B, to the level flag.

Merger
~~~~~~

``merge_prefetch`` reads its FIFO whenever it has room, one word per clock, and registers the SRAM output beside the
macro. It presents the head block's descriptor and its next three payload words to the funnel.

``merge_funnel`` visits the lanes in frame order, lane 0 to 3 for each block position, and takes up to three words
(96 bits) of the current block per clock while its 224-bit window has room. The window holds ``fill`` bits. In a
clock where ``fill`` is at least 64 and ``code_output`` can take a beat, the low 64 bits leave as a beat. An intake
is placed at bit ``fill`` of the window, after any beat has left, and is allowed while that position is at most 128.
The new ``fill`` is the old one, less 64 for a beat, plus the bits taken, which is 96 or the block's remaining
length if that is less. This offset update, the funnel shifter that it selects and the window load close in one
clock, and they are the critical loop of the block. After the frame's last block the window is sent with zero
padding to the next 64-bit boundary and ``fill`` returns to 0.

Revision B's row padding is made in the same loop. Bit 0 of the window always sits at a stream position that is a
multiple of 64, because it only moves by whole beats, so ``fill`` modulo 32 is the stream position modulo 32. The
intake that ends a row's last block rounds the new ``fill`` up to a multiple of 32: the five low bits are cleared
and, when any of them was set, 32 is added. The window above ``fill`` always holds zeros, since a beat shifts zeros
in and the bits of a block's last word past its end are 0, so the rounding sends zeros. The row end is the frame
order counters' position 15 and lane 3, which revision A already decodes for the frame's last block. The new
``fill`` stays at most 224, because 224 is itself a multiple of 32, so the intake rules and the window size are
unchanged. On the frame's last row the rounding comes first, and the frame-end padding then adds 0 or 32 bits.

``code_output`` queues the frame numbers of opened frames (two entries, since a frame cannot open until the one
before it has taken its last beat, and the lane FIFOs hold less than a quarter of a frame of even the sparsest
blocks). It sends the header of the next frame, then lets the funnel's beats through, marks the frame's last beat,
and counts the frame's bytes. The register slice has two entries so that ``m_code_tready`` can be used directly as
its load enable.

Registers and crossings
~~~~~~~~~~~~~~~~~~~~~~~

The pixel side of ``ahb_regs`` turns each event (a frame completed, a framing error, a dropped beat) into a flip of
its own toggle register. A pending flag catches each event, and a toggle flips only if it has not flipped in the
last 4 clocks, so that every level lasts longer than a period of ``clk_fab`` and is sampled. After ``rst_pix_n``
is released no toggle flips for 16 clocks, which keeps new events behind the fabric side's view of the reset. A
completed frame also loads its number and byte count into held registers of ``clk_pix``, which are never reset and
change only once a frame.

The fabric side passes each toggle through three flops and compares it with a reference register. A difference sets
the sticky bit, and for the frame toggle it also loads FRAME_NUMBER and FRAME_BYTES from the held registers, so all
three change at one edge. The held registers are stable for a whole frame around that edge, which makes them a
qualified crossing. ``rst_pix_n`` reaches ``clk_fab`` through an ordinary two-flop synchronizer, whose output
changes only on ``clk_fab`` edges. While it shows the pixel domain in reset, and for the first 12 cycles after
``rst_fab_n`` is released, the references load the synchronized toggles and nothing is recorded. An event needs
about four cycles to pass the synchronizer, so the cut-off seen at the pins falls near the eighth cycle. The toggles take
one stage more than the reset copy, so a pixel reset is seen before the toggles that it clears.

Revision B adds a fourth event, FIFO_HIGH. Each ``lane_fifo`` raises a one-clock pulse in the clock after its fill
goes from 192 to 193 words. The fill moves by at most one word a clock, so the crossing is a fill of 193 words in a
clock after one with 192, and one register (``at_high_level``) holds the previous clock's comparison. The pulse is
taken from registers only, since the FIFO's read enable comes late in the clock and the pulse crosses the block to the
toggle in ``ahb_regs``. The four pulses are ORed into a fourth ``event_toggle``, whose pending flag and spacing keep
two lanes that cross in the same or nearby clocks from cancelling each other's flip. The fabric side has a fourth
three-flop synchronizer, reference bit and sticky bit, which work exactly as those of the other three events. No
FIFO can hold 193 words within the 16 clocks after a pixel reset, so the toggle's start-up wait costs nothing here.

ENABLE reaches ``clk_pix`` through a two-flop synchronizer. Its flops are reset by the copy of ``rst_fab_n`` that a
``reset_sync`` on ``clk_pix`` makes, and not by ``rst_pix_n``, so a frame start right after a pixel reset sees the
current ENABLE. BUSY reaches ``clk_fab`` through a two-flop synchronizer.

Throughput
----------

The frame rate sets the pixel clock. A frame is 262,144 counts, or 65,536 beats, and 2,000 frames a second need
131.1 million beats a second. At 140 MHz that is 93.6% of the clocks, which leaves 6.4%, about 17 clocks a row,
for row gaps. The block takes a beat in every clock in which one is offered, as long as the coded output averages
less than 64 bits per clock, which is 16 bits per count.

The lanes never stall on their own. Each lane codes one pixel per clock and one block every 16 clocks, and its
encoder finishes a block in at most 10 clocks. The merger takes one piece of a block a clock, up to three words, so a
block of 280 bits takes three intakes and a group of four blocks at most 12 of its 16 clocks. With only two words of
intake per clock, a block's partial last pair would cost a clock of its own, and groups of 200-bit blocks would
saturate the merger at 50 bits per clock.

The intake count is not the whole story, because a clock is lost for the output whenever the window holds less than
64 bits while blocks wait, and a clock is lost for the intake whenever the window has no room. The window size and
the intake rule keep both losses from adding up. Take a group of 280, 193, 193 and 193 bits. A 193-bit block goes in
as 96, 96 and 1 bits. With a 160-bit window and intake up to position 64, a 96-bit intake at position 64 fills the
window, so the next clock has no room, and the block's 1-bit last intake can leave the window below 64 bits, so the
clock after it sends no beat. Four such blocks then need all 16 clocks of their group, and the FIFOs grow by about
four words a row. The 224-bit window takes an intake while the position after a beat is at most 128. When intake
runs ahead of the output, the window fills until intakes wait for room, and then it holds at least 64 bits in every
clock. When the output runs ahead, intakes are taken in every clock and a group takes at most 12. Between the two,
short last intakes cost output clocks only while the window is nearly empty.

A clock-level model of these rules (``model/intake_model.py``, ``make intake-model``) repeats every group of four
block lengths from 9 to 280 bits (the 27 lengths 32k, 32k+1, 32k+16, 279 and 280) that sums to at most 1,023 bits,
and 400 random sequences of one to six groups under 1,024 bits a group on average, each at four pixels a clock. With
the 224-bit window no FIFO backlog grows, so the 64-bit output port is the only limit. With the 160-bit window many
of the same shapes fall behind, and a 192-bit window still falls behind on some. The model leaves out the prefetch,
which reads one word a clock per lane and so needs at most 10 of a group's 16 clocks, and the frame header. The
testbench's throughput run (``make throughput``) sends both shapes above (the second is 280, 280, 220 and 220 bits,
62.5 bits per clock) at a beat every clock from empty FIFOs, in every level.

``s_pix_tready`` falls when any lane FIFO has fewer free words than the reserve, which covers every word that the
lane can still write from pixels already taken: the block being encoded, the block being collected, the pixels in
the prediction and cost stages, and the beats taken in the clocks before the registered ready has fallen. The
reserve is 24 words. ``room`` is judged on the fill after the current clock's write and read, and the registered
``s_pix_tready`` follows it one clock later, so two more beats can be taken after ``room`` falls, and three more
sit in the input pipeline of ``pix_input``. The words still to come from pixels already taken then belong to two
blocks at most, the block that those pixels can complete and the one before it, which may still be coding. Each
is a descriptor and at most 9 payload words, which makes 20. Any earlier block ended at least 32 pixels before and
has written its last word, since a block's last word comes at most 20 clocks after its last pixel. That argument
has two clocks to spare with the input pipeline, so we keep four words more. When the output is slower than the
coded data for long enough, the FIFOs fill to the reserve and the source is held back. No block is lost or
reordered.

The testbench's workload run sends sparse frames with some dense rows with the output always ready, and prints
``FIGURE pixels_per_clock``, which is four times the beats taken divided by the clocks in which ``s_pix_tvalid`` was
high. The specification's goal is 4.0.

Latency
-------

A block's last coded word has left when the funnel takes it into the window. From the block's last pixel to that
point, the limit is 30 clocks, with ``m_code_tready`` high since that pixel and no earlier block in frame order (its
own group included) still holding words in a FIFO or in the merger when the block's first word is written. Because
the lanes write a group's blocks in the same clocks, the limit covers the blocks of lane 0, and the last block of a
row or a frame when the other blocks of its group are at most 64 bits each.

.. list-table:: Latency of a block with nothing waiting ahead of it
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Clocks
   * - input register, line buffer read, prediction and map
     - 4
   * - last cost update and choice of form
     - 2
   * - descriptor and up to 9 words into the FIFO, one per clock
     - 10
   * - FIFO write, read and prefetch register
     - 3
   * - funnel intake of the last word
     - 1
   * - total (limit 30)
     - 20

The built design spends two more clocks in the input stage, which carries each beat through as many registers as
the frame start takes to cross the die, and a Rice block led by escape codes can hold its last word in the packer
for up to four more clocks. The latency simulation measures at most 23 clocks over the synthetic, workload and
dense frames.

The beat that holds the word leaves as soon as it is full, or at the frame's end. We add no flush on idle, because a
fill code would make the coded stream depend on the input's timing and would cost bandwidth on sparse frames. So the
port-to-port time of a block is longer and has no bound while the input pauses. A lane 3 block behind three 280-bit
blocks of its group waits for about 34 clocks, set by the 64-bit output, and a row's tail waits for the next row's
first blocks. The latency simulation measures the bounded case with internal probes and reports both of the others
without a limit.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 22 42

   * - Clock
     - Port
     - Period
     - Uncertainty (setup, hold)
     - Drives
   * - ``clk_pix``
     - ``clk_pix``
     - 7.142 ns
     - 0.21 ns, 0.05 ns
     - input stage, lanes, merger, both ports of all eight SRAMs
   * - ``clk_fab``
     - ``clk_fab``
     - 20 ns
     - 0.60 ns, 0.05 ns
     - AHB-Lite slave and its registers

The clocks are asynchronous. Mode ``func`` times them as above, with ``scan_mode`` and ``scan_en`` at 0. Mode
``shift`` runs both clock ports at 40 ns with 1.2 ns of setup and 0.05 ns of hold uncertainty, and holds
``scan_mode`` and ``scan_en`` at 1. Setup is signed off at slow_1p08V_125C, hold at slow_1p08V_125C and
fast_1p32V_m40C, and power and drop at typ_1p20V_25C, with 5% on-chip variation on cells and nets.

Paths between the clocks pass only through the synchronizers and the qualified statistics registers of
``ahb_regs``. They are bounded by a maximum delay of 7 ns (one ``clk_pix`` period, well below the 20 ns that the
qualified pair stays stable around its capture) and have no hold check.

Port budgets
~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the block's registers. Every port is driven by
``sg13g2_buf_4`` and loaded with 15 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Interface
     - Budget
     - Margin
   * - pixel stream, in and out
     - 2.9 ns
     - 4.24 ns inside the block for a pin-to-register path
   * - frame timing, in
     - 2.5 ns
     - 4.64 ns to the register at the notch
   * - coded stream, out and in
     - 3.6 ns
     - 3.54 ns, taken mostly by ``m_code_tready`` to the slice's load enables
   * - AHB-Lite, in and out
     - 9 ns
     - 11 ns, used by ``ahb_hwdata`` into the addressed register and by the read multiplexer

Resets
------

Each reset is asserted asynchronously and released synchronously to its own clock by the chip's reset controller,
as AHB already requires of HRESETn. So each domain's flops take their own reset directly, and recovery and removal
are timed against its clock. A synchronizer on a domain's own reset would hold it in reset for two more clocks and
lose a transfer in the first cycle after release. A copy of each reset enters the other domain. ``rst_fab_n``
reaches ``clk_pix`` through a ``reset_sync``, and ``rst_pix_n`` reaches ``clk_fab`` through a plain two-flop data
synchronizer, so that it can't tear a capture of the frame statistics. The interface description gives what each
reset does and its minimum length of 8 ``clk_fab`` and 24 ``clk_pix`` cycles. The length covers the copy of
``rst_pix_n`` (three ``clk_fab`` edges to assert), the flush of the three-flop toggle synchronizers behind it, and
the two ``clk_pix`` edges of the ``reset_sync`` with room to spare.

Test structures
---------------

Every flop is a scan flop, and there are eight chains, seven on ``clk_pix`` and one on ``clk_fab``. They are
balanced within each clock and never end on a synchronizer's first stage. Clock gates take ``scan_en`` as their test
enable, so every gated flop is clocked while shifting. ``scan_mode`` bypasses the reset synchronizer and disables the
SRAMs, whose outputs are then held.

Spare groups hold two NAND2, two NOR2, an inverter, a MUX2, an A21OI, an O21AI and an antenna diode, and every
two of every three groups a scan flop as well, about 3% of the standard-cell area in all. They sit on a triangular
lattice with the density of a 110 um square grid (118 um between groups in a row, rows 102 um apart and offset by
half a spacing), which puts one within 68 um of every point of the L. That leaves 12 um for the cells that later
stages move or add, so that a group is within 80 um of every cell of the final layout. Cells beside the SRAMs, where
lattice points are dropped, get groups of their own, and the lattice is denser around the offset register and
around ``ahb_regs``, where every group has a flop. Their flops are on leaves of ``clk_pix``, or of ``clk_fab`` in and
around ``ahb_regs`` (at least six there), and they are in the scan chains. Their inputs are tied, and so are the
flops' reset pins, high. An ECO that uses a spare flop connects the reset that its function needs.

Floorplan
---------

The outline is an L, a bounding box with the north-east corner cut out for the frame-timing unit, which must sit
beside its pads. The notch is 35% of the width and 40% of the height. It has no rows, cells, wires or grid of ours,
and the LEF abstract shows the L.

The size was set once, from the netlist frozen with the RTL, and is now fixed in the floorplan script, so that a
change of synthesis settings can't move it. Before synthesis we estimated 600,000 um2 of cells and 615,150 um2 of
SRAM (four line buffers of 420 x 137 um and four FIFOs of 703 x 137 um). The frozen netlist has 651,353 um2 of cells,
so at the specification's starting utilization of 52% the L needs (651,353 + 615,149) / 0.52 = 2.436 mm2 of core.
Keeping the bounding box in the proportions 1,900 : 1,450 and the notch at 35% of the width and 40% of the height,
with a core margin of 10.08 um across and 11.34 um up (whole tracks and rows), gives the outline below. The die is
1,955.52 x 1,493.10 um (2,919,787 um2 of bounding box, notch included), and the notch starts at (1,271.04, 895.86).
The core inside the L is 2.437 mm2. Replicating the pixel input's position counter per lane pair later added
2,400 um2 of cells, so the starting utilization is now 52.1%.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - x (um)
     - y (um)
   * - Die
     - 0 to 1,955.52
     - 0 to 1,493.10
   * - Core
     - 10.08 to 1,945.44
     - 11.34 to 1,481.76
   * - Notch (die)
     - 1,271.04 to 1,955.52
     - 895.86 to 1,493.10
   * - Inner corner of the L in the core
     - 1,260.96
     - 884.52

Each lane is a horizontal SRAM strip, with the line buffer at the west end and the FIFO 40 um east of it, and the
lane's logic in the channel that the SRAM pins face. Lane 0 runs along the north edge with its pins down, and lane 1
below it with its pins up, so they share the channel between them (channel A). Lanes 3 and 2 do the same from the
south edge up (channel B). The backs of lanes 1 and 2 face each other 46 um apart, a little over the SRAMs' minimum
spacing, and each channel is 416 um high. The strips start 20 um inside the core's west edge and end at x = 1,193 um.
``merge_funnel`` and ``code_output`` sit below the notch against the east edge, where the four FIFOs' read data meet,
with ``ahb_regs`` south of them. The SRAMs stay R0 or MX, at least 40 um apart and 20 um from the core edge.

A strip is a wall for north-south wires. Metal2 and Metal4, the only upright signal layers, are blocked over the
SRAMs, and no upright layer lies above Metal4. So a net crosses a strip only at its ends or in the 40 um gap between
the line buffer and the FIFO, and a cell standing in such a gap would have nowhere to route. The floorplan therefore
has no rows between a line buffer and its FIFO, between the core's west edge and a strip, between the backs of lanes 1
and 2, or behind lanes 0 and 3 at the core's edge. Run a07 put ``pix_input`` in a 160 um band between the backs of
lanes 1 and 2, so every count crossed a strip to reach its lane, and the placer spread lane 2's predictor and cost unit
to both sides of its strip (a07's worst path, 0.555 pF and 3.5 ns of slew on ``mapped_value``).

The pixel input now enters where its lanes are. The counts of lanes 0 and 1 (``s_pix_tdata[31:0]``) enter at the west
end of channel A, those of lanes 2 and 3 at the west end of channel B, each lane's counts on its own side of the
channel. Their pin registers and pipeline stages are placed in that channel. ``s_pix_tvalid``, ``s_pix_tlast`` and
``s_pix_tready`` enter with lanes 2 and 3, and the frame logic of ``pix_input`` sits in channel B. Each pair has its
own copy of the beat position counter, so only a few control nets cross from channel B to channel A.

.. list-table:: Strip crossings that the floorplan allows
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Nets
     - What crosses
   * - west end and line-buffer gap of lanes 1 and 2
     - up to 24
     - the beat-valid term and the FIFO room of lanes 0 and 1 between ``pix_input``'s frame logic and channel A,
       and the reset and scan-enable trees
   * - east end of every strip
     - not counted
     - each FIFO's read data and its prefetch unit's control on their way to the funnel
   * - lanes 0 and 3
     - 0
     - nothing lies behind them

The floorplan check counts, on the placed database, the lane cells (``gen_lane[i]`` and ``gen_prefetch[i]``) beyond
their strip's back edge, and the signal nets with pins on both sides of a strip, both within the strip's length less
its last 200 um, where the read data turns toward the funnel. It fails on any cell in a gap, above the crossing counts in
the table, and on any lane cell beyond its strip, except up to eight registers of lane 1's prefetch unit. The funnel
below the notch draws that unit's control registers south, and a placement from the same netlist at a different
thread count left two of them in the east part of channel B, 10 to 50 um past the east crossing.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Edge
   * - ``s_pix_*``
     - west
   * - ``m_code_*``
     - east, below the notch
   * - ``ftu_*``
     - the notch's inner edges, near the inner corner
   * - ``ahb_*``, clocks, resets, ``scan_*``
     - south

Power grid and clock trees
--------------------------

Metal1 carries the follow-pin rails. Metal5 straps run east-west over the SRAMs and join their Metal4 supply pins.
TopMetal1 straps run north-south and TopMetal2 straps east-west over the whole L, and the TopMetal2 straps are the
block's supply pins. Signals route on Metal1 to Metal5. The static drop stays under 2% on VDD and on VSS.

The ``clk_pix`` tree enters at the south edge and carries the lane, merger and input flops and the 16 SRAM clock
pins, with a fanout of at most 8. It clocks each SRAM about 0.7 ns ahead of its flops at the slow corner. The SRAM
inputs need up to 1.03 ns of hold on data and mask and 0.85 ns on address at that corner, which no plain
flop-to-SRAM path gives, and the advance leaves the read path (5.32 ns clock to data) about 1.7 ns for the wire to
its capture register. The ``clk_fab`` tree stays in the ``ahb_regs`` region.

Offset loop margin
------------------

Revision B pads each row to a 32-bit boundary in the offset loop, with about six gates from spare cells and longer
wires, which we estimate at 2.1 to 2.2 ns at the slow corner with variation. So revision A keeps at least 2.5 ns of
setup slack on the offset register's D inputs, and at least five spare groups sit within one grid pitch of that
register. The loop itself is short because everything that the next ``fill`` needs is registered a clock ahead:
the intake size of the current block (at most 96 bits, or its remaining length), whether the intake ends the block,
and whether ``code_output`` can take a beat. The next ``fill`` is then an 8-bit add and a subtract of 64 behind two
gates of select, about 3 ns at the slow corner, and a copy of ``fill`` drives the shifter's selects so that their
fanout stays out of the loop.

Timing closure
--------------

Setup and hold are closed on global-route parasitics before the detailed route, because the detailed router only
adds length. The setup margin at that stage stands for what detailed routing and extraction take from the
global-route figure. On run a08 the 372 worst global-route endpoints came out 0.032 ns better on average once
extracted, and 0.453 ns worse at the worst, so the global route repairs setup with 0.45 ns of margin. Hold is
repaired there with 0.08 ns, which left 0.046 ns at the fast corner at sign-off in run a08. Capacitance
is repaired with 25% of margin: lane 1's FIFO output ``B_DOUT[29]`` was under 90% of its 64 fF limit at global
route in run a08 and 68.7 fF at the slow corner once extracted. The repair after the detailed route works on
extracted parasitics with margins of 0.02 ns.

Revision B
----------

Revision B adds two changes, each a script on revision A's routed database with its RTL change as a patch in
``eco/``. Revision A's RTL, testbench and flow stay as they are, and make applies the patches to a copy. Every rule
of this plan and of the interface description holds for both revisions, except those in the table.

.. list-table:: Rules that differ between the revisions
   :header-rows: 1
   :widths: 34 33 33

   * - Rule
     - Revision A
     - Revision B
   * - End of a tile row in the coded stream
     - The next row's first block follows at once.
     - Zeros up to the next multiple of 32 of the stream position (interface description, section Row padding).
   * - Frame-end padding and byte count
     - Zeros to the next 64-bit boundary, counted in the byte count.
     - The same, after the last row's padding, and the byte count includes every row's padding.
   * - STATUS bit 4
     - Reserved, reads 0, and a write to it is ignored.
     - FIFO_HIGH, sticky, cleared by writing 1 (interface description, section FIFO level).
   * - Expected output of the generated cases
     - ``tests/cases``
     - ``tests/cases/revb``, with the input beats of revision A's case of the same name.

The row padding adds no register. Its logic sits between the sum that revision A loads into ``fill`` and the D inputs
of ``fill`` and its copy: the AND of the row end with the intake that ends a block, an OR of the sum's five low bits,
an increment of the three high bits by that OR, and a select that clears the five low bits and takes the incremented
high bits. It is about six gates deep, but it changes all eight bits, so it takes more cells than gates in its depth.
FIFO_HIGH adds one register in each lane, ``at_high_level``, and its event is the AND of that register with the fill
equal to 193. It adds seven more ``clk_pix`` flops (the toggle, its pending flag and its five-bit wait counter) and
five ``clk_fab`` flops (three synchronizer stages, the reference and the sticky bit). Revision B uses spare cells
only, no cell is added or moved, and every layer below Metal1 matches revision A, fill included.

The 160 MHz grade
-----------------

The detector's faster variant reads its tiles at 2.25 kHz, which with the same 7% for row gaps needs 157.8 MHz at four
pixels per clock. Its module chip runs ``clk_pix`` at 160 MHz, and its compressor ``halite_fcmp_f160`` carries
revision C's function and clock gating in revision A's outline, notch, pins, pin order, SRAMs and scan ports, with
``RICE_K_COUNT`` at 6. Every rule of this plan holds for the grade except those below.

.. list-table:: What the grade changes
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Revision C
     - 160 MHz grade
   * - ``clk_pix`` period
     - 7.142 ns
     - 6.25 ns
   * - ``clk_pix`` uncertainty (setup, hold)
     - 0.21 ns, 0.05 ns
     - 0.21 ns, 0.05 ns, since jitter does not shrink with the period
   * - port budgets in ``func``
     - pixel 2.9, frame timing 2.5, coded stream 3.6, AHB-Lite 9 ns
     - the same in ns, since the neighbours' delays do not shrink either
   * - bound on a crossing between the clocks
     - 7.0 ns
     - 6.0 ns, in both modes
   * - SRAM clock advance at the slow corner
     - 0.65 ns
     - 0.8 ns
   * - power on the workload, typical corner, ``func``
     - at most 61.0 mW
     - at most 69.7 mW, the same energy per pixel

The constraints, the synthesis and the stage scripts are shared with the revisions and take the grade's figures from
the environment (``f160/README.rst``). Throughput and latency are counted in clocks and stay as they are: 4.0 pixels
per clock, and at most 30 clocks from a block's last pixel to the window write of its last word, which is 187.5 ns at
160 MHz.

Margins at 6.25 ns
~~~~~~~~~~~~~~~~~~

A flop-to-flop path keeps 6.25 - 0.21 = 6.04 ns less the capture flop's setup time. Inside the block the pixel
stream keeps 6.04 - 2.9 = 3.14 ns, frame timing 3.54 ns and the coded stream 2.44 ns, each counted from the mean clock
arrival. The SRAMs' clock-to-data of up to 5.57 ns at the slow corner leaves a read only the clock advance, less the
uncertainty and the capture flop's setup, for its wire to the flop that captures it. At 0.65 ns that was about 0.1 ns
in trial f01. The SRAM inputs need up to 1.05 ns of hold at the slow corner, which a flop's clock-to-output of about
0.4 ns and an advance of 0.65 ns just cover, while their setup times (0.3 to 0.5 ns on the enables) take the advance
from the paths that feed them. We set 0.8 ns, which gives each read 0.15 ns more and each SRAM input path 0.15 ns
less, a path that had more than 0.3 ns to spare in f01.

The pixel reset's copy into ``clk_fab`` is the one crossing close to its bound. Its 2.9 ns budget counts from the
mean ``clk_pix`` arrival, about 2.5 ns at the slow corner, and the 6.0 ns bound counts from the clock's source, so
the port's wire to the first synchronizer stage and that stage's setup time share about 0.6 ns. The clock-tree stage
drives that stage from the port through a buffer of its own.

RTL
~~~

The grade starts from revision C's RTL with no change, and each change is judged at placement and global route
against the path-class account of trial f01 (``runs/f01_account.rst``). C's RTL reaches 6.25 ns there only with the
repair's whole effort at global route. The plan's changes move work ahead of the loops without adding a clock. The
merger registers the next cycle's intake words a clock ahead, from each prefetch's offers for take and no take, with
the prefetch's ``read_word`` bypass kept, while fill, the beat and the window stay in one cycle, because
``code_output``'s registered ``beat_ready`` promises room only for a beat in that cycle. Trial f02 showed that change
moving the merger's limit to the arriving word and ending worse at global route (``runs/f02_merger_intake.rst``), so
it is not in the grade. The lanes' changes (trial f03, ``runs/f03_lane_timing.rst``) improved the global route but
came out worse once routed, so the grade's RTL is still revision C's.
