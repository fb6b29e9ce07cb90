T15 to T19: a shorter clock path at the tree stage
==================================================

Runs R12, R15 and R16 and trials T1 to T14 changed the distribution below the
trunk but kept the same kinds of stages and the same controller, so the
number of stages on the latest path never fell. On R18's routed layout the
latest clk_pix path passes sixteen cells at 0.24 to 0.36 ns each, and most of
each stage is the cell's own delay, not the wire's (``r18_signoff.rst``).
This fourth attempt removes stages.

Each trial is a variant of ``flow/clock_trunk.tcl`` run through the flow's
tree stage (``do-4_1_cts``, four threads) on R15's placement, the one that
R16, R18 and R19 use, and read with ``scripts/clock_report.tcl`` in func at
ss on the placement estimate. Figures are estimates. On the same placement
the tree stage's estimate for R16's distribution (first row) was 0.07 ns
above R16's routed latest sink in clk_adc and 0.04 ns above it in clk_pix.
The transition column is the worst slew at ss on a pin of the clk_adc or
clk_pix distribution, against 0.5 ns.

Expected savings
----------------

We worked each lever out from the ss_100C_1v60 tables before the run, with
the platform's met3 wire (0.215 fF/um).

- Long wires. A ``clkinv_16`` drives 1.25 mm of met3 and the next inverter
  (0.3 pF) in about 0.37 ns with a 0.3 ns transition. A ``clkbuf_16`` takes
  0.29 ns for a 550 um hop, mostly its own delay. With inverters from the
  trunk's end to the group buffers, the longest branch needs two hops in
  place of five, and the group stage, now an inverter, gets faster too. The
  quadrant inverters load the trunk's end about five times more than the
  ``clkbuf_16`` quadrant buffers, so the end gets one inverter for every five
  of them. Expected: about 1.0 ns off the latest sinks, less about 0.2 ns at
  the trunk.
- Port buffer. The ``clkbuf_8`` ahead of each controller takes 0.29 ns. With
  the pin driving the controller's gate directly and a ``clkbuf_8`` for the
  controller's own registers, about 0.25 ns.
- Gate feeds. A gate's ``clkbuf_16`` at the trunk's end drove 0.16 pF of wire
  in 0.5 ns. Halfway to its gate, and on its own end inverter, about 0.1 ns
  off the gated trees, which set clk_adc's latest sink once the branches were
  faster.
- Controller selection. The gate (``sdlclkp_4``, 0.32 ns) and the OR
  (``or2_4``, 0.34 ns driving the first trunk inverter) become a NAND for
  each leg, behind an enable latch that is open while the clock is low, and a
  NAND that selects. ``nand2_4`` takes about 0.14 ns and ``nand2_8`` about
  0.17 ns at these loads, and the latches are off the clock path. Expected:
  about 0.35 ns. This one changes the controller's RTL, so the trial swaps
  the three cells for NANDs on the placed database, and the constraints cut
  the inactive leg at the NAND's enable pin.

Trials
------

=====  ==========================================  ===============  ===============  ==========
trial  distribution                                clk_adc (ns)     clk_pix (ns)     transition
                                                                                     (ns)
=====  ==========================================  ===============  ===============  ==========
R16    branches of ``clkbuf_16`` every 550 um      4.03 to 4.72     4.69 to 5.04     0.47
T15    ``clkinv_16`` from the trunk's end to the   3.44 to 3.80     3.44 to 3.80     0.42
       groups, hops up to 1.25 mm
T16    R16 without the port buffer                 3.73 to 4.42     4.38 to 4.73     0.47
T17    T15 and T16                                 3.14 to 3.50     3.14 to 3.50     0.42
T18    T17, gate feeds halfway to their gates      3.12 to 3.48     3.14 to 3.50     0.42
T19    T18 with the NAND controller                2.77 to 3.13     2.79 to 3.15     0.42
=====  ==========================================  ===============  ===============  ==========

Every row meets the 0.6 ns skew limit except R16 in clk_adc (0.69 ns before
the ECO stage's balance step). The savings came out close to the expected
ones: 0.92 and 1.24 ns for the inverter hops, 0.30 ns for the port buffer,
and 0.35 ns for the NAND controller.

Without the controller's change the latest sinks stay at 3.48 and 3.50 ns,
which leaves nothing for routing. Only T19 meets the 3.3 ns budget of the
plan ("Clock distribution", "Stage budget"). Its latest clk_pix path:

=====================================  ======  ========  ========
cell                                   load    delay     arrival
                                       (pF)    (ns)      (ns)
=====================================  ======  ========  ========
port ``clk_pix``                       0.020   0.082     0.082
leg NAND, ``nand2_4``                  0.019   0.141     0.224
select NAND, ``nand2_8``               0.041   0.169     0.393
trunk inverter, 820 um                 0.364   0.362     0.755
trunk end inverter                     0.175   0.384     1.139
quadrant inverter, 1.2 mm              0.301   0.359     1.498
branch repeater, 1.2 mm                0.299   0.430     1.928
branch inverter                        0.123   0.304     2.232
group inverter                         0.042   0.140     2.372
tap buffer                             0.009   0.216     2.588
tree builder's root                    0.049   0.265     2.853
tree builder's leaf                    0.046   0.288     3.142
=====================================  ======  ========  ========

clk_adc's latest taps reach their sinks by 3.12 ns, and the luma
decimator's even-phase gate, with 209 registers behind it, by 3.10 ns.

Choice
------

Runs R20 and R21 took T19 into the flow with the controller changed in the
RTL, on the branch ``insertion-attempt-4`` (``r21_route.rst``). On R21's
routed wires both domains meet the insertion limit before the ECO stage, but
clk_pix misses the skew limit, and the ECO stage's balance step could not
route its 61 delay cells. The head keeps R18's controller and distribution.

Not checked
-----------

The trials were not routed. T19's balance step ran in a session whose
constraints still named the replaced gate cells, so its delay cells may
differ from what the real controller gives. Shift and the fast corner were
not read.
