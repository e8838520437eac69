a02: first placement of the full design
=======================================

The first run through ``make place`` took the whole block at ``RICE_K_COUNT`` = 8 (45,588 logic cells) through
global placement, spares, scan stitching, repair and legalization. Setup at the slow corner missed in two places,
both outside the data path. The offset register's D inputs had 2.700 ns of slack.

From ``place_summary.txt`` and ``place_setup.txt``::

    tns max -13.878
    wns max -2.642
    worst slack min -0.611
    offset register setup slack 2.700 ns

    rst_fab_n (input port clocked by clk_fab) -> u_ahb_regs.u_fabric_reset_sync.stage[1]   -2.642
    m_code_tready (input port clocked by clk_pix) -> u_code_output.beat_count[1]          -1.593
    m_code_tready (input port clocked by clk_pix) -> u_code_output.beat_count[3]          -1.125

Diagnosis
---------

``rst_fab_n`` also resets the ``reset_sync`` that makes its copy for ``clk_pix``. That path is a crossing, bounded
by the 7 ns maximum delay, and the bound counts the port's outside delay. We had given the reset the AHB budget of
9 ns, which alone exceeds the bound. The specification budgets the AHB signals, not the resets, and the chip's reset
controller releases each reset on its own clock, so the resets now carry the pixel stream's 2.9 ns budget. The
integration notes state it.

``code_output`` counted a frame's beats when the port took them, so ``m_code_tready`` (3.6 ns outside) fed a 17-bit
incrementer and its enable. The count now advances as beats enter the output slice, which takes every beat offered
to it, and a separate register keeps the frame's total until its last beat is taken. ``m_code_tready`` now drives
only the slice's load enables and the registered completion flag, as the architecture intends.

.. list-table::
   :header-rows: 1

   * - Figure
     - a02
     - a03
   * - WNS (ns)
     - -2.642
     - 0.000 (worst +0.111)
   * - TNS (ns)
     - -13.878
     - 0.000
   * - offset register slack (ns)
     - 2.700
     - 3.486
