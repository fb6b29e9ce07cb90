R23: register port repaired, not signed off
===========================================

Run R23 is ``make signoff`` in a clone of the project, every stage at eight
threads. Synthesis to routing ran at commit 82d823d. The ECO stage, the
hand-off views, the design's own checks and sign-off ran at commit 15f8a7e,
whose flow inputs up to routing equal 82d823d's, after two attempts of the
ECO stage had failed. Against R22 the register file changed (plan, "Resets"),
which placed the block afresh, and so did the ECO stage.

Register port
-------------

A target's reset cleared its return toggle asynchronously, and that edge
reached clk_cfg through the return synchronizer on the same edge as the
reset's own synchronizer. An access whose request had toggled from 1 to 0
just before the reset fell was then acknowledged during the reset, with the
snapshot of the read before. The return and request toggles now pass a third
flop in the receiving domain, an access completes only while its target is
seen running, and the targets sample bundles that load on the request toggle
and have no reset.

On the RTL of release 1.1 (9bcf426), the new register-port bench fails at
every seed tried, for example::

  ERROR at 254263.203 ns: write 04 acknowledged 109.8 ns into a reset of its domain that fell 47.6 ns before the request could be taken
  ERROR at 1320565.091 ns: LINES_OUT reads 0001 after a pix reset 51.9 ns into the read (clk_cfg cycle 1), expected 0000, the snapshot before the field changed

``make sync-skew`` fails 8 of 18 runs on that RTL (seeds 1 to 6). On R23's
RTL the bench passes, and ``make sync-skew`` passes its register_port and
reset_sweep runs at every seed tried (1 to 8 at a skew probability of 0.5,
1 to 4 at 0.2 and 1.0). Its resets run fails at seed 3 in the capture test
(``signoff/pending``). A bench probe, not committed, read 7 to 8 clk_cfg
cycles for an adc or pix access (5 to 7 before), within k + 10, and kept at
least 2 cycles of the 24-cycle bound after a target reset (3 before).

Layout
------

=======================  ==========================================
stage                    R23
=======================  ==========================================
synthesis                38,536 cells, 294,670 um2
global route             no overflow, 3,363,460 um of wire
detailed route           0 violations; 56 min beside other runs
antennas after routing   1 net after the route stage's five rounds
=======================  ==========================================

The route stage left one net over the antenna rule: the D pin of
``u_line_buffer.u_macro_r1_luma/g_write_address[7].u_register`` (0.159 um2
of gate) at the end of a 193 um run on met1, with a side-area ratio of 828
against 400. Its six diodes sat on other met1 pieces of the net.

ECO stage
---------

The balance step found clk_adc's sinks at 3.837 to 4.680 ns and added five
delay cells; clk_pix (4.718 to 5.190 ns) needed none.

================  ===========================  ====================================
attempt, commit   change                       result
================  ===========================  ====================================
1, 82d823d        none                         balance step stopped with a short on
                                               met1 between net22515 and
                                               ``clk_adc_trunk_1_0`` at the input
                                               of ``clk_adc_quadrant_10_driver``,
                                               kept through two rip-up rounds
2, 60f6a94        nets under the marker        antenna net cleared by one
                  ripped up too; a buf_8       ``buf_8``; the short stayed through
                  beside a cell input over     both rounds in the session
                  the antenna rule
3, 15f8a7e        a step that keeps a          the fresh session cleared the short
                  violation is routed again    (3 nets routed again); the later
                  in a session of its own      steps found nothing to change
================  ===========================  ====================================

The same rip-up on the second attempt's saved database, read into a new
session, routed clean at four and at eight threads, which is why the third
attempt reroutes in a session of its own.

Sign-off
--------

``signoff run`` in the clone gives SIGNOFF FAIL with 27 checks passed and
``electrical`` failed. From the project's folder at commit 6b2b578, on R23's
results, it gives SIGNOFF OPEN with 29 checks passed, the lock and the record
of ``runs/signoff.csv`` among them, and ``electrical`` open under
``signoff/pending``. ``runs/signoff.csv`` holds R23's figures.

======================  ========================================================
check                   result
======================  ========================================================
setup, func/capture     +0.930 ns at ss, +5.21 at tt, +5.31 at ff
setup, shift            +1.135 ns at ss (scan_en), +8.31 at tt, +9.42 at ff
hold, every mode        +0.371 ns at ss, +0.171 at tt, +0.078 at ff
port skew, shift        1.184 ns against 1.2 ns at ss
electrical              fails at ss in every mode: 4 pins of the scan_clk tree
                        over 0.5 ns (0.509 to 0.635 ns); none at tt or ff
antenna, routing        0 nets; 0 router violations
DRC, LVS                pass, with the SRAMs as black boxes
IR drop, power          0.049% (0.89 mV); 145 mW, an estimate (typical-only
                        SRAM views)
crossings               pass in every mode, with the reset reason of this tree
mutants, coverage       27 of 30 and 16 of 20; 99.2% lines, 98.6% branches
placed cells            52,044; cell area 523,747 um2
======================  ========================================================

The slew misses sit on the scan_clk tree that the tree builder made:
``clkbuf_0_scan_clk`` at (1591.6, 1471.5) um and its two first-level
clkbuf_16 buffers mid-die, so single wires of about 1.6 mm (port buffer to
root), 1.7 mm (to the adc controller's scan gate) and 1.3 mm (to the cfg
clock mux) remain. Every driver is already a clkbuf_16, so the ECO stage's
slew sizing found nothing to change. R22 had no pin over its limit.

The mutant draw changed with the register file's text. The survivors are 5,
14 and 17 of the full draw, as in R22, and 91, 94, 104 and 107 of the
control draw. Mutant 94 is new: ``adc_request_seen ^ adc_return`` stuck at 1
makes the adc side capture on every cycle, which takes status snapshots and
the sent bundle earlier than a handshake would. No test was written for it.

Own checks
----------

============================  ============================================
check                         R23
============================  ============================================
clock report                  fails insertion at ss: clk_adc 4.16 to 4.68
                              ns, clk_pix 4.72 to 5.19 ns; skew 0.520,
                              0.473 and 0.020 ns; ff 1.57 to 1.77 and 1.76
                              to 1.96 ns
scan_en report                setup +1.137 ns at ss, hold +20.036 ns at
                              ff, 5,781 pins
floorplan check               pass
scan shift                    8 chains of 721 to 722 flops
controller, routed            20 of 20 runs at ss and at ff
bench seeds                   60 of 60 runs at seeds 1 to 5
hand-off read-back            pass
============================  ============================================

Not run: ``make sync-skew`` is not part of ``make signoff``; its runs quoted
above are from the RTL of this tree. The scan_clk repeaters that would
clear the slew misses have not been written or run.
