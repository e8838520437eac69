# Halite-FCMP

Halite-FCMP is the lossless frame compressor of a photon-counting detector module's back-end chip. It takes a 1,024 x
256 tile of 16-bit counts as a 64-bit AXI4-Stream, four counts per clock at 140 MHz, codes every 16-pixel block of
each of four lanes with a median predictor and the shorter of a Rice and a bit-shuffled code, and sends each frame as
a 64-bit AXI4-Stream behind a header with its frame number. An AHB-Lite slave on a 50 MHz fabric clock holds the
control and status registers. It is one flat block, `halite_fcmp`, in IHP SG13G2 with eight two-port SRAMs and an
L-shaped outline. Revision B adds row padding to the coded stream and a FIFO_HIGH status bit, made from revision A's
routed database by a metal-only ECO. Revision C, the next full-mask stepping, carries revision B's function with 20
more clock gates and a clock tree sized to its loads, in revision A's outline and pins, at 53.0 mW on the workload
against A's 72.9 mW (run a27). The 160 MHz grade `halite_fcmp_f160` carries revision C's function with `clk_pix` at
6.25 ns in the same outline and pins, for the detector's faster variant, at 60.9 mW on the workload. The wide-tile
derivative `halite_fcmp_wide` carries revision C's function on the wide module's 2,048 x 256 tile, with pair line
buffers on 256x32 macros, in an L outline of its own, at 46.7 mW on the workload (run a27). Power figures rest on
the kit's typical SRAM view, so their SRAM share is an estimate.

![Routed layout of revision A, run a27](runs/a27_final.png)

Release 1.0.1 is commit `3fa7c09`, and the commit after it adds its records. Run a17 (revision B: b05) is `make
signoff` from a clean checkout of `3fa7c09`, placed beside the locked files so that sign-off's lock check is judged.
It rebuilt both final databases bit for bit as release 1.0 (sha1 `da0811b1` for A, `11033e48` for B), and their GDS
files equal on all 46 layers the GDS that release 1.0's own scripts stream from them (`make release-check`). Both
revisions read SIGNOFF OPEN, with only the kit's density windows over the notch open as two `tool:` rows in each.
Neither revision is **signed off**, since `make density-check` stands in for those rows, and the release bars fail
while a row is open (`signoff run --release` in run a16). Every own check passed, and the hand-off of both passed
with antenna figures on every signal pin. See `runs/a17_b05_release.rst`.

Release 1.0.1 adds to release 1.0 (commit `cb63b5b`, runs a15 and a16) without changing a database:

* The LEF abstract of both revisions states gate, diffusion and partial metal areas on every signal pin, read back
  against the cells and wires of each pin's net. Revision B's figures differ from A's on three pins that its ECO
  rewired, and the hand-off lists them (`doc/integration.rst`, Antenna figures).
* Revision B's block latency is measured with row-end cases on its RTL and final netlist, and its SRAM-input hold by
  pin class, both in `make signoff`.
* One streaming procedure (`flow/stream.tcl`) serves both revisions and the layer XOR's bad input.
* The hand-off extraction of both revisions finds two pins with a fanout of 9 against the SDC's 8. The loads
  beyond 8 are antenna diodes, which sign-off leaves out of the fanout count. The pins are listed for revision C.

Release 1.1 is commit `10ac79b`, and the commits after it add its records and the formal proofs on revision C's RTL.
Run a18 (revision B: b06, revision C: c04) is `make signoff` from a clean checkout of `10ac79b`, placed beside the
locked files. It rebuilt A's and B's final databases bit for bit as release 1.0, built revision C from synthesis, ran
the sign-off of all three and wrote the hand-off views of all three. All three read SIGNOFF OPEN with only the kit's
density windows over the notch open as two `tool:` rows each (A 29 items passed, B and C 30). Every own check passed,
and the hand-off of all three passed, with C's drop-in check against A's views (largest move 0.071 ns against the
0.1 ns window). No revision is **signed off** while those rows stand. See `runs/a18_b06_c04_release.rst`.

Release 1.2 is commit `1aa7a7f`, and the commits after it add its records and a new start of the repair after
routing's detailed route on DRT-1231, which gives the same databases. Run a19 (revision B: b07, revision C: c05, the
grade: g2) is `make signoff` from a clean checkout of `1aa7a7f`, placed beside the locked files. It rebuilt A's and
B's final databases bit for bit as release 1.0 and C's as release 1.1, with their GDS files equal to the releases' on
every layer, built the 160 MHz grade from synthesis to the same final database as run g1 (sha1 `2850951e`), ran every
own check and the sign-off of all four and wrote the hand-off views of all four. The run took 4 hours 15 minutes on
15 cores, within the 5.5 hours allowed, and ended with exit status 0. All four read SIGNOFF OPEN with only the kit's
density windows over the notch open as `tool:` rows (A 29 items passed, B, C and the grade 30). Every own check
passed, and the hand-off of all four passed, with C's drop-in check against A's views and the grade's listing beside
A's and C's. No revision is **signed off** while those rows stand. See `runs/a19_b07_c05_g2_release.rst`.

Release 1.3 was not made. Its three runs built all five levels from clean checkouts: a20 (from `e5538d8`) passed
everything in 5 hours 49 minutes, over the 5.5 hours, a21 was stopped on course for over 6 hours, and a22 (from
`a780aed`, on the lane schedule) ended with exit status 0 after 4 hours 49 minutes, with A, B, C and the grade as
their releases, the derivative as run w04, every SBY proof passing and every level at SIGNOFF OPEN with only the
density `tool:` rows open (`runs/a22_b10_c08_g5_w07_release.rst`, whose log was not kept). Two faults of revision A's
RTL were then found in every level and mended at `461c1d1` (see RTL freeze), so this checkout no longer builds the
released databases. Releases 1.0 to 1.2 are built by their own commits, and `make release-check` compares such a
build with them.

Every level was then laid out again with the mended RTL. Runs a23 and a24 were cut short, a23 when the machine was
restarted and a24 when revision A's repair after routing stopped on a net of 16 loads
(`runs/a23_b11_c09_g6_w08_signoff.rst`, `runs/a24_b12_c10_g7_w09_stopped.rst`). Runs a25 and a26 laid out every
level from clean checkouts (`runs/a25_b13_c11_g8_w10_signoff.rst`, `runs/a26_b14_c12_g9_w11_signoff.rst`); a26 put
each clock gate at its registers before the clock regions are formed and left two misses, revision B's change 1 and
the grade's setup (`runs/t27_revb_lane_taps_and_buffer_runs.rst`). Run a27 (revision B: b15, revision C: c13, the
grade: g10, the derivative: w12) is `make signoff` at `28f6fc7` on a26's build folder, beside the locked files: make
redid each level's repair after routing, which gave A's, C's and the derivative's final databases of a26 again, the
grade's finish, revision B's ECO, and every check, sign-off, view and proof. `runs/a27_b15_c13_g10_w12_signoff.rst`
has its figures and what it did not do.

| Run a27 | Revision A | Revision B | Revision C | 160 MHz grade | Wide derivative |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF OPEN, 28 passed, only the density rows of `drc` open | SIGNOFF OPEN, 29 passed, only the density rows of `drc` open | SIGNOFF OPEN, 29 passed, only the density rows of `drc` open | SIGNOFF OPEN, 29 passed, only the density rows of `drc` open | SIGNOFF OPEN, 28 passed, only the density rows of `drc` open |
| Setup, slow, 5% OCV | +0.247 ns | +0.244 ns | +0.181 ns | +0.233 ns at 6.25 ns | +0.186 ns |
| Hold, every corner | +0.063 ns | +0.063 ns | +0.046 ns | +0.061 ns | +0.047 ns |
| Power on the workload (SRAM share an estimate) | 72.9 mW | 73.0 mW | 53.0 mW (bound 61.0 mW) | 60.9 mW (bound 69.7 mW) | 46.7 mW (bound 61.0 mW) |
| Cells in synthesis | 44,732 | 44,637 (synthesis of B's RTL; the layout is A's with spares) | 44,095 | 44,095 | 44,248 |
| Repair after routing, own extraction, setup / fast hold | +0.090 / +0.037 ns | change 1: +0.087 / +0.037 ns; metal-only, 139,550 instances equal | +0.015 / +0.020 ns | +0.106 / +0.035 ns, 28 repair buffers in two runs removed | +0.032 / +0.021 ns |
| Offset register D-input slack | 3.420 ns (reserve 2.5 ns) | 0.214 ns after change 1 | 3.347 ns | no reserve | 1.301 ns, no reserve |
| Floorplan check, east crossing | pass, 178 nets, 42.7 um of tracks in 67.6 um | pass, 184 nets, 44.2 um | pass, 202 nets, 48.5 um | pass, 243 nets, 58.3 um | pass, 113 nets, 27.1 um in 68.0 um |
| SRAM clock advance, slow | 0.692 ns | 0.692 ns | 0.670 ns | 0.801 ns | 0.855 ns |
| SRAM-input hold, fast | data +0.037, address +0.066, enables +0.146 ns | data +0.037, address +0.066, enables +0.146 ns | data +0.020, address +0.028, enables +0.131 ns | data +0.050, address +0.035, enables +0.174 ns | FIFO data +0.071, line-buffer data +0.021, address +0.052, enables +0.222 ns |
| Density over the L (`make density-check`), least Activ, Metal2 | 36.2%, 29.0% | 36.2%, 29.0% | 35.2%, 28.7% | 35.6%, 28.4% | 35.0%, 28.8% |

All five levels read SIGNOFF OPEN with only the kit's density windows over the notch open as `tool:` rows, and `make
density-check` passes over the L in every level. Revision B, made again from A's new database by the metal-only ECO
(139,550 instances equal, none added, removed, resized or moved; the layer XOR below Metal1 finds no difference),
passes its netlist latency check and writes its views. Revision C passes `frozen` against A's final files, and the
closing hand-off check passes: every level's views, C's drop-in check against A's views (22 of 22 items, largest move
-0.078 ns) and the listings of the grade and the derivative. The grade meets 6.25 ns with +0.233 ns of setup. Every
own check, the derivative's four-state check and reset-window bench, and the SBY proofs of `make formal`,
`revb-formal`, `revc-gating-formal`, `revc-formal` and `wide-formal` passed in the run. No level is **signed off**
while the density rows stand.


The table below gives each level's figures from its last layout before the mend (runs a15, b03, c04, g1 and w04).

| Target | Specification | Revision A | Revision B | Revision C | 160 MHz grade | Wide derivative | Run |
|---|---|---|---|---|---|---|---|
| Pixel clock setup, slow corner, 5% OCV | 7.142 ns (grade 6.25 ns), WNS >= 0 | +0.245 ns, 0 failing in every mode; +0.228 ns at global route | +0.222 ns | +0.229 ns (`func`), +1.137 ns (`shift`), 0 failing | +0.144 ns at 6.25 ns in `func` and `shift` (the pixel reset's crossing, bound 6.0 ns), +0.234 ns flop to flop; +0.016 ns at global route | +0.237 ns in `func` (prefetch head index to `beat_data`), recovery +0.237 ns; +0.287 ns at global route (w03) | a15 (= a13); b03; c04; g1; w04 |
| Hold, every corner | >= 0 | +0.068 ns at fast (`func`), +0.069 ns (`shift`) | +0.068 ns | +0.055 ns at fast (`func` and `shift`) | +0.076 ns at fast (`func` and `shift`) | +0.048 ns at fast (`func`), +0.053 ns (`shift`) | a15; b03; c04; g1; w04 |
| Offset register D-input slack (revision B reserve) | >= 2.5 ns in A, >= 0 in B | 3.358 ns routed (own extraction); 3.168 ns at global route | 1.278 ns after change 1 (own extraction) | 3.198 ns after the repair on extracted parasitics (own extraction) | no reserve (row padding in the RTL); 0.925 ns (own extraction) | no reserve (row padding in the RTL); 0.621 ns (own extraction) | a13; b03; c04; g1; w04 |
| New logic of change 2, slow setup | >= 0 | | +0.503 ns (own extraction) | in the RTL, timed with the rest | in the RTL, timed with the rest | in the RTL, timed with the rest | b03; c04; g1; w04 |
| SRAM clock advance on the flops, slow corner | about 0.7 ns | 0.662 ns routed; 0.631 ns after the clock tree | 0.662 ns | 0.653 ns routed; 0.615 ns after the clock tree | 0.824 ns routed (0.8 ns planned for 6.25 ns); 0.757 ns after the clock tree | 0.904 ns routed (0.8 ns planned); 0.817 ns after the clock tree | a15; b03; c04; g1; w04 |
| Hold at SRAM inputs, fast corner | >= 0 | data +0.042, address +0.065, enables +0.155 ns | data +0.042, address +0.065, enables +0.156 ns | data +0.029, address +0.059, enables +0.135 ns | data +0.053, address +0.056, enables +0.191 ns | line-buffer data +0.029, FIFO data +0.077, address +0.022, enables +0.211 ns | a17; b05; c04; g1; w04 |
| Throughput on the workload | 4.0 pixels per clock | 4.0000 | 4.0000 | 4.0000 | 4.0000 at 6.25 ns | 4.0000 at the 2,048 x 256 tile | sign-off bench; c04; g1; w04 |
| Block latency to the merger's window, nothing waiting ahead | <= 30 clocks | 23 clocks | 23 clocks; row ends (0, 1 and 31 bits of padding, the other blocks of their group at most 64 bits each) at most 28, frame end 25 (the same condition); final netlist equal to the RTL port to port | as revision B, on C's RTL and final netlist | 23 clocks; row ends at most 28, frame end 25, probed at the window write; final netlist equal to the RTL port to port | 23 clocks; row ends at most 28, frame end 25, probed at the window write; final netlist equal to the RTL port to port | latency simulations; b05; c04; g1; w04 |
| Size | about 32,000 cells (ceiling 64,000) | 43,492 logic cells at `RICE_K_COUNT` = 6 | 43,433 in synthesis, built from A's spares | 43,022 in synthesis | 43,022 in synthesis (C's netlist) | 43,180 in synthesis (58,815 placed) | a15; b03; c04; g1; w04 |
| Outline | at most 2,920,000 um2 | 1,955.52 x 1,493.10 um, 2,919,787 um2 | same (frozen) | same (frozen against A) | same (frozen against A) | own L: 2,391.36 x 1,372.14 um, 3,281,281 um2 (at most 3,350,000) | a15; b03; c04; g1; w04 |
| Starting utilization over the L | 52% | 52.1% (66.2% routed) | same | 51.9% (62.4% routed) | 51.9% (63.0% routed) | 52.0% (61.6% routed) | a15; c04; g1; w04 |
| Lane cells beyond their strip, cells in strip gaps, nets across strips | as the plan allows | 2 (lane 1), 0, 8 across strips 1 and 2 (24 allowed) | same | 0, 0, 14 across each of strips 1 and 2 (24 allowed each) | 0, 0, 11 across each of strips 1 and 2 | 0, 0, 21 across each of strips 1 and 2; 206 nets through the east crossing | a15; b03; c04; g1; w04 |
| Spare cells | 3% of cell area, a group within 80 um of every cell | 3.07%, 203 groups, farthest cell 76.0 um | uses 142 spare cells (37 and 105) | 3.36%, 201 groups, farthest cell 73.4 um | 3.24%, 197 groups, farthest cell 73.3 um | 3.22%, 196 groups, farthest cell 75.2 um | a15; b03; c04; g1; w04 |
| Metal-only change | no cell added, removed or moved | | 138,123 instances equal; layer XOR below Metal1: 13 layers, no difference | not a metal-only change; ports, pins, pin order and outline frozen against A, 0 changes | not a metal-only change; ports, pins, pin order and outline frozen against A, 0 changes | not a metal-only change; its own outline, nothing frozen | b03; c04; g1; w04 |
| Scan | eight chains, seven on `clk_pix`, one on `clk_fab` | 7 x 1,001 or 1,002 and 99 flops, each shifts | the same chains, each shifts | 7 x 1,003 and 104 flops, each shifts | 7 x 1,002 or 1,003 and 104 flops, each shifts | 7 x 1,015 or 1,016 and 104 flops, each shifts | a15; b03; c04; g1; w04 |
| Coverage | 90% of lines and branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches at 6.25 ns | 100% lines, 99.5% branches at the wide tile | a15; b03; c04; g1; w04 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 15 of 20 | 29 of 30, 15 of 20 | 29 of 30, 15 of 20 | 29 of 30, 15 of 20 | 28 of 30, 17 of 20 | a15; b03; c04; g1; w04 |
| Routing and antennas | no violation | 0 overflow, 0 router violations, 0 antenna violations | 0 and 0 after each change | 0 overflow, 0 router violations, 0 antenna violations | 0 overflow, 0 router violations, 0 antenna violations | 0 overflow, 0 router violations, 0 antenna violations; the kit's deck on Metal1 to Metal5 and their vias, run by the repair after routing, finds one marker and then none | a15; b03; c04; g1; w04 |
| Slew, capacitance, fanout, port buffers | Liberty limits | pass at every corner; the hand-off extraction, which counts antenna diodes as loads, finds two pins at a fanout of 9 | the same | pass at every corner; the hand-off extraction, diodes counted, finds no miss | pass at every corner; the hand-off extraction, diodes counted, finds no miss | pass at every corner; the hand-off extraction, diodes counted, finds no miss once the repair after routing has split two diode-loaded nets | a15, a17; b03, b05; c04; g1; w04 |
| Insertion delay, `clk_pix` and `clk_fab`, slow / typ / fast | C within 0.1 ns of A; the grade listed | 2.255 / 1.436 / 0.993 ns; 1.259 / 0.789 / 0.532 ns | within 3 ps of A | 2.276 / 1.437 / 0.980 ns; 1.238 / 0.775 / 0.524 ns | 2.313 / 1.458 / 0.991 ns; 1.235 / 0.774 / 0.523 ns (listed, no window) | 2.379 / 1.500 / 1.020 ns; 1.215 / 0.764 / 0.518 ns (listed, no window) | a13; b03; c04; g1; w04 |
| Clock-pin slew at typical, port-register skew | <= 150 ps, <= 0.5 ns | pass (tree pins at most 123 ps at typical) | pass | pass (83 ps at typical, port registers 0.231 ns from the mean at slow) | pass (83 ps at typical, port registers 0.198 ns from the mean at slow) | pass (82 ps at typical, port registers 0.322 ns from the mean at slow) | a15; b03; c04; g1; w04 |
| Gate simulation, equivalence, comparison with the RTL, crossings, LVS | pass | pass | pass (B's layout against the patched RTL) | pass (C's layout against C's RTL) | pass (the grade's layout against C's RTL at 6.25 ns) | pass (the derivative's layout against its RTL) | a15; b03; c04; g1; w04 |
| Static IR drop | 2% per rail | 0.05% on VDD, 0.09% on VSS, fed over all TopMetal2 pin shapes | pass | 0.05% on VDD, 0.04% on VSS | 0.06% | 0.05% on VDD and VSS | a15; b03; c04; g1; w04 |
| Power on the workload | at most 61.0 mW (revision C), 69.7 mW (grade) | 72.1 mW, bench activity without cell delays | 72.1 mW | **52.8 mW** (bound 61.0 mW) | **60.5 mW** at 160 MHz (bound 69.7 mW) | **46.3 mW** (bound 61.0 mW) | a15; b03; c04; g1; w04 |
| DRC | clean | only the kit's 800 um density windows over the notch miss (`tool:` rows); `make density-check` passes over the L (least Activ 36.3%, Metal2 29.0%) | the same | the same two `tool:` rows; `make density-check` passes (least Activ 35.0%, Metal2 29.2%) | the same two `tool:` rows; `make density-check` passes (least Activ 35.3%, Metal2 29.1%) | the same density `tool:` rows; `make density-check` passes (least Activ 34.9%, Metal2 29.5%); w03's Metal2 spacing (M2.b) routed again by the repair after routing | a15; b03; c04; g1; w04 |

The 160 MHz grade's column is run g1, its first layout and sign-off, made in the working checkout with revision C's
RTL and no patch of its own. Release 1.2's run g2 rebuilt the same final database from a clean checkout, so g1's
figures stand for it. Both read SIGNOFF OPEN with 29 checks passed and only the two density `tool:` rows open, so the
grade is not signed off. See `runs/g1_signoff.rst` and `runs/a19_b07_c05_g2_release.rst`.

The wide derivative's column is run w04, made in the working checkout from run w03's routed database (w03's stages
through routing were built from synthesis with the derivative's patches, `wide/README.rst`). Its repair after routing
splits the two nets whose fanout with antenna diodes counted missed the limit and routes again the net at the one
Metal2 marker that the kit's deck found (`flow/eco.tcl`, set for the derivative only). It reads SIGNOFF OPEN with 28
checks passed and only the density windows over the notch open as `tool:` rows, so it is not signed off; every own
check passes, and its hand-off passes. Run w03 failed `drc` on one Metal2 spacing (M2.b) besides those rows, and its
hand-off extraction found one pin at a fanout of 10. See `runs/w01_trial.rst`, `runs/w02_first_route.rst`,
`runs/w03_signoff.rst` and `runs/w04_signoff.rst`.

Every miss stands in `signoff/pending` with its figure. Flat timing across levels does not apply, since there is
one level. Figures of a13, a15, a16 and a17 are of one database, and so are those of b03, b04 and b05. The
offset-register figures come from our own extraction (`runs/a13_closure.rst`), the SRAM-hold figures from `make
sram-hold` on sign-off's parasitics, the latency from our simulations, and the rest from the sign-off command.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it counts.
Where it cannot serve the design, the pending row's reason starts with `tool:` and an own check stands in: the kit's
800 um density windows count the notch of the L as empty, so `make density-check` judges the same windows over the
L. It also needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, SBY with Z3, Python 3 with
NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`. The flow reads the OpenROAD flow scripts' IHP RC settings from
`$FLOW_HOME` at run time and copies nothing from them.

## Test command

    bash .ci/run

It runs `make ci`: the bench, coverage and the mutants through `signoff`, and revision B's bench, coverage, early
sign-off on its synthesized netlist and FIFO level simulation (`make revb-probe`), beside synthesis, floorplan, power
grid and placement of revision A; then the floorplan and scan check, `signoff run --early` on the placed database,
the latency simulation, the throughput bench on every level's RTL with its bad input, the model of the merger's
intake with its bad input, the four-state check and the reference model's self-test. Revision C gets its bench,
extra bench and coverage, the early sign-off on its synthesized netlist, and the reset-window bench on its bad input.
The 160 MHz grade gets its bench and coverage at 6.25 ns and the early sign-off on its synthesized netlist (`make
f160-ci`), and the wide derivative its bench and coverage at the 2,048 x 256 tile and the early sign-off on its
synthesized netlist (`make wide-ci`).

## Targets

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow stages of revision A, each from the last one's database; a stage runs again when the content of its inputs changes. `grt` closes setup and hold on global-route parasitics, `eco` compares the global route's worst endpoints with our extraction, then sizes cells, buffers SRAM outputs near their limit and adds hold buffers on the extracted parasitics and routes again, and `finish` takes its database |
| `make signoff` | five lanes side by side, each writing build/signoff_lane_*.log: revision A's flow, then its own checks, `signoff run` in both modes, SRAM-input hold, hand-off views and every level's SBY proofs; revision B's ECO on A's final database, checks, layer XOR, sign-off, SRAM-input hold, latency and views; revision C's flow from the start, then its sign-off, checks, SRAM-input hold, power account, latency and views; the 160 MHz grade's flow from the start, then, once A's flow has ended, its checks, sign-off, checks after it and views; the wide derivative's flow from the start, checks, sign-off with its netlist latency and views beside it, then its checks after sign-off; every sign-off with `--record`, at most two at once; then the hand-off checks of all five |
| `make record` | a whole sign-off run of revision A that renews `runs/signoff.csv` |
| `make bench`, `mutants`, `latency`, `model` | the bench and coverage, the mutants, the latency simulation, the reference model |
| `make throughput`, `throughput-a` (`-b`, `-c`, `-f160`, `-wide`), `throughput-bad-input`, `throughput-cases` | two frames at a beat every clock from empty FIFOs whose groups code to 859 and 1,000 bits, on every level's RTL: `s_pix_tready` high throughout, FIFO_HIGH 0 and the model's stream; the same on revision A with the 160-bit window, which must fail; the generator of the cases |
| `make intake-model` | the clock-level model of the merger's intake rules on every group of four block lengths from a grid and on random sequences, and the same with the 160-bit window, which must fail |
| `make check-floorplan`, `xcheck`, `scan-check`, `spare-check`, `clock-check`, `density-check` | the own checks, each seen to fail on a bad input of its own |
| `make formal` | SBY proofs (z3 and abc pdr) that the five surviving mutants change no port, and that a caught mutant fails |
| `make area-account` | the growth of standard-cell area from synthesis to a database, by cause |
| `make revb-rtl`, `revb-synth`, `revb-layout`, `revb-signoff` | revision B's RTL (the patches of `eco/` applied to a copy), its synthesis, the ECO on revision A's final database, and its sign-off with checks and layer XOR |
| `make revb-bench`, `revb-mutants`, `revb-formal`, `revb-probe`, `revb-ci` | revision B's bench and coverage, mutants, the SBY proof that its one surviving mutant changes no port, every run of its bench with the lane FIFO fills probed, each of which must pass, and its part of the landing check |
| `make layer-xor`, `layer-xor-bad-input` | the XOR of revision A's and B's GDS on every layer below Metal1, and the same XOR on a copy of A with one cell moved, which must fail |
| `make power-account` | power on the workload by class and clock-tree level, with each clock gate's and SRAM port's enable share, from a sign-off folder's per-instance power and activity (`POWER_DIR`, `POWER_DB`) |
| `make sram-hold` | hold at the SRAM inputs by pin class at slow and fast, on a final database and its sign-off parasitics (`HOLD_DB`, `HOLD_PARASITICS`), and the same with a 0.5 ns margin, which must fail |
| `make revb-latency`, `revb-latency-netlist` | revision B's block latency with row-end cases on its RTL, and port to port on its final netlist, which must equal the RTL's |
| `make release-check` | the final databases in `RELEASE_A_BUILD`, `RELEASE_B_BUILD`, `RELEASE_C_BUILD` and `RELEASE_F160_BUILD`, which must be builds of the releases' own commits, against release 1.0's checksums for A and B, release 1.1's for C and release 1.2's for the grade, and each GDS file by XOR on every layer against the GDS that its release's own scripts stream from the same database; one level alone with `make release-check-a` (`-b`, `-c`, `-f160`), and the verdict over the four with `make release-check-summary` |
| `make revc-rtl`, `revc-synth` to `revc-finish`, `revc-layout`, `revc-checks`, `revc-signoff`, `revc-record`, `revc-after-signoff` | revision C's RTL (the patches of `eco/` and `revc/` applied to a copy), each stage of its flow in `build/revc`, its own checks, its sign-off with them, the run that renews its rows of `runs/signoff.csv`, and SRAM-input hold, power account and latency on its sign-off |
| `make revc-bench`, `revc-mutants`, `revc-early`, `revc-reset-window`, `revc-reset-window-bad-input`, `revc-ci` | revision C's bench and coverage, mutants, early sign-off, the reset-window bench on its RTL and on a copy with `fill_copy` gated through the reset, which must fail, and its part of the landing check |
| `make tree-power` | clock-tree power by class, cell and level of a placed or clock-tree database, on the workload activity of a sign-off run (`TREE_POWER_DB`, `TREE_POWER_ACTIVITY`, `TREE_POWER_DUTIES`), and the same on an activity file cut short, which must fail |
| `make handoff-revc`, `handoff-dropin`, `handoff-dropin-bad-input` | revision C's hand-off views in `build/handoff/c`, its abstract against A's, and the drop-in check of its timing views against A's (insertion delay within 0.1 ns, every port's arcs listed), which must fail on B's views with `clk_pix`'s clock tree path moved by 0.15 ns |
| `make f160-rtl`, `f160-synth` to `f160-finish`, `f160-layout`, `f160-checks`, `f160-signoff`, `f160-record`, `f160-after-signoff` | the 160 MHz grade's RTL (revision C's with the grade's own patches, in a copy), each stage of its flow in `build/f160` at 6.25 ns, its own checks at that period, its sign-off with them, the run that renews its rows of `runs/signoff.csv`, and SRAM-input hold, power account and latency on its sign-off |
| `make f160-account` | the grade's path-class accounts at placement and after the clock tree, by unit and by start and end class, and its synthesized area against the 52% start, in `build/f160/reports` |
| `make f160-bench`, `f160-mutants`, `f160-early`, `f160-ci`, `f160-latency`, `f160-latency-netlist`, `f160-latency-bad-input` | the grade's bench and coverage at 6.25 ns, mutants, early sign-off, its part of the landing check, and its block latency on the RTL (probed at the window write) and final netlist, with the window-write check's bad input, which must fail |
| `make handoff-f160`, `handoff-f160-listing`, `handoff-f160-bad-input` | the 160 MHz grade's hand-off views in `build/handoff/f160` with its period and crossing bound in both SDC files, its abstract against A's, its extraction's electrical check, and its insertion delays and port arcs listed beside A's and C's without a window, which must fail on copies of its views with the typical Liberty, `clk_fab`'s pin or `m_code_tvalid`'s arcs removed |
| `make wide-rtl`, `wide-synth` to `wide-finish`, `wide-layout`, `wide-checks`, `wide-signoff`, `wide-record`, `wide-after-signoff` | the wide derivative's RTL (revision C's with the patches of `wide/`, in a copy), each stage of its flow in `build/wide` on its own outline, its own checks, its sign-off with them, the run that renews its rows of `runs/signoff.csv`, and SRAM-input hold by pin class, power account and latency on its sign-off (`wide/README.rst`) |
| `make wide-account`, `wide-bench`, `wide-mutants`, `wide-early`, `wide-ci`, `wide-latency`, `wide-latency-netlist`, `wide-latency-bad-input`, `wide-formal` | the derivative's start and path-class accounts, its bench and coverage at the wide tile, mutants, early sign-off, its part of the landing check, its block latency on the RTL and a netlist with the late window write that must fail, and the proofs of its surviving mutants |
| `make wide-xcheck`, `wide-reset-window`, `wide-reset-window-bad-input` | the four-state simulation of the derivative's RTL with 512-beat rows, and revision C's reset-window bench at the wide tile with its bad input, which must fail every run |
| `make handoff-wide`, `handoff-wide-listing`, `handoff-wide-bad-input` | the derivative's hand-off views in `build/handoff/wide`, its extraction's electrical check, and its insertion delays and port arcs listed beside A's and C's, which must fail on damaged copies of its views |
| `make release-formal` | every level's SBY proofs: `formal`, `revb-formal`, `revc-gating-formal`, `revc-formal` and `wide-formal` |
| `make handoff`, `handoff-check` | the hand-off views of revisions A and B in `build/handoff/a` and `build/handoff/b`, then C's (`handoff-revc`) and the grade's (`handoff-f160`) (GDS, LEF abstract with antenna figures, Liberty per corner, netlist, SPEF per corner, SDC per mode, and B's layer XOR report and list of antenna differences), each read back |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the design plan, the interface descriptions of the 1,024-wide block and the wide derivative, integration notes, the design review and verification |
| `rtl/` | SystemVerilog of revision A, one module per file |
| `tb/` | the self-checking top-level testbench |
| `eco/` | revision B's patches to the RTL and bench, and its make targets |
| `revc/` | revision C's RTL patch, the enable duties of its new gates and its make targets |
| `f160/` | the 160 MHz grade's trial patches and its make targets |
| `wide/` | the wide derivative's RTL and bench patches and its make targets |
| `model/` | the reference encoder and decoder, and the generator of `tests/cases/` |
| `tests/` | generated cases of both revisions and of the wide derivative, the latency, four-state, scan shift and formal runs |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | the Tcl flow, one file per stage, revision B's ECO scripts, revision C's placement and clock-tree scripts and the wide derivative's floorplan, placement, spare and clock-tree scripts |
| `scripts/` | the own checks, the layer XOR, the hand-off views and the layout picture |
| `signoff/` | the sign-off configurations of the three revisions, the grade and the wide derivative, the specification's limits and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |

`make` builds every stage from the committed files into `build/`, which is never committed.

## RTL freeze

The RTL was frozen at commit `0fa759c`. One change followed, at `8d88f18`: `pix_input` keeps one copy of the beat
position per lane pair, because the single counter fed all four lanes across the SRAM strips with 597 fF on a bit in
run a07 (design review R11). At `5570b54` the same logic was written so that Icarus compiles it. The whole sign-off of
run a11 compared its final netlist with the RTL and found them equal register by register. At `461c1d1` two faults
were mended, with the failing tests named in design review R4 and S1: `merge_funnel`'s window is 224 bits with intake
while the position after a beat is at most 128, so the source is no longer held under 64 coded bits a clock (`make
throughput`), and `pix_input` opens the next frame with a held start after a `s_pix_tlast` error too (the locked
bench's run `frames`). Every level carries both. Runs a25 and a26 laid every level out again from synthesis, and
run a27 made revision B again from revision A's new database (see the section on them above). A later change to
`rtl/` needs its reason from a report, the design review or a failing test, given in its commit and in
`doc/design_review.rst`. Revision B changes nothing in `rtl/`: its changes are patches in `eco/`.

## Status

Closed: the specification of both revisions, the reference model, the RTL and its testbench (all ten runs pass,
coverage and mutants above their bars), constraints for both modes, scan, both clock trees, the floorplan by data
flow, revision A's closure (setup and hold met at global route and after routing, the repair after routing as a stage
that ends on a clean route), revision B's metal-only ECO, the layer XOR and the hand-off views of both revisions, all
from one clean checkout (runs a15 and b03). Release 1.0.1 closed the antenna figures of the abstract, revision B's
latency and SRAM-input hold, and the one streaming procedure, with both databases and GDS files unchanged (runs a17
and b05).

Revision C (release 1.1), closed: its RTL from `rtl/`, `eco/` and `revc/gating.patch`, proven equal to revision B's
register by register in functional mode (`make revc-gating-formal`), its own placement and clock-tree scripts with
revision A's untouched, the power account of A by class and level (record c01), the tree judged on its estimated
power before routing (record c02), a first layout and sign-off (run c03), and release 1.1's run (a18 with c04). There
C reads SIGNOFF OPEN with only the two density `tool:` rows open, so it is not signed off. It draws 52.8 mW on the
workload, is a drop-in for A (every clock tree path within 0.071 ns of A's at every corner), has no slew, capacitance
or fanout miss in its hand-off extraction, and carries the survivors' proofs on its RTL (`make revc-formal`).

The 160 MHz grade (release 1.2), closed: its make targets, sign-off configuration and hand-off views, the shared
constraints and stage scripts that take its period, crossing bound, offset reserve and SRAM advance from the
environment, the path-class and start accounts of C's RTL at 6.25 ns (record f01), two RTL trials (f02, f03), its
first layout and sign-off (run g1) with C's RTL, and release 1.2's run (a19 with g2), which rebuilt A, B and C as
their releases and the grade as g1. There the grade reads SIGNOFF OPEN with only the two density `tool:` rows open, so
it is not signed off. It meets 6.25 ns with +0.144 ns of setup and +0.076 ns of hold and draws 60.5 mW on the
workload against its 69.7 mW bound.

The wide derivative, in progress: its specification (`doc/interface_wide.rst`), the model at the wide tile and the
cases it generates, its RTL patches (the pair line buffer on a 256x32 macro, 512-beat rows, 32 groups, the header
constant and 18-bit beat counters), its bench (eleven runs, FRAME_BYTES checked on every frame, coverage and mutants
above their bars), the proofs of its five surviving mutants (`make wide-formal`), its block latency on the RTL and
netlists (23 clocks, row ends at most 28), its floorplan from the synthesized area (3,281,281 um2 at a 52.0% start),
its flow, own checks, sign-off configuration and hand-off views, and four runs (w01 to w04). Run w04 reads SIGNOFF
OPEN with only the density `tool:` rows open, every own check passes and its hand-off passes. The release check now
also compares the grade with release 1.2, and `make signoff` builds and signs off the derivative and runs every
level's proofs. Release 1.3 was not made (see above).

Open:

* The mended RTL (`461c1d1`) is laid out on every level and reads SIGNOFF OPEN with only the density `tool:` rows
  open (run a27). Run a27 was not a build from an empty folder: its stages before the repair after routing are run
  a26's, made from a clean clone of `5f9c587` with the same stage scripts. No whole run of the present commit from
  an empty folder was made, and the grade's and revision B's databases were built once. A's, C's and the derivative's
  repair after routing gave the same database in a26 and a27, and A's flow repeated bit for bit between a24 and a25,
  but the derivative's clock-tree stage did not (optimize_mirroring's HPWL differed) and its detailed route did not
  between a24 and a25, so a level's database is not known to rebuild bit for bit from a clean checkout.
* The wide derivative: the two density `tool:` rows stand for it as for the other levels.
* The 160 MHz grade: the merger's intake registered a cycle ahead (R22's fix, trial f02) ended 0.115 ns worse at
  global route, and the lanes' patch (trial f03) routed 0.19 ns worse than g1 before the repair after routing, so
  neither is in the grade, whose RTL is C's. With the 224-bit window the grade's SRAM reads bind: its placement puts
  the registers of SRAM read data at their pins, except the lane FIFOs' descriptor bits (`SRAM_READ_AT_PINS`, runs
  a24 to a27). In a26 the global route's third round of repair took it from -0.040 to -0.371 ns and strung 23 repair
  buffers in series on a prefetch path; the repair after routing now removes such runs of four or more
  (`runs/t27_revb_lane_taps_and_buffer_runs.rst`), and the grade meets 6.25 ns with +0.233 ns (run a27), but the
  global route's rounds still do not keep the best round's result.
* All three revisions and the grade: the two `tool:` density rows. Until they close, no revision is signed off and the
  release bars fail. The drc check was run again alone with signoff 1.6d on release 1.0.1's GDS and fails on the same
  windows, and so do the grade's sign-offs of runs f01 and g1, all four sign-offs of release 1.2's run a19 and all
  five sign-offs of run a27.
* Five control-logic mutants survive the bench in all three revisions, and one more in revision B's new register
  (`at_high_level` never reset), which C carries. `make formal`, `make revb-formal` and `make revc-formal` prove, under
  the minimum reset length, that none of them changes a port (`doc/verification.rst`). The sign-off command cannot
  take these proofs, so they stay counted as survivors. Two of `make formal`'s jobs left `lane_encode`'s shift store on
  its gate's latch until this release's records; both pass again with the store mapped to flops.
* Releases 1.0 to 1.2 of revisions A and B: `fanout24800/X` and `place16167/X` drive nine loads, one and four of them
  antenna diodes, against the SDC's fanout limit of 8. Sign-off leaves diodes out of the count and passes, but a chip
  timer that reads our SDC and SPEF counts them (`doc/integration.rst`). Revision C has none.
* The abstract's partial metal figure counts all of a pin net's metal on the pin's layer, so it is an upper bound,
  and the abstract states no cumulative ratios: a cumulative antenna check across the boundary still needs the
  merged GDS.
