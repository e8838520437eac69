Halite-FCMP wide-tile interface
===============================

``halite_fcmp_wide`` is the compressor of the wide detector module, whose chip reads two sensors side by side as one
2,048 x 256 tile. It carries revision C's function, ports, clocks, registers and resets, which are revision B's as
the Halite-FCMP interface description gives them, on a tile twice as wide. Row padding and the FIFO_HIGH bit are
always present, since C folds in both of B's changes. This document gives only what differs from that description.
Every rule that it does not change holds as written there, and the last section lists them by section.

Tile and frame
--------------

A row of the tile is 512 beats, and ``s_pix_tlast`` is expected high on the 512th beat of each row (beat 511) and
low on every other beat of a frame. Beat ``j`` of row ``r`` still carries tile columns ``4*j`` to ``4*j+3``, and
count ``i`` of the beat goes to lane ``i`` as lane column ``j``. A frame is opened by a frame start as before and
holds exactly the next 131,072 beats that are taken. A beat whose ``s_pix_tlast`` disagrees sets FRAME_ERROR and is
treated as if it had its expected value, so the frame still ends after 131,072 beats.

.. list-table:: Tile figures
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Revision C
     - Wide derivative
   * - Tile (columns x rows)
     - 1,024 x 256
     - 2,048 x 256
   * - Beats a row, ``s_pix_tlast`` on beat
     - 256, 255
     - 512, 511
   * - Beats a frame
     - 65,536
     - 131,072
   * - Lane columns a lane row
     - 256
     - 512
   * - Blocks a lane row
     - 16
     - 32
   * - Groups a row (``m``)
     - 0 to 15
     - 0 to 31
   * - Blocks a row, a frame
     - 64, 16,384
     - 128, 32,768
   * - Frame time at 140 MHz without row gaps
     - 468 us
     - 936 us

Coded output
------------

The block format is the design plan's (section Function), with ``RICE_K_COUNT`` at 6. A block is still 16
consecutive pixels of one lane row, lane columns ``16*m`` to ``16*m+15`` for ``m`` from 0 to 31. The four blocks of
position ``m`` form group ``m``, which covers tile columns ``64*m`` to ``64*m+63``. Frame order is row by row, group
by group, and lane 0 to 3 within a group, so block ``m`` of lane ``i`` in row ``r`` is block ``128*r + 4*m + i`` of
the frame.

The header beat holds the frame number in bits 31:0 and ``0x4843_4D57`` in bits 63:32, against ``0x4843_4D50`` in
the 1,024-wide block. A host can tell the two streams apart from the first beat of any frame.

Row padding follows block 31 of lane 3, the last block of every row in frame order, up to the next stream position
that is a multiple of 32. Row ``r`` takes ``32 * ceil(bits_r / 32)`` positions, where ``bits_r`` is the sum of its
128 block lengths. For example, a row of 128 all-zero blocks is 1,152 bits and gets no padding, while a row with
one block holding a single value of 1 (21 bits) and 127 all-zero blocks is 1,164 bits and gets 20 bits of padding.
The frame-end padding to 64 bits follows the last row's padding, as in C.

.. list-table:: Frame sizes
   :header-rows: 1
   :widths: 40 20 20 20

   * - Frame
     - Beats
     - Bytes
     - Coded bits a clock
   * - Every count zero (every block 9 bits, no row padding)
     - 4,609
     - 36,872
     - 2.25
   * - Every block 280 bits (no row padding)
     - 143,361
     - 1,146,888
     - 70.0

A frame of 280-bit blocks averages more than 64 coded bits per clock, so the source is stalled by the FIFO reserve
while it is coded (design plan, section Throughput), and nothing is lost.

Registers
---------

The register map is revision B's, with STATUS bit 4 as FIFO_HIGH. FRAME_BYTES stays 32 bits. ``code_output``
counts a frame's beats in 18 bits (C counts in 17), so FRAME_BYTES holds every frame size up to the largest above,
1,146,888 bytes, without wrapping.

Frames complete at most once in 131,072 clocks of ``clk_pix`` (936 us), so firmware that reads FRAME_NUMBER and then
FRAME_BYTES within that time gets one frame's pair. FIFO_HIGH is set when a lane FIFO goes from 192 to 193 words, as
in revision B. The threshold does not grow with the row, because frame order takes the lanes block by block and a
FIFO's worst fill depends on the groups waiting, not on the row length. The section FIFO level of the interface
description holds as written, and the notes on the wide cases give each case's largest excess of a run of groups.

Line buffer
-----------

Each lane keeps its previous row in a 256 x 32 two-port SRAM. Word ``p`` (pair ``p``, 0 to 255) holds lane columns
``2*p`` and ``2*p+1`` of one row. The line buffer is not seen at the ports, but its rules are asserted at the SRAM
in the RTL, so a violation fails any bench run. In every lane row the lane follows these rules:

* Pair ``p`` is written exactly once, after lane column ``2*p+1`` of the row has been taken, so the write port runs
  once for every two pixels.
* In rows 1 to 255, pair ``p`` of the previous row is read exactly once, before lane column ``2*p`` is predicted and
  after the previous row wrote it. The odd column is kept in a register until column ``2*p+1`` is predicted. Row 0
  takes its upper neighbours as zero and reads nothing.
* The read of pair ``p`` comes at least two clocks before the write of pair ``p`` in the same row.
* The two ports are never enabled on one address in the same cycle.
* Neither port is enabled in two consecutive cycles of ``clk_pix``, nor for anything but these accesses. So each
  port runs at most every other pixel, half of revision C's rate.

With ``scan_mode`` at 1 the SRAMs are disabled, as in C. The contents at power-up and after a pixel reset do not
matter, because a frame starts at row 0.

Performance
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Target
     - Limit
     - Measured by
   * - Throughput
     - 4.0 pixels per clock
     - The bench's workload run, ``FIGURE pixels_per_clock`` (four times the beats taken divided by the clocks in
       which ``s_pix_tvalid`` was high), with the output always ready.
   * - Block latency
     - at most 30 clocks
     - The latency simulation with internal probes, from a block's last pixel to the funnel's intake of its last
       word, with nothing waiting ahead (design plan, section Latency). Row ends are included.
   * - Power
     - at most 61.0 mW
     - Sign-off on the final layout with the workload run's activity, typical corner, mode ``func``.

The workload case holds two frames of sparse counts with some dense rows, sent with row gaps, and is the run whose
activity gives power.

Unchanged from revision C
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Section of the Halite-FCMP interface description
     - In the wide derivative
   * - Ports
     - The same ports, widths, clocks and register exceptions. ``s_pix_tlast`` marks beat 511 of a row.
   * - Pixel input
     - The same handshake and ``s_pix_tready`` rule, with the frame of 131,072 beats above.
   * - Frame timing
     - Unchanged, including the outcomes of a frame start and the 8-clock lead.
   * - Coded output
     - Unchanged apart from the header constant. Frames leave in the order in which they opened.
   * - Row padding (revision B)
     - Always present, after block 31 of lane 3, with the count above.
   * - AHB-Lite registers
     - Revision B's map and access rules.
   * - Events and their timing
     - Unchanged apart from the frame interval of 131,072 clocks.
   * - FIFO level (revision B)
     - Unchanged, 192 words and a reserve of 24 free words.
   * - Resets
     - Unchanged, at least 8 cycles of ``clk_fab`` and 24 cycles of ``clk_pix``, with the same outcomes.
   * - Test ports
     - Unchanged, eight chains with chains 0 to 6 on ``clk_pix`` and chain 7 on ``clk_fab``.
