# bonham-llr

bonham-llr is the line-locked video resampler of an automotive composite-video decoder. It takes two free-running 10-bit AFE channels at 86.4 MS/s, halves their rate, stores each line in SRAM, times the line's sync edges and colour burst, and resamples every line to exactly 1,728 (PAL) or 1,716 (NTSC) luma and chroma samples for the comb filter and chroma demodulator. It is one flat sky130hd block with eight 512 x 32 SRAM macros and four asynchronous clocks (clk_adc 86.4 MHz, clk_pix 54 MHz, clk_cfg 27 MHz, scan_clk 25 MHz), timed in three modes (func, shift, capture).

![Routed layout, run R18, which release 1.1 (run R22) rebuilds byte for byte](runs/r18_routed.png)

## Targets and results

Figures are those of release 1.1, run R22: `make signoff` from a clean checkout at commit b9819e9, whose tree equals fa895f9 (`runs/r22_signoff.rst`), unless a row names another run. R22 rebuilds R18's layout byte for byte (placement at commit 6f31ef8, tree stage and routing at 1ff1e23, ECO stage at c6190b2), with scan_en now timed in shift.

| target | limit | measured | run, commit |
|---|---|---|---|
| PAL line, clk_pix cycles between queued lines | 3,456 at most | 3,456 | bench `+test=pal_workload`, run R22 |
| NTSC line, clk_pix cycles between queued lines | 3,432 at most | 3,432 | bench `+test=ntsc_workload`, run R22 |
| read address to output port | 11 clk_pix cycles at most | 10 (RTL assertion) | bench, every run |
| line and branch coverage | 90% each | 99.2% / 98.5% | sign-off `coverage`, run R22 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 17 of 20 | sign-off `mutants`, patience 16, run R22 |
| setup slack, func and capture, ss / tt / ff | no negative slack | +0.138 / +5.19 / +5.31 ns | sign-off `slack`, run R22 |
| hold slack, every mode, ss / tt / ff | no negative slack | +0.372 / +0.160 / +0.068 ns | sign-off `slack`, run R22 |
| setup slack, shift, ss / tt / ff | no negative slack | +1.104 / +7.95 / +9.25 ns (scan_en at ss; R18 +4.80 at ss before scan_en was timed) | sign-off `slack`, run R22 |
| scan_en to its 5,764 pins, shift | test-program window of 1 ns after scan_clk falls | setup +1.107 ns at ss, hold +19.966 ns at ff | `make scan-enable-report`, run R22 |
| starting utilization, aspect | 45%, 1.6:1 | 44.9%, die 3,172.62 x 1,982.88 um (frozen) | run P3, d200853 |
| placed instances | about 35,000 | 51,652 (open) | sign-off `placement`, run R22 |
| scan chains | 8, within 10% | 8, 719 to 720 flops, shift simulation passes on the routed netlist | `make scan-shift`, run R22 |
| clock insertion at ss, clk_adc / clk_pix | 3.5 ns at most | 4.63 / 5.00 ns (open); R21 before its ECO stage 3.28 / 3.36 ns, not signed off | `make clock-report`, runs R22 and R21 |
| clock skew at ss, clk_adc / clk_pix / clk_cfg | 0.6 ns at most | 0.487 / 0.479 / 0.016 ns | `make clock-report`, run R22 |
| clock insertion and skew at ff | as above | 1.74 / 1.88 ns, skew 0.18 / 0.20 ns | `make clock-report`, run R22 |
| slew, capacitance, fanout | Liberty and SDC limits | none at any corner | sign-off `electrical`, run R22 |
| static IR drop per rail | 3% | 0.049% (0.89 mV), all met5 pins fed | sign-off `ir`, run R22 |
| DRC, LVS | clean | 0 markers, LVS clean, with the SRAMs as black boxes | sign-off `drc`, `lvs`, run R22 |
| detailed router violations | none | 0 | sign-off `routing`, run R22 |
| global route overflow | none | none | run R19's routing, which R22 rebuilds |
| antennas | clean | 0 nets | sign-off `antenna`, run R22 |
| power, PAL workload at tt | estimate | 145 mW | sign-off `power`, run R22 |

## Release 1.1

Release 1.1 is run R22, the flow of commit fa895f9 (tag v1.1 marks the commit that records it). `signoff run signoff/bonham_llr.toml --release` on its layout gives **SIGNOFF PASS**, the lock included, and so does the ordinary run. The design's own clock report still misses the insertion limit at ss, so `make signoff` ends with an error and the block is not signed off against every target of the specification.

Closed since release 1.0, each with its run:

- Antennas: 0 nets (R12: 4 SRAM input nets). Every register that drives a macro input stands beside its pin with no buffer between (run R15).
- Slew: no pin over its limit at any corner (R12: 200 pins at ss). Repair wires are split at 500 um, the clock distribution runs in branches, and the ECO stage sizes up the driver of any pin over its limit (runs R15, R16, R18).
- Global routing ends without overflow (R12: 514 tracks), with the groups of a channel sharing one branch (run R16).
- Clock skew within 0.6 ns in every domain, mode and corner (R12: 0.87 and 0.90 ns at ss), after the ECO stage balances the trees on the routed wires (run R18).
- scan_en is timed in shift, where it moves: the test program moves it at most 1 ns after scan_clk falls (plan, "Test-program rules"), and `make scan-enable-report` reports its paths (run R22).

Open, in `signoff/pending` with figure and cause:

- Clock insertion at ss: clk_adc 4.63 ns and clk_pix 5.00 ns against 3.5 ns in func and capture. The controller and trunk take 1.5 ns, and each path then passes a quadrant buffer and four or five repeaters of about 0.3 ns each. Four attempts missed it: the distributions of R12, R15 and R16 with trials T1 to T14, and the NAND controller with inverter hops of up to 1.25 mm (trials T15 to T19, runs R20 and R21). R21 met the limit on its routed wires (3.28 and 3.36 ns) but not the skew limit in clk_pix (0.74 ns), and the ECO stage could not route the 61 delay cells that would balance it. The fast corner meets the limit.
- Size: 51,652 placed cells against the first plan's 35,000; the plan's corrected figure is 52,000.

The SRAM timing and the power figure rest on the macros' typical-only Liberty and are estimates. scan_en's buffer tree takes about 11 ns at ss, which is what limits the test program to a 1 ns window, and shift's port skew is 1.06 ns against 1.2 ns.

## Release 1.0

Release 1.0 is the block as routed in run R12 (flow commit 1dcd8bd, judged by `make signoff` at commit 677a103, whose ECO stage found nothing to change). **The block is not signed off.** `signoff run signoff/bonham_llr.toml --release` on that layout gives SIGNOFF FAIL (28 checks pass; antenna and electrical fail, since the release bars allow no open item), and the ordinary run gives SIGNOFF OPEN, with antenna and electrical open. Function, coverage, mutants, setup and hold in every mode and corner, DRC, LVS, IR drop, the hand-off views and the controller simulation on the routed layout pass. These items were open, each with its figure in `runs/r12_signoff.rst`:

- Clock insertion and skew at ss missed in func and capture: clk_adc 3.43 to 4.30 ns with 0.87 ns of skew and clk_pix 3.58 to 4.47 ns with 0.90 ns, against 3.5 ns and 0.6 ns. The fast corner met both.
- Slew exceeded 0.5 ns on 200 pins at ss and 3 at tt (none at ff).
- Four SRAM input nets broke an antenna rule after five rounds of diodes.
- Global routing ended 514 tracks over. Detailed routing ended with 0 violations.
- The block placed 52,274 cells against the planned 35,000; the plan is corrected from this run (`doc/plan.rst`, "Size").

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

This builds every result from the sources to GDS (`make synth floorplan place cts global-route route final gds`, each stage rerun only when its inputs change) and runs the scripted ECO stage (`make eco`) on the routed database, whose result is the final layout. It then writes the hand-off views into `build/flow/handoff/` (GDS, abstract LEF, Liberty for the slow and the fast corner, netlist, SPEF per corner and the SDC of each mode) and reads each one back with the tool that consumes it, runs the design's own clock report in every mode and corner, the scan_en report at both corners, the floorplan check, the scan shift simulation and the controller simulation on the routed layout, the bench at five seeds, and then `signoff run signoff/bonham_llr.toml`, whose figures go to `runs/signoff.csv`. A whole run takes about two hours on eight threads; R22 took 1 h 44 min.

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
