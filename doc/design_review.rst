Design review
=============

The plan was reviewed twice against the requirements before and during the RTL. Each row gives the case that failed on
the plan, its severity, the fix that the specification now carries, and the test or run that covers it. Rows R1 to R10
come from the first review, S1 to S6 from the second, and R11 and R12 from the review of the first routed pass (run
a07). R16 to R21 come from the review of the plan for revision C, R22 to R26 from the review of the plan for the 160
MHz grade, and R27 to R30 from the review of the plan for the wide derivative. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The window sends only full 64-bit beats, so in a dark frame a row's tail waits for the next row, about
       45 clocks after its last pixel, and without bound while ``s_pix_tvalid`` pauses.
     - high
     - The 30-clock limit is read at the merger's intake of the block's last word. No idle flush, because a fill
       code would make the stream depend on input timing and cost bandwidth on sparse frames.
     - latency simulation (sparse and dense frames, row ends, pauses), which also reports port-to-port times
   * - R2
     - The latency table moved three 276-bit blocks through a 64-bit port in 9 clocks. A lane 3 block behind
       three maximum blocks of its group really leaves after about 34 clocks.
     - high
     - The budget is for a block with nothing waiting ahead (20 clocks), and earlier blocks of its own group count
       as waiting. The dense-group case is reported without a limit.
     - latency simulation, dense-group case
   * - R3
     - With ``m_code_tready`` registered at its pin, a one-cycle drop of ready either loses a beat or sends it
       twice.
     - high
     - ``m_code_tready`` drives the load enables of a two-entry register slice directly.
     - ``test=stalls``, ``test=bright``: random ready drops with every beat checked
   * - R4
     - Counting three intake clocks a block and 12 a group leaves out the clocks in which a 160-bit window has no
       room after a 96-bit intake, and those after a block's short last intake in which it holds less than 64
       bits. Groups of 280, 193, 193 and 193 bits (53.7 bits per clock) then need all 16 clocks and hold the source.
     - high
     - The window is 224 bits, and an intake is taken while its position after a beat is at most 128, so blocks
       that wait are taken as fast as the output sends them and the output port is the only limit on throughput.
     - ``make throughput`` (two group shapes at a beat every clock, every level), ``make intake-model``,
       ``test=workload`` figure, ``test=bright`` near and above 64 bits per clock
   * - R5
     - With sticky bits kept in ``clk_pix``, a read just after a clear still shows 1, a second clear within the
       handshake is lost, and FRAME_DONE can be seen before FRAME_NUMBER changes.
     - medium
     - Sticky bits live in ``clk_fab`` and are set through toggles. The capture that loads FRAME_NUMBER and
       FRAME_BYTES also sets FRAME_DONE. A set wins over a clear in the same cycle.
     - ``test=ahb``: clear then poll, back-to-back clears, FRAME_DONE then the statistics on every frame
   * - R6
     - A pixel-only reset drops the statistics toggle, so the fabric side captures a phantom frame 0 of 0 bytes,
       or a torn pair if the reset lands on the capture edge.
     - medium
     - The held statistics are loaded at frame end and never reset. A synchronized copy of ``rst_pix_n`` stops
       capture and realigns the toggle references.
     - ``test=reset_pix``: a pixel reset in each cycle around a frame's completion
   * - R7
     - A synchronizer on a domain's own reset keeps ``ahb_regs`` in reset two cycles after HRESETn rises, so a
       write in the first cycle completes OKAY and is lost. A frame start there is lost too.
     - medium
     - Resets are released synchronously by the chip's reset controller, flops take their own reset directly, and
       only the copies into the other domain are synchronized.
     - ``test=reset_fab`` and ``test=reset_pix``: AHB access and frame start in the first cycle after release
   * - R8
     - Revision B's row padding from spare gates needs about 2.1 to 2.2 ns at the slow corner with variation,
       against 1.0 ns reserved.
     - medium
     - 2.5 ns of setup slack is kept on the offset register's D inputs in revision A, with at least five spare
       groups within one grid pitch.
     - placed and signed-off timing on those endpoints, revision B timing run
   * - R9
     - SRAM inputs need up to 1.0 ns of hold on data and 0.9 ns on address at the slow corner. With no clock
       advance they miss by 0.5 to 0.7 ns and need hundreds of delay cells.
     - medium
     - Each SRAM is clocked about 0.7 ns ahead of its flops at the slow corner. Bit masks are tied to all ones.
     - clock tree report of SRAM against flop arrivals, hold at slow and fast
   * - R10
     - With a 16-bit plane mask, the bit-shuffled form never beats Rice ``k = 0`` on sparse blocks (all-zero 20
       against 20, one hit 52 against 23).
     - medium
     - The bit-shuffled form sends a 5-bit plane count and one flag per lower plane, so an all-zero block is
       9 bits and the largest block 280.
     - reference model statistics on the sparse workload frames, ``test=workload``
   * - S1
     - A short output stall at a frame's end holds the last beats upstream while the next frame start arrives.
       It was ignored as a framing error, and the whole next frame was then dropped.
     - high
     - One frame start is held with its number while a frame is open and opens the next frame when the open one
       closes. A second start sets FRAME_ERROR. A frame ends on its own count whatever ``s_pix_tlast`` carries, so
       a held start opens the next frame after a ``s_pix_tlast`` error too, and one glitch shifts no later frame.
     - ``test=frames``: stall at the frame end with the next start arriving, doubled start, tlast error with a
       held start, whose frame follows without a dropped beat
   * - S2
     - With ``ahb_hwdata`` registered at its pin, a read right after a write returns the old value, and firmware
       that clears FRAME_DONE and reads STATUS at once still sees it set.
     - medium
     - ``ahb_hwdata`` feeds the addressed register directly in its data phase, as a third port exception.
     - ``test=ahb``: reads in the data phase right after writes and clears
   * - S3
     - Two events on consecutive ``clk_pix`` clocks make a toggle pulse of 7.14 ns, which ``clk_fab`` misses in
       most phases, so the sticky bit is never set.
     - medium
     - Each event sets a pending flag, and a toggle flips at most once in 4 clocks, so every level lasts longer
       than a ``clk_fab`` period. The merged events set the bit once.
     - ``test=frames``: dropped beats on consecutive clocks, then STATUS
   * - S4
     - The copy of ``rst_pix_n`` asserted asynchronously in ``clk_fab`` and could drop the capture enable at some
       of the 64 statistics flops and not others, tearing FRAME_NUMBER.
     - medium
     - The copy is taken through a plain two-flop synchronizer that changes only on ``clk_fab`` edges, and the
       toggles take one stage more, so the reset is seen first.
     - ``test=reset_pix`` (pixel reset in each cycle around a capture), crossings check in sign-off
   * - S5
     - In revision B, a lane passing 192 words while another lane is already above it gives the combined level no
       rising edge, so the flag is missed after firmware clears it.
     - medium
     - Each lane's crossing is detected on its own, and the four pulses join the toggle. Spare flops for it are
       budgeted near the lanes.
     - not built yet, revision B bench run
   * - S6
     - After a fabric-only reset, a frame toggle left at 1 differs from the cleared reference and produces a
       phantom FRAME_DONE with stale statistics.
     - medium
     - For 12 ``clk_fab`` cycles after ``rst_fab_n`` is released, the references load the synchronized toggles
       and nothing is recorded.
     - ``test=reset_fab``: fabric reset after an odd number of frames
   * - R11
     - Routed setup -4.86 ns at slow against +0.10 ns after the clock tree (run a07). ``pix_input`` sat between the
       backs of lanes 1 and 2's strips, so every count crossed a strip, and the placer put lane 2's predictor above
       its strip and its cost unit below. Their nets detoured through the line-buffer/FIFO gap (0.555 pF and
       3.5 ns of slew on ``gen_lane[2].mapped_value``). ``u_pix_input.position`` fed all four lanes' registers
       across the strips and carried 597 fF on one bit.
     - high
     - Each lane pair's counts enter at the west end of its own channel, no rows stand in any strip gap, and the
       backs of lanes 1 and 2 face each other at little more than the SRAM spacing. ``pix_input`` keeps one copy
       of the beat position for each lane pair.
     - floorplan check at placement (lane cells beyond their strip, cells in gaps, strip crossings per strip),
       routed setup at slow
   * - R12
     - No timing was recorded at global route, and the post-route repair was the only place where detour nets
       were seen, so a 5 ns correlation gap reached sign-off unseen, and the repair then stopped with GRT-0703.
     - medium
     - Setup and hold are closed on global-route parasitics before detailed routing, with a margin for the
       difference that extraction shows on the 100 worst endpoints, and the post-route ECO only sizes cells and
       adds hold buffers.
     - global-route row of each run in the runs table, ``make eco`` in the sign-off chain ending with a clean
       detailed route
   * - R13
     - The LEF abstract of both revisions carried no antenna figures on its pins, so the chip's router could not
       check a chip wire that ends on one of our inputs, nor credit our output drivers' diffusion, without our GDS.
     - medium
     - Every signal pin, the clocks and scan ports included, carries the gate area that its net reaches inside the
       block, the diffusion area of its drivers and diodes, and the area of our wire on the pin's layer, taken from
       the final database of its own revision.
     - read-back of the abstract in ``make handoff``, which recomputes the figures from the cells and wires on each
       pin's net and fails on an abstract with one pin's figures removed; the list of pins whose figures differ
       between the revisions
   * - R14
     - Revision B's row padding changes the offset loop and the words behind each row's last block, but its block
       latency and its SRAM-input hold had not been measured.
     - medium
     - Revision B is measured as revision A was, with row-end cases, and both measurements are part of
       ``make signoff``.
     - ``make revb-latency`` on B's RTL and ``make revb-latency-netlist`` on B's final netlist, ``make sram-hold``
       on each revision's final database and sign-off parasitics
   * - R15
     - The GDS was streamed by code repeated in three scripts, and two runs wrote GDS files with different checksums
       from equal databases.
     - low
     - One streaming procedure (``flow/stream.tcl``) serves both revisions and the layer XOR's bad input. The
       other half of the finding, 6,147 tie cells on the reset pins of flops without reset, is left to revision C,
       since release 1.0.1 changes no database.
     - ``make release-check``: both final databases against release 1.0's checksums, and both GDS files by XOR on
       every layer against the GDS that release 1.0's own scripts stream from the same databases
   * - R16
     - Power on the workload is 72.1 mW, of which the clock network takes 28.1 mW and registers 24.0 mW. The
       ``clk_pix`` trees hold 2,169 cells in 90,900 um2 for about 7,000 sinks, so most of the clock's power is in
       oversized buffers and ungated leaves.
     - medium
     - Revision C sizes the tree's buffers to their loads and gates registers that hold on most cycles, within the
       same slew, skew and SRAM-advance limits. Its power goal is 61.0 mW at the typical corner.
     - power account by class and tree level of A (record c01) and of C from C's own sign-off
   * - R17
     - The plan's four levers had no share each, while A already enables each SRAM port only on an access, ties do
       not switch, and about 3,700 of 7,077 flops were gated. Nearly all of the 11.1 mW had to come from the tree.
     - high
     - Budget by lever (tree about 10 mW, gating 1 to 2 mW, repair under 0.5 mW, SRAMs and ties none), with the
       tree judged on its estimated power after the clock tree, before routing.
     - record c01 (budget from A's account), record c02 (tree estimate after the clock tree, A against C, by class
       and level, ``make tree-power``)
   * - R18
     - Unbalanced branches bring back run a11's miss, where a one-sink region ended a scan chain 1.4 ns from the
       mean, and they move each band's launch against the flops that the SRAM branches are tuned to, where 50 ps at
       fast breaks lane 3's FIFO data hold.
     - high
     - Branches stay balanced: each region's delay on its trunk, each gate's behind it, every register-only region
       balanced, and the SRAM advance measured against the flops that drive and capture each SRAM.
     - ``make clock-check`` on C's final database (port registers against the mean, per region), ``make sram-hold``
       on C's sign-off parasitics by pin class at slow and fast; record c02 (gated branches late after run c03, their
       trees rebuilt in trial F3), run c04
   * - R19
     - Equal pins and outline are not a drop-in. The chip delivers ``clk_pix`` early by the block's insertion delay,
       so a tree 0.3 ns faster costs every input 0.3 ns of setup at the chip, which C's own sign-off cannot see.
     - high
     - Each clock's insertion delay at each corner within 0.1 ns of A's, and each port's Liberty arcs listed beside
       A's.
     - ``make handoff-dropin`` on C's views against A's, which fails on B's views with ``clk_pix``'s clock tree path
       moved by 0.15 ns (``make handoff-dropin-bad-input``); it failed on run c03 (0.140 ns) and passes on run c04
       (largest move 0.071 ns)
   * - R20
     - ``merge_funnel``'s ``fill_copy`` has no reset and clears only by being clocked during a reset. Behind a gate
       whose enable is low in reset, it keeps its value, and the next frame's first block lands at the wrong bit.
     - medium
     - A register without reset that clears by clocking during reset stays on the free-running clock (``fill_copy``
       does), or its gate opens during reset.
     - extra bench ``reset_window_tb``: a pixel reset while the merger holds part of a beat, then a whole frame
       against the model; it fails on a copy of the RTL with ``fill_copy`` behind the window's gate.
       ``make revc-gating-formal``: C's RTL equals B's register by register in functional mode, and the same copy
       leaves ``fill_copy`` unproven
   * - R21
     - Every lever edits a file that A's build reads, which would change A's database and leave B's ECO scripts on a
       database that they were not written for.
     - high
     - C's RTL is built from ``rtl/``, ``eco/`` and ``revc/`` patches, and C has its own stage scripts where A's would
       change. A's and B's databases are compared with release 1.0's by checksum and their GDS by XOR.
     - ``make release-check`` in ``make signoff``
   * - R22
     - A plan that puts the word select, the funnel shift and the window a stage behind the offset sends a beat from
       ``fill`` a cycle before its last bits are in the window, and a one-cycle drop of ``m_code_tready`` then
       overruns ``code_output``'s two-entry slice, whose registered ``beat_ready`` promises room only for a beat in
       the same cycle.
     - high
     - Fill, the beat and the window stay in one cycle. Only the word select may leave the loop, by registering the
       next cycle's intake words a cycle ahead from each prefetch's offers, with the ``read_word`` bypass kept. The
       grade keeps C's merger, since that change ended worse at global route (trial f02).
     - the bench at 6.25 ns, its ``stalls`` run with random ``m_code_tready`` drops included, on the grade's RTL and
       final netlist (sign-off's bench and gatesim); ``runs/f02_merger_intake.rst``
   * - R23
     - The grade may add two clocks to revision B's worst row end of 28. A held head word, a packer that writes its
       FIFO a cycle late and a second compare cycle would give 33, and a probe at the take decision would not see a
       merger stage behind it.
     - high
     - Work moves ahead of the loops, not behind them, and the grade keeps a clock-by-clock latency table. The probe
       sits at the window write.
     - ``make f160-latency`` and ``f160-latency-netlist`` with revision B's row-end cases, the window-write check in
       the latency bench, and ``make f160-latency-bad-input``, in which the window is written a clock late and the
       check fails
   * - R24
     - ``rst_pix_n`` keeps its 2.9 ns budget and must release every flop in one cycle. Judged with ideal clocks at
       placement it looks short, because the capture clock's insertion delay is left out.
     - medium
     - Reset recovery is a path class of its own, judged with propagated clocks.
     - recovery and removal at slow and fast in the grade's sign-off; the bench's transfers in the first cycle after
       each reset at 6.25 ns; the account after the clock tree in ``runs/f01_account.rst``
   * - R25
     - The plan let utilization rise in the frozen outline, but the specification's 52% start holds, and about
       27,000 um2 remain below 53%, some 550 flops. Head registers beside the 12-word ring and two merger stages would
       need about 31,000 um2 before any upsizing.
     - medium
     - The 52% start holds. New registers replace old ones where they can, upsizing is left to placement and repair,
       and an area account of the trial synthesis comes before RTL work.
     - ``scripts/start_account.tcl`` on trial f01 (51.9%, 26,284 um2 below 53%); the floorplan check on the grade
   * - R26
     - The grade's limits first lowered the setup uncertainty to 3% of 6.25 ns. The specification gives 210 ps at 140
       MHz, and jitter does not shrink with the period, so the lower figure had no written reason.
     - medium
     - 0.21 ns in the grade's limits and SDC.
     - ``signoff validate`` on the grade's limits; the grade's sign-off at 0.21 ns
   * - R27
     - The plan sized the wide derivative's west arm as a strip and its edge clearances, for a 2,300 um box. That
       leaves 8.8 um between lanes 0 and 1's FIFOs and the notch, where revision A has a 67.6 um crossing for the
       lanes' read data and prefetch control, and the floorplan script stops on its fit check.
     - high
     - The arm holds the core margin, 20 um of clearance, the strip and a 68 um east crossing, so the box is about
       2,390 x 1,370 um.
     - ``flow/wide_floorplan.tcl`` sets the width from the arm and stops on a 2,300 um box (9.0 um left); the
       floorplan check's ``east_crossing`` item counts the nets through the crossing (201 nets, 48.2 um of tracks in
       68.0 um, run w01, with the line drawn at lane 1's strip bottom as until run a25; 113 nets, 27.1 um, on run
       w10's routed database at the notch's bottom edge); global route without overflow (runs w01 and w02)
   * - R28
     - ``code_output`` counts a frame's beats in 17 bits, so a wide frame of 143,361 beats reads 98,312 bytes in
       FRAME_BYTES instead of 1,146,888, and every frame above 1,048,568 bytes wraps.
     - medium
     - The derivative's beat counters are 18 bits, and FRAME_BYTES stays 32 bits.
     - the wide bench checks FRAME_BYTES against the model on every frame, with a frame of 280-bit blocks in
       ``test=bright``; without the 18-bit counters that run fails at 98,312 bytes
   * - R29
     - The spare lattice follows the area of the L, which grows by about 8% outside the SRAMs, so revision C's
       groups would take about 3.6 to 3.7% of the cell area, above the spare check's 3.5%.
     - medium
     - Revision C's groups are centred on their lattice points, which needs 21 extra groups along the SRAM edges
       instead of 63. The slimmer groups first planned came to 2.97% at placement, under the 3% floor.
     - ``make spare-check`` on the derivative's placed database (3.4%, no cell beyond 80 um, run w01) and on its
       final database in its sign-off
   * - R30
     - The 256x32 macro asks more data hold than the 256x16, and the line buffers' write data was already
       revision C's smallest SRAM hold margin, so with C's launch paths and A's advance it fails by about 0.05 ns on up
       to 128 pins.
     - medium
     - Line-buffer write data is a hold class of its own, the advance is 0.8 ns, between that hold and the enables'
       setup, and delay cells on those pins are budgeted in the start account.
     - the SRAM input window by class at placement and after the tree (run w01: +0.040 ns at fast after the tree's
       repair, 41 delay cells); ``make sram-hold`` by pin class on the derivative's sign-off parasitics

Status on the routed design
---------------------------

The whole sign-off of run a07 passes the crossings check, so the structure that S4 relies on is now shown by a
tool. R8 holds there: our extraction of the routed database gives the offset register's D inputs 2.925 ns of
setup slack. R9 does not: the SRAMs are clocked 0.736 ns ahead of the flops after the clock tree, but only
0.199 ns once routed, because the SRAM branch's wires come out longer than placement estimated. The worst hold paths that sign-off
reports for that run are flop to flop; its 235 failing hold endpoints at fast were not listed one by one, so
whether SRAM inputs are among them is not known. Both figures and their open rows are in
``runs/a07_signoff.rst`` and ``signoff/pending``.
