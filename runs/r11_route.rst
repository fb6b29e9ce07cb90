R11: trial T12's tree on R9's placement, stopped in detailed routing
====================================================================

Commit 20aa3f1's tree stage (trial T12's distribution, buffers beside the
scan ports) on run R9's synthesis, floorplan and placement (the RTL before the
DR-19 fix), ten threads, in a results folder of its own. It checks that the
new distribution routes on the placement that R9 routed.

Global routing ended at 1,283 tracks over, against R9's 403 on the same
placement, so the repeaters and the extra quadrant nets add about 880 tracks
of overflow::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    met1      912357   172900      18.95%        2 /  1 /   182
    met2      863315   153414      17.77%        1 /  2 /   259
    met3      616343    71796      11.65%        4 /  0 /   566
    met4      416606    23250       5.58%        0 /  5 /   276
    Total    2808621   421360      15.00%        7 /  8 /  1283

Detailed routing went from 2,162 violations after its first pass to 352 and
then 268, and was still running when the session's time ran out, so the run
has no routed result. Its timing, clock report, antenna count and sign-off
were not read. Where the added overflow lies was not analysed.
