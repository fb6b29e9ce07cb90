S1: first full synthesis and the choice of TAPS
===============================================

The first synthesis of the whole design at ``TAPS = 10`` (commit f489456)
gave 40,113 cells and 301,844 um2 of cell area, against the plan's 31,000
synthesized and about 35,000 placed. The flow maps with ABC's delay script
(``ABC_AREA = 1``, an empty adder map and ``-noabc``), which the clk_adc adders
need. That script builds each 11 x 12 product of the interpolator from NAND
trees, and a tap costs about 1,050 cells instead of the 750 planned.

From ``synth_stat.txt``::

    === bonham_llr ===
        40113 3.02E+05 cells

``TAPS`` was set to 8, the lowest value the plan accepts and the one nearest
the target. The next synthesis gave 38,293 cells. The cases were regenerated
with the 8-tap table, and the bench passes bit for bit. Nothing else was
changed for size, and the cell count stays above the plan (see P2).
