R15: pin registers beside their pins, routed and signed off
===========================================================

Run R15 is R14's flow (``r14_global_route.rst``) with an 80 um middle write
channel (W1), taken from the bottom and top write channels. The floorplan and
placement ran at commit 6f31ef8, the route stage at da1c8e1 with overflow
allowed again, eight threads. ``make signoff`` at fcf5c68 added the ECO
stage's setup sizing. Run R15b ran beside it, seven threads, in a build folder
of its own, with R12's clock repeaters (one a path) in place of the chains.

Floorplan
---------

The floorplan check reads W0 34.8 um, A 73.4 um, W1 80.3 um, B 66.5 um and
W2 40.1 um, after each macro top moved to 0.1 um below the 6.9 um grid. All
416 registers that drive macro inputs stand beside their pins; placement
removed 329 buffers between them and their pins.

Global route
------------

======  =====  =====  =====  =====  =====
run     met1   met2   met3   met4   total
======  =====  =====  =====  =====  =====
R15     2      1      668    77     748
R15b    1      0      403    35     439
======  =====  =====  =====  =====  =====

Both stopped at first, since the stage now stops on overflow, and were routed
with congestion allowed (``flow/route.mk``). Global routing alone on the two
tree-stage databases, three threads, with the overflow read back from the
gcell grid: in R15, 567 tracks over (504 on met3), 238 of them in W1 and 238
in B; in R15b 445, 155 in W1 and 218 in B. Attributed by net to the
overflowing cells (guide cells of each net that lie in them), R15's clock nets
take 2,231 hits and its signal nets 1,849; of the clock hits, 1,417 fall on
repeater nets and 515 on
quadrant nets, which run from the trunk's end to each group, about 57 wires a
clock, most of them across the array. The signal hits fall on buffered nets.

Trials on the same databases:

=============================================  =====  =====
global route alone, tracks over                R15    R15b
=============================================  =====  =====
met3 and met4 reserve 10% (as run)             567    445
no reserve on met3 and met4                    440    289
clock nets on met1 to met4, reserve 10%        22     10
clock nets on met1 to met4, no reserve         0      0
=============================================  =====  =====

With clock nets on met1 to met4 the overflow goes, but the global router then
puts long clock wires on met1: 206 mm of R15's clock guides lie on met1, and
quadrant and repeater nets carry 400 to 930 um of met1 each (up to 0.9 ohm a
micron at 0.14 um width). That is not taken.

Trial T14, on R15's placement in a build folder of its own: the trunk goes
on across the array once, through an inverter in the vertical channel to an
inverter pair at the far edge, and the groups on that side hang on the far
end, so no quadrant wire crosses the array. The chains drop to two repeaters.
At the tree stage the latest sinks are at 4.68 ns (clk_adc) and 4.49 ns
(clk_pix), against 4.64 and 4.68 ns in R15 and 3.99 and 4.02 ns in R15b.
Global routing alone on its tree-stage database (before the shift session,
which adds a few hold cells) gives 370 tracks over (clock hits 1,153 against R15's
2,231; signal hits 1,771), 211 of them in read channel B and 112 in W1. Not
routed.

Detailed route
--------------

The first route reached 0 violations after nine passes (31,766 after the
first). The first antenna round inserted 568 diodes, and the later checks
found 17, 1, 1 and then 0 nets, each rerouted to 0 violations: no antenna
miss is left (R12: 4 nets). 36 minutes for detailed routing with the antenna
rounds. R15b also ended at 0 violations and 0 antenna nets.

R15b, in part
-------------

``signoff run ... --only slack,electrical,antenna,routing`` on R15b's route
stage result, seven threads: antenna and routing pass; setup misses at ss by
0.314 ns on 7 endpoints in func and capture (the line hand-off's descriptor
paths, chains of some forty buffers across the die); 36 slew pins at ss, 2 at
tt and 1 at ff. Of the 36, 25 are clock tap and repeater pins, and the worst
is a wire buffer behind a net that the router detoured to 0.41 pF for 444 um
between its cells (1.64 ns at ss). The ECO stage's setup sizing (below) on
R15b resized 7 cells, rerouted 12 nets, and left no setup endpoint by its own
timing (worst +0.077 ns). R15b is not taken further; R15 has fewer slew pins.

Sign-off
--------

``make signoff`` at b6f5b6b, fourteen threads, takes the route stage's
layout through the ECO stage, whose three hold-only sessions found nothing to
change, and judges the result: SIGNOFF OPEN, 27 checks passed, slack and
electrical open. ``runs/signoff.csv`` holds its figures.

======================  ========================================================
check                   result
======================  ========================================================
setup, func/capture     -0.272 ns at ss (one endpoint,
                        ``u_register_file.pix_hold`` to
                        ``u_line_handoff.descriptor_out[8]``, 39 repair
                        buffers on the path), +4.67 at tt, +5.31 at ff
hold, every mode        +0.284 ns at ss, +0.133 at tt, +0.081 at ff
setup, shift            +4.61 ns at ss, +7.84 at tt, +9.18 at ff
electrical              21 slew pins at ss, none at tt or ff: 11 clk_pix
                        repeater pins (worst 0.74 ns, a 525 um hop with
                        0.45 pF of routed wire), the cfg clock's shift delay
                        cell and tree root (0.60 ns), one net of 0.52 ns with
                        eight diodes; no capacitance or fanout misses
antenna                 0 nets
IR drop, power          0.049% (0.89 mV); 152 mW, an estimate (typical-only
                        SRAM views)
DRC, LVS, routing       pass; router report 0 violations
mutants, coverage       27 of 30 and 17 of 20; 99.2% lines, 98.5% branches
======================  ========================================================

Before it, the ECO stage with a slow step (``ECO_STEPS`` led by
``func:slow``: setup repair by sizing and pin swaps) sized four cells, met
setup by its own timing (+0.084 ns), and rerouted nine nets, but the router
kept 18 met1 shorts in read channel B through both retries of the stage, and
the stage stopped. The default steps stay hold-only. A first ``make signoff``
before that, stopped during DRC, had read the same figures and 0 antenna
nets.

The wire-length limit is the likely cause of the setup miss: the global-route
repair warns that a limit under 3,160 um adds wire delay (RSZ-0065), and the
failing path carries 39 placement and wire buffers. Not tried: a limit
between 500 um and the tool's own.

Own checks
----------

``make clock-report`` at ss (func and capture alike)::

    clk_adc  3811 sinks  4.054 to 4.770 ns  skew 0.716
    clk_pix  1898 sinks  3.956 to 5.145 ns  skew 1.189
    clk_cfg    69 sinks  3.280 to 3.295 ns  skew 0.015

At ff every domain meets (clk_adc 1.52 to 1.80 ns, skew 0.28; clk_pix 1.50
to 1.92 ns, skew 0.42). In shift the skew is the same as in func. The
latest sinks are a write address register of ``u_macro_r3_chroma`` and
clk_pix's sample window. Against R12 (4.30 and 4.47 ns, skew 0.87 and 0.90)
insertion is worse by 0.47 and 0.68 ns.

The floorplan check (every register that drives a macro input within 100 um
of its pin: 416 of 416), the scan shift simulation, the router check (0), the
controller simulation on the routed cells at ss and ff (20 runs each) and the
bench at five seeds (60 of 60) pass. The floorplan check fails on R12's
routed database (299 macro inputs driven from further away).

Placed cells
------------

``scripts/instance_classes.tcl`` on R15's routed database:

==============================  ======  ======
class                           R15     R12
==============================  ======  ======
synthesized logic               32,395  32,395
scan flops                      5,754   5,754
lockup latches                  2       2
scan chain output buffers       16      16
scan_en and scan_mode trees     214     204
clock distribution              2,574   2,158
hold and delay cells            1,038   619
repair buffers                  9,419   9,088
I/O port buffers                86      83
tie cells                       66      66
antenna diodes                  594     1,889
placed cells                    52,158  52,274
==============================  ======  ======

Of the repair buffers, 7,262 are the timing-driven placement's (R12: 7,585)
and 2,000 are wire buffers (R12: 1,364), most of them from the 500 um wire
limit. The clock distribution holds 444 repeaters (four a path), 111
quadrant buffers, 229 tap buffers and 202 balancing delay cells. The hold
cells rose by 419; at R14's tree stage 285 more of them than in R13 stood
within the array's width, where the pin registers now drive the macro pins
over a few microns.

Layout
------

``r15_routed.png`` is the routed layout (``scripts/layout_picture.py`` on
``6_final.def`` of the route stage).
