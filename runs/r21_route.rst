R20 and R21: the NAND controller routed
=======================================

The fourth attempt at the 3.5 ns insertion limit takes trial T19
(``t15_clock_trials.rst``) into the flow. It changes the clock controller's
RTL, so synthesis and placement run again. The commits lie on the branch
``insertion-attempt-4`` and did not land, because the ECO stage failed on the
routed layout (below):

- 7f9c1cc: each controller leg is an enable latch (``dlxtn_1``) and a
  ``nand2_4``, joined by a ``nand2_8``, with the constraints, the sign-off
  latch entry, the cell models and the controller tests changed to match. The
  clock pin drives the controller directly, and a ``clkbuf_8`` serves the
  controller's own registers. The distribution is ``clkinv_16`` from the
  trunk's end to the group stage, with hops up to 1.25 mm. Clock balancing
  counts clock paths only, since the leg NANDs carry their latch's data onto
  the clock nets;
- db73d5c: the stage budget in the plan and the trial record;
- 156d7c4: the channel blockages reach 60 um past the macro array.

The controller simulation passes at all ten offsets on the new RTL, and the
bench passes. Sign-off's mutant check on it caught 26 of 30 mutants and 16 of
20 control mutants (27 and 17 on the released RTL). The new survivor inverts
the clock at the luma decimator's odd-phase gate, which a zero-delay bench
cannot see.

Runs
----

=====  ==================================================  ==================================
run    what ran                                            result
=====  ==================================================  ==================================
R20    7f9c1cc's files in a work tree, synthesis to        tree stage 2.81 to 3.16 ns
       global routing, eight threads                       (clk_adc), 2.92 to 3.27 ns
                                                           (clk_pix); global routing 232
                                                           tracks over, stage stopped
P4     R20's synthesis with 156d7c4's blockages,           tree stage 2.94 to 3.30 ns and
       floorplan to global routing, eight threads          2.84 to 3.21 ns; no overflow
R21    ``make signoff`` from a clean checkout at 156d7c4,  routed, 0 violations; the ECO
       eight threads                                       stage's balance step failed
=====  ==================================================  ==================================

R20's global routing ended 232 tracks over, 163 of them on met3, at the west
mouth of the channel between macro rows 2 and 3, where the new placement put
the line writer and the line hand-off. The partial blockages had stopped at
the array's edge. Reaching 60 um past it, they left P4 and R21 without
overflow. R21 reproduced P4's placement and tree stage byte for byte.

Routed clock
------------

``scripts/clock_report.tcl`` on R21's routed database before the ECO stage,
func at ss, with the ECO stage's extracted parasitics:

=======  ===============  ==========  ================
clock    sinks (ns)       skew (ns)   R18, ECO stage
=======  ===============  ==========  ================
clk_adc  2.736 to 3.277   0.541       4.14 to 4.63
clk_pix  2.624 to 3.361   0.736       4.52 to 5.00
=======  ===============  ==========  ================

Both domains meet the insertion limit on the routed wires, and clk_adc meets
the skew limit. clk_pix misses it: its small taps on short branches arrive
early, since the tree stage had balanced them on the placement estimate, and
routed hops differ more from the estimate than the old 550 um hops did. The
latest clk_pix path, to ``u_register_file.u_sync_pix_cfg_running``:

=======================================  =========  =========
cell                                     load (pF)  arrival
                                                    (ns)
=======================================  =========  =========
port ``clk_pix``                         0.020      0.083
leg NAND (``nand2_4``)                   0.018      0.220
select NAND (``nand2_8``)                0.041      0.386
trunk inverter                           0.319      0.700
trunk end inverter                       0.168      1.068
quadrant inverter                        0.292      1.287
branch repeater                          0.284      2.097
branch inverter                          0.119      2.450
group inverter                           0.029      2.577
tap buffer                               0.011      2.792
tree builder's root                      0.052      3.062
tree builder's leaf                      0.050      3.356
=======================================  =========  =========

The quadrant inverter's 1.2 mm hop carries the load the budget assumed
(0.29 pF), but on the extracted wire it adds 0.30 ns before the branch
repeater and reaches that pin with 0.63 ns of slew, over the 0.5 ns limit.
The budget gave the wire's own RC 0.02 ns. The repeater then takes 0.51 ns,
so these two stages cost 1.03 ns against 0.80 ns budgeted. Hops that long
need a wider wire or a shorter step.

ECO stage
---------

The balance step put 61 delay cells ahead of early nets (55 in clk_pix) and
routed 109 nets again. The detailed router stopped at 95 violations (83
shorts, 59 of the 95 on met1, most of them on the group and tap nets it had
to route again),
and the step stops on any violation:

.. code-block:: text

   ECO balance: 61 cells added, 0 resized or moved, 109 nets to route again
   [INFO DRT-0199]   Number of violations = 95.
   Error: eco.tcl, 454 ECO balance: 95 routing violations, routed 1

The ECO stage's own timing before the step found setup at -0.058 ns at ss on
two endpoints, hold at +0.374 ns at ss, and two pins over the slew limit. The
hand-off views, the design's own checks and sign-off did not run.

Not checked
-----------

R21 did not reach sign-off, so its layout is neither signed off nor compared
with R18's setup and hold margins. The fast corner and shift were not read on
the routed clock. ``r21_routed.png`` is R21's routed layout before the ECO
stage (``scripts/layout_picture.py`` on ``6_final.def``).
