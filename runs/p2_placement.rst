P2: full design placed on the designed floorplan
================================================

Commit 376d93a, ``TAPS = 8``, flow settings of ``flow/config.mk`` at that
commit, eight threads. Synthesis took 51 s, timing-driven global placement
14 minutes and resizing 3.5 minutes.

Floorplan and placement
-----------------------

From ``2_1_floorplan.log`` and ``3_5_place_dp.log``::

    Floorplan: die 3094.42 x 1933.92 um, core 3074.18 x 1912.16 um, utilization 44.9%
    Design area 2760559 um^2 47% utilization.

The die is 1.60 times as wide as it is tall. The keep-out, macro array,
pin sides, grid layers and scan chains pass ``scripts/check_floorplan.tcl``.
The eight chains hold 719 or 720 flops each, and the two chains that change
domain have one lockup latch each.

There are 46,092 placed instances besides taps, against about 35,000
planned. Of these 8,101 are buffers, many of them the repair tree of
``scan_en`` (5,764 loads). The count is an open item. The size is set by the
delay-mapped synthesis (see S1) and by the scan enable's fan-out.

Placed timing
-------------

``scripts/placed_timing.tcl`` read the placed database with each mode's SDC
(ideal clocks, placement parasitics, slow corner for setup)::

    func     clk_adc +1.07   clk_pix +2.69   clk_cfg +12.07
    shift    clk_adc +9.61   clk_pix +16.25  scan_clk +13.83
    capture  clk_adc +1.07   clk_pix +2.69   scan_clk +33.98

Every mode meets setup with margin, so no RTL change was needed for timing.
The worst clk_adc path is the CORDIC load in the burst tracker (the negated
quadrature, its shift and the quadrant fold, 9.46 ns of logic). The worst
clk_pix path runs from the hand-off's synchronized adc reset to the 88-bit
descriptor register (14.37 ns, a high-fan-out synchronous clear).

Trial clock tree
----------------

A stock ``clock_tree_synthesis`` from the placed database (``flow/cts_trial.tcl``)
gave, from ``4_cts_trial.rpt``::

    clk_adc: 3811 sinks, insertion 5.097 to 6.295 ns, skew 1.198 ns
    clk_pix: 1897 sinks, insertion 4.914 to 6.131 ns, skew 1.217 ns
    clk_cfg: 69 sinks, insertion 1.312 to 1.338 ns, skew 0.026 ns

Both functional trees are far over the 3.5 ns insertion and 0.6 ns skew limits.
The stock builder spreads one tree over the whole die from the controller,
and the scripted met4 trunk of the plan is not built yet. This is the main open
item for the clock-tree stage (DR-5).

Global route
------------

A trial global route of the placed database ran for 55 minutes and ended with
``GRT-0115 Global routing finished with congestion``. The channel congestion
map has not been read yet (DR-10). Detailed routing was not started.

Not run
-------

Routing, extraction, hold at both corners with propagated clocks, IR drop,
DRC and LVS.
