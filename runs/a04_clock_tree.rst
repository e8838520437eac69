a04: clock trees and the SRAM clock branch
==========================================

``make cts`` builds both trees on the placed database of a03. The 16 SRAM clock pins are taken off ``clk_pix``
before the tree is built and hung afterwards on a branch of their own, tapped near the root, so that the SRAMs are
clocked ahead of the flops (design review R9). Leaf clusters hold at most 8 sinks, because the kit's Liberty allows
a fanout of 8 on clock nets too. After the tree the SDC is read again, so the port budgets follow the built clock,
and setup and hold are repaired at the slow and fast corners.

From ``cts_summary.txt``::

    clk_pix slow: 7077 register clock pins, insertion delay mean 2.325 ns, min 2.123 ns, max 2.564 ns, spread 0.441 ns
    clk_pix fast: 7077 register clock pins, insertion delay mean 1.196 ns, min 1.080 ns, max 1.395 ns, spread 0.315 ns
    clk_fab slow: 99 register clock pins, insertion delay mean 1.007 ns, min 0.946 ns, max 1.040 ns, spread 0.094 ns
    SRAM clock pins slow: arrival 1.528 to 1.535 ns, advance on the flops' mean 0.792 ns (0.790 to 0.797)
    SRAM clock pins fast: arrival 0.811 to 0.817 ns, advance on the flops' mean 0.381 ns (0.378 to 0.385)
    slow setup worst slack 0.068 ns, tns 0.000 ns
    slow hold worst slack 0.037 ns, tns 0.000 ns
    fast setup worst slack 2.194 ns, tns 0.000 ns
    fast hold worst slack 0.035 ns, tns 0.000 ns
    offset register setup slack 3.387 ns

The SRAMs lead the flops by 0.79 ns at the slow corner, close to the planned 0.7 ns, and setup and hold are met at
both corners with placement parasitics. The spread of ``clk_pix`` at the flops is 0.44 ns across a die of 1.9 mm.
``clk_fab`` stays within ``ahb_regs``' region (99 sinks, 0.09 ns spread).

.. list-table::
   :header-rows: 1

   * - Figure
     - a03 (ideal clocks)
     - a04
   * - setup WNS, slow (ns)
     - 0.000 (+0.111)
     - +0.068
   * - hold WNS, fast (ns)
     - -0.639
     - +0.035
   * - offset register slack (ns)
     - 3.486
     - 3.387

Not judged here: the clock-pin slew limit of sign-off, which reads the routed layout.
