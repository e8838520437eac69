a24, b12, c10, g7 and w09: the mended RTL again from synthesis, stopped at revision A's repair after routing
===========================================================================================================

Run a24 is ``make signoff`` from a clean clone of commit ``3492d1f``, placed beside the locked files, with ``build`` a
link to an empty folder, started at 00:56:16. Against run a23 it adds the grade's ``SRAM_READ_AT_PINS`` placement
and the locked revision B bench patch in place of the one that a23 ran with. Revisions A and C and the derivative
had the same inputs as in a23, and their figures at global route and in the repair after routing came out the same.

The 160 MHz grade (g7)
----------------------

Every one of the 192 registers fed by an SRAM read-data pin alone was put next to its pin after global placement.
Placement then read +0.084 ns (ideal clocks) against g6's -0.066 ns, but global route missed by more:

.. list-table:: The grade at global route, slow setup and fast hold
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - g6 (run a23)
     - g7 (run a24)
   * - before repair
     - -1.079 / +0.016 ns
     - -1.399 / -0.048 ns
   * - after the last of three rounds
     - -0.333 / +0.080 ns
     - -0.363 / +0.080 ns
   * - worst endpoints
     - ``read_word[25]``, ``[26]`` of lane 1 (SRAM reads)
     - lane 1's ``fifo_fill[13]``, ``read_available``, ``read_left[3]``, ``room``, ``B_MEN`` (-0.36 to -0.19 ns)

The data bits no longer missed. The new misses start at lane 1's FIFO descriptor bits: in a descriptor word,
read-data bits 0 to 8 carry the block's word count and last-word bits, which the prefetch unit decodes in the next
clock into its read count, the FIFO fill and the next read. Lane 1's FIFO macro spans x = 490.6 to 1,193.4 um with
its read-data pins on the north edge in bit order, bit 0 at x = 492.8 um, bit 8 at 634.2 um and bit 31 at 1,190.9
um, so registers held at pins 0 to 8 sat 550 to 700 um west of the prefetch logic past the macro's east end. The
worst path, from ``arriving_last[2]`` (read-data bit 2) to ``fifo_fill[13]``, spends 0.55 ns in three long-wire
buffers and 1.2 ns in two chains of five ``rebuffer`` cells that the repair at global route strung in. The grade's
flow was stopped at 01:52 in detailed route.

Commit ``c00998c`` leaves the FIFO descriptor bits 0 to 8 where placement puts them, near the logic that decodes
them, and holds the other 156 registers at their pins. A trial of that commit (g8's inputs, in a clone of its own)
read +0.080 ns at placement and, at global route, -0.113 ns after the first round and -0.067 ns after the third
(tns -0.082 ns), with the pixel reset's crossing into ``clk_fab`` (-0.067 ns against its 6.0 ns bound) and lane 0's
``read_available`` (-0.015 ns) the only misses; the offset register kept 0.940 ns. The run g1 layout went from
+0.016 ns at global route to +0.144 ns after extraction. The trial was stopped in detailed route at 03:01, since run
a25 builds the same inputs from synthesis.

Revision A
----------

Revision A's repair after routing stopped with an error at 02:23:21, after 18.6 minutes: one driver with its antenna
diodes counted still had a fanout of 9 against the limit of 8. The repeater ``place16289`` (``sg13g2_buf_2`` at
x = 867 um) drives a net of 540 um to lane 1's prefetch entries at x = 1,386 to 1,430 um: four ``entry`` registers,
three gates, one buffer and the eight antenna diodes that routing put on the long wire, 16 loads in all. The split
put the farther eight behind a buffer, which left the driver with eight loads and the buffer, 9. Every other figure
of the round was clean: setup +0.068 ns and fast hold +0.022 ns on the routed parasitics, 0 router violations,
0 antenna violations and 0 metal markers. With no final database of A, revision B's ECO, A's and B's checks and
sign-offs and the grade's sign-off could not run. Commit ``482db83`` splits a net of 16 loads or more behind two or
more buffers, so that its driver keeps at most 8 (``flow/eco.tcl``); nets of up to 15 loads, those of C and the
derivative among them, are split as before. Run a23's revision A passed this step with the same inputs, and the
reason for the difference was not found.

Revision C (c10) and the derivative (w09)
-----------------------------------------

.. list-table:: Repair after routing on the routed parasitics
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - C (c10)
     - derivative (w09)
   * - before repair, slow setup / fast hold
     - -0.039 / -0.004 ns
     - -0.012 / +0.031 ns
   * - after repair, slow setup / fast hold
     - +0.062 / +0.027 ns
     - +0.049 / +0.031 ns
   * - nets split for diode-loaded fanout, SRAM output buffers
     - 1, 0
     - 0, 10
   * - router and antenna violations, metal markers, fanout misses after routing
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - offset register, setup slack
     - 3.345 ns
     - 1.064 ns

Revision C's flow ended at 02:32:54. Its sign-off read every check that does not need revision A's final database
as PASS up to ``lvs`` (``slack`` 42 of 42, ``bench`` 16 of 16, ``mutants`` with survivor 9 and the five control
survivors of earlier runs), and ``frozen`` as ERROR since A's final database was missing. The derivative's sign-off
passed every check through ``sdc`` by 03:11. Revision A's lane, then in its SBY proofs, was stopped at 02:40, and
the rest of the run was left to finish beside run a25, whose figures for C and the derivative this run foreshadows.
