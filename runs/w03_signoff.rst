w03: the wide derivative's layout with lane cells in their channels, and its sign-off
======================================================================================

Run w02 left one of lane 0's FIFO flags under the southern strips, where the floorplan check's ``lane_sides`` item
fails, and three of lane 1's with it. The placer pulls them toward the pixel input's ready logic in the southern
channel, 255 um short of the strips' east end, so their nets would cross two strips west of the east crossing. Run
w03 is the same flow with one step added to ``flow/wide_place.tcl``: after global placement, any lane cell found
between other strips, short of the last 200 um of its own strip, is moved east of the strips into the crossing, at
the same height, and legalized with the rest. It ran from synthesis in ``build/wide_w03`` at seven threads (``make
wide-finish WIDE_DIR=build/wide_w03``), and its final database's sha1 is ``fcf7b611``.

.. code-block:: text

   place: 4 lane cells moved into the east crossing: {gen_lane\[0\].u_fifo.room$_DFF_PN1_}
     {gen_lane\[1\].u_fifo.at_high_level$_DFF_PN0_} {gen_lane\[1\].u_fifo.read_available$_DFF_PN0_}
     {gen_lane\[1\].u_fifo.room$_DFF_PN1_}

The move left the placed timing as it was (+0.087 ns with ideal clocks), and global route gave +0.287 ns of setup
and +0.060 ns of hold at fast after its repair, without overflow.

The repair after routing
------------------------

The repair's route ended with one antenna violation that three rounds of repair did not clear: a repeater's input
(``wire25441/A``) at a Metal3 ratio of 262 against 200. Each round added a diode, but the diode joined the net above
Metal3, so the Metal3 run stayed unprotected, and the first run of the stage stopped. ``flow/eco.tcl`` now gives a net
that three rounds leave in violation diodes only with a 30% margin on the ratio, two rounds at most. The fourth round
cleared it. The step runs only when the first three rounds fail, so revisions A to C and the grade, whose repairs
ended clean within three rounds, are not touched by it.

.. code-block:: text

   repair: 8 cells resized, 5 added, 0 removed, 0 moved, 2 with a pin on a new net, 40 nets rerouted
   route: 0 router violations, 0 antenna violations after 4 rounds of repair
   run time 26.7 min

Our extraction after the repair reads +0.081 ns of setup at slow and +0.022 ns of hold at fast.

Sign-off
--------

``signoff run signoff/halite_fcmp_wide.toml -D wide=build/wide_w03 --record`` passed 28 checks and wrote the
derivative's rows of ``runs/signoff.csv``, and it reads SIGNOFF FAIL on ``drc`` alone. Besides the density windows
over the notch, which stand as ``tool:`` rows, the kit's deck finds one Metal2 spacing violation that run w02 did not
have:

.. code-block:: text

   rule/M2.b fail 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (1368.48, 261.49) in halite_fcmp

The marker is a corner-to-corner pair 0.21 um apart at (1368.375, 261.47) and (1368.58, 261.515). The final DEF
shows the cause in net ``net12845``: between its Via1 at (1368.48, 261.37) and its Via2 at (1368.48, 261.66) the
route jogs 5 nm west to x = 1368.475 and back, which leaves a notch in the Metal2 shape that the router's own checker
does not flag. The net was not one that the fourth antenna round rerouted. It stays open: the fix is to destroy that
net's wire and route it again on the final database, which a scripted stage after the repair should do for every
marker of the kit's deck.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - w03
     - w02
   * - Setup, slow, ``func``
     - +0.238 ns (prefetch head index to ``beat_data``)
     - +0.190 ns
   * - Recovery, slow
     - +0.237 ns (``rst_pix_n``)
     - +0.152 ns
   * - Hold, fast, ``func`` and ``shift``
     - +0.048 ns and +0.053 ns
     - +0.052 ns and +0.055 ns
   * - Slew, capacitance, fanout
     - 0 pins over at every corner
     - 0
   * - Clock-pin slew at typical, port-register skew at slow
     - 82 ps, 0.322 ns
     - 81 ps, 0.321 ns
   * - IR drop
     - 0.055% on VDD, 0.048% on VSS
     - 0.055%, 0.048%
   * - Power on the workload
     - 46.30 mW
     - 46.34 mW
   * - DRC
     - density windows over the notch, and one M2.b
     - density windows over the notch
   * - Floorplan check
     - pass
     - ``lane_sides`` fails (one cell)

The block latency on the final netlist (``make wide-latency-netlist``) gives the RTL's port-to-port figures.

Own checks
----------

``make wide-checks WIDE_DIR=build/wide_w03`` passes all five checks on the final database, each with its bad input
failing. The floorplan check passes every item, with 0 lane cells outside their channels, 21 nets across each of
strips 1 and 2 (24 allowed) and 206 nets through the east crossing (49.4 um of tracks in 68.0 um). The spare check
reads 3.22% of the other cells' area, 196 groups, the farthest cell 75.2 um from one. The clock check reads an SRAM
advance of 0.904 ns at slow (0.6 to 1.0 ns), and the density check over the L passes (least Activ 34.9%, Metal2
29.5%).

SRAM-input hold by pin class on sign-off's parasitics (``make wide-after-signoff``):

.. code-block:: text

   corner     class        pins      worst  pin
   slow       data          128      0.282  gen_lane\[1\].u_fifo.u_ram.u_macro/A_DIN[1]
   slow       address       128      0.151  gen_lane\[0\].u_predict.u_line_buffer.u_macro/B_ADDR[3]
   slow       enable         32      0.688  gen_lane\[0\].u_predict.u_line_buffer.u_macro/A_WEN
   slow       line data     128      0.109  gen_lane\[1\].u_predict.u_line_buffer.u_macro/A_DIN[17]
   fast       data          128      0.077  gen_lane\[1\].u_fifo.u_ram.u_macro/A_DIN[1]
   fast       address       128      0.022  gen_lane\[0\].u_predict.u_line_buffer.u_macro/B_ADDR[3]
   fast       enable         32      0.211  gen_lane\[0\].u_predict.u_line_buffer.u_macro/A_WEN
   fast       line data     128      0.029  gen_lane\[1\].u_predict.u_line_buffer.u_macro/A_DIN[17]

Power on the workload is 46.30 mW by the power account (revision C 52.77 mW), with the same split as run w02: the
line buffers' ports at half rate take 8.0 mW less than C's, and the tree and registers about 1.2 mW more.

Hand-off
--------

``make handoff-wide WIDE_DIR=build/wide_w03`` wrote every view and read it back, and listed the insertion delays and
port arcs beside release 1.2's views of revisions A and C (26 items passed, and each damaged copy failed on exactly
its items). It fails on one item: the hand-off extraction, which counts antenna diodes as loads, finds
``place13900/X`` at a fanout of 10 against the SDC's 8.

.. code-block:: text

   Pin                                   Limit Fanout  Slack
   place13900/X                              8     10     -2 (VIOLATED)

``place13900`` is a placement repeater (``sg13g2_buf_1``) whose net of 300 um took four diodes
(``ANTENNA_6`` to ``ANTENNA_9``) in the antenna repair of detailed routing. Sign-off leaves diodes out of the fanout
count and reads 6. This is the miss that revisions A and B carry on two pins, and revision C's repeaters every 400 um
do not prevent it here. It stays open: the repair after routing does not yet split a net whose diodes take it over
the limit.

.. image:: w03_final.png
