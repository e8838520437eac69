Halite-FCMP interface
=====================

``halite_fcmp`` has four interfaces on two clocks. The pixel input, the coded output and the frame-timing inputs run
on ``clk_pix``. The AHB-Lite register slave runs on ``clk_fab``. The two clocks are asynchronous. This document gives
what is seen at the ports and in the registers, and is complete enough to verify the block from. The coded format
itself is specified in the design plan, section Function.

Two revisions are delivered. Revision B is revision A with two changes: the coded output pads every tile row to a
32-bit boundary, and STATUS bit 4 becomes the sticky bit FIFO_HIGH. A rule below holds for both revisions unless it
names one of them.

Ports
-----

Every input goes into a register next to its pin and every output comes from a register, with three exceptions.
``ahb_hrdata`` is a register-select multiplexer behind the registered address phase. ``ahb_hwdata`` feeds the
addressed register directly during its data phase. ``m_code_tready`` drives the load enables of the output register
slice.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_pix``
     - in
     - 
     - Pixel clock, 140 MHz (7.142 ns).
   * - ``rst_pix_n``
     - in
     - ``clk_pix``
     - Pixel-domain reset, active low, asserted asynchronously and released synchronously to ``clk_pix``.
   * - ``clk_fab``
     - in
     - 
     - Fabric clock, 50 MHz (20 ns), asynchronous to ``clk_pix``.
   * - ``rst_fab_n``
     - in
     - ``clk_fab``
     - Fabric-domain reset (AHB HRESETn), active low, asserted asynchronously and released synchronously to
       ``clk_fab``.
   * - ``s_pix_tdata[63:0]``
     - in
     - ``clk_pix``
     - Four 16-bit counts. Count ``i`` is bits ``16*i+15:16*i``.
   * - ``s_pix_tvalid``
     - in
     - ``clk_pix``
     - A beat is offered.
   * - ``s_pix_tlast``
     - in
     - ``clk_pix``
     - The beat is the last of a tile row (beat 255 of the row).
   * - ``s_pix_tready``
     - out
     - ``clk_pix``
     - The block takes a beat at the next rising edge if ``s_pix_tvalid`` is high.
   * - ``m_code_tdata[63:0]``
     - out
     - ``clk_pix``
     - Coded stream beat.
   * - ``m_code_tvalid``
     - out
     - ``clk_pix``
     - A beat is offered.
   * - ``m_code_tlast``
     - out
     - ``clk_pix``
     - The beat is the last of a frame.
   * - ``m_code_tready``
     - in
     - ``clk_pix``
     - The link framer takes the beat at the next rising edge.
   * - ``ftu_frame_start``
     - in
     - ``clk_pix``
     - One-cycle frame start pulse.
   * - ``ftu_frame_number[31:0]``
     - in
     - ``clk_pix``
     - Frame number, valid with ``ftu_frame_start``.
   * - ``ahb_hsel``
     - in
     - ``clk_fab``
     - Slave select.
   * - ``ahb_haddr[7:0]``
     - in
     - ``clk_fab``
     - Byte address.
   * - ``ahb_htrans[1:0]``
     - in
     - ``clk_fab``
     - Transfer type. Only NONSEQ (2) and SEQ (3) start a transfer.
   * - ``ahb_hwrite``
     - in
     - ``clk_fab``
     - Write (1) or read (0).
   * - ``ahb_hsize[2:0]``
     - in
     - ``clk_fab``
     - Transfer size. Only a word (2) writes a register.
   * - ``ahb_hwdata[31:0]``
     - in
     - ``clk_fab``
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - ``clk_fab``
     - The previous transfer on the bus ends in this cycle.
   * - ``ahb_hreadyout``
     - out
     - ``clk_fab``
     - Always 1. The slave has no wait states.
   * - ``ahb_hresp``
     - out
     - ``clk_fab``
     - Always 0 (OKAY).
   * - ``ahb_hrdata[31:0]``
     - out
     - ``clk_fab``
     - Read data, in the data phase.
   * - ``scan_mode``
     - in
     - 
     - Test mode. Bypasses the reset synchronizers and disables the SRAMs. 0 in operation.
   * - ``scan_en``
     - in
     - 
     - Scan shift enable, and test enable of the clock gates. 0 in operation.
   * - ``scan_in[7:0]``
     - in
     - 
     - Scan chain inputs. Chains 0 to 6 are on ``clk_pix``, chain 7 on ``clk_fab``.
   * - ``scan_out[7:0]``
     - out
     - 
     - Scan chain outputs.

Pixel input
-----------

The pixel input is an AXI4-Stream slave. A beat is taken at a rising edge of ``clk_pix`` where ``s_pix_tvalid`` and
``s_pix_tready`` are both high. ``s_pix_tready`` is a register. It is low when the lane FIFOs lack room for the
pixels that the block can still take (see the design plan, section Throughput), and it is high otherwise, whether or
not a frame is open. So a source is stalled only by backpressure from the coded output.

A frame is opened by a frame start and holds exactly the next 65,536 beats that are taken, 256 rows of 256 beats.
Beat ``j`` of row ``r`` carries tile columns ``4*j`` to ``4*j+3`` of tile row ``r``. The block counts rows and beats
itself. ``s_pix_tlast`` is expected high on beat 255 of each row and low on every other beat of a frame. A beat whose
``s_pix_tlast`` disagrees sets FRAME_ERROR and is otherwise treated as if ``s_pix_tlast`` had its expected value,
so the frame still ends after 65,536 beats. This holds on a frame's last beat too. A source whose frame is
shorter or longer than 65,536 beats therefore shows as a ``s_pix_tlast`` error, and the block keeps its own count,
so the frame ends and the next one opens exactly as after a frame without error. ``s_pix_tlast`` is ignored on
beats taken with no frame open.

A beat taken while no frame is open is dropped and sets DROPPED. It is stalled like any other beat while
``s_pix_tready`` is low.

Frame timing
------------

``ftu_frame_start`` is a one-cycle pulse with ``ftu_frame_number`` valid in the same cycle. The frame-timing unit
sends it at least 8 clocks before the first beat of its frame is offered. A frame start takes effect for every beat
taken at least 8 clocks after the edge at which the pulse was sampled. A source that offers a beat sooner breaks this
rule, and the frame that such a beat joins is not specified.

ENABLE is sampled when the pulse is sampled. A frame start with ENABLE at 0 is ignored and sets no bit, so the beats
that follow are dropped and set DROPPED. A start that is ignored, with
ENABLE at 0 or as a third start, changes nothing for the beats around it.

.. list-table:: Frame start outcomes
   :header-rows: 1
   :widths: 40 60

   * - Condition when the pulse is sampled
     - Outcome
   * - No frame open, no start held
     - The frame opens.
   * - A frame open, no start held
     - The start is held with its number. It opens the next frame as the open frame's last beat is taken, also
       when the open frame had a ``s_pix_tlast`` error, on its last beat or any other.
   * - A frame open and a start already held
     - The new start is ignored and FRAME_ERROR is set.

The table reads the state before the sampling edge. So a start sampled at the edge that takes a frame's last beat
finds that frame open, and is held and opens the next frame at once, whatever ``s_pix_tlast`` carried. A held start
lets a short output stall at the end of a frame delay the next frame without losing it. Starts are handled in
the order in which they are sampled, so a second start sampled within 8 clocks of a first one that opens a frame
finds that frame open and is held. A pulse in the
first clock after ``rst_pix_n`` is released is taken like any other.

Coded output
------------

The coded output is an AXI4-Stream master. Each frame is sent as one header beat, the frame's coded blocks, and zero
padding to the next 64-bit boundary, with ``m_code_tlast`` high on the last beat. The header holds the frame number
in bits 31:0 and ``0x4843_4D50`` in bits 63:32. In revision B the blocks of every tile row are followed by row
padding (below), and the frame-end padding follows the last row's padding. ``m_code_tvalid``, ``m_code_tdata`` and
``m_code_tlast`` come from a two-entry register slice, so a beat is held unchanged until it is taken and a low
``m_code_tready`` for any number of cycles loses or repeats no beat. Frames leave in the order in which they opened.
A frame has completed when its last beat is taken.

A beat leaves once its 64 bits are coded, or at the frame's end, so the last bits of a row wait for the next row's
first blocks, and without bound while ``s_pix_tvalid`` pauses. A block's latency is bounded where its last word
enters the merger's window (design plan, section Latency).

Row padding (revision B)
~~~~~~~~~~~~~~~~~~~~~~~~

The stream position of a frame counts the coded bits after the header. Bit 0 of the first beat after the header is
position 0, and bit ``i`` of the ``n``-th beat after the header is position ``64*(n-1) + i``. In revision B the last
block of each tile row (block 15 of lane 3 in frame order) is followed by zero bits up to the next position that is a
multiple of 32. A row whose blocks end on such a position gets no row padding. So the first block of every row
starts at a multiple of 32, and row ``r`` takes ``32 * ceil(bits_r / 32)`` positions, where ``bits_r`` is the sum of
its 64 block lengths.

After the last row's padding the frame-end padding fills up to the next multiple of 64, which is 0 or 32 bits. A
frame of ``P`` positions in all (every row with its padding) takes ``1 + ceil(P / 64)`` beats, and its byte count,
eight times that, includes the row padding. For example, a row of 64 all-zero blocks is 576 bits and gets no
padding, while a row with one block holding a single value of 1 (21 bits) and 63 all-zero blocks is 588 bits and
gets 20 bits of padding. Revision A sends no row padding, and its blocks follow each other across row ends.

AHB-Lite registers
------------------

The slave answers every transfer with zero wait states and OKAY. A transfer starts at a rising edge of ``clk_fab``
where ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. The address phase is registered, and the data
phase follows in the next cycle. Registers are 32 bits wide at word addresses. ``ahb_haddr[1:0]`` is ignored.

A write takes effect at the edge that ends its data phase, with ``ahb_hwdata`` of that data phase. Only a word write
(``ahb_hsize`` = 2) changes a register. A byte or halfword write completes with OKAY and changes nothing. A read
returns the whole 32-bit register whatever its size, with the value that the register holds during the data phase.
So a read in the data phase right after a write returns the written value, and a read right after a write of one to
clear returns the cleared bit. ``ahb_hrdata`` is 0 when the data phase is not a read of a mapped register. Reads of
unmapped addresses return 0 and writes to them are ignored.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 16 8 10 56

   * - Offset
     - Register
     - Bits
     - Access
     - Function
   * - 0x00
     - CTRL
     - 0
     - RW
     - ENABLE. Sampled at each frame start. Reset 0.
   * - 0x04
     - STATUS
     - 0
     - RO
     - BUSY. A frame is open, a start is held, or a frame's output has not completed.
   * - 
     - 
     - 1
     - W1C
     - FRAME_DONE. Set when a frame completes.
   * - 
     - 
     - 2
     - W1C
     - FRAME_ERROR. Set by a ``s_pix_tlast`` error or by a frame start that is ignored while another is held.
   * - 
     - 
     - 3
     - W1C
     - DROPPED. Set when a beat is taken with no frame open.
   * - 
     - 
     - 4
     - RO
     - Revision A: reserved. Reads 0.
   * - 
     - 
     - 4
     - W1C
     - Revision B: FIFO_HIGH. Set when a lane FIFO comes to hold more than 192 words.
   * - 0x08
     - FRAME_NUMBER
     - 31:0
     - RO
     - Number of the last completed frame. Reset 0.
   * - 0x0C
     - FRAME_BYTES
     - 31:0
     - RO
     - Bytes of the last completed frame, header and padding included. Reset 0.

All other bits read 0. All other offsets are unmapped.

Events and their timing
~~~~~~~~~~~~~~~~~~~~~~~

The events behind FRAME_DONE, FRAME_ERROR, DROPPED and, in revision B, FIFO_HIGH happen on ``clk_pix`` and reach the
sticky bits within 12 clock cycles of ``clk_pix`` plus 5 of ``clk_fab``. Events of one kind that come closer
together than that may set their bit only once. A write of one clears a sticky bit at the edge that ends the data
phase. If an event sets the same bit at that edge, the bit stays set. BUSY rises within 4 clocks of ``clk_pix`` and
3 cycles of ``clk_fab`` after a frame start is sampled, and falls as late after the frame completes. BUSY falls up to
three cycles of ``clk_fab`` before the completed frame sets FRAME_DONE and updates FRAME_NUMBER and FRAME_BYTES, so
firmware that waits for a frame's end polls FRAME_DONE. A write of CTRL reaches the frame start logic within 3
clocks of ``clk_pix`` after its data phase ends.

A completed frame updates FRAME_NUMBER and FRAME_BYTES and sets FRAME_DONE at one edge of ``clk_fab``. Frames
complete at most once in 65,536 clocks of ``clk_pix`` (459 us), so firmware that reads FRAME_NUMBER and then
FRAME_BYTES within that time gets one frame's pair. Firmware that must be sure clears FRAME_DONE first and checks
after the second read that it has not been set again.

FIFO level (revision B)
~~~~~~~~~~~~~~~~~~~~~~~

Each lane FIFO holds its lane's coded words, the descriptor and payload words of each block (design plan, section
Lane data path), from their write until the merger reads them. It takes at most one word in and one word out per
clock. A FIFO_HIGH event happens at the ``clk_pix`` edge at which a lane FIFO goes from 192 to 193 words. Each lane
makes its own events, so a lane that passes 192 words while another lane is already above that sets FIFO_HIGH again
if it has been cleared. A FIFO that stays above 192 words makes no further event. The events reach FIFO_HIGH with
the timing of the section above, and a set wins over a clear at the same edge.

The fill of a FIFO is not seen at the ports, and two rules tie it to them.

* Once the first ``clk_pix`` edge after the release of ``rst_pix_n`` has passed, ``s_pix_tready`` is low in a clock
  only when a lane FIFO held more than 232 words (fewer than 24 free) in the clock before, and that FIFO passed 192
  words at least 40 clocks earlier. So if FIFO_HIGH is cleared while every lane FIFO is empty (no frame open and every opened frame
  completed, or during a pixel reset) and ``s_pix_tready`` is later low in that way, FIFO_HIGH reads 1 from the
  fifth ``clk_fab`` edge after that clock until it is cleared again or ``rst_fab_n`` is asserted.
* A lane FIFO holds only words of the lane's blocks whose last pixel has been taken and whose last bit has not yet
  been taken at the coded output, at most 10 words for each block. The pixels of a group of four blocks take at
  least 16 clocks, in which the output can take 1,024 bits. We call the excess of a run of consecutive groups its
  coded bits less 1,024 for each group, with a row's padding counted in its last group, the header beat counted in
  the frame's first group and the frame-end padding in its last. Take ``m_code_tready`` high
  from a time when every lane FIFO is empty, through frames in which no run of groups has an excess above 4,096
  bits. The bits that wait then drain within about 100 clocks, so about ten groups wait at most (100 words in a lane
  FIFO), and FIFO_HIGH stays 0. The notes on the generated cases give each case's largest excess.

Between these two cases, whether a FIFO passes 192 words depends on the merger's timing, and the ports do not
specify it.

Resets
------

Each reset clears its own domain and leaves the other one working. Each must be held low for at least 8 cycles of
``clk_fab`` and 24 cycles of ``clk_pix``, which is long enough for every crossing between the clocks to return to
idle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Outcome
   * - ``rst_pix_n`` alone
     - The open frame, a held start, the lane pipelines, the FIFOs and the merger are cleared, so revision B's FIFO
       level restarts from empty FIFOs. ``s_pix_tready`` and
       ``m_code_tvalid`` are 0 during the reset, and the output of an unfinished frame stops without its last beat.
       ``s_pix_tready`` can rise at the first edge after release. The registers keep their values, BUSY reads 0
       within 3 cycles of ``clk_fab``, and no sticky bit is set by the reset. Events in the first 16 clocks after
       release are recorded once that time has passed. An event less than 8 clocks of ``clk_pix`` plus 2 cycles of
       ``clk_fab`` before the reset may go unrecorded. A frame completion that goes unrecorded leaves FRAME_DONE as
       it was and FRAME_NUMBER and FRAME_BYTES with their old pair.
   * - ``rst_fab_n`` alone
     - CTRL, STATUS, FRAME_NUMBER and FRAME_BYTES are cleared, and the pixel domain sees ENABLE at 0 from then on,
       which takes effect at the next frame start. The pixel domain goes on, and an open frame completes. Events
       that happen before the reset without having reached STATUS, during the reset or in the first 7 cycles of
       ``clk_fab`` after it are not recorded, and events from the 16th cycle on are. An event in between may or may
       not be recorded. BUSY reads 0 in the first two cycles of ``clk_fab`` after the release and follows the pixel
       domain from the third. A transfer in the first cycle after release is taken.
   * - Both
     - Everything above. ENABLE is 0 afterwards.

No port takes a transfer while the logic behind it is in reset. During ``rst_fab_n``, ``ahb_hreadyout`` is 1,
``ahb_hrdata`` is 0 and transfers are ignored.

Test ports
----------

In operation ``scan_mode`` and ``scan_en`` are held at 0. With ``scan_mode`` at 1 the reset synchronizers are
bypassed and the SRAMs are disabled. With ``scan_en`` at 1 every flop shifts along its chain on its own clock.
Chains 0 to 6 are clocked by ``clk_pix`` and chain 7 by ``clk_fab``, each from ``scan_in[i]`` to ``scan_out[i]``.
The clock gates pass the clock while ``scan_en`` is 1. Outside scan mode ``scan_out`` carries the last flop of each
chain.
