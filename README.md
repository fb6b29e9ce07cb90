# bonham-llr

bonham-llr is the line-locked video resampler of an automotive composite-video decoder. It takes two free-running 10-bit AFE channels at 86.4 MS/s, halves their rate, stores each line in SRAM, times the line's sync edges and colour burst, and resamples every line to exactly 1,728 (PAL) or 1,716 (NTSC) luma and chroma samples for the comb filter and chroma demodulator. It is one flat sky130hd block with eight 512 x 32 SRAM macros and four asynchronous clocks (clk_adc 86.4 MHz, clk_pix 54 MHz, clk_cfg 27 MHz, scan_clk 25 MHz), timed in three modes (func, shift, capture).

![Routed layout, run R12](runs/r12_routed.png)

## Targets and results

Figures are those of run R12, routed from synthesis at commit 1dcd8bd (`runs/r12_signoff.rst`), unless a row names another run.

| target | limit | measured | run, commit |
|---|---|---|---|
| PAL line, clk_pix cycles between queued lines | 3,456 at most | 3,456 | bench `+test=pal_workload`, run R12 |
| NTSC line, clk_pix cycles between queued lines | 3,432 at most | 3,432 | bench `+test=ntsc_workload`, run R12 |
| read address to output port | 11 clk_pix cycles at most | 10 (RTL assertion) | bench, every run |
| line and branch coverage | 90% each | 99.2% / 98.5% | sign-off `coverage`, run R12 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 17 of 20 | sign-off `mutants`, patience 16, run R12 |
| setup slack, func and capture, ss / tt / ff | no negative slack | +0.73 / +3.97 / +4.83 ns, TNS 0 | sign-off `slack`, run R12, 1dcd8bd |
| hold slack, func and capture, ss / tt / ff | no negative slack | +0.36 / +0.093 / +0.022 ns | sign-off `slack`, run R12 |
| setup and hold slack, shift, ss / tt / ff | no negative slack | setup +6.88 / +9.06 / +9.98 ns, hold +0.36 / +0.093 / +0.022 ns | sign-off `slack`, run R12 |
| starting utilization, aspect | 45%, 1.6:1 | 44.9%, die 3,172.62 x 1,982.88 um (frozen) | run P3, d200853 |
| placed instances | about 35,000 | 52,274 (open) | `scripts/instance_classes.tcl`, run R12 |
| scan chains | 8, within 10% | 8, 719 to 720 flops, shift simulation passes on the routed netlist | `make scan-shift`, run R12 |
| clock insertion at ss, clk_adc / clk_pix | 3.5 ns at most | 4.30 / 4.47 ns (open) | `make clock-report`, run R12 |
| clock skew at ss, clk_adc / clk_pix / clk_cfg | 0.6 ns at most | 0.87 / 0.90 / 0.03 ns (open) | `make clock-report`, run R12 |
| clock insertion and skew at ff | as above | 1.61 / 1.67 ns, skew 0.30 / 0.33 ns | `make clock-report`, run R12 |
| slew, capacitance, fanout | Liberty and SDC limits | 200 slew pins at ss, 3 at tt, 0 at ff (open); no capacitance or fanout miss | sign-off `electrical`, run R12 |
| static IR drop per rail | 3% | 0.08% (1.49 mV), all met5 pins fed | sign-off `ir`, run R12 |
| DRC, LVS | clean | 0 markers, LVS clean, with the SRAMs as black boxes | sign-off `drc`, `lvs`, run R12 |
| detailed router violations | none | 0 | `make route-check`, run R12 |
| global route overflow | none | 514 tracks (open); 340 in run R13 with the macro tops on the routing grid | runs R12 and R13 |
| antennas | clean | 4 nets (open) | sign-off `antenna`, run R12 |
| power, PAL workload at tt | estimate | 145 mW, 79 mW of it in the SRAMs | sign-off `power`, run R12 |

## Release 1.0

Release 1.0 is the block as routed in run R12 (flow commit 1dcd8bd, judged by `make signoff` at commit 677a103, whose ECO stage found nothing to change). **The block is not signed off.** `signoff run signoff/bonham_llr.toml --release` on that layout gives SIGNOFF FAIL (28 checks pass; antenna and electrical fail, since the release bars allow no open item), and the ordinary run gives SIGNOFF OPEN, with antenna and electrical open. Function, coverage, mutants, setup and hold in every mode and corner, DRC, LVS, IR drop, the hand-off views and the controller simulation on the routed layout pass. These items are open, each with its figure in `signoff/pending` and its cause in `runs/r12_signoff.rst`:

- Clock insertion and skew at ss miss in func and capture: clk_adc 3.43 to 4.30 ns with 0.87 ns of skew and clk_pix 3.58 to 4.47 ns with 0.90 ns, against 3.5 ns and 0.6 ns. The controller and the trunk take 1.7 ns before the distribution starts, and trials T1 to T13 found no structure that meets both the slew and the insertion limit on this outline. The fast corner meets both.
- Slew exceeds 0.5 ns on 200 pins at ss and 3 at tt (none at ff): 133 antenna diode pins on nets that were repaired before the diodes were placed, 18 pins of the clock distribution (worst 0.84 ns at the clk_pix repeaters' inputs), 17 placement buffers, 12 SRAM data pins and 20 others.
- Four SRAM input nets break an antenna rule after five rounds of diodes. Buffers beside the pins cleared them in the ECO trial E3, which then could not route without shorts.
- Global routing ends 514 tracks over. Detailed routing ends with 0 violations.
- The block places 52,274 cells against the planned 35,000; the plan is corrected from this run (`doc/plan.rst`, "Size").

Figures from the SRAM paths and the power figure rest on the macros' typical-only Liberty and are estimates.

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

This builds every result from the sources to GDS (`make synth floorplan place cts global-route route final gds`, each stage rerun only when its inputs change) and runs the scripted ECO stage (`make eco`) on the routed database, whose result is the final layout. It then writes the hand-off views into `build/flow/handoff/` (GDS, abstract LEF, Liberty for the slow and the fast corner, netlist, SPEF per corner and the SDC of each mode) and reads each one back with the tool that consumes it, runs the design's own clock report in every mode and corner, the floorplan check, the scan shift simulation, the router check and the controller simulation on the routed layout, the bench at five seeds, and then `signoff run signoff/bonham_llr.toml`, whose figures go to `runs/signoff.csv`. A whole run takes about three hours on eight threads, and the figures above were made at eight threads.

Sign-off's routing check does not read the detailed router's own violation report, and on run R9 it passed a layout whose router report lists a met2 short with an SRAM, which the DRC and LVS decks cannot see inside the black-box macro. `make route-check`, run by `make signoff`, stands in and fails on any violation in the last router report; the item stays open in `signoff/pending` as a fault of the tool.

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
