# bonham-llr

bonham-llr is the line-locked video resampler of an automotive composite-video decoder. It takes two free-running 10-bit AFE channels at 86.4 MS/s, halves their rate, stores each line in SRAM, times the line's sync edges and colour burst, and resamples every line to exactly 1,728 (PAL) or 1,716 (NTSC) luma and chroma samples for the comb filter and chroma demodulator. It is one flat sky130hd block with eight 512 x 32 SRAM macros and four asynchronous clocks (clk_adc 86.4 MHz, clk_pix 54 MHz, clk_cfg 27 MHz, scan_clk 25 MHz), timed in three modes (func, shift, capture).

![Routed layout, run R24](runs/r24_routed.png)

## Targets and results

Figures are those of run R24, release 1.2 (`runs/r24_signoff.rst`), unless a row names another run. R24 is `make signoff` at commit 80a5b42. Its flow inputs up to routing equal those of commit 82d823d, so it keeps run R23's synthesis, placement, tree and routing, and runs the ECO stage, the hand-off views, the own checks and sign-off again.

| target | limit | measured | run, commit |
|---|---|---|---|
| PAL line, clk_pix cycles between queued lines | 3,456 at most | 3,456 | bench `+test=pal_workload`, run R24 |
| NTSC line, clk_pix cycles between queued lines | 3,432 at most | 3,432 | bench `+test=ntsc_workload`, run R24 |
| read address to output port | 11 clk_pix cycles at most | 10 (RTL assertion) | bench, every run |
| line and branch coverage | 90% each | 99.2% / 98.6% | sign-off `coverage`, run R24 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 15 of 20 | sign-off `mutants`, patience 16, run R24 (release run) |
| setup slack, func and capture, ss / tt / ff | no negative slack | +0.920 / +5.19 / +5.30 ns | sign-off `slack`, run R24 |
| hold slack, every mode, ss / tt / ff | no negative slack | +0.398 / +0.186 / +0.064 ns | sign-off `slack`, run R24 |
| setup slack, shift, ss / tt / ff | no negative slack | +0.476 / +8.35 / +9.53 ns (scan_en at ss) | sign-off `slack`, run R24 |
| scan_en to its 5,781 pins, shift | test-program window of 1 ns after scan_clk falls | setup +0.478 ns at ss, hold +20.050 ns at ff | `make scan-enable-report`, run R24 |
| starting utilization, aspect | 45%, 1.6:1 | 44.9%, die 3,172.62 x 1,982.88 um (frozen) | run P3, d200853 |
| placed instances | about 35,000 | 51,827 (open; the plan's corrected figure is 52,000) | sign-off `placement`, run R24 |
| scan chains | 8, within 10% | 8, 721 to 722 flops, shift simulation passes on the routed netlist | `make scan-shift`, run R24 |
| clock insertion at ss, clk_adc / clk_pix | 3.5 ns at most | 4.47 / 4.97 ns (open); R21 before its ECO stage 3.28 / 3.36 ns, not signed off | `make clock-report`, runs R24 and R21 |
| clock skew at ss, clk_adc / clk_pix / clk_cfg | 0.6 ns at most | 0.494 / 0.459 / 0.020 ns | `make clock-report`, run R24 |
| clock insertion and skew at ff | as above | 1.70 / 1.88 ns, skew 0.209 / 0.195 ns | `make clock-report`, run R24 |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over; worst slew 0.370 ns at ss | sign-off `electrical`, run R24 |
| static IR drop per rail | 3% | 0.049% (0.89 mV), all met5 pins fed | sign-off `ir`, run R24 |
| DRC, LVS | clean | 0 markers, LVS clean, with the SRAMs as black boxes | sign-off `drc`, `lvs`, run R24 |
| detailed router violations | none | 0 | sign-off `routing`, run R24 |
| global route overflow | none | none | run R23, whose routing R24 keeps |
| antennas | clean | 0 nets | sign-off `antenna`, run R24 |
| power, PAL workload at tt | estimate | 142 mW | sign-off `power`, run R24 |

## Release 1.2

Release 1.2 is run R24 (tag v1.2). `signoff run signoff/bonham_llr.toml --release` on its results gives **SIGNOFF PASS**, the lock included, and the design's own scripts pass but for the clock report's insertion limit below. The register port completes no adc or pix access during the target's reset: the return and request toggles pass a third flop beside the reset's synchronizer, an access completes only while its target is seen running, and the targets sample bundles that no reset changes (plan, "Resets"). On the routed layout the ECO stage takes out the tree builder's root buffer beside every trunk tap, and puts repeaters on clock wires whose slew at ss comes near the limit (`flow/eco_clock.tcl`). No ECO script or patch is kept outside the build.

Open, in `signoff/pending` with figure and cause:

- Clock insertion at ss: clk_adc 4.47 ns and clk_pix 4.97 ns against 3.5 ns in func and capture, with skew within 0.6 ns. Four attempts missed it: the distributions of R12, R15 and R16 with trials T1 to T14, and the NAND controller with inverter hops of up to 1.25 mm (trials T15 to T19, runs R20 and R21). R21 met the limit on its routed wires (3.28 and 3.36 ns) but not the skew limit in clk_pix (0.74 ns). The fast corner meets the limit.
- `make sync-skew`: its resets run fails at seed 3 in the capture test, where a trigger that falls and rises again one clk_pix period later gives two capture pairs when the synchronizer resolves the second rise one edge late. The register_port and reset_sweep runs pass at every seed tried.

The block places 51,827 cells against the first plan's 35,000, within the plan's corrected 52,000. The SRAM timing and the power figure rest on the macros' typical-only Liberty and are estimates.

## Release 1.1

Release 1.1 is run R22 (R18's layout, flow of commit fa895f9, tag v1.1), which gives **SIGNOFF PASS**, the lock included. Its register port acknowledges an adc or pix access during the target's reset when that reset falls after a 1-to-0 request toggle has left clk_cfg and before the target takes it, and a status read then returns the previous snapshot. Its own clock report misses insertion at ss (clk_adc 4.14 to 4.63 ns, clk_pix 4.52 to 5.00 ns). Its figures are in `runs/r22_signoff.rst`.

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

`make sync-skew` runs the bench's register_port, reset_sweep and resets runs at three seeds with `tests/sync_skew/sync_cell.sv` in place of the synchronizer, whose first stage may resolve one edge late. It stays out of `make ci` and `make signoff` while its resets run fails (see above).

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
| `tests/` | generated cases, the controller simulation, the four-state reset simulation and the synchronizer-skew runs |
| `constraints/` | SDC by mode (func, shift, capture) |
| `flow/` | ORFS configuration and the floorplan, macro, pin, power-grid, scan and clock-trial hooks |
| `scripts/` | the landing gate, floorplan and flow checks, the layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), review findings (`design_review.rst`), integration notes (`integration.rst`) |
| `runs/` | run table, run records and report excerpts |

`build/` holds every generated file and is never committed.
