# Halite-FCMP

Halite-FCMP is the lossless frame compressor of a photon-counting detector module's back-end chip. It takes a 1,024 x
256 tile of 16-bit counts as a 64-bit AXI4-Stream, four counts per clock at 140 MHz, codes every 16-pixel block of
each of four lanes with a median predictor and the shorter of a Rice and a bit-shuffled code, and sends each frame as
a 64-bit AXI4-Stream behind a header with its frame number. An AHB-Lite slave on a 50 MHz fabric clock holds the
control and status registers. It is one flat block, `halite_fcmp`, in IHP SG13G2 with eight two-port SRAMs and an
L-shaped outline. Revision B adds row padding to the coded stream and a FIFO_HIGH status bit, made from revision A's
routed database by a metal-only ECO. Revision C, the next full-mask stepping, carries revision B's function with more
clock gates and a clock tree sized to its loads, in revision A's outline and pins, for lower power. The 160 MHz grade
`halite_fcmp_f160` carries revision C's function with `clk_pix` at 6.25 ns in the same outline and pins, for the
detector's faster variant. The wide-tile derivative `halite_fcmp_wide` carries revision C's function on the wide
module's 2,048 x 256 tile, with pair line buffers on 256x32 macros, in an L outline of its own.

![Routed layout of revision A, the final database of runs a26 to a28](runs/a27_final.png)

No level is signed off. Every level reads SIGNOFF OPEN, and the only open rows are the kit's 800 um density windows
over the notch of the L (`drc`). They stand in `signoff/pending` as `tool:` rows, because the deck counts the notch
as empty area, and `make density-check` judges the same windows clipped to the L and passes on every level.

## Targets against measured results

Each level's column gives the final database that this commit's flow builds, as measured in run a28 (revision B:
b16, revision C: c14, the grade: g11, the derivative: w13; `runs/a28_b16_c14_g11_w13_signoff.rst`), which is `make
signoff` from an empty build folder. Setup, hold, power, IR drop, the clock rows and the electrical rows come from the
sign-off command, the offset register and the own extraction from the hand-off extraction, SRAM-input hold from `make
sram-hold` on sign-off's parasitics, the floorplan, spare, scan, clock and density rows from our own checks on the
final databases, and the latency from our simulations. Power rests on the kit's typical SRAM view, so the SRAM share
of each power figure is an estimate.

| Target | Specification | Revision A (a28) | Revision B (b16) | Revision C (c14) | 160 MHz grade (g11) | Wide derivative (w13) |
|---|---|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF OPEN, 28 passed, only the density rows of `drc` open | SIGNOFF OPEN, 29 passed, only the density rows of `drc` open | SIGNOFF OPEN, 29 passed, only the density rows of `drc` open | SIGNOFF OPEN, 29 passed, only the density rows of `drc` open | SIGNOFF OPEN, 28 passed, only the density rows of `drc` open |
| Setup at slow (1.08 V, 125 C), 5% OCV, `func` / `shift` | WNS >= 0 with `clk_pix` at 7.142 ns (grade 6.25 ns) | +0.247 / +1.169 ns | +0.244 / +1.168 ns | +0.181 / +1.214 ns | +0.233 / +0.235 ns at 6.25 ns | +0.199 / +1.069 ns |
| Hold at every corner, `func` / `shift` (worst at fast) | >= 0 | +0.063 / +0.073 ns | +0.063 / +0.073 ns | +0.046 / +0.071 ns | +0.061 / +0.067 ns | +0.055 / +0.062 ns |
| Own extraction of the final database, slow setup / fast hold | >= 0 | +0.090 / +0.037 ns | +0.087 / +0.037 ns | +0.015 / +0.020 ns | +0.106 / +0.035 ns | +0.034 / +0.028 ns |
| Offset register D-input slack, own extraction | >= 2.5 ns in A (revision B's reserve), >= 0 after it | 3.420 ns | 0.234 ns (0.214 ns after change 1 alone) | 3.347 ns | 1.237 ns (row padding is in the RTL, no reserve) | 1.268 ns (row padding is in the RTL, no reserve) |
| Revision B's change 2, new registers | >= 0 at A's limits | | +0.377 ns setup at slow, +0.181 ns hold at fast | in the RTL, timed with the rest | in the RTL, timed with the rest | in the RTL, timed with the rest |
| SRAM clock advance on the registers, slow | about 0.7 ns (0.8 ns planned for the grade and the derivative) | 0.692 ns | 0.692 ns | 0.670 ns | 0.801 ns | 0.850 ns |
| Hold at SRAM inputs, fast | >= 0 | data +0.037, address +0.066, enables +0.146 ns | data +0.037, address +0.066, enables +0.146 ns | data +0.020, address +0.028, enables +0.131 ns | data +0.050, address +0.035, enables +0.174 ns | FIFO data +0.065, line-buffer data +0.028, address +0.047, enables +0.221 ns |
| Throughput on the workload | 4 pixels per clock | 4.0 (sign-off bench) | 4.0 | 4.0 | 4.0 at 6.25 ns | 4.0 at the 2,048 x 256 tile |
| Block latency to the merger's window, nothing waiting ahead | <= 30 clocks | 23 clocks on the RTL; not measured on A's final netlist | 23 clocks; row ends at most 27, frame end 25 on the RTL; the final netlist gives the RTL's port-to-port figures | as revision B, on C's RTL and final netlist | as revision B, on the grade's RTL and final netlist | as revision B, on the derivative's RTL and final netlist |
| Size | about 32,000 cells as placed, ceiling 64,000 | 44,732 in synthesis, 65,463 placed, of them 8,501 tie cells (above the ceiling, see Open items) | A's cells and spares; 44,637 in synthesis of B's RTL | 44,095 in synthesis, 59,489 placed | 44,095 in synthesis, 60,603 placed | 44,248 in synthesis, 60,427 placed |
| Outline | at most 2,920,000 um2 (derivative 3,350,000 um2) | 1,955.52 x 1,493.10 um, 2,919,787 um2 | A's outline | A's outline | A's outline | its own L, 2,391.36 x 1,379.70 um, 3,299,359 um2 |
| Utilization of the L, from synthesis / placed | 52% at the start | 52.6% / 66.9% | A's layout (52.5% from B's synthesis) | 52.3% / 62.9% | 52.3% / 63.8% | 52.1% / 61.9% |
| Lane cells outside their channels, cells in strip gaps, nets across strips 1 and 2 | as the plan allows (at most 24 nets a strip) | 0, 0, 6 and 6 | 0, 0, 6 and 6 | 3 (lane 1), 0, 16 and 16 | 1 (lane 1), 0, 17 and 17 | 0, 0, 13 and 13 |
| Nets through the east crossing under the notch | their tracks fit the gap | 178 nets, 42.7 um of tracks in 67.6 um | 184 nets, 44.2 um | 202 nets, 48.5 um | 243 nets, 58.3 um | 113 nets, 27.1 um in 68.0 um |
| Spare cells | 3% of standard-cell area, a group within 80 um of every cell | 3.04%, 204 groups, farthest cell 77.5 um | A's spares; 142 used (38 by change 1, 104 by change 2) | 3.19%, 194 groups, 73.4 um | 3.22%, 200 groups, 74.8 um | 3.23%, 200 groups, 74.7 um |
| Metal-only change | no cell added, removed or moved; every layer below Metal1 as in A | | 139,550 instances equal to A's, 0 added, removed, resized or moved; layer XOR below Metal1: 13 layers, no difference | a full-mask stepping; outline, ports, pins and pin order frozen against A, no change | a full-mask stepping; frozen against A as C | its own outline, nothing frozen |
| Scan | full scan, eight chains, seven on `clk_pix` and one on `clk_fab` | 7 x 1,010 or 1,011 and 99 flops, each shifts | A's chains, each shifts on B's database | 7 x 1,011 or 1,012 and 104 flops, each shifts | 7 x 1,011 or 1,012 and 104 flops, each shifts | 7 x 1,024 or 1,025 and 104 flops, each shifts |
| Coverage on the RTL | 90% of lines and branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches at 6.25 ns | 100% lines, 99.5% branches at the wide tile |
| Mutants on the RTL, all and control | 26 of 30, 14 of 20 | 30 of 30 (29 by the bench alone), 15 of 20 | 29 of 30 (28), 15 of 20 | 29 of 30 (28), 15 of 20 | 29 of 30 (28), 15 of 20 | 28 of 30 (27), 17 of 20 |
| Routing and antennas | signals on Metal1 to Metal5, no violation | 0 overflow, 0 router violations, 0 antenna violations, no net above Metal5 | 0 router and 0 antenna violations after each change | 0 overflow, 0 router violations, 0 antenna violations | 0 overflow, 0 router violations, 0 antenna violations | 0 overflow, 0 router violations, 0 antenna violations |
| Slew, capacitance and fanout | Liberty's and the SDC's limits, fanout 8 | pass at every corner; the hand-off extraction, antenna diodes counted as loads, finds no miss | the same | the same | the same | the same |
| Insertion delay of `clk_pix`, slow / typical / fast (mean at the registers) | C within 0.1 ns of A; grade and derivative listed | 2.243 / 1.429 / 0.988 ns | 2.243 / 1.429 / 0.988 ns | 2.251 / 1.421 / 0.969 ns; drop-in check against A: 22 of 22 items, largest move -0.078 ns | 2.241 / 1.415 / 0.964 ns, listed | 2.387 / 1.507 / 1.027 ns, listed |
| Insertion delay of `clk_fab`, slow / typical / fast | as for `clk_pix` | 1.140 / 0.714 / 0.481 ns | 1.142 / 0.716 / 0.482 ns | 1.107 / 0.696 / 0.471 ns | 1.100 / 0.690 / 0.466 ns | 1.170 / 0.738 / 0.503 ns |
| Clock-pin slew at typical, port registers from the mean arrival | <= 150 ps, <= 0.5 ns | 63 ps, 0.172 ns | 63 ps, 0.172 ns | 82 ps, 0.244 ns | 86 ps, 0.254 ns | 82 ps, 0.208 ns |
| Gate simulation, equivalence, comparison with the RTL, crossings, LVS | pass | pass | pass, against B's RTL | pass, against C's RTL | pass, against the grade's RTL at 6.25 ns | pass, against the derivative's RTL |
| Static IR drop, worst rail | 2% per rail | 0.10% | 0.10% | 0.05% | 0.05% | 0.08% |
| Power on the workload, typical corner | at most 61.0 mW for C and the derivative, 69.7 mW for the grade | 72.9 mW | 73.0 mW | 53.0 mW | 60.9 mW at 160 MHz | 46.7 mW |
| DRC | clean | open: the kit's 800 um density windows over the notch (`tool:` rows); `make density-check` over the L passes, least Activ 36.2%, least Metal2 29.0% | the same, 36.2% and 29.0% | the same, 35.2% and 28.7% | the same, 35.6% and 28.4% | the same, 35.0% and 28.8% |

Flat timing across levels does not apply, since the block has one level. Figures of earlier layouts, including the
released databases, stay in their run records (`runs/README.rst`).

## Releases

Releases 1.0 to 1.2 were laid out before the two RTL faults described under RTL freeze were mended, so they carry
both faults, and this commit no longer builds their databases. Each is built by its own commit, and `make
release-check` compares such a build with the release's checksums and GDS. Each release reads SIGNOFF OPEN with only
the density `tool:` rows open.

| Release | Commit | Levels | Run record |
|---|---|---|---|
| 1.0 | `cb63b5b` | A, B | `runs/a15_b03_release.rst`, `runs/a16_b04_release.rst` |
| 1.0.1 | `3fa7c09` | A, B, with antenna figures in the abstract | `runs/a17_b05_release.rst` |
| 1.1 | `10ac79b` | A, B, C | `runs/a18_b06_c04_release.rst` |
| 1.2 | `1aa7a7f` | A, B, C, the 160 MHz grade | `runs/a19_b07_c05_g2_release.rst` |

In releases 1.0 to 1.2, `fanout24800/X` and `place16167/X` of revisions A and B drive nine loads, one and four of
them antenna diodes, against the SDC's fanout limit of 8. Sign-off leaves diodes out of the count and passes, but a
chip timer that reads our SDC and SPEF counts them (`doc/integration.rst`).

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

The RTL was frozen at commit `0fa759c`. At `8d88f18` `pix_input` took one copy of the beat position per lane pair,
because the single counter fed all four lanes across the SRAM strips with 597 fF on a bit in run a07 (design review
R11), and at `5570b54` the same logic was written so that Icarus compiles it. At `461c1d1` two faults were mended,
with the failing tests named in design review R4 and S1. `merge_funnel`'s window is 224 bits with intake while the
position after a beat is at most 128, so the source is no longer held under 64 coded bits a clock (`make
throughput`), and `pix_input` opens the next frame with a held start after a `s_pix_tlast` error too (the locked
bench's run `frames`). Every level carries both. A later change to `rtl/` needs its reason from a report, the design
review or a failing test, given in its commit and in `doc/design_review.rst`. Revision B changes nothing in `rtl/`:
its changes are patches in `eco/`.

## Open items

* No level is signed off. The kit's 800 um density windows over the notch fail `drc` on every level and stand as
  `tool:` rows in `signoff/pending`, with `make density-check` over the L in their place. The rows were tried again
  with signoff 1.6d in all five sign-offs of runs a27 and a28 and fail on the same windows. The release bars fail
  while they stand.
* The derivative's flow does not repeat bit for bit. Run a28 built every level from an empty folder, and A's, B's,
  C's and the grade's final databases equal run a27's bit for bit. The derivative's placement differed from a26's in
  `optimize_mirroring` alone (wire length after it 2,227,500.8 against 2,227,501.5 um), so its final database differs
  too. Three more runs of its placement on a28's inputs, two of them with address-space randomization off, each gave
  a28's database, so the change is occasional. OpenROAD's change "dpl: make optimize_mirroring deterministic" names
  the cause, nets of equal wire length taken in heap-address order, and the installed 26Q2 build does not carry it.
* The 160 MHz grade's repair at global route keeps the result of its last round, not of its best. In run a26 the
  third round took setup from -0.040 to -0.371 ns and strung 23 repair buffers in series. The repair after routing
  now removes every run of four or more repair buffers (`runs/t27_revb_lane_taps_and_buffer_runs.rst`), but a round
  that makes setup worse in another way is not undone.
* Revision A places 65,463 standard cells, 1,463 above the 64,000 that the specification's limits give as the ceiling
  for about 32,000 cells as placed. Sign-off's `size` check judges the synthesized netlist (44,732 cells) and passes.
  Of the placed cells, 8,501 are tie cells, because A's placement gives every constant pin a tie of its own, and
  9,468 are buffers. The placements of C, the grade and the derivative share a tie between neighbouring loads
  (`flow/revc_place.tcl`, `flow/wide_place.tcl`), and they place 59,489, 60,603 and 60,427 cells.
* Mutants that survive the bench: five in control logic on every level except the derivative (`read_word_valid`,
  `frame_open` and `item_valid` never reset, and two stuck conditions in `lane_predict`), and revision B's
  `at_high_level` never reset, which C and the grade carry. The derivative's survivors are `at_high_level`,
  `lookup_read`, `read_word_valid`, `frame_open` and `item_valid` never reset. `make formal`, `revb-formal`,
  `revc-formal` and `wide-formal` prove, under the minimum reset length, that none of them changes a port
  (`doc/verification.rst`). The sign-off command cannot take these proofs, so they stay counted as survivors.
* The abstract's partial metal figure counts all of a pin net's metal on the pin's layer, so it is an upper bound,
  and the abstract states no cumulative ratios. A cumulative antenna check across the boundary still needs the merged
  GDS.
