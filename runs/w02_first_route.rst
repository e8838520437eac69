w02: first routed layout and sign-off of the wide derivative
===========================================================

Run w02 took the trial of run w01 on through detailed routing, the repair after routing and the final views in
``build/wide``, at seven threads (``make wide-finish``), and signed it off with ``signoff run
signoff/halite_fcmp_wide.toml -D wide=build/wide``. Its placement is w01's as placed again with the final spare
script, so the figures of record w01 stand for it. The final database's sha1 is ``f16e9343``.

Routing and the repair
----------------------

Detailed routing ended with no router or antenna violation. Our extraction of the routed database read the merger's
intake 0.78 ns worse than global routing at its worst endpoint, and -0.388 ns of setup in all:

.. code-block:: text

   endpoints 373, extracted minus global route: mean -0.036 ns, worst -0.776 ns, best 0.600 ns
   u_merge_funnel.window[96]$_DFF_PN0_/D                           0.388   -0.388   -0.776

One round of repair on the extracted parasitics (``flow/eco.tcl``) resized 6 cells and added 3, routed 26 nets again
and left +0.044 ns of setup at slow and +0.026 ns of hold at fast on our extraction, with one slew or capacitance
miss that sign-off's extraction does not see.

Sign-off
--------

Every check passed but two: ``drc`` and ``record``. The kit's density deck steps its 800 um windows over the
bounding box, so the windows over the notch fail on Activ and Metal1 to Metal5, as in revisions A to C and the grade.
They stand as ``tool:`` rows in ``signoff/pending``, and ``make density-check`` takes the same windows clipped to the
L and passes (least Activ 34.9%, Metal2 29.5%, against 25%). ``record`` asks for the derivative's row in
``runs/signoff.csv``, which a run with ``--record`` writes on the final database.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Wide derivative, run w02
     - Revision C, run c04
   * - Setup, slow, ``func`` (worst)
     - +0.190 ns (prefetch head index to ``beat_data``)
     - +0.229 ns
   * - Recovery, slow
     - +0.152 ns (``rst_pix_n``)
     - 
   * - Hold, fast
     - +0.052 ns (``func``), +0.055 ns (``shift``)
     - +0.055 ns
   * - Slew, capacitance, fanout
     - 0 pins over at every corner
     - 0
   * - Clock-pin slew at typical, port-register skew at slow
     - 81 ps, 0.321 ns
     - 83 ps, 0.231 ns
   * - IR drop
     - 0.055% on VDD, 0.048% on VSS
     - 0.05%, 0.04%
   * - Power on the workload, typical, ``func``
     - 46.3 mW (bound 61.0)
     - 52.8 mW
   * - Die area
     - 3,281,281 um2 (bound 3,350,000)
     - 2,919,787 um2
   * - Gate simulation, equivalence, RTL comparison, LVS, crossings
     - pass
     - pass

Power by class, against revision C's (``make power-account`` on each sign-off):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - Wide, w02 (mW)
     - Revision C, c04 (mW)
   * - clock tree
     - 13.24
     - 12.44
   * - clock gates
     - 0.41
     - 0.37
   * - gated registers
     - 7.55
     - 6.91
   * - free-running registers
     - 12.14
     - 12.31
   * - SRAM macros
     - 8.73
     - 16.75
   * - combinational logic, repair buffers, spares, other
     - 4.28
     - 3.99
   * - total
     - 46.34
     - 52.77

The difference is the line buffers. Each port of a 256x32 line buffer is enabled on 48% of the workload's clocks,
where revision C's 256x16 line buffers read and write on every pixel, and a line buffer now takes 1.99 mW against
about 3.9 mW. The SRAM figures rest on the kit's typical SRAM view and are estimates. The tree and the registers take
about 1.2 mW more than C's, for the longer clock wires and the 90 more flops.

Own checks
----------

``make wide-checks`` on the final database: the scan, spare, clock and density checks pass, and the floorplan check
fails on ``lane_sides`` as it did at placement (lane 0's FIFO ``room`` flag under the southern strips), which run w03
addresses. The spare check reads 3.22% of the other cells' area, the farthest cell 75.2 um from a group. The clock
check first failed on the SRAM advance, 0.907 ns at slow against its window of 0.5 to 0.9 ns, which was set for
revision A's 0.7 ns plan. Its window now follows the planned advance, 0.2 ns either way, so 0.6 to 1.0 ns for the
derivative's and the grade's 0.8 ns. Revisions A to C keep 0.5 to 0.9 ns. After the tree the advance was 0.81 ns, and
the registers' longer routed clock wires took it to 0.907 ns (revision C: 0.615 to 0.653 ns).

.. code-block:: text

   corner pins    mean     min     max registers  advance
   slow    16   1.471   1.445   1.499     2.378    0.907
   fast    16   0.647   0.640   0.654     1.020    0.373

.. image:: w02_final.png

SRAM-input hold by pin class on sign-off's parasitics (``make sram-hold`` with the line buffers named) passes at
both corners, the line buffers' write data a class of its own:

.. code-block:: text

   corner     class        pins      worst  pin
   slow       data          128      0.236  gen_lane\[3\].u_fifo.u_ram.u_macro/A_DIN[27]
   slow       address       128      0.165  gen_lane\[0\].u_predict.u_line_buffer.u_macro/B_ADDR[3]
   slow       enable         32      0.704  gen_lane\[0\].u_predict.u_line_buffer.u_macro/A_WEN
   slow       line data     128      0.110  gen_lane\[1\].u_predict.u_line_buffer.u_macro/A_DIN[17]
   fast       data          128      0.077  gen_lane\[3\].u_fifo.u_ram.u_macro/A_DIN[27]
   fast       address       128      0.026  gen_lane\[0\].u_predict.u_line_buffer.u_macro/B_ADDR[3]
   fast       enable         32      0.217  gen_lane\[0\].u_predict.u_line_buffer.u_macro/A_WEN
   fast       line data     128      0.030  gen_lane\[1\].u_predict.u_line_buffer.u_macro/A_DIN[17]

The latency simulation on the final netlist (``make wide-latency-netlist``) gives the RTL's port-to-port figures.
Not run on w02: the hand-off views.
