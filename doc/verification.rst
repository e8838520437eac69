Halite-FCMP verification
========================

The block is verified at its ports by a self-checking testbench written from the interface description, against
coded streams from the reference model. The sign-off command runs it on the RTL, measures coverage and draws
mutants, and ``make formal`` proves that the mutants which survive the bench change no port. The project's own
simulations add the latency measurement with internal probes, a four-state check after reset and a scan shift
through every chain. CI runs the bench, coverage and mutants on every change.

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
     - held and doubled starts, ``s_pix_tlast`` errors (one in a frame with a start held, whose frame must then
       follow without a dropped beat), dropped beats (two on consecutive clocks too), ENABLE changes, an output
       stall at a frame's end while the next start arrives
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

The bench and the throughput bench's drain case catch 30 of 30 mutants of the first draw (29 with the bench alone,
which is what a release counts) and 15 of 20 of the control draw. The five survivors of the
control draw change no port, and ``make formal`` proves this for each of them. The sign-off command cannot take these
proofs, so its mutants check still counts the five as survivors and the figure of 15 of 20 stands.

Each proof is a miter of the original RTL against a copy that carries exactly the mutant's change, written by
``tests/formal/mutate.py``. Both copies get the same inputs and start from the same power-up state, except for the
mutated register, which starts free. The assertion is that the ports of the enclosing unit agree in every cycle,
except for two ports that differ in cycles which their consumer ignores, where a second proof shows that it does.
Inputs at the edge of the unit are free in every cycle, which covers more than the rest of the block can produce. The
only rules taken from the interface description are these:

* ``rst_pix_n`` is low in the first cycle, and every reset lasts at least 24 clocks (section Resets);
* ``scan_mode`` and ``scan_en`` are 0 (section Test ports).

The model has one clock, and the reset is sampled once per clock, so a reset shorter than a clock cannot occur in it.
Clock gates are modelled as the kit cell's latch, which Yosys turns into flops with an enable. The SRAM models hold
no contents. A read returns any value and the output holds it until the next read, as in the kit's model. The miter
gives both copies the same value when they read one address in the same cycle, and asserts that both copies write
alike, so that the two memories never differ. The RTL's own assertions are left out.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Survivor
     - Unit and engine
     - What the proof shows
   * - ``merge_prefetch`` ``read_word_valid`` not reset (line 87)
     - ``merge_prefetch``, smtbmc z3, 1-induction, 4 s
     - In the first clock of a reset the mutant writes ring entry 0, which then differs until it is written again.
       The proof asserts that entry 0 differs only while it is outside the live entries, and that the ports agree
       outside reset. During reset the offers do differ (``offer_count``, ``offer_bits``). ``merge_funnel_reset``
       (abc pdr, 4 s) proves that a funnel in reset gives the same outputs and next state whatever it is offered.
   * - ``pix_input`` ``frame_open`` not reset (line 134)
     - ``pix_input`` and ``code_output``, smtbmc z3, 1-induction, under 1 s
     - The mutant can write frame number queue entry 0 in the first clock of a reset. The entry differs only while
       the output is idle with an empty queue, and the next opened frame rewrites it before use. The funnel's rule
       that a beat is sent only with ``beat_ready`` high is assumed, because ``beat_valid`` is an AND with
       ``beat_ready`` in ``merge_funnel``.
   * - ``lane_encode`` ``item_valid`` not reset (line 145)
     - ``lane_cost``, ``lane_encode`` and ``lane_fifo``, abc pdr, 76 s
     - In the first clock of a reset the mutant adds a pair to the packer window. The window differs only while the
       coder is idle, and the next block's choice reloads it before any FIFO write.
   * - ``lane_predict`` upper-left register loading in bubbles (line 105)
     - ``pix_input`` and ``lane_predict``, abc pdr, 97 s
     - ``mapped_value`` agrees whenever ``mapped_valid`` is high. In cycles without a valid pixel it can differ, and
       ``lane_consumers`` (abc pdr, 28 s) proves that ``lane_cost`` and ``lane_encode`` give the same outputs and next
       state whatever ``mapped_value`` is while ``mapped_valid`` is low.
   * - ``lane_predict`` line buffer read in row 0 (line 48)
     - ``pix_input`` and ``lane_predict``, abc pdr, 26 s
     - As above, with ``lane_consumers``. The extra reads in row 0 change the line buffer output until the first read
       of row 1. Row 0 forces the upper neighbour to zero, so only cycles without a valid pixel see the difference.

The times are from one ``make formal`` on this machine, which took 3 min 56 s in all (2 min 34 s with ``-j2``). Each
proof has a limit of 600 s, and the target fails unless every proof ends in PASS. It also runs the lane_predict miter
against a mutant that the bench catches (``pixel_row[0]`` inverted in ``pixel_row == 8'd0``, line 83) and fails unless
that run ends in FAIL, which it does with a counterexample within 35 clocks. The target was seen to fail with that
mutant in place of a survivor, with a time limit of 5 s and with ``sby`` missing.

All five proofs also pass with the minimum reset set to one clock, in a run by hand outside ``make formal``. So the
survivors rest only on a reset that spans at least one rising clock edge. What the proofs do not cover is the kit
macros' own behaviour beyond the model above, a reset that is released within a clock, and the scan modes.

Own simulations
---------------

``make latency`` measures each block from its last pixel to the funnel's intake of its last word with the output
ready and nothing waiting ahead: 23 clocks at most against the limit of 30. It also reports 56 clocks for a lane 3
block behind three 280-bit blocks of its group and 75 for a row's tail, without a limit.

``make throughput`` sends two frames at a beat in every clock, with no row gaps and the output always ready, from
empty FIFOs, on the RTL of every level (the grade at 6.25 ns, the derivative at its own tile). Their pixels are
chosen through the reference model so that every group codes to blocks of 280, 193, 193 and 193 bits (859 bits in
16 clocks, 53.7 bits a clock) in the first and 280, 280, 220 and 220 bits (62.5 bits a clock) in the second
(``model/throughput_cases.py``, cases in ``tests/cases/throughput``). A level passes when ``s_pix_tready`` stays
high from the first beat to the last, FIFO_HIGH reads 0 at the end where the level has it, and the stream equals
the model's beat for beat. ``make throughput-bad-input`` runs it on revision A with the earlier 160-bit window,
where ``s_pix_tready`` falls at row 74 of the first frame and row 39 of the second, and passes only if the bench
fails. Both shapes use one pattern of block forms (lane 0 bit-shuffled, the others Rice with ``k`` = 5), and the
1,024-wide 859-bit frame is the only one with row padding in B, C and the grade.

A third frame, ``group512``, holds only 128-bit blocks, which go in as 96 and 32 bits and leave as two beats, so
intake and output balance exactly. The bench holds ``m_code_tready`` low three times until ``s_pix_tready`` falls,
and whenever ``m_code_tready`` is high it requires ``m_code_tvalid`` high if the next beat owed belongs to a group
whose last input beat was taken 32 or more clocks before (the 30 clocks of the latency limit, the window register
and the output slice). So a backlog must leave at a beat every clock. The largest lag read at an idle clock is 23
clocks at every level. This case is also an extra bench of the sign-off command at every level, because it catches a
mutant that the locked bench misses after the window grew: lane 1's offer for a clock with a take made valid only
when no word is available (``merge_prefetch.sv`` line 189), which costs a clock in every group and left the mutant's
stream unchanged. ``make throughput-drain-bad-input`` runs that mutant on a copy of revision A and passes only if the
drain case fails, at output beat 20, 20 clocks after the first release. FIFO_HIGH is not judged in this case, since
the stalls fill the FIFOs past 192 words. ``make intake-model`` runs the
clock-level model of the intake rules of the design plan, section Throughput, and the same with the 160-bit window,
which must fail.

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

Revision B
----------

Revision B's bench is revision A's with ``eco/tb_revb.patch``, on the RTL that ``make revb-rtl`` patches. Every run
of revision A passes on it unchanged, and two runs are added:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it checks
   * - ``test=rows``
     - row padding on sparse, dense and bright frames: every row's stream starts on a 32-bit boundary and the
       padding bits are zero, at every row end; the frame's byte count includes the padding
   * - ``test=fifo_high``
     - FIFO_HIGH (STATUS bit 4) when one lane passes 192 words, when a lane passes while another is already above
       after a clear, on crossings in consecutive clocks, on a clear while a lane stays above, on a set and a clear
       in the same cycle, and with each reset alone in mid-traffic

The bench sees a FIFO's fill only through the ports, so it judges each crossing within the bounds that the output
pacing allows. ``make revb-probe`` builds the same bench in Verilator with a probe module that reads the four lane
fills, and checks every crossing of 192 words exactly. With the probes built in, ``test=fifo_high`` adds two cases
that only the probes can steer:

* Lane 0 holds exactly 192 words without passing, and FIFO_HIGH must stay 0. The output is opened fully while lane
  0 holds at least the hover level, and in one clock of every duty clocks while it holds at least step words fewer.
  Where the fill settles depends on the merger's timing, so the round tries hover levels 184 to 191, duties 2 to 6
  and steps 1 to 3, stops at the first setting that holds lane 0 at 192 words, and fails if none does.
* Lanes 2 and 3 pass 192 words on the same clock. Rounds one to three take one spike block, and the lanes pass on
  consecutive clocks. Rounds four to six take two, three or no spike blocks and stop at the first count with which
  the lanes pass on the same clock. The run fails if no count does.

Without the probes the run is the one that the sign-off command runs. ``make revb-probe`` passes when every run of
the bench prints BENCH PASS and the fifo_high run prints the probes' count of crossings, which shows that the probes
were built in. Any other outcome fails it.

Change 2 first took each lane's event from the FIFO's write and read in the same clock. A run of the sign-off
command on that RTL (``--only lock,design,bench,coverage,mutants``) passed all twelve bench runs, with 100% of lines
and 99.5% of branches covered (the same scan-mode arm of ``reset_sync`` is the miss). The bench caught 30 of 30 mutants
of the first draw and 15 of 20 of the control draw, and the five control survivors were the same five as in revision
A. A second draw with ``--seed 2`` caught 29 of 30 and 20 of 20, including two row-padding mutants. Neither draw left
a survivor in the new logic. ``make formal`` passed all seven proofs then. It reads revision A's files, of which
revision B changes only ``lane_fifo.sv``.

Neither draw mutated most of the new logic, so eight mutants of that first form were run by hand on a scratch copy.
Six were caught at the ports by ``test=fifo_high``: lane 3 left out of the event OR, a bit 4 that can't be cleared, a
clear that wins over a set, padding after every lane's block 15, a rising edge of the combined level in place of
per-lane detection, and a toggle without its pending flag and spacing. The other two, an event on a write and read at
192 words and a threshold of 191, change nothing that the ports show, and only the probe simulation caught them.

The event now comes from the register ``at_high_level`` one clock later, because the read enable arrives too late in
the clock for the ECO's spare gates (run b01). On that RTL the same command again passed all twelve bench runs at
100% of lines and 99.5% of branches, and the probe simulation passed every run. The mutants check caught 29 of 30 of
the first draw and 15 of 20 of the control draw, with the same five control survivors.

The survivor of the first draw is ``at_high_level`` never reset (``lane_fifo.sv`` line 52, drawn in lane 1).
``make revb-formal`` proves that it changes no port of ``lane_fifo``, with a miter built as described under Mutants
on the copy that ``make revb-rtl`` patches (``tests/formal/mutate.py --root build/revb`` writes the mutant). The
write and read inputs are free in every cycle, including writes when full and reads when empty.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Survivor
     - Unit and engine
     - What the proof shows
   * - ``lane_fifo`` ``at_high_level`` not reset (line 52)
     - ``lane_fifo`` of revision B, abc pdr, 1 s
     - The mutant's flag keeps its value into the first clock of a reset, while the original's reads 0 at once. The
       fill reads 0 for the whole reset, so ``high_event`` is 0 in both, and the first edge in reset loads 0 into the
       mutant's flag. After that edge the two copies are alike.

The target also runs the miter against a mutant that loads ``at_high_level`` at 191 words, and fails unless that run
ends in FAIL. It does in 4 s. The ports differ in clock 217, where the original raises ``high_event`` at 193 words and
the mutant does not. The whole target took 7 s, the patching of the copy included. It was seen to fail with that
mutant in place of the survivor and with ``sby`` missing. The proof also passes with the minimum reset set to one
clock, in a run by hand.

Row padding moves the words behind each row's last block, so revision B's latency is measured with row-end cases.
``make revb-latency`` runs ``tests/latency/latency_revb_tb.sv`` on B's RTL. Its synthetic frame holds the cases, with
stripes of counts that give the case rows their sizes. The stripes were worked out with the reference model, and the
bench checks each case row's padding and end position itself, so a change of the coding rules fails the run rather
than moving a case. The same frame and the workload and dense cases then give the largest latency over every block
with nothing waiting ahead. ``make revb-latency-netlist`` sends the synthetic frame through B's final netlist in
Icarus, with the kit's cell models and 100 ps of clock-to-Q, and must give exactly the RTL's port-to-port figures.

.. list-table:: Latency of revision B in clocks (run b05)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Case
     - Intake of the last word, RTL
     - Port to port, RTL
     - Port to port, final netlist
   * - Mid-row block (row 60, lane 0, block 7)
     - 23
     - 25
     - 25
   * - Row end, 0 bits of padding (row 100)
     - 28
     - 31
     - 31
   * - Row end, 1 bit of padding (row 140)
     - 25
     - 28
     - 28
   * - Row end, 31 bits of padding (row 180)
     - 28
     - 31
     - 31
   * - Frame end (row 255: 23 bits of row padding, 32 of frame padding)
     - 25
     - 29
     - 29
   * - Lane 3 behind three 280-bit blocks, no limit
     -
     - 56
     - 56
   * - Tail of row 20, no limit
     -
     - 60
     - 60

The intake figure is judged against the limit of 30 clocks, and the port-to-port figure against 34, since after an
intake the window holds at most 224 bits, and at most 192 when the block's last bit ends a beat, so the beat that
completes a block is at most the third to leave, and each beat then passes the window register and the output
slice. That bound holds only where the block's last bit,
padding included, ends a beat when the funnel takes its last word, or for the frame's last block, so the bench builds
the bounded cases that way and fails if one is not. Over every block with nothing waiting ahead, in the synthetic,
workload and dense frames, the largest latency is 23 clocks, as in revision A. Padding does not change when the
funnel takes a block's last word, and revision A's RTL gives the same intake figures on this frame. It does change
the port-to-port time: a padded row end on a beat boundary leaves at once (28 clocks at row 140, against 60 in
revision A, whose row tail waits for the next row's bits).

A row's last block is always lane 3, and lanes 0 to 2 of its group write their descriptors in the same clock, so by
the definition something always waits ahead of it. The row-end cases are held to the limit anyway, behind three
all-zero blocks, which is stricter than the definition, with a margin of 2 clocks. The netlist run is a zero-delay
simulation and shows that the netlist matches the RTL clock for clock, not that it meets timing. It sends only the
synthetic frame, so the largest latency over all blocks is measured on the RTL only, with the output always ready
and no reset in mid-frame. Both targets are seen to fail on revision A's RTL and synthesized netlist, whose rows are
not padded.

Revision C
----------

Revision C runs revision B's bench unchanged, all twelve runs, on its own RTL, and one extra bench of its own,
``tests/revc/reset_window_tb.sv``. That bench stops the input at a group boundary where the coded stream's position
is not a multiple of 64, so that the merger's window holds part of a beat, checks at the ports that exactly the
whole beats so far came out, and then asserts the pixel reset for 24 clocks. After the reset it sends a whole frame
and compares every output beat, ``m_code_tlast`` and the frame registers with the model's revision B stream. It finds
the reset point from the model's stream alone, with no probe into the design, and runs on three cases (dense 5 bits
held, workload 43 bits, bright 32 bits). Sign-off runs it in the coverage and mutants checks. ``make
revc-reset-window-bad-input`` puts ``merge_funnel``'s ``fill_copy`` behind a gate that is closed through the reset, with
the RTL's own assertion on the copy removed, and requires every run of the bench to fail. It does: the first beat of
the next frame differs from the model's in all three.

Runs c03 and c04 each gave 100% of lines and 99.5% of branches, and 29 of 30 mutants caught (15 of 20 in control).
The six survivors are revision B's by name. The block latency of C's RTL and final netlist equals revision B's in every case.

Sign-off's equivalence and gate simulation compare C's netlists with C's own RTL, so they can't show that the gating
patch keeps revision B's values. ``make revc-gating-formal`` proves it on the whole ``halite_fcmp``, both clocks, with
Yosys's ``equiv_make`` and ``equiv_simple`` (``tests/formal/revc_gating.tcl``). It builds B's and C's RTL from
``rtl/`` and the patch lists, turns each gated flop into an enable flop on its source clock (``formalff
-declockgate``), ties ``scan_en`` to 0 and leaves ``scan_mode`` and both resets free. Registers keep their names, so
every same-named signal of the two revisions is matched, and the proof shows that from equal states they stay equal
in every clock for any inputs: every output port, all 441 registers (7,259 flop bits) and every SRAM macro pin. SRAM
contents are not modelled, since the read data is one input shared by both revisions and every macro pin is compared
in every clock. The script stops if any flop is left on a gated clock, any latch remains, any flop is lost before the
proof or the registers on a clock differ between the revisions.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Run
     - Signal bits proven
     - Result
   * - revision C against B
     - 22,068 of 22,068
     - pass, 35 s
   * - bad input: ``lane_encode``'s window gate without the pair intake
     - 21,048 of 22,068
     - fails, every unproven bit in ``u_encode.window`` and its FIFO write data, all four lanes
   * - bad input: ``fill_copy`` behind a gate closed through the pixel reset (R20)
     - 22,060 of 22,068
     - fails, exactly the 8 bits of ``u_merge_funnel.fill_copy``

This is a register-correspondence proof, so a failure means "not proven" rather than a trace from reset. With
``scan_en`` left free the proof fails on 514 bits, as it must in shift mode: the registers whose hold branch the
patch dropped (``item_code``, ``item_length``, ``skid_data``, ``skid_last``, ``start_number``, ``beat_count``) shift
in C where B holds them. The gates' timing is sign-off's. The target runs in the landing check. While it was written,
a first version lost the FIFO pointers and ``lane_encode``'s window as dead logic, because the SRAM models ignore
addresses and write data, so every macro pin is now an output before any clean-up.

The same work found a gap in two proofs of ``make formal``. ``formalff -declockgate`` converts gated flops but not a
memory on a gated clock, and ``lane_encode``'s ``shift_value`` is inferred as one. In ``encode_item_valid`` and
``lane_consumers`` it kept its gate's latch, so the proof wrote the shift store in every clock, also while its gate
was closed. A bounded check of ``lane_encode`` alone showed the store changing behind a closed gate at the first
step. Both jobs now map memories to flops before the declocking and stop on any latch that is left, and both pass
again on revision A's RTL (60 s and 22 s). The other proofs had no latch left.

``make revc-formal`` runs every proof of ``make formal`` and ``make revb-formal``, with each must-fail check, on
revision C's RTL, mutants drawn from it by ``tests/formal/mutate.py``. ``tests/formal/revc_formal.py`` writes C's copies
of the jobs: they tie the ``scan_en`` inputs that C adds to 0, read the gate model where C puts a gate into a unit that
had none, and map memories and guard against latches in every job. All eight proofs pass and both reachable mutants
fail (``lane_predict``'s first-row mutant at step 33, the early FIFO_HIGH load). The lane FIFO's mutant needed a new
anchor in ``mutate.py``, since C's gating patch moved the line that it was placed before; B's proof and must-fail
check give the same results with it. So the six survivors of C's mutant run change no port under the same minimum
reset as in A and B. The sign-off command can't take these proofs, so they stay counted as survivors there.

The 160 MHz grade
-----------------

The grade's design file gives ``clk_pix`` at 6.25 ns, so sign-off runs the bench, its coverage and mutants, the
reset-window bench and the gate simulations at the grade's period. One run needs a period of its own. The bench's
``fifo_high`` run waits for falling ``clk_pix`` edges at fixed phases of ``clk_fab`` (2,000, 8,668 and 15,336 ps), so
that rounds with the same pixels meet ``clk_fab`` the same way, and every falling edge of a 6.25 ns clock lies on a
multiple of 1,250 ps into the 20 ns ``clk_fab`` period. That run is given ``+period_ns=6.252`` ahead of the one that
sign-off appends, which the bench reads first. Every other run is at 6.25 ns, and the bench itself is unchanged. The
landing check runs ``make f160-ci``: the bench and coverage at 6.25 ns, and the early sign-off on the grade's
synthesized netlist.

The latency bench takes the period as a plusarg, and on the RTL it now checks that the window is written in the clock
of each ``block_done``. Half a clock after each such edge it reads ``window`` and ``fill``, and the window's bits below
``fill`` must equal the coded stream up to that block's end, row padding included. A stage of the merger behind the
intake decision would pass the old probe and fails this check. ``make f160-latency-bad-input`` applies
``tests/latency/window_write_late.patch`` to a copy of the grade's RTL, which writes the window a clock late and sends
the same stream a clock later, and the check fails on 16,382 of 16,384 blocks of the synthetic frame. Where a block's
last intake is all zeros and no beat leaves, the window does not change, so no data check can see a late write there
(2, 9 and 54 blocks of the three frames), and the log says so instead of failing.

.. list-table:: Latency of the grade in clocks at 6.25 ns (run g1)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Case
     - Window write of the last word, RTL
     - Port to port, RTL
     - Port to port, final netlist
   * - Mid-row block (row 60, lane 0, block 7)
     - 23
     - 25
     - 25
   * - Row end, 0 bits of padding (row 100)
     - 28
     - 31
     - 31
   * - Row end, 1 bit of padding (row 140)
     - 25
     - 28
     - 28
   * - Row end, 31 bits of padding (row 180)
     - 28
     - 31
     - 31
   * - Frame end
     - 25
     - 29
     - 29
   * - Largest with nothing waiting ahead, three frames
     - 23
     -
     -

The wide-tile derivative
------------------------

``halite_fcmp_wide`` is verified against the wide-tile interface description on the RTL that ``make wide-rtl`` builds
from ``rtl/``, revision B's and C's patches and the derivative's patches. Its bench is revision B's with
``wide/tb_wide.patch`` on top, which sets the 2,048 x 256 tile and the header constant ``0x4843_4D57`` and reads the
cases in ``tests/cases/wide``. The reference model writes those cases at the new width
(``python3 model/gen_cases.py --width 2048``). They are the 1,024-wide cases drawn again, with one more, ``largest``,
whose blocks are all 280 bits long. ``make wide-bench`` runs the sign-off command's bench and coverage checks on the
eleven runs below, and all eleven end in BENCH PASS.

.. list-table:: Bench runs of the derivative (``make wide-bench``)
   :header-rows: 1
   :widths: 30 10 60

   * - Run
     - Time
     - Change from revision B's run
   * - ``test=workload``
     - 3.2 s
     - fails below 4.0 pixels per clock (``FIGURE pixels_per_clock`` 4.0000)
   * - ``test=stalls +seed=1``
     - 2.4 s
     - none
   * - ``test=bright``
     - 3.8 s
     - the bright frame and then ``largest``, both with the output always ready. The run fails unless ``largest``
       holds 143,361 beats, and reads its 1,146,888 bytes from FRAME_BYTES.
   * - ``test=edge``
     - 1.7 s
     - none
   * - ``test=ahb``
     - 6.8 s
     - none
   * - ``test=frames``
     - 6.3 s
     - none
   * - ``test=reset_pix``
     - 12.9 s
     - four more pixel resets, in consecutive clocks of row 3
   * - ``test=reset_fab``
     - 2.7 s
     - none
   * - ``test=reset_both +seed=1 +rounds=7``
     - 1.7 s
     - one run of seven rounds in place of revision B's two runs of four and three rounds
   * - ``test=rows``
     - 2.8 s
     - the bright frame under random ready drops, moved here from the bright run
   * - ``test=fifo_high``
     - 2.9 s
     - none

Every run sends frames and cases of the wide tile, so the table gives only what changes beyond that. Together
the runs take 40 to 47 s, above the 40 s that the sign-off command advises. Two runs were trimmed for time,
as the table shows. The rows run still compares the bench encoder with the model on the sparse, dense and bright
cases, but sends only the bright frame, because all runs parse their output row by row and the workload and stalls
runs already send the other two. The longest run, ``reset_pix``, was kept whole, since its sweep of nine frames is
what places a pixel reset in each clock around a frame's completion.

The beat counters in ``code_output`` grew to 18 bits (design review finding R28). The bench checks FRAME_NUMBER and
FRAME_BYTES against the model on every frame of every case run, FRAME_BYTES as eight times the model's beats: two
frames in the workload run, one in stalls, two in bright, one in edge and one in rows. With the 17-bit counters of
revision C in place of the derivative's, the bright run fails with FRAME_BYTES 98,312 instead of 1,146,888.

A line-buffer word holds a pair of lane columns, so a pixel reset can find a lane between the two halves of a pair,
or with a read or a write under way. The reset_pix run therefore adds four resets of 24 clocks in consecutive clocks
of row 3 of a dense frame, each after rows 0 and 1 of that frame have left the port. Each opens the next frame in the
first clock after release. The first three open another dense frame, and the fourth an all-zero frame that the
sweep behind it sends in full. Row 1 of each new frame is the first to read the line buffer, so a stale word or a
held half would show there.

Each check that the patch adds was seen to fail once on a bad input in a scratch copy: the output held low in the
workload run, the dense case in place of ``largest``, an expected byte count cut to 17 bits, and a wrong row count for
the frames around the row-3 resets.

The line buffer's order rules (wide-tile interface description, section Line buffer) are asserted in the RTL, by two
immediate assertions in ``lane_predict``'s clocked block. The first forbids a read and a write of one pair in the same
cycle, and the second requires a pair written outside row 0 to have been read at least two clocks before. They are
active in every bench run. A unit test of ``lane_predict``, run by hand on faulty copies with the write address one
pair ahead and with the read address one pair behind, tripped them. The data in the pair register reaches the ports,
and with its two halves swapped the edge run fails at beat 133.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The ``make wide-bench`` run covers 100% of lines (563 of 563) and 99.5% of branches (214 of 215). The missed branch
is the scan-mode arm of ``reset_sync``, as in revisions A to C.

``make wide-mutants`` runs the sign-off command's mutants check on the derivative's RTL. The bench catches 28 of 30
mutants of the first draw, against a bar of 26, and 17 of 20 of the control draw, against 14. In the control draw the
tool replaced one mutant that it proved equivalent and one that it set aside by its rule. Five mutants survive, each
a register whose reset was removed:

* ``at_high_level`` in ``lane_fifo``, ``read_word_valid`` in ``merge_prefetch``, ``frame_open`` in ``pix_input`` and
  ``item_valid`` in ``lane_encode``, which survived in revisions A to C;
* ``lookup_read`` in ``lane_predict``, the load enable of the derivative's pair register.

Proofs of the survivors
~~~~~~~~~~~~~~~~~~~~~~~

``make wide-formal`` builds a separate copy of the derivative's RTL from ``rtl/`` and the patch list, and runs the
proofs on it with mutants written by ``tests/formal/wide_mutate.py``. The jobs are revision C's copies, written by
``tests/formal/revc_formal.py``, with the derivative's versions (``tests/formal/wide_*``) where a job needed the
wider row or a task for a mutant that must fail. The miters follow the rules given under Mutants. All five survivors
pass, with the two lemmas on which some of them rest, and the whole target took 346 s, run serially.

.. list-table:: Proofs on the derivative's RTL (``make wide-formal``)
   :header-rows: 1
   :widths: 22 22 56

   * - Survivor
     - Unit and engine
     - What the proof shows
   * - ``merge_prefetch`` ``read_word_valid`` not reset
     - ``merge_prefetch``, smtbmc z3, 1-induction, 5 s
     - As in revision A, with ``merge_funnel_reset`` (abc pdr, 7 s).
   * - ``pix_input`` ``frame_open`` not reset
     - ``pix_input`` and ``code_output``, smtbmc z3, 1-induction, 1 s
     - As in revision A.
   * - ``lane_encode`` ``item_valid`` not reset
     - ``lane_cost``, ``lane_encode`` and ``lane_fifo``, abc pdr, 80 s
     - As in revision A.
   * - ``lane_predict`` ``lookup_read`` not reset
     - ``pix_input`` and ``lane_predict`` (lane 2), smtbmc z3, 1-induction, 1 to 2 s
     - In the first clock of a reset the mutant can load its pair register, which then differs from the original's
       until pixel 512 of the frame (row 1, column 0) reads its pair. No valid pixel outside row 0 uses the register
       before that read. The miter holds this with an invariant over ``pix_input``'s position in the frame and the
       pixels in flight. Where the mapped value differs in a cycle without a valid pixel, ``lane_consumers``
       (abc pdr, 26 s) shows that no later unit loads it.
   * - ``lane_fifo`` ``at_high_level`` not reset
     - ``lane_fifo``, abc pdr, 1 s
     - As in revision B.

Each job also runs against a mutant that must end in FAIL (two for ``lane_predict``), and the target fails unless
each does. All eight end in FAIL.

.. list-table:: Mutants that must fail
   :header-rows: 1
   :widths: 30 70

   * - Job
     - Mutant
   * - ``prefetch_read_valid``
     - ``descriptor_room`` stuck at 1
   * - ``input_frame_open``
     - ``active_after_start`` stuck at 0 in the beat's frame test
   * - ``encode_item_valid``
     - bit 14 of ``block_mask`` stuck at 1
   * - ``lane_predict``
     - ``pixel_row[0]`` inverted in the first-row test, and ``upper_left_held`` loaded in bubbles
   * - ``lane_consumers``
     - ``plane_mask`` loaded without ``mapped_valid``
   * - ``fifo_at_high_level``
     - ``at_high_level`` loaded at 191 words
   * - ``merge_funnel_reset``
     - ``intake_valid`` not reset

The bench catches all of these but the last. It does not catch the funnel mutant, because the offers that this
mutant lets in during a reset reach only registers that the reset clears. Note that ``upper_left_held``
loaded in bubbles survived in revisions A to C, while on the derivative's RTL the bench catches it.

As in A to C, the proofs tie ``scan_en`` and ``scan_mode`` to 0 and cannot express a reset released within a clock,
so the scan modes and such a reset are not covered. The sign-off command cannot take these proofs, and its mutants
check still counts the five as survivors.

Block latency
~~~~~~~~~~~~~

``make wide-latency`` runs ``tests/latency/latency_wide_tb.sv`` on the derivative's RTL. It is revision B's latency
bench at the wide tile, with the grade's check that the window is written in the clock of each block's last intake.
The synthetic frame holds the same cases, with the row-end blocks moved to block 31 of lane 3. Rows 100, 140 and 180
are 1,472, 1,279 and 1,441 bits, so they get 0, 1 and 31 bits of padding, and these sizes were checked with the
model. ``make wide-latency-netlist`` sends the synthetic frame through a netlist. It was run on the synthesized
netlist, and ``make signoff`` runs it on the final one.

.. list-table:: Latency of the derivative in clocks
   :header-rows: 1
   :widths: 34 22 22 22

   * - Case
     - Window write of the last word, RTL
     - Port to port, RTL
     - Port to port, synthesized netlist
   * - Mid-row block (row 60, lane 0, block 7)
     - 23
     - 25
     - 25
   * - Row end, 0 bits of padding (row 100)
     - 28
     - 31
     - 31
   * - Row end, 1 bit of padding (row 140)
     - 25
     - 28
     - 28
   * - Row end, 31 bits of padding (row 180)
     - 28
     - 31
     - 31
   * - Frame end
     - 25
     - 29
     - 29
   * - Lane 3 behind three 280-bit blocks, no limit
     -
     - 56
     - 56
   * - Tail of row 20, no limit
     -
     - 60
     - 60
   * - Largest with nothing waiting ahead, synthetic, workload and dense frames
     - 23
     -
     -

Every figure equals revision C's, and the worst is 28 clocks against the limit of 30. The design plan requires that
the pair read add no clock to a block's path, so the worst case, the row end with no padding (row 100, lane 3, block
31, 280 bits), is traced clock by clock. Edge 0 is the one at which the pin register takes the block's last beat.

.. list-table:: Row end with no padding, clock by clock
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - Edges
     - Clocks
     - Revision C
   * - input register, line-buffer read, prediction and map
     - 1 to 7
     - 7
     - 7
   * - last cost update and choice of form
     - 8 to 9
     - 2
     - 2
   * - descriptor and words into the FIFO
     - 10 to 20
     - 11
     - 11
   * - FIFO read and prefetch register
     - 21 to 22
     - 2
     - 2
   * - funnel intake and window write
     - 23 to 28
     - 6
     - 6
   * - total (limit 30)
     -
     - 28
     - 28

The probes measure edges 0, 3, 4, 7, 9, 10, 11, 20, 21, 22 and 28. Edges 1, 2, 5, 6 and 8, and the payload words at
edges 12 to 19, are counted from the RTL. Column 510 reads the pair at edge 3, and the pair register loads at edge 4,
where revision C's upper-neighbour register loads at edge 5. Both reach the mapped value at edge 7, so the pair read
adds no clock. The intake step is long because the group's lanes 0 to 2 enter the window first, at edges 22 to 24,
and lane 3's nine words follow at up to three an intake, the last at edge 28.

``make wide-latency-bad-input`` applies ``tests/latency/window_write_late_wide.patch`` to a copy of the RTL, which
writes the window a clock late and sends the same stream a clock later. The bench ends in LATENCY FAIL with 12
failures, the window check among them. The bench's checks on the steps, which fail on a missing or out-of-order
step, have not been seen to fail on a bad input.

Four-state simulation and the reset window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make wide-xcheck`` runs revision A's four-state simulation (``scripts/xcheck.sh``) on the derivative's RTL in
Icarus, with 512-beat rows. The bench now also fails when FRAME_ERROR is set after its two rows, so a row length
that does not match the design cannot pass. At first Icarus did not build the derivative's ``pix_input``, because
the row-length patch sliced a loop-indexed packed element, which Icarus 13 does not take. The patch now reads one
flat vector by fixed slices, as revision A's RTL does, and the synthesized netlist is the same byte for byte. On that
RTL no control output is unknown after the resets, and the copy without ``queue_count``'s reset fails with
``m_code_tvalid`` unknown from 299.964 ns.

``make wide-reset-window`` runs revision C's reset-window bench (design review R20), patched to the wide tile by
``tests/wide/reset_window_wide.patch``: a pixel reset while the merger holds part of a beat, then a whole frame
against the model. The pauses fall in rows 117, 79 and 156. Two of them land in groups 16 to 31, which only the wide
row has, and one lands right after row 79's padding. All three runs pass, and with ``fill_copy`` behind a clock gate
that is closed through the reset (``make wide-reset-window-bad-input``) all three fail, each on beat 1 of the next
frame. Both simulations run in ``make wide-ci``, and both checks run among the derivative's own checks in ``make
signoff``.

What was not run
~~~~~~~~~~~~~~~~

Gate-level simulation runs only in sign-off, where it passed on runs w02 to w04. No probe simulation of FIFO_HIGH
like ``make revb-probe`` exists at the wide tile, so the fifo_high run judges each crossing only within the bounds
that the output pacing allows. No simulation has sent pixels while ``scan_mode`` is 1. The reset-window runs use
frame 0 of each case and pause on group boundaries, so a reset between the two halves of a line-buffer pair is left
to the main bench's ``reset_pix`` run.
