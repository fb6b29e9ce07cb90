R16: clock distribution in branches, routed and signed off
==========================================================

Run R16 takes R15's placement (commit 6f31ef8, ``r15_signoff.rst``) through
the tree stage and on with three changes, all at commit 1ff1e23:

- the clock distribution in branches (``flow/clock_trunk.tcl``, ``doc/plan.rst``,
  "As built"): the groups of one quadrant that share a channel hang, up to
  four at a time, on one branch buffer, which a chain of repeaters reaches at
  equal steps along the shortest path around the macros;
- the shift session's hold repair takes short delay cells and buffers only
  (``flow/shift_repair.tcl``);
- the cfg clock's shift delay cells stand by the tree's root, not by the mux.

The tree stage, global and detailed routing and the final stage ran at eight
threads in a build folder of their own. ``make signoff`` at commit 5c57c67
ran the ECO stage with its new default steps (slow step with slew sizing
first, then the hold steps) and everything after it, fourteen threads.
``signoff`` gives SIGNOFF PASS on the ECO stage's layout: all 28 checks that
apply pass. That build folder lay outside the project's own, where the lock
check had nothing to compare; ``signoff run signoff/bonham_llr.toml -D
results=...`` from the project's folder on the same results, ten threads,
gives SIGNOFF PASS with 30 checks passed, the lock among them. ``make signoff``
still ends with an error, since the design's own clock report fails at ss
(below); the floorplan check, scan shift simulation, router check,
controller simulation on the routed layout (ss and ff) and the bench at five
seeds (60 of 60) pass.

Two more runs on the same databases decided what went in:

- R16a: R15's tree with the shift session of R16 alone, to global and
  detailed routing, six threads.
- R17: R16's tree stage with a setup margin of 0.4 ns in the repair after
  global routing, to the final stage, eight threads.

Tree stage
----------

========================  ================  ================
                          clk_adc           clk_pix
========================  ================  ================
sinks, clock gates        2,885, 6          1,898, 0
trunk                     812 um, 2 stages  822 um, 2 stages
branches                  20                21
repeaters a branch        4                 5
longest path to a branch  2,200 um          2,430 um
groups, taps              55, 112           56, 117
balancing delay cells     69                93
latest sink (estimate)    4.718 ns          5.037 ns
========================  ================  ================

R15 had 55 and 56 quadrant wires, one a group, with four repeaters each, and
its latest sinks at 4.64 and 4.68 ns on the same placement. The branches cost
one more stage on every path (the group buffer) and clk_pix one more
repeater, for 41 wires from the trunks' ends in place of 111.

The shift session put 2 delay cells after the cfg clock mux, which left the
cfg registers 1.09 ns ahead of the others in shift (R15: 0.47 ns, since the
cells then drove the 252 um wire to the root themselves and were slower), and
inserted 190 ``buf_2`` hold cells at 60 endpoints (R15: 64 ``dlygate4sd3_1``
at 61).

Global route
------------

No overflow on any layer at the end of the first call, which took ten extra
iterations to clear its last cells (one track over at the tenth), and none
after the repair's incremental routing: met1 17.5%, met2 14.0%, met3 9.7% and
met4 3.4% of the resources in use (R15: 748 tracks over, 668 of them on
met3). 3,328 mm of wire (R15: 3,423 mm), five minutes. The stage ran with
congestion allowed, as ``flow/route.mk`` then stood, and needed none; the
route stage is strict again from commit 1ff1e23.

On the global routes the repair took the worst setup path,
``u_line_handoff.descriptor_out[8]`` at ss, from -0.642 to +0.151 ns with
the flow's 0.1 ns margin.

Detailed route
--------------

Nine passes to 0 violations (32,885 after the first). The first antenna
round inserted 483 diodes on 373 nets, the second 28 on 19, and the third
check found none. 30 minutes for detailed routing with the antenna rounds.

R15 had routed the clk_pix chains around the array where met3 in W1 was
full: ``clk_pix_repeater_8_2``, a hop of 520 um between its cells, ran east
along W1, down the array's east side, west along read channel A and up the
vertical channel, about 1.9 mm and 0.45 pF, with 0.74 ns of slew at its load.
In R16 no clock pin is among the slew misses.

ECO stage
---------

With the hold steps alone (the steps of commit 1ff1e23) the stage found no
hold violation in any mode and changed nothing, and sign-off then read
setup at +0.0096 ns at ss (``u_line_handoff.descriptor_out[8]``, with the
clock's skew between launch and capture at 0.34 ns) and 6 slew pins at ss, all
on one net: the ``inv_1`` ``_54899_`` driving five loads within 50 um at
0.507 ns.

A first slow step with the tool's ``repair_design`` (``ECO_SLEW_REPAIR=1``
as it stood) added two ``load_slew`` buffers and resized nine cells; its 27
changed nets routed to 0 violations, but the new buffers, sized without wire
parasitics, drove 1.27 and 1.95 ns of slew at ss (``signoff run`` in a
folder of its own, electrical failed on 12 items). The slow step now gives
each driver of a pin over its slew limit the next drive strength of its own
function instead (``flow/eco.tcl``); on R16's routed database, in a session
of its own, that resized ``_54899_`` to ``inv_2`` and left no slew
violation.

``make signoff`` at 5c57c67 ran the new default steps. The slow step resized
``_54899_`` to ``inv_2`` for slew and two cells on the worst setup path, which
took it from +0.011 to +0.129 ns at ss by the stage's own timing; with
legalization three cells changed and six nets were routed again, to 0
violations after six passes (51 after the first) and no antenna net. After
routing the step read no setup, hold, slew or capacitance violation at ss.
The three hold steps found nothing to repair and wrote nothing.

Sign-off
--------

======================  ========================================================
check                   result
======================  ========================================================
setup, func/capture     +0.138 ns at ss, +5.19 at tt, +5.31 at ff
hold, every mode        +0.372 ns at ss, +0.199 at tt, +0.109 at ff
setup, shift            +4.80 ns at ss, +7.95 at tt, +9.25 at ff
electrical              no slew, capacitance or fanout miss at any corner
antenna                 0 nets
IR drop, power          0.049% (0.89 mV); 145 mW, an estimate (typical-only
                        SRAM views)
DRC, LVS, routing       pass; router report 0 violations
mutants, coverage       27 of 30 and 17 of 20; 99.2% lines, 98.5% branches
placed cells            51,642; cell area 520,081 um2
======================  ========================================================

``runs/signoff.csv`` holds its figures. 10,124 of 50,568 timed endpoints are
excepted, against 10,158 of 50,585 in R15, under the same 56 exceptions.

Clock report
------------

``scripts/clock_report.tcl`` on the ECO stage's layout, with the hand-off
SPEF of each corner:

=========================  ======================  ======================
                           clk_adc                 clk_pix
=========================  ======================  ======================
ss, func and capture       3.89 to 4.65 ns, 0.755  4.41 to 5.00 ns, 0.593
ss, shift (skew)           0.755                   0.593
ff, every mode             1.46 to 1.76 ns, 0.298  1.64 to 1.88 ns, 0.242
R15, ss                    4.05 to 4.77 ns, 0.72   3.96 to 5.15 ns, 1.19
=========================  ======================  ======================

clk_cfg's skew is 0.016 ns at ss. clk_pix now meets the skew limit; the
insertion at ss misses 3.5 ns in both domains. The clk_adc taps reach their
sinks within 4.15 to 4.65 ns; the domain's earliest sinks are the burst
tracker's gated registers, 3.89 ns, behind the trunk's gate feed, one
``clkdlybuf4s50_1`` from the balancing step and the gate itself. The
balancing step works on the tree stage's placement estimate and left them
early on the routed wires.

R16a and R17
------------

R16a (R15's tree with R16's shift session) ended global routing 545 tracks
over (506 on met3), with R15's distribution, and was routed with congestion
allowed; after five antenna rounds one net stayed over the rule. It was not
signed off; it served to see the shift session's hold cells (188 ``buf_2``)
on R15's tree.

R17 raised the setup margin of the repair after global routing to 0.4 ns.
The repair took the worst path to +0.404 ns by sizing 21 cells and adding 5
buffers, and global routing still ended with no overflow, but after five
antenna rounds one net stayed over the rule (R16: none after two). It was
not signed off, and the margin was not taken.

Size
----

``scripts/instance_classes.tcl`` on R16's routed database:

==============================  ======  ======
class                           R16     R15
==============================  ======  ======
synthesized logic               32,395  32,395
scan flops                      5,754   5,754
lockup latches                  2       2
scan chain output buffers       16      16
scan_en and scan_mode trees     214     214
clock distribution              2,316   2,574
hold and delay cells            908     1,038
repair buffers                  9,374   9,419
I/O port buffers                86      86
tie cells                       66      66
antenna diodes                  511     594
placed cells                    51,642  52,158
==============================  ======  ======

The clock distribution holds 41 quadrant buffers, 185 chain repeaters and
branch buffers, 111 group buffers, 229 tap buffers, 162 balancing delay
cells and the tree builder's 1,041 buffers and 532 dummy loads. Of the repair
buffers, 7,263 are the timing-driven placement's and 1,954 are wire buffers.

Layout
------

``r16_routed.png`` is the routed layout (``scripts/layout_picture.py`` on
``6_final.def`` of the ECO stage).
