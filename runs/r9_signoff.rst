R9: scan_mode repaired in the shift session
===========================================

Commit 29faeb8, seven threads, from R6's placement in a results folder of its
own: R8's flow with scan_mode's repair moved into the shift session. It ran
beside R8 and so kept R8's cross buffer. Detailed routing ended at 0
violations by sign-off's count (2 by the router's own report, see below),
and three antenna rounds left 7 nets over.

Sign-off
--------

``signoff run signoff/bonham_llr.toml -D results=... -j 7 --record``, on the
committed bench of d1ed999. ``runs/signoff.csv`` holds its figures. The
verdict is FAIL only because nothing fails under the pending row for clocks
any more; the row is now removed. Slack, electrical, antenna and mutants are
open.

======================  ========================================================
check                   result
======================  ========================================================
setup, func/capture     +1.07 ns at ss, +4.31 at tt, +5.32 at ff
hold, func/capture      +0.40 ns at ss, +0.15 at tt, +0.08 at ff
setup, shift            +6.19 ns at ss, +8.57 at tt, +9.59 at ff
hold, shift             +0.16 ns at ss, -0.023 at tt, -0.053 at ff (one
                        endpoint, scan_in[3] to a scan data pin)
electrical              291 slew pins at ss, 277 without SRAM pins, of which
                        120 antenna diodes and 118 quadrant, tap and gate
                        buffer pins of the clock distribution; worst the
                        clk_adc cross buffer's input at 1.33 ns; scan_mode
                        meets; one SRAM dout1 pin at 27.76 fF against 27.56
clocks                  every item passes; clock-pin slew 105 ps at tt
antenna                 7 nets
IR drop                 1.13 mV, 0.06%
DRC, LVS, routing       0 markers, clean; sign-off's routing check read 0
                        violations, but the detailed router's last report
                        (5_route_drc.rpt) lists 2, one met2 short of net24567
                        with u_macro_r1_chroma's obstruction
coverage                99.1% lines, 98.3% branches
mutants                 25 of 30 over all modules (open), 16 of 20 in control
power                   141 mW, an estimate (typical-only SRAM views)
placed cells            51,707, cell area 506,931 um2, 46.0% utilisation
======================  ========================================================

The short was found after this record was first written, by reading the
router's report. The SRAM is a black box to the DRC and LVS decks, so
neither saw it. ``make route-check`` now fails on any violation in that
report, and runs in ``make signoff``.

Own clock report
----------------

``make clock-report`` on R9's layout::

    func slow   clk_adc 3.830 to 4.772 ns, skew 0.942   clk_pix 3.725 to 4.599 ns, skew 0.874
    func fast   clk_adc 1.384 to 1.766 ns, skew 0.382   clk_pix 1.357 to 1.675 ns, skew 0.318

Both domains miss 3.5 ns and 0.6 ns at ss, and meet both at ff, as in R8,
since the cross buffer is the same. R7's tree gave the better report
(``r7_route.rst``), and commit 49b9aca returns to it while keeping this run's
other changes. No run of that commit has been made.

The scan shift simulation passes on R9's routed netlist through all eight
chains, and the floorplan check passes on it, finding each controller
behind its port buffer.

Layout
------

``r9_routed.png`` is the routed layout (``scripts/layout_picture.py`` on
``6_final.def``).
