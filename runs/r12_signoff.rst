R12: the head routed from synthesis
===================================

Commit 1dcd8bd, eight threads, from synthesis in the flow's own results
folder (``make gds``, then ``make signoff``). It is the first routed run of
the DR-19 RTL, of trial T12's distribution with each repeater's taps taken
from one channel (T13 below), of the buffers beside the scan ports, and of
five antenna rounds. Floorplan and placement are R9's.

Tree trial T13
--------------

Before the run, the tree stage and global routing ran on R9's placement with
the repeaters grouped by channel. In run R11, T12's repeaters fed taps on
both sides of a macro row, and 266 tracks of clock overflow lay in cells
inside the macros.

==========================  ===========  ===========  ===========
R9's placement              R9 tree      T12 (R11)    T13
==========================  ===========  ===========  ===========
global route overflow       403          1,283        1,106
clk_adc at ss, tree stage   (R9 record)  3.62 - 3.99  3.63 - 3.99
clk_pix at ss, tree stage   (R9 record)  3.80 - 4.14  3.76 - 4.14
==========================  ===========  ===========  ===========

Tree-stage figures are placement estimates (``estimate_parasitics
-placement``), sinks only.

Global route
------------

::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    met1      912186   167190      18.33%        1 /  1 /     5
    met2      863315   147854      17.13%        0 /  2 /   113
    met3      616343    70863      11.50%        4 /  0 /   242
    met4      416606    23585       5.66%        0 /  5 /   154
    Total    2808450   409492      14.58%        5 /  8 /   514

Of the 204 entries of the congestion report, 163 lie in the cells at the
macros' top edges, 10 at their bottom edges, 3 inside the macros and 14 in
open channels. Setup at the global-route repair was +0.17 ns with the 0.1 ns
margin, and 112 hold buffers were added.

A second placement, R12b, ran beside it with the macros 1.27 um above the
6.9 um grid, so that both pin edges leave 1.27 um of macro in their edge
cell. It reached 480 tracks, 137 entries still at the top edges, and was
stopped at detailed routing to free the cores for the study below.

Global-route capacity at the macro edges
----------------------------------------

The global router stores a vertical edge's capacity at the lower of its two
cells, and a macro that enters a cell zeroes the edges of that cell
(OpenROAD ``src/grt``, ``GlobalRouter::applyObstructionAdjustment`` and
``FastRouteCore::addVerticalAdjustments``, read, with the capacities read
back from the database's gcell grid). With a top edge 0.8 um into a cell,
the edge from that cell upwards has no capacity, so every pin on the top
edge, and every cell pin in that row, counts a track over. At the bottom
edge the edge into the macro's first cell is stored in the free cell below.
The amount of macro in the cell does not matter, which is why R12b changed
little.

Global routing alone on R12's tree-stage database, three threads each:

=======================================  =====  =====  =====  =====  =====  =========
trial                                    met1   met2   met3   met4   total  top-edge
                                                                            rows
=======================================  =====  =====  =====  =====  =====  =========
R12 as run                               5      113    242    154    514    138
macros 0.9 um lower (tops 0.1 um below)  2      0      216    119    337    4
macros 0.8 um lower (tops on the grid)   1      1      172    120    294    4
=======================================  =====  =====  =====  =====  =====  =========

The remaining 300 or so tracks lie on met3 and met4 in read channel B and
the middle write channel, and 166 clock nets cross overflowing cells. A
trial moving clock nets to met2 to met4, or more congestion iterations, did
not clear them and is not taken. The 0.9 um move is run R13.

Detailed route
--------------

29,401 violations after the first pass and 0 after twelve. The five antenna
rounds found 499, 68, 24, 14 and 6 nets, each rerouted to 0 violations, and
4 nets remained. ``make route-check`` reads 0 violations in the router's
last report. 52 minutes for detailed routing with the antenna rounds.

Sign-off
--------

``make signoff`` with eight threads at 1dcd8bd gave FAIL only because
nothing failed under the pending row for shift hold, which is removed. At
677a103, ``make signoff`` takes the layout through the ECO stage, whose
three hold-only sessions found nothing to change, and judges the result:
SIGNOFF OPEN, with antenna and electrical open and the figures below
unchanged. ``runs/signoff.csv`` holds its figures. The scan shift step of
that run found no chain report beside the ECO's database; the stage now
copies it, and the step passed when run again.

======================  ========================================================
check                   result
======================  ========================================================
setup, func/capture     +0.73 ns at ss, +3.97 at tt, +4.83 at ff, TNS 0
hold, func/capture      +0.36 ns at ss, +0.093 at tt, +0.022 at ff
setup, shift            +6.88 ns at ss, +9.06 at tt, +9.98 at ff
hold, shift             +0.36 ns at ss, +0.093 at tt, +0.022 at ff (scan_in
                        meets; the worst is a scan data pin)
electrical              200 slew pins at ss, 3 at tt, 0 at ff: 133 antenna
                        diodes (worst 0.68 ns), 18 clock distribution pins
                        (worst the clk_pix repeaters' inputs, 0.84 ns), 17
                        placement buffers, 12 SRAM din0 pins and 20 others;
                        no capacitance or fanout misses
antenna                 4 nets (three SRAM din0 pins on met4, one csb1 on met3)
IR drop, power          pass; 145 mW, an estimate (typical-only SRAM views)
DRC, LVS, routing       pass; router report 0 violations
mutants                 pass
placed cells            52,274, cell area 512,151 um2
======================  ========================================================

Own checks
----------

``make clock-report`` at ss (func and capture alike)::

    clk_adc  3811 sinks  3.426 to 4.298 ns  skew 0.872
    clk_pix  1898 sinks  3.575 to 4.474 ns  skew 0.899
    clk_cfg    69 sinks  2.892 to 2.918 ns  skew 0.026

At ff every domain meets (clk_adc 1.31 to 1.61 ns, clk_pix 1.34 to 1.67
ns). In shift the skew is the same as in func at both corners. R9 gave
4.77 and 4.60 ns of insertion at ss. The latest sinks are clk_adc's line
writer descriptors and clk_pix's sample window, the earliest the write
registers beside the macros.

The floorplan check failed at first on the scan chains, since its clock trace
stopped at the trunk's two last inverters, which drive nets of their own,
and so named two domains for clk_adc. It now follows inverters to the
controller's output and counts the inversions. It passes on R12, and on a
copy of R12 with chain 5's lockup latch bypassed it fails, naming the change
from adc_clock to pix_clock.

The scan shift simulation, the controller simulation on the routed cells at
ss and ff (20 runs each), the bench at five seeds, the hand-off views with
their read-back, and ``scripts/exception_counts.tcl`` in all three modes
pass. The lockup latches' scan data pins now fall under the crossing reason
that names them.

Placed cells
------------

``scripts/instance_classes.tcl`` on R12's final database:

==============================  ======
class                           count
==============================  ======
synthesized logic               32,395
scan flops                      5,754
lockup latches                  2
scan chain output buffers       16
scan_en and scan_mode trees     204
clock distribution              2,158
hold and delay cells            619
repair buffers                  9,088
I/O port buffers                83
tie cells                       66
antenna diodes                  1,889
placed cells                    52,274
==============================  ======

Of the repair buffers, 7,585 are the timing-driven placement's repairs,
kept, and 1,364 are wire buffers. The clock distribution holds 216 tap
buffers, 104 repeaters, 104 quadrant buffers, 6 trunk inverters, 209
balancing delay cells and the tree builder's 996 buffers and 514 dummy loads.

Layout
------

``r12_routed.png`` is the routed layout (``scripts/layout_picture.py`` on
``6_final.def``).
