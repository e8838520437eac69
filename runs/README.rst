Runs
====

Each row is a run of the flow that decided something. WNS and TNS are setup at the slow corner in mode ``func``,
and hold is the worst hold slack at the fast corner. Before the clock tree both are taken with ideal clocks and
placement parasitics, so hold there only shows where the tree and its repair will have work. Area is the placed
standard-cell area without the SRAMs. Figures rest on the kit's SRAM Liberty views at each corner.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 10 10 10 10 10 16

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - a01
     - synthesis, K = 6 to 8
     - 
     - 
     - 
     - 
     - 
     - 43,316 (K = 6)
     - 650,498 (K = 6)
   * - a02
     - placement
     - -2.642
     - -13.878
     - -0.611
     - not run
     - not run
     - 45,588
     - 900,407
   * - a03
     - placement
     - 0.000 (+0.111)
     - 0.000
     - -0.639
     - not run
     - not run
     - 43,316
     - 897,645
   * - a04
     - clock trees
     - +0.068
     - 0.000
     - +0.035
     - not run
     - not run
     - 43,316
     - 
   * - a05
     - detailed route, fill, GDS
     - -1.756
     - -97.58
     - +0.008
     - 0
     - 0 (router)
     - 43,316
     - 1,010,900

   * - a06
     - detailed route, fill, GDS (test bed)
     - -1.750
     - -34.4
     - +0.034
     - 0
     - 0 (router)
     - 43,316
     - 
   * - a07
     - detailed route, fill, GDS, whole sign-off
     - -4.863
     - -290.4
     - -0.362
     - 0
     - see record
     - 43,285
     - 
   * - a08
     - placement (floorplan by data flow)
     - 0.000 (+0.139)
     - 0.000
     - -0.638
     - not run
     - not run
     - 43,398
     - 887,802
   * - a08
     - clock trees
     - +0.102
     - 0.000
     - +0.038
     - not run
     - not run
     - 43,398
     - 
   * - a08
     - global route, after its repair
     - +0.098
     - 0.000
     - +0.067
     - 0
     - not run
     - 43,398
     - 994,095
   * - a08
     - detailed route, own extraction
     - -0.220
     - -6.8
     - -0.053
     - 0
     - 0 (router)
     - 43,398
     - 994,150
   * - a08
     - repair after routing, fill, GDS, whole sign-off
     - met
     - 0.000
     - met
     - 0
     - see record
     - 43,398
     - 
   * - a09
     - clock trees
     - +0.112
     - 0.000
     - +0.037
     - not run
     - not run
     - 43,492
     - 
   * - a09
     - global route, after its repair
     - +0.146
     - 0.000
     - +0.027
     - 0
     - not run
     - 43,492
     - 1,000,732
   * - a09
     - detailed route, own extraction
     - -0.091
     - -0.175
     - +0.018
     - 0
     - 0 (router)
     - 43,492
     - 
   * - a10
     - repair after routing, fill, GDS, sign-off (stopped)
     - +0.086 (own extraction)
     - 0.000
     - +0.049
     - 0
     - 0 (router)
     - 43,492
     - 
   * - a11
     - global route, after its repair
     - +0.281
     - 0.000
     - +0.043
     - 0
     - not run
     - 43,492
     - 998,558
   * - a11
     - detailed route, own extraction
     - +0.045
     - 0.000
     - +0.039
     - 0
     - 0 (router)
     - 43,492
     - 
   * - a11
     - repair after routing, fill, GDS, whole sign-off
     - +0.169
     - 0.000
     - +0.059
     - 0
     - see record
     - 43,492
     - 998,590
   * - a13
     - clock trees
     - +0.081
     - 0.000
     - +0.037
     - not run
     - not run
     - 43,492
     - 
   * - a13
     - global route, after its repair
     - +0.228
     - 0.000
     - +0.070
     - 0
     - not run
     - 43,492
     - 997,205
   * - a13
     - detailed route, own extraction
     - +0.122
     - 0.000
     - +0.041
     - 0
     - 0 (router)
     - 43,492
     - 
   * - a13
     - repair after routing, fill, GDS, whole sign-off
     - +0.245
     - 0.000
     - +0.068
     - 0
     - density tool rows only
     - 43,492
     - 997,329
   * - c02
     - revision C, clock-tree trials (estimated wires)
     - 
     - 
     - 
     - not run
     - not run
     - 43,024
     - 
   * - c03
     - revision C, whole layout and sign-off
     - +0.223
     - 0.000
     - +0.040
     - 0
     - density tool rows only
     - 43,024
     - 906,680
   * - a17
     - clean checkout of release 1.0.1, whole sign-off; database bit for bit a13's
     - +0.245
     - 0.000
     - +0.068
     - 0
     - density tool rows only
     - 43,492
     - 997,329
   * - c04
     - revision C in release 1.1 (run a18), gated trees rebuilt, whole sign-off
     - +0.229
     - 0.000
     - +0.055
     - 0
     - density tool rows only
     - 43,024
     - 906,209
   * - a18
     - clean checkout of release 1.1, whole sign-off of A, B and C; A's and B's databases bit for bit release 1.0's
     - +0.245
     - 0.000
     - +0.068
     - 0
     - density tool rows only
     - 43,492
     - 997,329
   * - f01
     - 160 MHz grade, C's RTL to global route; then routed and repaired by hand (own extraction)
     - +0.003 at global route; +0.055 routed
     - 0.000
     - +0.011
     - 0
     - not run
     - 43,024
     - 
   * - f02
     - 160 MHz grade trial, merger intake registered ahead, to global route
     - -0.112 at global route
     - -0.249
     - +0.080
     - 0
     - not run
     - 40,967
     - 
   * - f03
     - 160 MHz grade trial, lane work ahead of the loops, to detailed route; the repair after routing stopped (DRT-1231)
     - +0.013 at global route; -0.067 routed
     - -0.113 routed
     - -0.011 routed
     - 0
     - not run
     - 43,952
     - 
   * - g1
     - 160 MHz grade, C's RTL, whole layout and sign-off at 6.25 ns
     - +0.144
     - 0.000
     - +0.076
     - 0
     - density tool rows only
     - 43,024
     - 919,854
   * - w01
     - wide derivative trial, synthesis to global route on its own outline
     - +0.087 placed; +0.295 at global route
     - 0.000
     - +0.062 at global route
     - 0
     - not run
     - 43,180
     - 870,618
   * - w02
     - wide derivative, whole layout and sign-off
     - +0.190
     - 0.000
     - +0.052
     - 0
     - density tool rows only
     - 43,180
     - 918,587
   * - w03
     - wide derivative, lane cells kept in their channels, whole layout and sign-off
     - +0.238
     - 0.000
     - +0.048
     - 0
     - density tool rows and one M2.b
     - 43,180
     - 918,613
   * - w04
     - wide derivative, w03's route with diode-loaded nets split and the kit's markers routed again after routing
     - +0.237
     - 0.000
     - +0.048
     - 0
     - density tool rows only
     - 43,180
     - 918,620
   * - g7
     - 160 MHz grade, mended RTL, SRAM read registers at their pins, stopped in detailed route
     - -0.363 at global route
     - -2.802
     - +0.080
     - 0
     - not run
     - 44,095
     - 
   * - a24
     - revision A, mended RTL, stopped in the repair after routing (a net of 16 loads)
     - +0.068 repaired (own extraction)
     - 0.000
     - +0.022
     - 0
     - not run
     - 44,732
     - 
   * - a25
     - revision A, mended RTL, whole layout and sign-off
     - +0.279
     - 0.000
     - +0.055
     - 0
     - density tool rows only
     - 44,732
     - 1,019,430
   * - c11
     - revision C, mended RTL, whole layout and sign-off
     - +0.232
     - 0.000
     - +0.055
     - 0
     - density tool rows only
     - 44,095
     - 922,797
   * - g8
     - 160 MHz grade, mended RTL, SRAM read registers at their pins but the FIFO descriptor bits, whole layout and
       sign-off at 6.25 ns
     - +0.065
     - 0.000
     - +0.048
     - 0
     - density tool rows only
     - 44,095
     - 
   * - w10
     - wide derivative, mended RTL, whole layout and sign-off
     - +0.149
     - 0.000
     - +0.058
     - 0
     - density tool rows only
     - 44,248
     - 934,773
   * - b13
     - revision B made again from a25's database, both changes metal-only, sign-off
     - +0.227
     - 0.000
     - +0.055
     - 0
     - density tool rows only
     - 44,637 (B's RTL)
     - 

Records
-------

* ``a01_first_synthesis.rst``: sizing and the choice of ``RICE_K_COUNT``.
* ``a02_first_placement.rst``: the first placement of the full design, and the two misses it showed.
* ``a03_placement.rst``: placement after the fixes, with the layout picture ``a03_place.png``.
* ``a04_clock_tree.rst``: both clock trees and the SRAM clock advance.
* ``a05_first_route.rst``: the first routed database, its partial sign-off and the misses that set the next run.
* ``a05_whole_signoff.rst``: the whole sign-off of a05, and the entries, synthesis option and fill that it called for.
* ``a06_lane_channels.rst``: wider lane channels, and the post-route repair worked out on a06's route.
* ``a07_signoff.rst``: the whole sign-off of a07 in both modes, with the picture ``a07_final.png``.
* ``a08_floorplan.rst``: the floorplan by data flow, timing closed at global route, the repair after routing, and
  the whole sign-off of the result, with the placement picture in unit colours ``a08_place_units.png`` and the
  routed layout ``a08_final.png``.
* ``a09_clock_regions.rst``: clock trees per region, the global-route margin from a08's correlation, and the SRAM
  output buffer of the repair after routing. Its databases were lost before sign-off.
* ``a10_a11_clean_runs.rst``: two runs from clean checkouts (and a12, stopped in routing) that met timing in
  sign-off and stopped on faults of our own flow: names that Yosys can't read, scan ports without buffers, a
  one-sink clock region and spare reach.
* ``a13_closure.rst``: the clean-checkout run that met every target the sign-off judges, with the routed layout
  ``a13_final.png``, the worst paths, SRAM hold by pin class and the area account.
* ``b01_eco_trials.rst``: revision B's ECO on copies of runs a10's and a13's databases. Change 1 met its targets,
  change 2 routed clean and missed setup.
* ``b02_change2_registers.rst``: change 2 with each lane's event taken from a register, two trials on a copy of
  a13's change 1 database, and a sign-off of the second without drc.
* ``a15_b03_release.rst``: ``make signoff`` from a clean checkout of ``e044558``, both revisions with the layer XOR,
  and the release runs, with the picture of revision B's rerouted nets ``b03_eco_nets.png``.
* ``a16_b04_release.rst``: release 1.0, ``make signoff`` from a clean checkout of ``cb63b5b`` and the release runs.
* ``a17_b05_release.rst``: release 1.0.1, ``make signoff`` from a clean checkout of ``3fa7c09`` with the lock check
  judged: antenna figures in the abstract, revision B's latency and SRAM hold, and both releases' GDS compared.
* ``c01_power_account.rst``: revision C's first record, the power account of revision A by class and clock-tree
  level from run a17's sign-off, with the budget by lever that it gives.
* ``c02_clock_tree.rst``: revision C's clock tree, trials judged on arrival, balance and estimated power before
  routing, with the gated trees' trials after run c03.
* ``c03_signoff.rst``: revision C's first whole layout and sign-off, at 52.8 mW, with its power account beside A's and
  the routed layout ``c03_final.png``.
* ``a18_b06_c04_release.rst``: release 1.1, ``make signoff`` of revisions A, B and C from a clean checkout of
  ``10ac79b``, with C's figures beside A's, its drop-in check and the routed layout ``c04_final.png``.
* ``f01_account.rst``: the 160 MHz grade's first record, the path-class and area account of revision C's RTL at
  6.25 ns through placement, clock tree and global route, with the same database routed and repaired by hand.
* ``f02_merger_intake.rst``: the grade's trial of the merger's intake words registered a cycle ahead, to global route.
* ``f03_lane_timing.rst``: the grade's trial of the lanes' work moved ahead of their loops, to global route, then
  routed, with the repair after routing that reroutes nets after DRT-1231.
* ``g1_signoff.rst``: the 160 MHz grade's first whole layout and sign-off, with C's RTL at 6.25 ns, its figures beside
  A's and C's, its hand-off views and the routed layout ``g1_final.png``.
* ``a19_b07_c05_g2_release.rst``: release 1.2, ``make signoff`` of revisions A, B, C and the 160 MHz grade from a
  clean checkout of ``1aa7a7f``: the four databases, their verdicts and hand-off views, the run's times, and the
  repair after routing's later change checked against its databases.
* ``a20_b08_c06_g3_w05_release.rst``: release 1.3's first run, ``make signoff`` of all five levels from a clean
  checkout of ``e5538d8``: the five databases, the proofs, verdicts and hand-off views, and the run's times, 19
  minutes over the 5.5 hours.
* ``a21_b09_c07_g4_w06_stopped.rst``: release 1.3's second run, stopped 2 hours 48 minutes in when it was on course
  for over 6 hours, with the times that led ``make signoff`` to run each level's steps as a lane of its own.
* ``a22_b10_c08_g5_w07_release.rst``: release 1.3's third run, on the lane schedule, written from the run's notes
  after its log was lost.
* ``a23_b11_c09_g6_w08_signoff.rst``: the first run of every level with the mended RTL, to the repair after routing
  of A, C and the derivative, the grade's SRAM read miss at global route, and the machine's restart that ended it.
* ``a24_b12_c10_g7_w09_stopped.rst``: the grade's SRAM read registers held at their pins (g7) and a trial with the
  FIFO descriptor bits left near their logic, and revision A's repair after routing stopped on a net of 16 loads.
* ``a25_b13_c11_g8_w10_signoff.rst``: every level laid out with the mended RTL from a clean checkout of ``482db83``,
  revision B made again from A's new database, their sign-offs and own checks, with the routed layouts
  ``a25_final.png`` and ``g8_final.png``.
* ``t26_clock_gate_trials.rst``: run a25's drop-in failure, its causes, and trials of the clock trees with their
  gates at their registers on a25's placements.
* ``a26_b14_c12_g9_w11_signoff.rst``: the trees with their gates at their registers laid out on every level; A's
  repair after routing stopped and made again, C's drop-in against A passed, the grade 0.027 ns short, B not made.
* ``t27_revb_lane_taps_and_buffer_runs.rst``: where revision B's change 1 lost its slack on a26's A, and the grade's
  runs of repair buffers in series; trials of both mends on a26's databases.
* ``a27_b15_c13_g10_w12_signoff.rst``: revision B made again on A's new database and the grade's runs of repair
  buffers removed after routing; all five levels SIGNOFF OPEN with only the density rows open, the closing hand-off
  check passed, with the routed layouts ``a27_final.png`` and ``g10_final.png`` and B's rerouted nets
  ``b15_eco_nets.png``.
* ``a28_b16_c14_g11_w13_signoff.rst``: every level from an empty build folder at ``4ef3da5``; A's, B's, C's and the
  grade's final databases equal a27's bit for bit, the derivative's differs from its placement's mirroring on, with
  its routed layout ``w13_final.png``.
* ``w01_trial.rst``: the wide derivative's first record, its synthesis, outline, start and path-class accounts to
  global route, with the clock-by-clock latency and the placement in unit colours ``w01_place_units.png``.
* ``w02_first_route.rst``: the wide derivative's first routed layout and sign-off, with its power account beside C's
  and the routed layout ``w02_final.png``.
* ``w03_signoff.rst``: the wide derivative with lane cells moved into the east crossing and a fourth antenna round in
  the repair after routing, its sign-off, own checks and hand-off views, with the routed layout ``w03_final.png``.
* ``w04_signoff.rst``: the wide derivative's repair after routing with nets split where antenna diodes take the fanout
  over 8 and the nets at the kit's routing-layer markers routed again, its sign-off, own checks and hand-off views,
  with the routed layout ``w04_final.png``.
