R10: domain sides and repeated branches, stopped at global routing
==================================================================

Commit 7158c66 (RTL with the DR-19 fix, from synthesis), eight threads. The
placement moved each domain's stray registers to its own side of the macro
array (``flow/domain_sides.tcl``, since removed), kept none of the buffers of
timing-driven placement's trial repairs, put the cell behind each dout1 pin
between its pins, and stood the macros 1.25 um above the 6.9 um global-route
grid. The tree stage built trial T12's distribution (``t1_clock_trials.rst``).
Global routing was stopped in its repair step, once its overflow was read.

Placement and tree
------------------

The first placement moved 110 clk_adc and 242 clk_pix registers and 1,780
cells of logic beside them. After a second placement, which only a change to
the dout1 select code caused, the placed cells were 44,830 against R9's
46,745, with 6,304 repair buffers against 8,527.

At the tree stage, on the placement estimate at ss, the two domains came out
closer than in any trial:

===============  ========================  ========================  =========
domain           R10 (ns)                  T12 on R6's placement     skew
===============  ========================  ========================  =========
clk_adc          3.43 to 3.80              3.62 to 3.99              0.36
clk_pix          3.44 to 3.78              3.80 to 4.14              0.35
clk_cfg          3.03 to 3.05              not read                  0.02
===============  ========================  ========================  =========

The worst slew of the distribution's own buffers was 0.57 ns (a clk_adc
repeater), and the tree builder's leaves stayed below 0.2 ns. Per level:
trunk's end 1.68 to 1.72 ns, quadrant buffers 2.02 to 2.28, repeaters 2.30 to
2.88, taps 2.78 to 3.66 with 151 balancing delay cells.

Global routing
--------------

::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    met1      913431   201498      22.06%        6 /  1 /  9514
    met2      863315   188215      21.80%        1 /  8 / 10422
    met3      616286    80189      13.01%        9 /  1 /  4463
    met4      416616    30869       7.41%        1 /  4 /  3205
    Total    2809648   500771      17.82%       17 / 14 / 27604
    Total wirelength: 4572533 um

R9 ended its first global route at 403 tracks over and 3.62 m of wire. Of
R10's overflow in the congestion report, 22,842 tracks lie in cells inside
the macros, where the router spilled over from full channels, 2,080 in open
cells and about 1,200 in the cells at the macros' pin edges.

The channels held 7,223 cells within the array's x range against R9's 5,965,
3,434 of them buffers against 2,686. The logic that followed the moved
registers went to the mean of its pins, and for a cell between a register on
each side that mean lies in the array, so it was legalized into the nearest
channel, and repair then buffered the long wires through the same channels.
The pin-edge cells also did not improve. At 1.25 um the top and bottom edges
each leave a sliver of 1.25 or 1.29 um in the outside cell, and the pins there
still counted about 1,200 tracks over, against 181 at 0.8 um in R9.

Decision
--------

The domain-side moves, the macro offset of 1.25 um, the dout1 select move and
the dropped trial-repair buffers are taken out of the flow, which returns to
R9's floorplan and placement. The tree stage keeps T12's distribution and the
scan port buffers. The insertion gain of the domain sides is real (0.2 to
0.35 ns at the tree stage), but it needs the moved logic kept out of the
channels, for which no run was left.

Not run
-------

Detailed routing, sign-off and the own clock report on the routed layout.
The dropped trial-repair buffers (1,915 fewer placed cells) were not routed
apart from the other changes, so their share in the overflow is not known.
