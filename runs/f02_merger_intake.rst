f02: merger intake registered a cycle ahead
===========================================

Trial f01 put the merger's word select at the top of the path-class account: a prefetch unit's ring index fans out
through five buffer levels to the 12:1 ring mux, and the path goes on through the lane select, the intake mask and
the 160-bit shifter into the window. Design review R22 gives the fix that keeps fill, the beat and the window in one
cycle: the next cycle's 96 intake bits are registered a cycle ahead from each prefetch's offers for the cases take
and no take, and the prefetch's ``read_word`` bypass stays. Trial f02 is C's RTL with that change
(``f160/merger_intake.patch``) and nothing else, run at seven threads with the grade's settings, SRAM clock advance
0.8 ns included::

   make f160-grt F160_DIR=build/f02 F160_OWN_PATCHES=f160/merger_intake.patch

The change
----------

The funnel holds the next cycle's intake words in ``intake_word``, loaded from the head words that each prefetch will
hold after this cycle, and picks the current lane or the following one as it already does for the intake count. A
word still arriving from its FIFO is marked in the offer, and the funnel takes it in its intake cycle from that lane's
``read_word`` through a 4:1 lane mux ahead of the shifter. Each prefetch keeps its first three words in head
registers and the other nine in a ring of three banks, so a head chooses among at most seven words. The bench, its
coverage (100% of lines, 99.6% of branches) and the mutants (29 of 30, 15 of 20 in control, the same six survivors as
C) pass at 6.25 ns, and a side-by-side simulation against C's RTL on random ports matched the ports and the funnel's
take, fill, window and ``block_done`` cycle for cycle over about 3.9 million clocks. No clock is added.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - Figure
     - f01 (C's RTL)
     - f02 (with the change)
   * - standard cells from synthesis (um2), flops
     - 650,173, 6,987
     - 641,509, 7,070
   * - start over the L
     - 51.9%
     - 51.6%
   * - placement, ideal clocks: WNS (ns), endpoints below 0.3 ns
     - -0.132, 529
     - -0.301, 207
   * - prefetch to window at placement: endpoints below 0.3 ns, worst (ns)
     - 92, +0.106
     - 12, +0.141
   * - after the clock tree, propagated: failing endpoints, WNS (ns)
     - 0
     - 5, -0.259
   * - prefetch to window after the clock tree: endpoints below 0.6 ns, worst (ns)
     - 169, +0.073
     - 174, +0.040
   * - global route before repair: WNS (ns), TNS (ns)
     - -0.679, -64.154
     - -0.661, -52.381
   * - global route after repair: WNS (ns)
     - +0.003 (2 rounds)
     - -0.112 (3 rounds)

The change took the ring index and its fanout out of the window's paths, but the window's worst paths after the clock
tree now start at the prefetch's arriving word: the descriptor fields and ``read_word`` of a lane's FIFO output
register, which sits at its SRAM, cross the die to the funnel's lane mux and bypass select. The new intake register's
clock gate is the worst endpoint after the clock tree (-0.259 ns), since its enable comes from the same offers and a
gate's enable must settle before the early clock at the gate. At global route the worst endpoints were the arriving
descriptor through the read request into the FIFO's fill and the lane's input stall (-0.112 ns), the intake gate's
enable (-0.054 ns), and ``rst_pix_n`` into the fabric reset synchronizer against the 6.0 ns bound (-0.083 ns).

Decision
--------

The change saves 8,664 um2 and removes the class it was aimed at, but it moves the merger's limit to the arriving
word and ends 0.115 ns worse than C's RTL at global route. It is not taken into the grade as it stands. A version
that registers the arriving word's offer and leaves the intake register ungated would remove the two paths that now
limit it, and is left for a later trial. The patch stays in ``f160/`` with this record.
