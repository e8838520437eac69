f03: lane work ahead of the loops
=================================

Trial f01 left four lane classes within the 0.6 ns or so that global routing takes from them: the cost choice into
the packer (+0.144 ns after the clock tree), the cost choice's own tournament (+0.111 ns), the predictor into the
cost accumulators (+0.126 ns) and the packer's bit-offset loop (+0.330 ns). Trial f03 is C's RTL with
``f160/lane_timing.patch`` alone, taken to global route in a build folder of its own at three threads, beside C's RTL
taken through the same steps at three threads, whose account after the clock tree equals f01's. The patch header
gives the design. In short, the coder reads ``choice_mode`` directly and ``block_mode`` is gone, the two codes of a
clock are joined into one registered pair at issue, each pair of neighbouring Rice parameters is decided in the clock
of the block's last value from the difference of their partial lengths, and the choice in the next clock compares
four candidates in one level.

The bench at 6.25 ns (16 of 16 items), coverage (100% of lines, 99.5% of branches), the latency simulation (23 clocks
mid-row, 28 at the worst row end, line for line as C's RTL) and the mutants (29 of 30 and 16 of 20 in control with
the default draw, 29 of 30 and 20 of 20 with seed 2) pass on C's RTL with the patch. A random comparison of 160,000
blocks against C's ``lane_cost`` and ``lane_encode`` gave the same choice and FIFO words in the same clocks. No clock
is added.

.. list-table:: Worst slack by class (ns)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Class
     - C, after the clock tree
     - f03, after the clock tree
     - C, global route before repair
     - f03, global route before repair
   * - cost choice to lane packer
     - +0.144
     - +0.153
     - -0.523
     - -0.357
   * - cost choice to cost choice
     - +0.111
     - above +0.6
     - -0.373
     - +0.306
   * - predictor to cost choice
     - +0.126
     - +0.251
     - -0.679
     - -0.378
   * - lane packer to lane packer
     - +0.330
     - +0.332
     - -0.076
     - +0.111

At global route before repair the design's WNS goes from -0.679 to -0.444 ns and its TNS from -64.4 to -54.4 ns, and
the worst path becomes the merger's, a prefetch head index into the beat. The stage's repair then reaches +0.013 ns in
one round, where C needed two rounds for +0.016 ns. The patch costs 7,765 um2 of synthesized cells (657,938 against
650,173 um2, 6,963 flops against 6,987), which takes the start over the L from 51.9% to 52.2%.

The join at issue takes about the time that removing the mode select gave back, so the cost choice into the packer
stays where it was, and the accumulator path keeps -0.378 ns before repair. The patch keeps the adder's increment and
escape tests as nets of their own, because ABC's delay target is the whole period without wires and otherwise
rebuilt a ripple adder behind the tests.

The same trial was then run by make at the grade's pinned seven threads::

   make f160-grt F160_DIR=build/f03g F160_OWN_PATCHES=f160/lane_timing.patch

It gave the same global-route figures: -0.444 ns (TNS -54.456 ns) before repair, +0.013 ns after one round, no
overflow, and +0.050 ns of hold at the fast corner. After the clock tree it read -0.073 ns at slow against g1's
-0.091 ns, with the SRAMs 0.767 ns ahead of the flops.

At the end of the session the same database was routed by ``make f160-eco``. The detailed route left no violation,
and our extraction read -0.067 ns of setup at slow and -0.011 ns of hold at fast, against g1's +0.121 and +0.053 ns
at the same point. The repair after routing reached +0.062 ns of setup and +0.021 ns of hold on its estimates, with
six cells added and one resized, and its detailed route then stopped with DRT-1231 on a net that the repair had not
touched (``gen_lane[1].u_fifo.u_ram.u_macro/A_BIST_CLK``, a tied SRAM input, has no access point). So f03's better
global route did not carry through the detailed route here, and ``flow/eco.tcl`` had to reroute such nets before this
database could be finished.

The repair after routing again
------------------------------

``flow/eco.tcl`` now runs each detailed route under ``tee``, and when the router stops with DRT-1231 it takes the pins
named in the captured output, destroys their nets' wires and starts the detailed route again from the guides, twice
at most. Any other error still stops the stage, and so do a DRT-1231 that names no pin and a missing report. The same
repair was run again on f03's routed database at seven threads, outside make::

   FLOW_THREADS=7 BUILD_DIR=build/f03g ECO_ROUND=1 ECO_FROM=5_route.odb ECO_TO=5_2_eco.odb ECO_PARASITICS=route \
     openroad -no_init -exit flow/eco.tcl     (with the grade's environment)

Its summary::

   repair: 1 cells resized, 6 added, 0 removed, 0 moved, 7 with a pin on a new net, 14 nets rerouted
   detailed route: DRT-1231 on 1 nets (net17356), routed again
   route: 0 router violations, 0 antenna violations after 0 rounds of repair
   run time 12.6 min

``net17356`` is the tie net on ``gen_lane[1].u_fifo.u_ram.u_macro/A_BIST_CLK``. The route that started again wrote
its report (empty), and the antenna check found nothing.

A first version passed the command to ``tee`` as a script, which ``tee`` expands as a list, so the router wrote its
report to a file named after the unexpanded variable and the stage stopped on the missing report, in this run and in
a repair of revision A. The command is now built as a list. f03's repaired database was not extracted, finished or
signed off, since its figures before and after the repair stay behind g1's. A's, C's and the grade's flows never
reach the new branch; whether their repair still gives the same databases is checked in
``runs/a19_b07_c05_g2_release.rst``.

Decision
--------

The patch takes work out of three of the four classes at no clock and 7,765 um2, and it reaches the global route's
result in one round of repair instead of two. Routed, it came out 0.19 ns worse than g1 before the repair after
routing, and that repair stopped on DRT-1231 (the stage now routes such nets again, as above), so the grade keeps
C's RTL.
