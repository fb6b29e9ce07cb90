bonham-llr integration notes
============================

bonham_llr is one flat hard block for the decoder top. The die is
3,172.62 x 1,982.88 um and holds eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros in the middle, the clk_adc logic to the west and the clk_pix logic to
the east. It has four asynchronous clocks and is timed in three modes (func,
shift, capture). Its ports and the behaviour seen at them are specified in the
bonham-llr interface, and the function, floorplan and clocking in the
bonham-llr plan. These notes give what the top must provide and what it can
expect at the boundary.

These notes describe run R24, release 1.2. It is ``make signoff`` at commit
80a5b42 in the clone of run R23, whose flow inputs up to routing equal those
of R23 (commit 82d823d), so synthesis, placement, the clock tree and routing
are R23's. The ECO stage, the hand-off views, the project's own reports and
sign-off ran at 80a5b42 on the present RTL. Every figure below is from R24
unless the text names another run.

Sign-off gives SIGNOFF PASS with the release bars. The project's clock
report misses the 3.5 ns insertion limit at ss in both functional domains,
and the other open items are listed at the end.

Pins
----

Signal pins are shapes 1.2 um deep from the die edge and 0.3 um wide, at a
pitch of 10.88 um on met3 and 9.2 um on met2. ``flow/pins.tcl`` places them
from the frozen outline, so they move only with it. The south edge has no
pins. The positions below were measured on run R9. The pin script has not
changed since, and R24's floorplan check finds every port on its edge, layer
and span, with ``clk_adc`` and ``clk_pix`` 0.34 um from mid-height.

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 38

   * - edge
     - ports
     - layer
     - position (um from the die's lower left corner)
   * - west
     - ``afe_chroma[9:0]``, ``clk_adc``, ``rst_adc_n``, ``afe_luma[9:0]``
     - met3
     - y = 883.0 to 1,111.5, ``clk_adc`` at 991.8
   * - east
     - ``vid_burst_phase[15:0]``, ``vid_chroma[9:0]``, ``clk_pix``,
       ``rst_pix_n``, ``vid_valid``, ``vid_line_start``, ``vid_field``,
       ``vid_locked``, ``vid_luma[9:0]``
     - met3
     - y = 708.9 to 1,155.0, ``clk_pix`` at 991.1
   * - north, west region
     - ``cfg_rdata[15:0]``, ``cfg_ack``, ``clk_cfg``, ``rst_cfg_n``,
       ``cfg_req``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[15:0]``
     - met2
     - x = 287.7 to 692.5, ``clk_cfg`` at 444.1
   * - north, east region
     - ``scan_in[7:0]``, ``scan_mode``, ``scan_en``, ``scan_clk``,
       ``scan_trigger_adc``, ``scan_trigger_pix``, ``scan_out[7:0]``
     - met2
     - x = 2,636.5 to 2,820.5, ``scan_clk`` at 2,728.5
   * - whole width
     - ``VPWR``, ``VGND``
     - met5
     - 72 straps per net, see below

The clock pins sit at mid-height, each with its clock controller beside it.
The top should bring clk_adc and clk_pix to the west and east edges at that
height.

Keep-out
--------

The south-west corner of the die is kept free for the ADC trim fuse bank. It
is a square of one fifth of the die height, from (0, 0) to
(396.58, 396.58) um. The block has no rows, no cells and no met1 to met3
shapes there (a hard placement blockage and routing obstructions on met1,
met2 and met3). Only met4 and met5 may cross it. In run R24 the floorplan
check finds no row, cell or met1 to met3 grid shape in the square, and the
hand-off read-back finds no met1 to met3 shape in the GDS there. That the
shapes over the square are only the power grid's met4 and met5 straps was
measured on run R9 and not on R24.

The abstract leaves met1 to met3 open over the square for the fuse bank and
its wiring. The fuse bank's own shapes must stay below met4.

Supply and power grid
---------------------

The grid has met1 follow-pins, met4 vertical straps and met5 horizontal
straps. The met5 straps cross the macros and join their met4 supply rails
(``vccd1`` to ``VPWR``, ``vssd1`` to ``VGND``). The block pins are the met5
straps themselves.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - pin
     - layer
     - shapes, as measured in run R9
   * - ``VPWR``
     - met5
     - 72 straps, 1.6 um wide, one every 27.2 um, centred at y = 38.08 to
       1,969.28 um, each from x = 10.12 to 3,162.50 um
   * - ``VGND``
     - met5
     - 72 straps, 1.6 um wide, one every 27.2 um, centred at y = 24.48 to
       1,955.68 um, each from x = 10.12 to 3,162.50 um

The strap positions were not measured again on R24. Its abstract read-back
finds 72 shapes of each net on met5, as above. The top connects to the
straps on met5, since the abstract obstructs met4 over the whole outline.
We planned for a top that feeds them at least at both ends, on the west and
east edges. Feeding them along their length as well only lowers the drop.

IR drop
~~~~~~~

The specification allows a static drop of 3% of 1.8 V (54 mV) per rail, and
in the decoder the block's drop and the top's drop add. Sign-off feeds every
met5 pin as an ideal supply, which gives the lowest drop the block can show.
The plan's estimate feeds the straps at their ends only and is the figure the
top should count.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - case
     - drop per rail
     - source
   * - every met5 pin fed, 142 mW
     - ``VPWR`` 0.79 mV (0.044%), ``VGND`` 0.89 mV (0.049%)
     - sign-off ``ir``, run R24
   * - fed at the west and east ends, 78 mW
     - 11.8 mV at the worst point
     - bonham-llr plan, "Power grid and IR drop"
   * - fed at the west and east ends, 142 mW
     - about 22 mV
     - the plan's estimate scaled by the current of run R24, not run

We therefore ask the top to reserve 22 mV of each rail's 54 mV for the block,
which leaves 32 mV for the top's grid up to the strap ends. The share rests on
the power estimate below, whose SRAM part is itself an estimate.

Power
-----

Sign-off's ``power`` check on run R24 ran the sustained PAL workload
(``test=pal_workload,case=pal_long``, 1.217 ms) in func mode at
tt_025C_1v80, with activity from a simulation without cell delays, and gives
142.0 mW. Glitch power is therefore left out. The split below is that of run
R23 (145.1 mW), whose cells differ from R24's by the 224 clock buffers that
R24's ECO stage took out and its 8 repeaters. It was not split again.

====================  ==============
group                 run R23 (mW)
====================  ==============
SRAM macros           79.2
clock network         35.4
sequential cells      19.6
combinational cells   10.9
total                 145.1
====================  ==============

The SRAM figure comes from the macros' typical-only Liberty views and is an
estimate. It is 9.9 mW per macro, against the 6 mW per macro that the
specification assumes for the grid. Leakage is 0.14 mW of the total.

Clocks
------

All four clocks are asynchronous to one another. Every mode creates all four
on their ports, and none has a generated clock inside the block. clk_adc and
clk_pix each pass through a clock controller beside their pin, which gives
scan_clk in shift and pairs of functional pulses in capture. The cfg domain
takes scan_clk through a static clock mux in both test modes.

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 24 20

   * - clock
     - period (ns)
     - source
     - modes
     - setup / hold uncertainty (ns)
   * - clk_adc
     - 11.574
     - AFE sampling PLL
     - func, capture
     - 0.348 / 0.05
   * - clk_pix
     - 18.518
     - chip PLL (twice the 27 MHz crystal)
     - func, capture
     - 0.556 / 0.05
   * - clk_cfg
     - 37.037
     - crystal buffer
     - func
     - 1.112 / 0.05
   * - scan_clk
     - 40.0
     - test controller
     - shift, and the cfg domain in capture
     - 1.2 / 0.05

The controllers are free of runt and merged pulses only if each clock reaches
its pin with a duty cycle between 45% and 55% (bonham-llr plan, "Runt and
merged pulses").

Insertion for chip-level balancing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the clock arrival at the block's sinks, from its clock pin
through the controller, with the extracted parasitics of each corner (ss at
1.60 V and 100 C with maximum RC, ff at 1.95 V and -40 C with minimum RC).
The figures come from ``make clock-report`` on run R24, as ``make signoff``
runs it.

.. list-table::
   :header-rows: 1
   :widths: 30 22 8 40

   * - clock and sinks
     - mode
     - corner
     - run R24 (ns)
   * - clk_adc, 3,812 sinks with 8 macro pins
     - func, capture
     - ss
     - 3.973 to 4.467, skew 0.494
   * - clk_adc
     - func, capture
     - ff
     - 1.494 to 1.703, skew 0.209
   * - clk_pix, 1,899 sinks with 8 macro pins
     - func, capture
     - ss
     - 4.511 to 4.971, skew 0.459
   * - clk_pix
     - func, capture
     - ff
     - 1.682 to 1.877, skew 0.195
   * - clk_cfg, 84 sinks
     - func
     - ss
     - 2.933 to 2.953, skew 0.020
   * - clk_cfg
     - func
     - ff
     - 1.113 to 1.122, skew 0.009
   * - scan_clk, 5,795 sinks with 16 macro pins
     - shift
     - ss
     - 6.012 to 7.688, skew 1.676
   * - scan_clk
     - shift
     - ff
     - 2.277 to 2.913, skew 0.636
   * - scan_clk, cfg domain
     - capture
     - ss / ff
     - 6.012 to 6.033 / 2.277 to 2.286

The limits are 3.5 ns of insertion for clk_adc and clk_pix and 0.6 ns of
skew within each domain in every mode. At ss both functional clocks miss the
insertion limit in run R24 and meet the skew limit. At ff they meet both. In
shift each domain keeps the skew of its functional tree (0.494 ns for
clk_adc's and 0.459 ns for clk_pix's at ss), so shift meets the skew limit
too. The clock report sets no limit across domains, where scan_clk spreads
over 1.676 ns at ss and 0.636 ns at ff. Twelve sinks of each controller (its
own registers and its reset synchronizer) hang on the port buffer ahead of
the controller, at 0.314 to 0.324 ns (ss) and 0.122 to 0.126 ns (ff).

Port budgets count from the mean clock arrival at the block's port registers.
Sign-off's ``clocks`` check gives these arrivals for run R24.

=========================  ================  ==========  ==========  ==========
clock (mode)               port registers    ss (ns)     tt (ns)     ff (ns)
=========================  ================  ==========  ==========  ==========
clk_adc (func, capture)    20                3.975       2.231       1.503
clk_pix (func, capture)    40                4.535       2.532       1.701
clk_cfg (func)             52                2.800       1.597       1.064
scan_clk (shift)           5,771             6.759       3.831       2.557
=========================  ================  ==========  ==========  ==========

In shift every scan flop is a port register, because ``scan_en`` is timed
there and reaches its ``SCE`` pin. Release 1.0 (run R12) held ``scan_en`` by
case analysis in shift and counted only the 16 registers at ``scan_in`` and
``scan_out``.

Resets
------

``rst_adc_n``, ``rst_pix_n`` and ``rst_cfg_n`` are active low and may be
asserted asynchronously, at any time. Each is released through a two-stage synchronizer in
its own domain, and it reaches the other domains as a synchronous clear through
their own synchronizers. The toggles and pointers that a reset clears also cross
as data, and no receiver acts on them (bonham-llr plan, "Resets"). If a reset rises between edges e0 and
e1 of its clock, at least 1 ns before e1, the domain leaves reset at e2 and
its first functional edge is e3.

A reset must last until every domain it reaches has cleared and its cleared
state has crossed back (bonham-llr plan, "Minimum length"). Every clock must
therefore run during a reset. The port rule in the bonham-llr interface
("Resets at the ports") is the same for all three and covers the worst need
2.4 times over.

=============  ==============================  ==============  =================
reset          longest clear it must wait for  need            port minimum
=============  ==============================  ==============  =================
``rst_adc_n``  cfg handshake                   125.0 ns        296.3 ns
``rst_pix_n``  cfg handshake                   111.1 ns        296.3 ns
``rst_cfg_n``  adc and pix handshakes          0 ns            296.3 ns
=============  ==============================  ==============  =================

The port minimum is eight clk_cfg periods, alone or with other resets, and the
resets may rise in any order. In ``scan_mode`` the synchronizers are bypassed
and the ports drive the domain resets directly.

Test program
------------

The flow stitches eight chains by location after placement. Chain ``k`` runs
from ``scan_in[k]`` to ``scan_out[k]``, with a ``dlxtn`` lockup latch wherever
it passes from one domain to the next. The controllers' registers and the
reset synchronizers are not scanned. The chains below are those of run
R24, from the flow's chain report. The scan shift simulation traces all
eight on R24's final database and finds each chain's length at ``scan_out``
as in the report.

=====  ======  =================  ==============
chain  flops   domains            lockup latches
=====  ======  =================  ==============
0      721     clk_adc            0
1      722     clk_adc            0
2      721     clk_adc            0
3      722     clk_adc            0
4      721     clk_adc            0
5      721     clk_adc, clk_pix   1
6      722     clk_pix            0
7      721     clk_pix, clk_cfg   1
=====  ======  =================  ==============

The chains hold 5,771 flops. A full load or unload takes 722 scan_clk cycles
(28.88 us at 25 MHz).

Order and waits
~~~~~~~~~~~~~~~

In functional operation ``scan_mode``, ``scan_en``, both triggers and
``scan_in`` are held low, and scan_clk may run. A test program keeps the rules
of the bonham-llr plan ("Test-program rules") and runs in this order.

1. With ``scan_en`` low, pull ``rst_cfg_n`` low, then raise ``scan_mode``.
   ``scan_mode`` changes only while ``rst_cfg_n`` is low, because the cfg
   clock mux is static. Keep ``rst_cfg_n`` low for at least the 296.3 ns
   port minimum.
2. Wait at least 150 ns after ``scan_mode`` rises. The functional legs of the
   controllers close within four and a half clk_pix periods.
3. Raise ``scan_en`` while scan_clk is low, shift 722 cycles, and lower
   ``scan_en`` while scan_clk is low. The gate latches then pass whole
   scan_clk pulses in every domain at once.
4. Pulse ``scan_trigger_adc`` or ``scan_trigger_pix``. A trigger acts only
   once the controller has seen ``scan_en`` low through its synchronizer,
   at most three functional periods after ``scan_en`` falls, and it must
   stay high for more than one period of its clock. The controller then
   gives exactly two functional pulses and closes within six periods of
   its clock (69.4 ns for clk_adc, 111.1 ns for clk_pix). A trigger during
   an open pair is ignored.
5. Pulse the other controller, if needed, only after the first pair has
   closed. The two controllers must pulse in separate windows, because that
   is the written reason for excluding cross-domain paths from at-speed
   timing in capture. The cfg domain captures on scan_clk edges while
   ``scan_en`` is low.
6. Wait at least 150 ns after the last trigger, then raise ``scan_en`` while
   scan_clk is low and unload the chains, loading the next pattern with the
   same shift.
7. To leave test mode, lower ``scan_en``, pull ``rst_cfg_n`` low and lower
   ``scan_mode``. The registers then hold pattern data, so every domain is
   reset before functional use.

Through a capture pattern the register port stays idle and every reset
stays high, and they change only between patterns. The controller
simulations (RTL, and the routed cells at ss and ff on run R24) run the mode
changes, shifts and triggers of this program at several phase offsets, with
each trigger high for 60 ns and 150 ns between a trigger's fall and the next
step, with scan_clk both running and stopped.

Scan port timing
~~~~~~~~~~~~~~~~

In shift, ``scan_in`` has an input delay of 0 ns (min) to 16.0 ns (max) and
``scan_out`` an output delay of 0 ns to 16.0 ns, both on scan_clk and
counted from the mean scan_clk arrival at the port registers (6.759 ns at
ss in run R24, see above). In func and capture the tester ignores chain data,
so both are bounded by a 40 ns maximum delay with no hold check.
``scan_out`` is the only output not driven straight from a flip-flop.

``scan_en`` reaches the ``SCE`` pins of 5,771 scan flops and six functional
clock gates, the scan-leg gate enables of both controllers and their two
scan-closed synchronizers, 5,781 pins in all. ``make scan-enable-report``
in run R24, with the shift SDC and the hand-off parasitics, gives the slack
below.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - corner
     - least setup slack (ns)
     - least hold slack (ns)
   * - ss
     - +0.478 (clk_adc scan-closed synchronizer), +1.855 (clk_adc scan-leg
       gate), +4.805 (``SCE``)
     - +20.177 (``SCE``)
   * - ff
     - +11.655 (clk_adc scan-leg gate)
     - +20.050 (``SCE``)

Port budgets
------------

The budgets below are those of ``constraints/func.sdc``, ``shift.sdc`` and
``capture.sdc``, with ``common.sdc`` and ``video_ports.sdc`` that they read.
An input or output delay counts from the mean clock arrival at the block's
port registers. "40 ns, no hold" is a ``set_max_delay -ignore_clock_latency``
of 40 ns with the hold check removed, used where the tester holds a port
still in that mode. The SDC drives every input from a
``sky130_fd_sc_hd__buf_4`` and loads every output with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ports
     - func
     - shift
     - capture
   * - ``afe_luma``, ``afe_chroma``
     - input 0.8 ns min, 4.6 ns max on clk_adc
     - 40 ns, no hold
     - as func
   * - ``vid_*``
     - output 0 ns min, 8.3 ns max on clk_pix
     - 40 ns, no hold
     - as func
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - input 0 ns min, 18.5 ns max on clk_cfg
     - 40 ns, no hold
     - 40 ns, no hold
   * - ``cfg_ack``, ``cfg_rdata``
     - output 0 ns min, 18.5 ns max on clk_cfg
     - 40 ns, no hold
     - 40 ns, no hold
   * - ``scan_in``
     - 40 ns, no hold
     - input 0 ns min, 16.0 ns max on scan_clk
     - 40 ns, no hold
   * - ``scan_out``
     - 40 ns, no hold
     - output 0 ns min, 16.0 ns max on scan_clk
     - 40 ns, no hold
   * - ``rst_adc_n``, ``rst_pix_n``, ``rst_cfg_n``
     - 11.574, 18.518 and 37.037 ns, no hold
     - as func
     - as func
   * - ``scan_trigger_adc``, ``scan_trigger_pix``
     - 11.574 and 18.518 ns, no hold
     - as func
     - as func
   * - ``scan_mode``
     - held at 0
     - held at 1
     - held at 1
   * - ``scan_en``
     - held at 0
     - input 21.0 ns max after the rising edge and 0 ns min after the
       falling edge, on scan_clk
     - held at 0

``scan_mode`` is a constant in every mode, so no mode times its own paths.
``scan_en`` is timed in shift, where it moves, with the window that the
test program keeps (bonham-llr plan, "Test-program rules"). Its paths into the
controllers' scan-closed synchronizers are crossings with a 40 ns bound, which
counts the input delay, and no hold check.

Hand-off views
--------------

``make handoff`` writes the views from the routed database and GDS of an
existing run into ``build/flow/handoff/`` and reads each one back. It never
starts a flow stage. ``RESULTS`` (or ``FINAL_ODB`` and ``FINAL_GDS``) and
``HANDOFF`` point it at another run and folder. ``make signoff`` runs it after
the GDS. In run R24 it wrote every view below and read each one back, and
every read-back log ends without a failure.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents
   * - ``bonham_llr.gds``
     - the flow's GDS, with the SRAM layouts merged from the kit
   * - ``bonham_llr.lef``
     - abstract, obstructions rewritten as described below
   * - ``bonham_llr.v``
     - netlist without taps, decaps and fill, with the antenna diodes and
       without supply pins
   * - ``bonham_llr_slow.spef``, ``bonham_llr_fast.spef``
     - parasitics at maximum RC (ss) and minimum RC (ff), from the kit's
       extraction rules
   * - ``bonham_llr_slow.lib``, ``bonham_llr_fast.lib``
     - timing model at ss_100C_1v60 and ff_n40C_1v95, made in func mode with
       that corner's SPEF, ``VPWR`` and ``VGND`` as supply pins
   * - ``bonham_llr_func.sdc``, ``bonham_llr_shift.sdc``,
       ``bonham_llr_capture.sdc``
     - each mode's SDC as read with the clock tree built, needing none of the
       project's Tcl
   * - ``readback/``
     - ``gds.log`` (KLayout), ``abstract_slow.log`` and
       ``abstract_fast.log`` (OpenROAD, the block in a one-instance top),
       ``timing_<mode>_<corner>.log`` (OpenSTA, every mode at both corners)

The integrator should note the following.

- The SDC views name the SRAM by the kit's library name
  (``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib``) in the 10% derate
  on its cells. The top must read the SRAM Liberty under that name at both
  corners, or the derate matches nothing. The flow's copy of that view also
  drops the 0.04 ns transition limit on ``addr0``, ``addr1`` and
  ``wmask0``, which no kit cell meets at ss. With the kit's own view the
  address pins therefore fail a top-level electrical check.
  ``signoff/bonham_llr.toml`` lists them with the reason.
- The port delays in the SDC views name internal register clock pins as
  reference pins (``-reference_pin``), chosen at the mean arrival above. The
  block SDC is therefore not used unchanged at the top. The top constrains
  the paths to and from the block's ports itself, from the budgets and
  arrivals above or from the timing models.
- The timing models are made in func mode only. Shift and capture at the top
  need the netlist, the SPEF and the mode SDCs.
- The abstract of run R24 carries obstructions on met1 to met4 only, none
  of them on met1 to met3 in the keep-out (read-back in ``make signoff``).
  That met1 to met3 are obstructed over the rest of the outline and met4
  over the whole of it was measured on run R9's abstract and not on R24.
  li1 and met5 carry no obstruction. The top must keep its own li1 out of
  the outline. met5 holds only the supply straps.
- Only the ss and ff corners are handed off. Sign-off also times tt.

Open items
----------

Each item is a figure of run R24 unless stated.

- ``make signoff`` ends with an error because the project's clock report
  misses the insertion limit at ss. The project's other checks pass: the
  scan-enable report, the floorplan check, the scan shift simulation, the
  controller simulation on the routed cells (20 of 20 runs at ss and at ff),
  and the bench at five seeds (60 of 60 runs). Setup and hold meet in every
  mode and corner, with the least setup slack +0.476 ns (``scan_en`` in
  shift, ss), +0.920 ns in func and capture, and the least hold slack
  +0.064 ns (ff).
- Clock insertion at ss misses 3.5 ns in func and capture. clk_adc reaches
  4.467 ns and clk_pix 4.971 ns. Skew meets 0.6 ns in every domain and mode
  (0.494 ns and 0.459 ns at ss), and the fast corner meets both limits
  (1.703 ns and 1.877 ns). The distributions of runs R12, R15 and R16 and
  trials T1 to T14 all missed the insertion limit.
- The block places 51,827 cells against the 35,000 first planned, within
  the 52,000 that the plan's "Size" section derives from R12's cell classes.
- Power, the IR drop and every SRAM timing figure rest on the macros'
  typical-only views and are estimates.
- The ``scan_en`` tree is slow. On R18's layout its farthest pins, in the
  clk_adc controller, were 11.3 ns of buffers from the port at ss, and that
  delay was not measured on R24. The test program may therefore change
  ``scan_en`` only in a 1 ns window after scan_clk falls (bonham-llr plan,
  "Test-program rules"). That window leaves +0.478 ns of setup slack at ss
  (see "Scan port timing").
