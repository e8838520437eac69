g1: the 160 MHz grade, first whole layout and sign-off
=====================================================

Run g1 is the grade's first layout by make, with revision C's RTL and no patch of the grade's own, since trials f02
and f03 came in too late or ended worse (``f02_merger_intake.rst``, ``f03_lane_timing.rst``). It ran in the working
checkout at the grade's pinned seven threads::

   make f160-finish
   make f160-checks f160-record f160-after-signoff handoff-f160

The hand-off listing was compared with release 1.1's views of A and C. The grade's flow differs from trial f01 only
in the SRAM clock advance, 0.8 ns where f01 had C's 0.65 ns, so placement and the clock tree's register branches are
f01's, byte for byte up to the clock tree. Sign-off read SIGNOFF OPEN with 29 checks passed and only the kit's density
windows over the notch open, as in A, B and C (two ``tool:`` rows in ``signoff/pending``). The grade is not signed
off while those rows stand.

.. image:: g1_final.png

Closure
-------

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - Stage (slow setup, fast hold, ns)
     - Setup
     - Hold
   * - placement, ideal clocks
     - -0.132
     - (not repaired)
   * - clock tree, placement parasitics
     - -0.091
     - +0.038
   * - global route, before repair (TNS -64.439 ns)
     - -0.679
     - +0.014
   * - global route, after two rounds of repair
     - +0.016
     - +0.079
   * - routed, our extraction, after the repair after routing
     - +0.121
     - +0.053
   * - sign-off
     - +0.144
     - +0.076

The global route had no overflow, and the detailed route and the antenna repair left no violation. On the 373 worst
global-route endpoints, our extraction read 0.101 ns better on average and 0.275 ns worse at the worst, so the 0.45 ns
margin that the global-route repair aims at was not needed this time. The repair after routing found nothing to do.

Sign-off's worst setup endpoints at the slow corner in ``func``:

.. code-block:: text

   path delay  0.1440  rst_pix_n -> u_ahb_regs.u_pixel_reset_sync.stage[0] (bound 6.0 ns)
   clk_pix     0.2340  gen_lane[3].u_fifo.u_ram.u_macro -> gen_prefetch[3].u_prefetch.read_word[24]
   clk_pix     0.2507  gen_prefetch[1].u_prefetch.read_word[8] -> beat_data[57]
   clk_pix     0.2736  gen_prefetch[3].u_prefetch.head_index[11] -> u_merge_funnel.window[92]
   recovery    0.3257  rst_pix_n -> u_pix_input.pair_position[2]

The worst is the pixel reset's crossing into ``clk_fab``, whose 2.9 ns budget counts from the mean ``clk_pix``
arrival and whose 6.0 ns bound counts from the clock's source, as the plan works out. Then come an SRAM read, the
merger's ``read_word`` bypass into the window and the ring index into the window, the classes of trial f01's account.

Figures beside revision C
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Revision C (c04)
     - Grade (g1)
   * - setup at slow, ``func`` / ``shift`` (ns)
     - +0.229 / +1.137
     - +0.144 / +0.144 (the crossing bound in both modes)
   * - hold at fast, ``func`` / ``shift`` (ns)
     - +0.055 / +0.055
     - +0.076 / +0.076
   * - power on the workload, typical (mW)
     - 52.8
     - 60.5 (bound 69.7)
   * - clock tree / registers / SRAMs / logic and repair (mW)
     - 12.8 / 20.0 / 16.7 / 3.2
     - 14.7 / 22.9 / 19.1 / 3.8
   * - ``clk_pix`` insertion delay, slow / typ / fast (ns)
     - 2.276 / 1.437 / 0.980
     - 2.313 / 1.458 / 0.991
   * - ``clk_fab`` insertion delay, slow / typ / fast (ns)
     - 1.238 / 0.775 / 0.524
     - 1.235 / 0.774 / 0.523
   * - SRAM clock advance at slow, routed (ns)
     - 0.653
     - 0.824
   * - SRAM-input hold at fast: data, address, enables (ns)
     - +0.029, +0.059, +0.135
     - +0.053, +0.056, +0.191
   * - port registers from the mean at slow (ns)
     - 0.231
     - 0.198 (sign-off's port skew 0.249)
   * - clock-pin slew at typical (ps)
     - 83
     - 83
   * - standard-cell area placed (um2), utilization over the L
     - 906,209, 62.4%
     - 919,854, 63.0%
   * - static IR drop
     - 0.05%
     - 0.06%

The power figures come from sign-off's power on the workload at the typical corner, and the split from ``make
power-account`` on it (``build/power_account_f160``). The SRAM figures rest on the kit's typical SRAM view only and
are estimates. The grade's power is C's scaled by the clock (60.3 mW) within 0.3%.

Own checks
----------

Every own check passed on the final database: the floorplan check (start 51.9%, placed 63.0%, no lane cell off its
channel, 11 nets across each of strips 1 and 2), the scan check (7 chains of 1,002 or 1,003 flops and one of 104,
each shifting), the spare check (3.24%, 197 groups, farthest cell 73.3 um, 135 spare flops in the chains, 6 on
``clk_fab``), the clock check (SRAM advance 0.824 ns between 0.5 and 0.9) and the density check over the L (least
Activ 35.3%, least Metal2 29.1%), each with its bad input failing. ``make sram-hold`` passed at slow and fast, and the
block latency at 6.25 ns on the RTL and the final netlist gave 23 clocks with nothing waiting ahead and 28 at the
worst row end, with the netlist's port-to-port figures equal to the RTL's.

Hand-off
--------

``make handoff-f160`` wrote and read back the grade's views, found its abstract equal to A's apart from the antenna
figures, found no slew, capacitance or fanout miss in its extraction with antenna diodes counted, and listed its
insertion delays and 946 port arcs beside A's and C's in ``build/handoff/f160``. The SDC of both modes carries 6.25
ns and the 6.0 ns crossing bound. The largest move of a clock tree path from A's is ``clk_pix``'s latest register
path at slow, 0.172 ns later, and its earliest, 0.132 ns earlier. The grade has no window on these, since its chip
re-closes its own timing at 160 MHz.

Not run
-------

This run is of the working checkout, not a clean one, and it is not release 1.2: ``make signoff`` with all four
revisions has not been run. The project's SBY proofs (``make revc-formal`` and the rest) were not run again, since the
grade's RTL is revision C's.

Release 1.2's run g2, ``make signoff`` of all four from a clean checkout (``runs/a19_b07_c05_g2_release.rst``), later
built the grade's final database again, equal to this run's (sha1 ``2850951e``).
