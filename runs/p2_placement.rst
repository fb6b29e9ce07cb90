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

A trial global route of the trial-tree database (``global_route
-allow_congestion``, four threads) ran for 55 minutes and ended with::

    [WARNING GRT-0115] Global routing finished with congestion.

Its congestion report lists 15 gcells, each over by one track. Against the
macro array (rows at y = 46.6, 529.6, 985.0 and 1,468.0 um, columns at
x = 834.0 and 1,576.9 um, each macro 683.1 x 416.5 um) they fall in three
places:

- seven along the top edge of row 2 chroma (y = 1,400.7 um, x = 1,615 to
  2,174 um), where its ``dout1`` pins face read channel B, and one along the
  top edge of row 0 chroma (y = 462.3 um, x = 2,208 um);
- six where the middle write channel (39 um between rows 1 and 2) meets the
  vertical channel (x = 1,483 to 1,511 um), carrying write data, write
  address pins and clk_adc leaves;
- one at the west mouth of the middle write channel (x = 834.9 um).

The read channels as built are 66.5 um and the middle write channel 39 um,
narrower than the plan's 70 and 50 um. The overflow matches that: the
narrow write channel and the chroma read edges are where the budget is
tightest (DR-10). Detailed routing was not started, because the guide
requires no overflow first.

Not run
-------

Routing, extraction, hold at both corners with propagated clocks, IR drop,
DRC and LVS.
