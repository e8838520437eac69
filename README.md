# Halite-FCMP

Halite-FCMP is the lossless frame compressor of a photon-counting detector module's back-end chip. It takes a
1,024 x 256 tile of 16-bit counts as a 64-bit AXI4-Stream, four counts per clock at 140 MHz, codes every 16-pixel
block of each of four lanes with a median predictor and the shorter of a Rice and a bit-shuffled code, and sends each
frame as a 64-bit AXI4-Stream behind a header with its frame number. An AHB-Lite slave on a 50 MHz fabric clock holds
the control and status registers. It is one flat block, `halite_fcmp`, in IHP SG13G2 with eight two-port SRAMs and an
L-shaped outline.

![Final layout, run a07](runs/a07_final.png)

The block is routed, filled and streamed to GDS, and the whole sign-off has run on it in modes `func` and `shift`
at every corner (run a07). It is **not signed off**: setup misses by 4.86 ns and hold by 0.38 ns on the routed
database, whose repair after routing did not run (see `runs/a07_signoff.rst`). The figures below come from the
design at this commit, and each names its run (see `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel clock setup, slow corner, 5% OCV | 7.142 ns, WNS >= 0 | -4.863 ns routed (162 endpoints); +0.098 ns after the clock tree; 0.000 ns placed | a07 |
| Hold, every corner | >= 0 | -0.379 ns routed; +0.039 ns after the clock tree | a07 |
| Recovery and removal | >= 0 | met | a07 |
| Offset register D-input slack (revision B reserve) | >= 2.5 ns | 2.925 ns routed (own extraction); 3.158 ns after the clock tree | a07 |
| SRAM clock advance on the flops, slow corner | about 0.7 ns | 0.199 ns routed; 0.736 ns after the clock tree (placement estimates) | a07 |
| Throughput on the workload | 4.0 pixels per clock | 4.0000 | bench `test=workload` |
| Block latency, nothing waiting ahead | <= 30 clocks | 23 clocks | latency simulation |
| Size | about 32,000 cells (ceiling 64,000) | 43,285 logic cells at `RICE_K_COUNT` = 6 | a07 synthesis |
| Starting utilization over the L | 52% | 52.0% (61.7% placed) | a07 |
| Spare cells | 3% of cell area, a group within 80 um of every cell | 2.99%, 3 cells at 81.0 to 81.6 um, open | a07 |
| Scan | eight chains, seven on `clk_pix`, one on `clk_fab` | 7 x 989 or 990 and 99 flops; shift simulation passes | a07 |
| Coverage | 90% of lines and branches | 100% lines, 99.5% branches | `make bench` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 15 of 20 | `make mutants` |
| Routing and antennas | no violation | 0 overflow, 0 router violations, 0 antenna violations | a07 |
| Slew and capacitance | Liberty limits | 75 slew and 27 capacitance misses at slow | a07 |
| Clock-pin slew, typical | <= 150 ps | 405 ps on 15 of 7,025 pins | a07 |
| Gate simulation, equivalence, comparison with the RTL, LVS | pass | pass | a07 |
| Static IR drop | 2% per rail | 0.086% VDD, 0.083% VSS, fed over all TopMetal2 pin shapes | a07 |
| Power on the workload | | 75.5 mW, bench activity without cell delays | a07 |
| DRC | clean | only the kit's 800 um windows over the notch miss (a `tool:` row); `make density-check` passes over the L | a07 |

Every miss stands in `signoff/pending` with its figure. Flat timing across levels does not apply, since there is
one level.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it counts.
Where it cannot serve the design, the pending row's reason starts with `tool:` and an own check stands in: the kit's
800 um density windows count the notch of the L as empty, so `make density-check` judges the same windows over the
L. It
also needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit under `$PDK_ROOT`. The flow reads the OpenROAD flow scripts' IHP RC settings from `$FLOW_HOME` at run
time and copies nothing from them.

## Test command

    bash .ci/run

It runs `make ci`: the bench, coverage and the mutants through `signoff`, beside synthesis, floorplan, power grid and
placement, then the floorplan and scan check, `signoff run --early` on the placed database, the latency simulation,
the four-state check and the reference model's self-test.

## Targets

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `finish` | the flow stages, each from the last one's database; a stage runs again when the content of its inputs changes |
| `make eco` | the post-route repair on extracted parasitics (`flow/extract.tcl`, `flow/eco.tcl`); not in the chain yet, see `signoff/pending` |
| `make signoff` | the whole flow, every own check on the final layout, then `signoff run` in both modes |
| `make record` | a whole sign-off run that renews `runs/signoff.csv` |
| `make bench`, `mutants`, `latency`, `model` | the bench and coverage, the mutants, the latency simulation, the reference model |
| `make check-floorplan`, `xcheck`, `scan-check`, `spare-check`, `clock-check`, `density-check` | the own checks, each seen to fail on a bad input of its own |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the design plan, the interface description, integration notes, the design review and verification |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference encoder and decoder, and the generator of `tests/cases/` |
| `tests/` | generated cases, the latency, four-state and scan shift simulations |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | the Tcl flow, one file per stage |
| `scripts/` | the own checks and the layout picture |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |

`make` builds every stage from the committed files into `build/`, which is never committed.

## RTL freeze

The RTL is frozen at commit `0fa759c`, the last one to change `rtl/`. The whole sign-off of run a07 compared the
final netlist with it and found them equal register by register. A later change to `rtl/` needs its reason from a
report, the design review or a failing test, given in its commit and in `doc/design_review.rst`.

## Status

Closed: the specification, the reference model, the RTL and its testbench (all ten runs pass, coverage and mutants
above their bars), constraints for both modes, scan, both clock trees, a routed and filled GDS with no router or
antenna violation, and the whole sign-off run on it in both modes (run a07). Structure, crossings, gate simulation,
equivalence, the comparison with the RTL, LVS, power and IR drop pass there.

Open, each with its figure in `signoff/pending`: setup, hold, slew, capacitance and clock-pin slew on the routed
database, the SRAM clock advance after routing, the spare-cell budget, and the post-route repair, which worked on run
a06's route and stopped with GRT-0703 on a07's. The cause of most timing misses is a lane whose cells sit on both
sides of its SRAM strip; `runs/a07_signoff.rst` says what the next run changes. Five control-logic mutants survive
because no legal input can show them; `doc/verification.rst` gives the reason for each.
