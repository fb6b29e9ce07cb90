# bonham-llr

bonham-llr is the line-locked video resampler of an automotive composite-video decoder. It takes two free-running 10-bit AFE channels at 86.4 MS/s, halves their rate, stores each line in SRAM, times the line's sync edges and colour burst, and resamples every line to exactly 1,728 (PAL) or 1,716 (NTSC) luma and chroma samples for the comb filter and chroma demodulator. It is one flat sky130hd block with eight 512 x 32 SRAM macros and four asynchronous clocks (clk_adc 86.4 MHz, clk_pix 54 MHz, clk_cfg 27 MHz, scan_clk 25 MHz), timed in three modes (func, shift, capture).

![Routed layout, run R18](runs/r18_routed.png)

## Targets and results

Figures are those of run R18: R15's placement (commit 6f31ef8), R16's tree stage and routing (commit 1ff1e23), and the ECO stage of commit c6190b2, judged by `make signoff` at 42bf39d (`runs/r18_signoff.rst`), unless a row names another run. Run R19, `make signoff` at 42bf39d from a clean checkout, rebuilt the same final database byte for byte and gave the same figures. Release 1.0 is run R12 (below).

| target | limit | measured | run, commit |
|---|---|---|---|
| PAL line, clk_pix cycles between queued lines | 3,456 at most | 3,456 | bench `+test=pal_workload`, run R18 |
| NTSC line, clk_pix cycles between queued lines | 3,432 at most | 3,432 | bench `+test=ntsc_workload`, run R18 |
| read address to output port | 11 clk_pix cycles at most | 10 (RTL assertion) | bench, every run |
| line and branch coverage | 90% each | 99.2% / 98.5% | sign-off `coverage`, run R18 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 17 of 20 | sign-off `mutants`, patience 16, run R18 |
| setup slack, func and capture, ss / tt / ff | no negative slack | +0.138 / +5.19 / +5.31 ns; R15 -0.272 / +4.67 / +5.31 ns | sign-off `slack`, runs R18 and R15 |
| hold slack, func and capture, ss / tt / ff | no negative slack | +0.372 / +0.160 / +0.068 ns; R16 +0.372 / +0.199 / +0.109 ns | sign-off `slack`, runs R18 and R16 |
| setup and hold slack, shift, ss / tt / ff | no negative slack | setup +4.80 / +7.95 / +9.25 ns, hold +0.372 / +0.160 / +0.068 ns | sign-off `slack`, run R18 |
| starting utilization, aspect | 45%, 1.6:1 | 44.9%, die 3,172.62 x 1,982.88 um (frozen) | run P3, d200853 |
| placed instances | about 35,000 | 51,652 (open) | sign-off `placement`, run R18 |
| scan chains | 8, within 10% | 8, 719 to 720 flops, shift simulation passes on the routed netlist | `make scan-shift`, run R18 |
| clock insertion at ss, clk_adc / clk_pix | 3.5 ns at most | 4.63 / 5.00 ns (open); R15 4.77 / 5.15 ns, R12 4.30 / 4.47 ns | `make clock-report`, runs R18, R15 and R12 |
| clock skew at ss, clk_adc / clk_pix / clk_cfg | 0.6 ns at most | 0.487 / 0.479 / 0.016 ns; R16 0.755 / 0.593 / 0.016 ns | `make clock-report`, runs R18 and R16 |
| clock insertion and skew at ff | as above | 1.74 / 1.88 ns, skew 0.18 / 0.20 ns | `make clock-report`, run R18 |
| slew, capacitance, fanout | Liberty and SDC limits | none at any corner (R15: 21 slew pins at ss, R12: 200) | sign-off `electrical`, run R18 |
| static IR drop per rail | 3% | 0.049% (0.89 mV), all met5 pins fed | sign-off `ir`, run R18 |
| DRC, LVS | clean | 0 markers, LVS clean, with the SRAMs as black boxes | sign-off `drc`, `lvs`, run R18 |
| detailed router violations | none | 0 | sign-off `routing`, run R18 |
| global route overflow | none | none; R15 748 tracks, R12 514 | runs R16 (R18's routing), R15, R12 |
| antennas | clean | 0 nets; R12 4 | sign-off `antenna`, run R18 |
| power, PAL workload at tt | estimate | 145 mW | sign-off `power`, run R18 |

## Release 1.0

Release 1.0 is the block as routed in run R12 (flow commit 1dcd8bd, judged by `make signoff` at commit 677a103, whose ECO stage found nothing to change). **The block is not signed off.** `signoff run signoff/bonham_llr.toml --release` on that layout gives SIGNOFF FAIL (28 checks pass; antenna and electrical fail, since the release bars allow no open item), and the ordinary run gives SIGNOFF OPEN, with antenna and electrical open. Function, coverage, mutants, setup and hold in every mode and corner, DRC, LVS, IR drop, the hand-off views and the controller simulation on the routed layout pass. These items are open, each with its figure in `signoff/pending` and its cause in `runs/r12_signoff.rst`:

- Clock insertion and skew at ss miss in func and capture: clk_adc 3.43 to 4.30 ns with 0.87 ns of skew and clk_pix 3.58 to 4.47 ns with 0.90 ns, against 3.5 ns and 0.6 ns. The controller and the trunk take 1.7 ns before the distribution starts, and trials T1 to T13 found no structure that meets both the slew and the insertion limit on this outline. The fast corner meets both.
- Slew exceeds 0.5 ns on 200 pins at ss and 3 at tt (none at ff): 133 antenna diode pins on nets that were repaired before the diodes were placed, 18 pins of the clock distribution (worst 0.84 ns at the clk_pix repeaters' inputs), 17 placement buffers, 12 SRAM data pins and 20 others.
- Four SRAM input nets break an antenna rule after five rounds of diodes. Buffers beside the pins cleared them in the ECO trial E3, which then could not route without shorts.
- Global routing ends 514 tracks over. Detailed routing ends with 0 violations.
- The block places 52,274 cells against the planned 35,000; the plan is corrected from this run (`doc/plan.rst`, "Size").

Figures from the SRAM paths and the power figure rest on the macros' typical-only Liberty and are estimates.

## After release 1.0

The head's flow gives run R18, which is not a release. `signoff run` on its layout gives **SIGNOFF PASS**: every check that applies passes, the lock included (`runs/r18_signoff.rst`). `make signoff` at commit 42bf39d still exits with an error, because the design's own clock report misses the insertion limit at ss; its other checks pass. Against R12 the flow:

- puts every register that drives a macro input beside its pin and removes the buffers between them, which leaves no antenna miss (R12: 4 SRAM nets);
- splits repair wires at 500 um;
- builds the clock distribution in branches: the groups of a channel share a branch buffer, reached by a chain of repeaters at equal steps along the shortest path around the macros. 41 wires leave the two trunks' ends instead of 111 in R15, global routing ends without overflow (R15: 748 tracks, R12: 514), and no clock pin breaks the slew limit;
- repairs hold in shift with short cells only, which took the one setup miss of R15 (-0.272 ns) to +0.138 ns at ss with the ECO stage's sizing;
- sizes up the driver of any pin over its slew limit in the ECO stage, which cleared R16's last slew net (0.507 ns at ss);
- balances the clock trees once more in the ECO stage, on the routed layout's extracted parasitics, which took clk_adc's skew at ss from 0.755 ns (R16) to 0.487 ns and clk_pix's from 0.593 to 0.479 ns.

Open, in `signoff/pending` with its figure and cause: clock insertion at ss misses 3.5 ns in both domains (clk_adc 4.63 ns, clk_pix 5.00 ns). The distributions of R12, R15 and R16 and trials T1 to T14 all missed it, and the fast corner meets it. The block is therefore not signed off. It places 51,652 cells against the plan's corrected 52,000 (first planned at 35,000).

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

This builds every result from the sources to GDS (`make synth floorplan place cts global-route route final gds`, each stage rerun only when its inputs change) and runs the scripted ECO stage (`make eco`) on the routed database, whose result is the final layout. It then writes the hand-off views into `build/flow/handoff/` (GDS, abstract LEF, Liberty for the slow and the fast corner, netlist, SPEF per corner and the SDC of each mode) and reads each one back with the tool that consumes it, runs the design's own clock report in every mode and corner, the floorplan check, the scan shift simulation and the controller simulation on the routed layout, the bench at five seeds, and then `signoff run signoff/bonham_llr.toml`, whose figures go to `runs/signoff.csv`. A whole run takes about three hours on eight threads. R18's flow and ECO stages ran at eight threads and its sign-off at seven.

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
