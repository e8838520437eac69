Halite-FCMP verification
========================

The block is verified at its ports by a self-checking testbench written from the interface description, against
coded streams from the reference model. The sign-off command runs it on the RTL, measures coverage and draws
mutants. The project's own simulations add the latency measurement with internal probes, a four-state check after
reset and a scan shift through every chain. CI runs the bench, coverage and mutants on every change.

Reference model
---------------

``model/halite_model.py`` codes a frame exactly as the design plan's Function section says, and
``model/halite_decode.py`` decodes the stream on its own and returns the frame. ``model/selftest.py`` codes and
decodes every generated case, checks hand-worked blocks from the plan's text, and codes the edge case at every
``RICE_K_COUNT`` from 6 to 12. With ``--corrupt`` it flips one bit of each stream and must fail. The cases in
``tests/cases/`` are written by ``model/gen_cases.py`` at ``RICE_K_COUNT`` = 6. On the sparse workload frames, 70% of
blocks (1% hits) and 40% (3% hits) are coded bit-shuffled, which are the all-zero blocks. A block with one photon
goes to Rice ``k = 0``.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it checks
   * - ``test=workload``
     - both workload frames, exact stream, row gaps, output always ready; ``FIGURE pixels_per_clock``
   * - ``test=stalls +seed=1``
     - dense frame with random input gaps and random ready drops, every beat checked
   * - ``test=bright``
     - above 64 coded bits per clock, exact stream with the output ready and then with drops; no output gap longer
       than a group time once the input is held back
   * - ``test=edge``
     - the edge case frame, exact stream
   * - ``test=ahb``
     - every register, reads right after writes and clears, back-to-back clears, unmapped offsets, sizes, transfer
       types, the statistics with FRAME_DONE on every frame
   * - ``test=frames``
     - held and doubled starts, ``s_pix_tlast`` errors, dropped beats (two on consecutive clocks too), ENABLE
       changes, an output stall at a frame's end while the next start arrives
   * - ``test=reset_pix``
     - pixel reset mid-frame and in each clock around a frame's completion, a start in the first clock after release
   * - ``test=reset_fab``
     - fabric reset mid-frame, after an odd number of frames, and a write in the first cycle after release
   * - ``test=reset_both``, two seeds
     - both resets together and overlapping, from a random state, at the minimum length

All ten pass on the RTL in about 21 s. Coverage is 100% of lines and 99.5% of branches. The one branch not reached
is the scan-mode arm of ``reset_sync``.

Mutants
-------

The bench catches 30 of 30 mutants of the first draw and 15 of 20 of the control draw. The five survivors change no
port under any input that the interface description allows. We showed this by reading the RTL and by running each
mutant's netlist beside the original under the bench and under a random driver that stays within the rules, with
no difference in any output. No formal proof was run that includes the minimum reset length.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Why no legal input shows it
   * - ``merge_prefetch`` ``read_word_valid`` not reset
     - Its input is reset, so the first clock edge of any reset clears it, and a reset lasts at least 24 clocks. The
       only register that edge can change is a ring entry that is overwritten before it is read.
   * - ``pix_input`` ``frame_open`` not reset
     - Cleared by the first edge of the reset for the same reason. That edge can only write a frame number queue
       entry that a frame opened after the reset rewrites before use.
   * - ``lane_encode`` ``item_valid`` not reset
     - Cleared by the first edge of the reset. It can only change the packer window, which the next block's choice
       reloads before any FIFO write.
   * - ``lane_predict`` upper-left register loading in bubbles
     - Between two valid pixels of a row, the value loaded is the same upper neighbour, because the line buffer
       holds its read data until the next read, which belongs to the next pixel.
   * - ``lane_predict`` line buffer read in row 0
     - Row 0 forces the upper neighbour to zero, so the extra read is never used, and it never meets a write of its
       column.

Own simulations
---------------

``make latency`` measures each block from its last pixel to the funnel's intake of its last word with the output
ready and nothing waiting ahead: 23 clocks at most against the limit of 30. It also reports 56 clocks for a lane 3
block behind three 280-bit blocks of its group and 75 for a row's tail, without a limit.

``make xcheck`` runs the RTL in Icarus from an unknown state through both resets and finds no unknown control
output. It does not apply each reset alone. ``make scan-check`` shifts 200 random bits through each of the eight
chains of a netlist taken from a database, the final one in ``make signoff``.
``make spare-check`` judges the spare groups. ``make clock-check`` extracts the final layout and reports insertion
delay, skew, the SRAM advance and the spread of the port registers' clock arrival for both clocks at each corner,
and judges the SRAM advance (0.5 to 0.9 ns at the slow corner), the region of the ``clk_fab`` tree and any
clock-path slew limit in the SDC (there is none). ``make density-check`` takes the kit's 800 um density windows
clipped to the L (see ``signoff/pending``). Each of these is seen to fail on a bad input of its own, and each fails
when it cannot run.

``make signoff`` runs all of them on the final layout, then the sign-off command. Its figures are in ``runs/``.
