R18: clock balance on the routed layout
=======================================

Run R18 takes R16's routed database (placement at commit 6f31ef8, tree
stage and routing at 1ff1e23, ``r16_signoff.rst``) through the ECO stage of
commit c6190b2, whose first step balances the clock trees on the extracted
parasitics. The ECO stage ran at eight threads. ``make signoff`` at commit
42bf39d ran everything after it at seven threads in a build folder of its
own and gives SIGNOFF PASS with 28 checks; the lock, which that folder
cannot reach, passes from the project's folder on the same results
(``signoff run ... --only lock``). ``make signoff`` still ends with an
error, since the design's own clock report misses the insertion limit at ss.
Its other own checks pass: the floorplan check, the scan shift simulation,
the controller simulation on the routed layout at ss and ff, and the bench at
five seeds (60 of 60).

Cause
-----

The tree stage balances its trees on the placement estimate. On R16's routed
wires at ss, clk_adc's taps reached their sinks within 4.15 to 4.65 ns, but
the burst tracker's gated registers arrived at 3.89 ns and the chroma
decimator's odd-phase registers at 4.01 ns, so the domain's skew was
0.755 ns.

Fix
---

The ECO stage now starts with a balance step (``balance:slow``) in func mode
at ss, on the SPEF extracted from the routed database. It walks down from
the tap nets and the clock gates' feed nets of clk_adc and clk_pix. A net
whose sinks all arrive more than 0.5 ns before the domain's latest sink gets
the shortest delay cell that brings its earliest sink within 0.5 ns while
its latest stays behind the domain's latest. The proc is the tree stage's
own (``flow/clock_balance.tcl``), and the tree stage built from it again on
R15's placement gives a database identical to R16's, byte for byte.

On R16's database the step added nine cells:

=======  ===================================  ==================
clock    net ahead of the cell                cell
=======  ===================================  ==================
clk_adc  clk_adc_gate_5 (burst tracker)       clkdlybuf4s15_1
clk_adc  clk_adc_gate_0, 2, 3 and 4           clkbuf_2 each
clk_adc  clk_adc_tap_6, clk_adc_tap_35        clkbuf_2 each
clk_pix  clk_pix_tap_113, clk_pix_tap_114     clkbuf_2 each
=======  ===================================  ==================

14 nets were routed again, among them the trunk's last net
``clk_adc_trunk_1_0``. The router ended the first pass with 3 violations and
the second with none. One net broke an antenna rule after routing and took
one diode, after which none did. The slow step that follows found setup at
+0.011 ns at ss and 6 slew pins, as on R16. It resized one driver for slew
and three cells in all, to +0.129 ns by its own timing, and the hold steps
found nothing to repair.

Clock report
------------

``scripts/clock_report.tcl`` on the ECO stage's layout, with the hand-off
SPEF of each corner:

=========================  ======================  ======================
                           clk_adc                 clk_pix
=========================  ======================  ======================
ss, func and capture       4.14 to 4.63 ns, 0.487  4.52 to 5.00 ns, 0.479
ss, shift (skew)           0.487                   0.479
ff, every mode             1.56 to 1.74 ns, 0.181  1.68 to 1.88 ns, 0.204
R16, ss                    3.89 to 4.65 ns, 0.755  4.41 to 5.00 ns, 0.593
=========================  ======================  ======================

clk_cfg's skew is 0.016 ns at ss. Skew now meets 0.6 ns in every domain,
mode and corner. The insertion at ss still misses 3.5 ns in both domains,
which is the only failure of the report. The tree stage's delay cells do not
set it: the taps without one reach their sinks by 4.60 ns in clk_adc and
4.99 ns in clk_pix, against 4.63 and 5.00 ns for the latest sinks behind
one. The latest clk_pix path (to ``u_sample_window.ring[1][64]``) passes
the port buffer, the controller's gate and OR (0.99 ns), two trunk
inverters (1.52 ns), the quadrant buffer and five branch repeaters
(3.41 ns), the group buffer, a ``clkdlybuf4s15_1``, the tap buffer and the
tree builder's two levels. Each buffer stage takes 0.24 to 0.36 ns at ss and
the delay cell 0.45 ns.

Sign-off
--------

======================  ========================================================
check                   result
======================  ========================================================
setup, func/capture     +0.138 ns at ss, +5.19 at tt, +5.31 at ff
hold, every mode        +0.372 ns at ss, +0.160 at tt, +0.068 at ff
setup, shift            +4.80 ns at ss, +7.95 at tt, +9.25 at ff
electrical              no slew, capacitance or fanout miss at any corner
antenna                 0 nets
IR drop, power          0.049% (0.89 mV); 145 mW, an estimate (typical-only
                        SRAM views)
DRC, LVS, routing       pass; 0 router violations
mutants, coverage       27 of 30 and 17 of 20; 99.2% lines, 98.5% branches
placed cells            51,652; cell area 520,134 um2
======================  ========================================================

Hold at ff fell from +0.109 ns (R16) to +0.068 ns. The worst path runs from
``u_decimator_chroma.input_sample[0]`` to ``even_taps[80]``, whose clock gate
now sits behind one of the new ``clkbuf_2`` cells. ``runs/signoff.csv`` holds
the run's figures.

Routing check tried again
-------------------------

Up to R16 the project's own ``make route-check`` read the detailed router's
report, since sign-off's routing check had passed R9's met2 short against an
SRAM obstruction. signoff 1.6d was run again (``--only routing``) on copies
of R16's final database with one wire added, drawn from the pin
``addr0[3]`` of ``u_macro_r1_chroma`` 10 um into the macro, once on met3 and
once on met2 through a via. The check failed both copies with two
``rules/Short`` items each, the macro and the net named. R9's database is no
longer built, so its short itself was not tried again. The stand-in and its
pending row were withdrawn at commit 42bf39d.

Clean checkout (run R19)
------------------------

Run R19 is ``make signoff`` at commit 42bf39d from a fresh clone, every stage
at eight threads, from synthesis on. Its placed, tree-stage and routed
databases (``3_place.odb``, ``4_cts.odb``, ``5_route.odb``, ``6_final.odb``)
equal R16's byte for byte, and its ECO stage's ``6_final.odb`` equals
R18's. Its global-route database differs in bytes, with the same repair
and the same routed result. Sign-off's figures equal R18's except the
simulation's run time, and ``runs/signoff.csv`` is unchanged. The verdict
is SIGNOFF PASS with 28 checks in the clone, which cannot reach the lock,
and SIGNOFF PASS with 30 checks, the lock included, from the project's
folder on R19's results. The own checks end as in R18: only the clock
report's insertion at ss fails.

Layout
------

``r18_routed.png`` is the routed layout (``scripts/layout_picture.py`` on
``6_final.def`` of the ECO stage).
