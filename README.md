# bonham-llr

bonham-llr is the line-locked video resampler of an automotive composite-video decoder. It takes two free-running 10-bit AFE channels at 86.4 MS/s, halves their rate, stores each line in SRAM, times the line's sync edges and colour burst, and resamples every line to exactly 1,728 (PAL) or 1,716 (NTSC) luma and chroma samples for the comb filter and chroma demodulator. It is one flat sky130hd block with eight 512 x 32 SRAM macros and four asynchronous clocks (clk_adc 86.4 MHz, clk_pix 54 MHz, clk_cfg 27 MHz, scan_clk 25 MHz), timed in three modes (func, shift, capture).

![Routed layout, run R9](runs/r9_routed.png)

The block is **not signed off**, and this is not a release. R9 (commit 29faeb8) is the last routed run, and the figures below are from it unless a row names another run. Its open items stand in `signoff/pending`. The head of `main` differs from R9 in three ways that no routed run has checked: the DR-19 fix in the RTL (commit e6f856b, named by the review finding), the clock distribution of trial T12 with a repeater on every quadrant branch (`runs/t1_clock_trials.rst`), and buffers beside the scan ports. Run R10 took these with registers moved to their domain's side of the array and stopped at global routing with 27,604 tracks over (`runs/r10_global_route.rst`). The outline is frozen with the RTL (die 3,172.62 x 1,982.88 um, derivation in `doc/plan.rst`, "Frozen outline"), and an RTL change after freeze needs a reason from a report, a review finding or a failing test, named in its commit.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| PAL line, clk_pix cycles between queued lines | 3,456 at most | 3,456 | bench `+test=pal_workload`, 376d93a |
| NTSC line, clk_pix cycles between queued lines | 3,432 at most | 3,432 | bench `+test=ntsc_workload`, 376d93a |
| read address to output port | 11 clk_pix cycles at most | 10 (RTL assertion) | bench, all runs, 376d93a |
| line and branch coverage | 90% each | 99.1% / 98.3% | sign-off `coverage`, run R9, 29faeb8 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 17 of 20 | sign-off `mutants`, patience 16, on 0fd59c5 |
| setup slack, func and capture, ss / ff | no negative slack | +1.07 / +5.32 ns | sign-off `slack`, run R9 (`runs/r9_signoff.rst`), 29faeb8 |
| hold slack, func and capture, ss / ff | no negative slack | +0.40 / +0.08 ns | sign-off `slack`, run R9 |
| setup and hold slack, shift, ss / ff | no negative slack | setup +6.19 / +9.59 ns, hold +0.16 / -0.053 ns, one endpoint at tt and ff (open) | sign-off `slack`, run R9 |
| starting utilization, aspect | 45%, 1.6:1 | 44.9%, die 3,172.62 x 1,982.88 um (frozen) | run P3, d200853 |
| placed instances | about 35,000 | 51,707 with the trees and repair (open) | sign-off `placement`, run R9 |
| scan chains | 8, within 10% | 8, 719 to 720 flops, shift simulation passes on the routed netlist | run R9, `make scan-shift` |
| clock insertion at ss, clk_adc / clk_pix | 3.5 ns at most | 4.77 / 4.60 ns in R9 (open); 3.72 / 4.47 ns in R7, 23de1d2; 3.80 / 3.78 ns in R10 at the tree stage (estimate) | `make clock-report`, runs R9 and R7; R10 record |
| clock skew at ss, clk_adc / clk_pix / clk_cfg | 0.6 ns at most | 0.94 / 0.87 / 0.02 ns in R9 (open); 0.44 / 1.11 / 0.02 ns in R7 | `make clock-report`, runs R9 and R7 |
| static IR drop per rail | 3% | 0.06% (1.13 mV), all met5 pins fed | sign-off `ir`, run R9 |
| DRC, LVS | clean | 0 markers, LVS clean, with the SRAMs as black boxes | sign-off `drc`, `lvs`, run R9 |
| detailed router violations | none | 2, a met2 short of one net with an SRAM obstruction (open) | `make route-check`, run R9 |
| global route overflow | none | 403 tracks in R9 (open); 27,604 in R10 | global route report, runs R9 and R10 |
| antennas | clean | 7 nets over (open) | sign-off `antenna`, run R9 |

Figures from the SRAM paths rest on the macros' typical-only Liberty and are estimates.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module (`PYTHON_EXE`), Python 3 with numpy and docutils, and the sky130A kit with its SRAM macros (`PDK_ROOT`).

## Test

```
make ci
```

This is the landing gate that `.ci/run` calls. It runs sign-off's lock, design, bench, coverage and mutant checks, checks that the test cases and the coefficient ROM equal their generators' output, runs the clock-controller and four-state reset simulations, checks the documents, takes the flow through global placement with its floorplan, scan and constraint checks, shifts a pattern through all eight scan chains of the placed netlist, and runs sign-off's early check on the placed database. It prints `N passed, N failed`. Open items stand in `signoff/pending` with their figures.

## Layout and sign-off

```
make signoff
```

This builds every result from the sources to GDS (`make synth floorplan place cts global-route route final gds`, each stage rerun only when its inputs change), writes the hand-off views into `build/flow/handoff/` (GDS, abstract LEF, Liberty for the slow and the fast corner, netlist, SPEF per corner and the SDC of each mode) and reads each one back with the tool that consumes it, runs the design's own clock report in every mode and corner, the floorplan check and the scan shift simulation on the routed layout, and then `signoff run signoff/bonham_llr.toml`, whose figures go to `runs/signoff.csv`.

Sign-off's routing check does not read the detailed router's own violation report, and on run R9 it passed a layout whose router report lists a met2 short with an SRAM, which the DRC and LVS decks cannot see inside the black-box macro. `make route-check`, run by `make signoff`, stands in and fails on any violation in that report; the item stays open in `signoff/pending`.

`make handoff` does the views and their read-back alone, from the routed database and GDS of an existing run, and never starts a flow stage. `FINAL_ODB`, `RESULTS` and `HANDOFF` point it at another run and folder, and the read-back logs go to `readback/` in that folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `bonham_llr.sv` is the top |
| `tb/` | the self-checking top-level bench (twelve runs) |
| `model/` | the bit-exact reference model, the test-case generator and the coefficient generator |
| `tests/` | generated cases, the controller simulation and the four-state reset simulation |
| `constraints/` | SDC by mode (func, shift, capture) |
| `flow/` | ORFS configuration and the floorplan, macro, pin, power-grid, scan and clock-trial hooks |
| `scripts/` | the landing gate, floorplan and flow checks, the layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), review findings (`design_review.rst`), integration notes (`integration.rst`) |
| `runs/` | run table, run records and report excerpts |

`build/` holds every generated file and is never committed.
