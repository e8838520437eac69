# Halite-FCMP

Halite-FCMP is the lossless frame compressor of a photon-counting detector module's back-end chip. It takes a
1,024 x 256 tile of 16-bit counts as a 64-bit AXI4-Stream, four counts per clock at 140 MHz, codes every 16-pixel
block of each of four lanes with a median predictor and the shorter of a Rice and a bit-shuffled code, and sends each
frame as a 64-bit AXI4-Stream behind a header with its frame number. An AHB-Lite slave on a 50 MHz fabric clock holds
the control and status registers. It is one flat block, `halite_fcmp`, in IHP SG13G2 with eight two-port SRAMs and an
L-shaped outline.

![Placed layout, run a03](runs/a03_place.png)

The block is routed and streamed to GDS once, and it is **not signed off**: setup misses by 1.76 ns at the slow
corner on the routed database, and DRC, LVS, power and IR drop have not run yet. The figures below come from the
design at commit `1fd3da9` with the flow of this commit, and each names its run (see `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel clock setup, slow corner, 5% OCV | 7.142 ns, WNS >= 0 | -1.756 ns routed (225 endpoints); +0.068 ns after the clock tree; 0.000 ns placed | a05, a04, a03 |
| Fabric clock setup | 20 ns, WNS >= 0 | met (worst +7.75 ns), placed, ideal clocks | a03 |
| Recovery of `rst_pix_n` | >= 0 | -0.432 ns routed, on spare flops | a05 |
| Hold, slow and fast corners | >= 0 | +0.008 ns routed | a05 |
| Offset register D-input slack (revision B reserve) | >= 2.5 ns | 3.387 ns after the clock tree | a04 |
| SRAM clock advance on the flops, slow corner | about 0.7 ns | 0.79 ns | a04 |
| Throughput on the workload | 4.0 pixels per clock | 4.0000 | bench `test=workload` |
| Block latency, nothing waiting ahead | <= 30 clocks | 23 clocks | latency simulation |
| Size | about 32,000 cells (ceiling 64,000) | 43,316 logic cells at `RICE_K_COUNT` = 6 | a01 |
| Starting utilization over the L | 52% | 52.0% (62.1% placed) | a03 |
| Spare cells | 3% of cell area, a group within 80 um of every cell | 4.5%, no cell beyond 80 um, open | a03 |
| Scan | eight chains, seven on `clk_pix`, one on `clk_fab` | 7 x 1,011 and 99 flops | a03 |
| Coverage | 90% of lines and branches | 100% lines, 99.5% branches | `make bench` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 15 of 20 | `make mutants` |
| Routing and antennas | no violation | 0 router violations, 0 antenna violations, 0 overflow | a05 |
| Slew and capacitance | Liberty limits | 29 slew and 10 capacitance misses at slow | a05 |
| Static IR drop | 2% per rail | not run yet | |
| DRC, LVS | clean | not run yet | |

Every miss stands in `signoff/pending` with its figure.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it counts. It
also needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit under `$PDK_ROOT`. The flow reads the OpenROAD flow scripts' IHP RC settings from `$FLOW_HOME` at run
time and copies nothing from them.

## Test command

    bash .ci/run

It runs `make ci`: the bench and the mutants through `signoff`, beside synthesis, floorplan, power grid and
placement, then the floorplan and scan check, `signoff run --early` on the placed database, the latency simulation
and the reference model's self-test.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the design plan, the interface description, integration notes, the design review and verification |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference encoder and decoder, and the generator of `tests/cases/` |
| `tests/` | generated cases and the latency simulation |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | the Tcl flow, one file per stage |
| `scripts/` | the floorplan and scan check, and the layout picture |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

`make` builds every stage from the committed files into `build/`, which is never committed.

## Status

Closed: the specification, the reference model, the RTL and its testbench (all ten runs pass, coverage and mutants
above their bars), constraints for both modes, synthesis and placement of the full design with setup met before the
clock tree, both clock trees with the SRAM advance, and a routed database with no router or antenna violation.
Open: setup, recovery, slew and capacitance on the routed database (run a05 says why), the whole sign-off with DRC,
LVS, power and IR drop, RTL freeze, and the spare-cell budget.
Five control-logic mutants survive because no legal input can show them; `doc/verification.rst` gives the reason for
each. Flat timing across levels does not apply,
since there is one level.
