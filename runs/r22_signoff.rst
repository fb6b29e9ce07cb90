R22: release 1.1
================

Run R22 is ``make signoff`` from a fresh clone at commit b9819e9, every
stage at eight threads, which took 1 h 44 min beside other runs. Its tree
equals fa895f9's, the commit that release 1.1 names. Against R19 it adds one
thing to the constraints: scan_en is timed in shift, where it moves, in place
of its case analysis (plan, "Test-program rules", rule 2), and the design's
own ``make scan-enable-report`` reports its paths. The register port's and
the resets' crossing entry in the sign-off file now covers shift as well,
since sign-off's crossing check opens the scan flops' functional inputs once
scan_en is free.

The new shift SDC changed nothing in the flow's results. R22's placed,
tree-stage, routed and final databases, and the ECO stage's final database,
equal R19's byte for byte, so R22's layout is R18's.

Sign-off
--------

``signoff run`` in the clone gives SIGNOFF PASS with 28 checks. From the
project's folder on R22's results, ``signoff run signoff/bonham_llr.toml
--release`` gives SIGNOFF PASS with 30 checks, the lock and the record of
``runs/signoff.csv`` among them.

======================  ========================================================
check                   result
======================  ========================================================
setup, func/capture     +0.138 ns at ss, +5.19 at tt, +5.31 at ff
setup, shift            +1.104 ns at ss (scan_en into the adc controller's
                        scan-closed synchronizer), +7.95 at tt, +9.25 at ff;
                        R18 +4.80 at ss
hold, every mode        +0.372 ns at ss, +0.160 at tt, +0.068 at ff
port skew               1.059 ns against 1.2 ns (shift, where every scan flop
                        is now a register of the scan_en port)
electrical, antenna     no miss at any corner, 0 nets
DRC, LVS, routing       pass; 0 router violations
IR drop, power          0.049% (0.89 mV); 145 mW, an estimate (typical-only
                        SRAM views)
mutants, coverage       27 of 30 and 17 of 20; 99.2% lines, 98.5% branches
placed cells            51,652; cell area 520,134 um2
======================  ========================================================

The exception count rose from 56 to 57 and the timed endpoints from 50,568
to 56,330, both from scan_en's new paths. ``runs/signoff.csv`` holds R22's
figures.

scan_en
-------

``make scan-enable-report`` with the hand-off parasitics, shift mode:

======  ======================================  ==================
corner  least setup slack (ns)                  least hold slack
                                                (ns)
======  ======================================  ==================
ss      +1.107 (adc scan-closed synchronizer),  +20.166 (``SCE``)
        +1.859 (adc scan-leg gate),
        +5.633 (``SCE``)
ff      +11.657 (adc scan-leg gate)             +19.966 (``SCE``)
======  ======================================  ==================

scan_en reaches 5,764 pins: 5,760 ``SCE`` pins (5,754 scan flops and six
functional clock gates), the two scan-leg gates and the two scan-closed
synchronizers. Its buffer tree, built by repair along wires of at most
500 um, takes about 11 ns at ss to reach the adc controller, which is why
the test program may move scan_en only in the first nanosecond after
scan_clk falls. The report failed, as it must, with the shift SDC of R18
(no timed path), with a 10 ns window (setup -7.89 ns at ss) and with the
minimum counted from the rising edge (hold -0.055 ns at ss).

Own checks
----------

The clock report fails on insertion at ss only, as in R18: clk_adc 4.14 to
4.63 ns and clk_pix 4.52 to 5.00 ns in func and capture, skew 0.487 and
0.479 ns. The floorplan check, the scan shift simulation (8 chains of 719 to
720), the controller simulation on the routed layout (20 of 20 runs at ss and
at ff), the bench at five seeds (60 of 60), the scan_en report and the
hand-off read-back pass.

Layout
------

R22's layout is R18's, pictured in ``r18_routed.png``.
