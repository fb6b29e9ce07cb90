R24: release 1.2
================

Run R24 is ``make signoff`` at commit 80a5b42 in the clone of run R23, every
stage at eight threads. The flow inputs up to routing are those of R23
(82d823d), so synthesis, placement, the tree and routing were kept, and the
ECO stage, the hand-off views, the design's own checks and sign-off ran again.
The RTL is R23's. The run took 1 h 33 min.

Cause
-----

R23 failed ``electrical`` on four pins of the scan_clk tree at ss. The tree
builder had put ``clkbuf_0_scan_clk`` and its two first-level buffers in the
middle of the die, which left single wires of 1.2 to 1.7 mm behind
``clkbuf_16`` drivers::

  net27731               port buffer to root         slew 0.509 ns
  clknet_1_1_0_scan_clk  to the pix scan gate        slew 0.498 ns
  clknet_1_0_0_scan_clk  to the adc scan gate        slew 0.634 ns
                         and to the cfg clock mux

R23 also placed 52,044 cells, and its clock insertion at ss (clk_adc
4.68 ns, clk_pix 5.19 ns) was later than release 1.1's (4.63 and 5.00 ns).
On R23's routed wires every trunk tap passed two ``clkbuf_16`` in a row: the
tap buffer, and the tree builder's root buffer 5 to 18 um beside it, which
drove nothing else. The latest clk_pix sinks sat behind tap 45 with no delay
cell, at 5.14 ns. Taking out the root buffers on R23's extracted wires moved
every tap by 0.22 to 0.24 ns and predicted 3.92 to 4.43 ns (clk_adc) and
4.46 to 4.93 ns (clk_pix), with the skew unchanged.

Fix
---

The ECO stage has a new first step, ``clock:slow`` (``flow/eco_clock.tcl``):

- A clock net whose only load is the tree builder's root buffer of that net,
  of the driver's own master and within 30 um, loses the root buffer, and the
  driver takes its loads. This took out 224 buffers, one on every tap.
- A clock net with a load over 0.45 ns of slew at ss gets ``clkbuf_16``
  repeaters every 600 um towards each group of loads farther than that. This
  put 8 repeaters on the three scan_clk nets above.

The step changed 237 nets. In its own session the router kept 161 violations
(150 shorts on met3 between tap nets and signal wires, 11 spacing) through
both rip-up rounds. The fresh session of ``flow/eco_reroute.tcl`` routed the
same database to 0 in four iterations (1,757, 112, 45, 0). The balance step
then found clk_pix at 4.511 to 4.971 ns and clk_adc at 3.837 to 4.471 ns,
added one delay cell to a clk_adc gate feed and buffered two cell inputs that
the reroute had left over the antenna rule. The setup and hold steps found
nothing to change.

Before this run, a version of the same two steps at the tree stage was tried
in a second clone. Its first attempt put a repeater on a clk_adc branch whose
placement estimate (0.472 ns) was a third above its routed slew in R23
(0.356 ns), after the balance step, and was stopped. The second stopped at
the tree stage with ``EST-0104`` (inconsistent parasitics state) at the
parasitics estimate after the root buffers had been taken out. Neither
reached routing, and the tree stage is unchanged.

Sign-off
--------

``signoff run`` in the clone gives SIGNOFF FAIL with 27 checks passed, and
``electrical`` fails only on the pending row that R23 had left, since no pin
is over its limit. From the project's folder at commit 6e799c1, without that
row, on R24's results, ``signoff run signoff/bonham_llr.toml --release``
gives SIGNOFF PASS with 30 checks, the lock and the record of
``runs/signoff.csv`` among them::

  PASS  electrical   28 of 28 items passed, 510 s
  PASS  slack        66 of 66 items passed, 511 s
  PASS  mutants      2 of 2 items passed, 841 s
  PASS  drc          3 of 3 items passed, 1815 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS bonham_llr: 30 passed; not applicable: frozen, rebuilt, levels, faults

======================  ========================================================
check                   R24 (R23)
======================  ========================================================
setup, func/capture     +0.920 ns at ss, +5.19 at tt, +5.30 at ff (+0.930)
setup, shift            +0.476 ns at ss (scan_en into the adc controller's
                        scan-closed synchronizer), +8.35 at tt, +9.53 at ff
                        (+1.135 at ss)
hold, every mode        +0.398 ns at ss, +0.186 at tt, +0.064 at ff (shift,
                        line hand-off entry to descriptor) (+0.078 at ff)
port skew, shift        1.033 ns against 1.2 ns at ss (1.184)
electrical              0 pins over at every corner; worst slew 0.370 ns at
                        ss, an SRAM address pin (4 pins over at ss)
antenna, routing        0 nets; 0 router violations
DRC, LVS                pass, with the SRAMs as black boxes
IR drop, power          0.049% (0.886 mV); 142 mW, an estimate (typical-only
                        SRAM views)
crossings               pass in every mode
mutants, coverage       27 of 30 and 15 of 20 (release run, see below);
                        99.2% lines, 98.6% branches
placed cells            51,827 (52,044); cell area 518,350 um2 (523,747)
======================  ========================================================

The shift setup figure fell because the scan_clk repeaters moved the mean
arrival of the 5,771 scan registers from 6.14 to 6.76 ns, and scan_en's budget
counts from that mean, while the adc controller's synchronizer is clocked
ahead of the controller.

In the clone, under the load of the second clone's run, the mutant check
caught 26 of 30 and 16 of 20: the interpolator clamp's equivalence proof
(mutant 12) stopped at its time limit and counted as a survivor, as the
configuration's comment on ``patience`` describes. The survivors of the
control draw are 91, 94, 104 and 107, as in R23. In the release run, with
the machine otherwise idle, the check caught 27 of 30 and 15 of 20: mutant
12 was proved equivalent, and the proof of control mutant 95
(``stream_valid`` inverted as the load condition of the line writer's
``delayed_chroma``), which had completed in the clone, stopped at its time
limit and counted as a survivor.

Own checks
----------

============================  ============================================
check                         R24
============================  ============================================
clock report, ss              clk_adc 3.97 to 4.47 ns (skew 0.494),
                              clk_pix 4.51 to 4.97 ns (skew 0.459), clk_cfg
                              skew 0.020 ns; insertion misses 3.5 ns
clock report, ff              clk_adc 1.49 to 1.70 ns, clk_pix 1.68 to
                              1.88 ns; skew 0.209 and 0.195 ns
scan_en report                setup +0.478 ns at ss, hold +20.050 ns at
                              ff, 5,781 pins
floorplan check               pass
scan shift                    8 chains of 721 to 722 flops
controller, routed            20 of 20 runs at ss and at ff
bench seeds                   60 of 60 runs at seeds 1 to 5
hand-off read-back            pass
============================  ============================================

``scripts/instance_classes.tcl`` on the final databases:

=========================  ======  ======
class                      R24     R23
=========================  ======  ======
clock distribution         2,119   2,339
  tree builder buffers     807     1,031
  repeaters                122     114
  balance delay cells      185     189
hold and delay cells       984     984
antenna repair             634     633
other                      3       1
placed cells               51,827  52,044
=========================  ======  ======

The three cells under "other" are the ECO stage's antenna buffers.

Not run: ``make sync-skew``, which is not part of ``make signoff``.

Layout
------

``r24_routed.png`` is the routed layout (``scripts/layout_picture.py`` on
``6_final.def`` of the ECO stage).
