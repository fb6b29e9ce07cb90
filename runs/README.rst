Runs
====

Each row is one run of the flow on the full design. Slack is setup at the
slow corner (ss, 1.60 V, 100 C) with the func SDC, its 5% derates and 3%
uncertainty, on placement parasitics with ideal clocks unless the row says
otherwise. Hold at placement is not meaningful with ideal clocks and is left
out. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk_adc / clk_pix / clk_cfg (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - S1
     - f489456
     - synthesis, TAPS 10
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 40,113 synthesized
     - 301,844
   * - P2
     - 376d93a
     - placement, trial tree, global route
     - +1.07 / +2.69 / +12.07
     - 0
     - not judged
     - 15 gcells over by one
     - not run
     - 38,293 synthesized, 46,092 placed
     - 293,152 synthesized
   * - P3
     - d200853
     - placement, trial tree
     - +1.12 / +2.61 / +12.03
     - 0
     - not judged
     - not run
     - not run
     - 46,411 placed
     - 435,350 placed
   * - R3
     - work tree after d200853
     - tree, global route (stopped)
     - not timed
     - not timed
     - 183 hold buffers after the tree
     - 1,057 gcells, 1,771 tracks
     - not run
     - not counted
     - not counted
   * - R4
     - c2c3b4b and work tree
     - trunks, global route (stopped)
     - not timed
     - not timed
     - 3 hold buffers after the tree
     - 173 gcells, 240 tracks
     - not run
     - not counted
     - not counted
   * - R5
     - 6e20b0b and work tree
     - routed (sign-off on a renamed copy)
     - +1.12 (setup, ss, whole design)
     - 0 in func
     - +0.05 func, -1.61 shift
     - 221 gcells, 227 tracks
     - 0 router, 0 DRC markers
     - 50,562 placed
     - 492,670
   * - R6
     - 0ba2ef1
     - routed, GDS, full sign-off
     - see r6_signoff.rst
     - 0 in func
     - -1.84 shift (ss)
     - as R5
     - 0 router
     - as R5
     - as R5

   * - R7
     - 23de1d2
     - routed, GDS, full sign-off
     - +1.05 (setup, ss, whole design)
     - 0 in func
     - -0.056 func (ff), -0.099 shift (ff)
     - 382 tracks
     - 0 router, 0 DRC markers
     - 51,301 placed
     - 503,084
   * - R8
     - 666f984
     - routed, GDS, full sign-off
     - +0.63 (setup, ss, whole design)
     - 0 in func
     - -0.011 shift (ff), func meets
     - not read
     - 0 router, 0 DRC markers
     - 51,553 placed
     - 506,080
   * - R9
     - 29faeb8
     - routed, GDS, full sign-off, recorded
     - +1.07 (setup, ss, whole design)
     - 0 in func
     - -0.053 shift (ff), func meets
     - 403 tracks
     - 2 router (a met2 short with an SRAM), 0 DRC markers
     - 51,707 placed
     - 506,931
   * - R10
     - 7158c66
     - tree, global route (stopped)
     - not timed
     - not timed
     - not judged
     - 27,604 tracks
     - not run
     - 44,830 placed (before the tree)
     - not read
   * - R11
     - 20aa3f1 tree stage on R9's placement
     - tree, global route, detailed route (stopped)
     - not read
     - not read
     - not read
     - 1,283 tracks
     - 268 router after the third pass (stopped)
     - not read
     - not read
   * - R12
     - 1dcd8bd
     - routed, GDS, full sign-off, recorded
     - +0.73 (setup, ss, whole design)
     - 0
     - meets in every mode (+0.022 at ff)
     - 514 tracks
     - 0 router, 0 DRC markers
     - 52,274 placed
     - 512,151
   * - R12b
     - 1dcd8bd, macros 1.27 um above the grid
     - global route (stopped)
     - not read
     - not read
     - not read
     - 480 tracks
     - not run
     - not counted
     - not read
   * - R13
     - 498d372 (branch trial-r13), macro tops 0.1 um below the grid
     - routed, GDS, partial sign-off
     - +0.65 (setup, ss, func)
     - 0
     - meets in every mode (+0.072 at ff)
     - 340 tracks
     - 0 router, 0 DRC markers, 5 antenna nets
     - not counted
     - not read
   * - R14
     - 875334a
     - tree, global route (stopped on overflow)
     - not timed
     - not timed
     - not judged
     - 756 tracks
     - not run
     - not counted
     - not read
   * - R14b
     - 875334a with R12's clock repeaters
     - tree, global route (stopped on overflow)
     - not timed
     - not timed
     - not judged
     - 370 tracks
     - not run
     - not counted
     - not read
   * - R15
     - 6f31ef8 (placement), da1c8e1 (route), fcf5c68 (ECO, sign-off)
     - routed, ECO, GDS, full sign-off, recorded
     - -0.272 (setup, ss, func and capture, one endpoint)
     - -0.272
     - meets in every mode (+0.081 at ff)
     - 748 tracks
     - 0 router, 0 DRC markers, 0 antenna nets
     - 52,158 placed
     - 529,313
   * - R15b
     - 6f31ef8 and da1c8e1 with R12's clock repeaters
     - routed, GDS, partial sign-off, ECO
     - -0.314 (setup, ss, func), +0.077 after the ECO by its own timing
     - -1.675 in func before the ECO
     - meets (+0.092 at ff)
     - 439 tracks
     - 0 router, 0 antenna nets
     - not counted
     - not read
   * - R16
     - 6f31ef8 (R15's placement), 1ff1e23 (tree and route), 5c57c67 (ECO, sign-off)
     - routed, ECO, GDS, full sign-off, recorded
     - +0.138 (setup, ss, func and capture)
     - 0
     - meets in every mode (+0.109 at ff)
     - none
     - 0 router, 0 DRC markers, 0 antenna nets
     - 51,642 placed
     - 520,081
   * - R16a
     - R15's tree with R16's shift session
     - routed, GDS
     - not read
     - not read
     - not read
     - 545 tracks
     - 0 router, 1 antenna net
     - not counted
     - not read
   * - R17
     - R16's tree, setup margin 0.4 ns after global routing
     - routed, GDS
     - +0.404 by the repair's own timing on the global routes
     - not read
     - not read
     - none
     - 0 router, 1 antenna net
     - not counted
     - not read
   * - R18
     - R16's routed database, c6190b2 (ECO with clock balance), 42bf39d (sign-off)
     - ECO, GDS, full sign-off, recorded
     - +0.138 (setup, ss, func and capture)
     - 0
     - meets in every mode (+0.068 at ff)
     - none (R16's routing)
     - 0 router, 0 DRC markers, 0 antenna nets
     - 51,652 placed
     - 520,134
   * - R19
     - 42bf39d, clean checkout
     - synthesis to GDS, ECO, full sign-off
     - +0.138 (setup, ss, func and capture)
     - 0
     - meets in every mode (+0.068 at ff)
     - none
     - 0 router, 0 DRC markers, 0 antenna nets
     - 51,652 placed
     - 520,134
   * - R20
     - 7f9c1cc, work tree (NAND controller)
     - synthesis to global routing (stopped)
     - not timed
     - not timed
     - not judged
     - 232 tracks (163 on met3)
     - not run
     - not counted
     - not counted
   * - P4
     - R20's synthesis, 156d7c4's channel blockages
     - floorplan to global routing
     - +0.116 (repair estimate after global routing)
     - 0
     - not judged
     - none
     - not run
     - 50,235 after global routing
     - not counted
   * - R21
     - 156d7c4, clean checkout
     - routed; ECO stage stopped at its balance step
     - -0.058 (ECO stage's own timing, ss, before repair)
     - not summed
     - +0.374 at ss (ECO stage's own timing)
     - none
     - 0 router before the ECO stage, 95 after its balance step
     - not counted
     - not counted
   * - R22
     - b9819e9 (tree of fa895f9), clean checkout
     - synthesis to GDS, ECO, full sign-off, release 1.1
     - +0.138 (setup, ss, func and capture)
     - 0
     - meets in every mode (+0.068 at ff)
     - none
     - 0 router, 0 DRC markers, 0 antenna nets
     - 51,652 placed
     - 520,134
   * - R23
     - 82d823d to routing, 15f8a7e for the ECO stage and sign-off, in a clone
     - synthesis to GDS, ECO (third attempt), full sign-off
     - +0.930 (setup, ss, func and capture)
     - 0
     - meets in every mode (+0.078 at ff)
     - none
     - 0 router, 0 DRC markers, 0 antenna nets; 4 slew pins on scan_clk at ss
     - 52,044 placed
     - 523,747
   * - R24
     - 80a5b42 for the ECO stage and sign-off, on R23's routed database, in
       R23's clone
     - ECO (clock step rerouted in a fresh session), full sign-off, release
       1.2
     - +0.920 (setup, ss, func and capture); +0.476 (shift, scan_en)
     - 0
     - meets in every mode (+0.064 at ff)
     - none
     - 0 router, 0 DRC markers, 0 antenna nets, 0 electrical pins
     - 51,827 placed
     - 518,350

The trial E1 (``e1_eco_trial.rst``) repaired hold on R6's routed database
and could not route the result. Run E2 (``e2_eco_stage.rst``) is the scripted
ECO stage, ``make eco``, on R9's routed database: hold only, it closed shift
hold and routed to 0 violations. Trials T1 to T12 (``t1_clock_trials.rst``)
compared clock distributions at the tree stage on R6's placement, and T13
(in ``r12_signoff.rst``) grouped the repeaters' taps by channel on R9's.
Run E3 (``e3_eco_antenna.rst``) tried buffers beside the SRAM pins that R12
left over the antenna rule, and could not route them without shorts. Trial
T14 (in ``r15_signoff.rst``) carried the trunk across the array once on R15's
placement, at the tree stage and global routing only. R16a and R17 are
recorded in ``r16_signoff.rst``, and R19, which rebuilt R18 from a clean
checkout, in ``r18_signoff.rst``. Trials T15 to T19 (``t15_clock_trials.rst``)
compared shorter clock paths at the tree stage on R15's placement, and runs
R20 and R21 and trial P4 (``r21_route.rst``) built the NAND controller on the
branch ``insertion-attempt-4``. R22 (``r22_signoff.rst``) is release 1.1. R23
(``r23_signoff.rst``) builds the register port of this tree on a new layout
and is not signed off: sign-off's ``electrical`` check fails on the scan_clk
tree at ss. R24 (``r24_signoff.rst``) is release 1.2: the ECO stage takes out
the tree builder's root buffer beside every tap and repeats scan_clk's long
wires, on R23's routed database.

Records: ``s1_synthesis.rst``, ``p2_placement.rst``, ``p3_placement.rst``,
``r3_global_route.rst``, ``r4_global_route.rst``, ``r5_route.rst``,
``r6_signoff.rst``, ``r7_route.rst``, ``r8_route.rst``, ``r9_signoff.rst``,
``r10_global_route.rst``, ``r11_route.rst``, ``r12_signoff.rst``, ``r13_route.rst``,
``r14_global_route.rst``, ``r15_signoff.rst``, ``r16_signoff.rst``, ``r18_signoff.rst``,
``r21_route.rst``, ``r22_signoff.rst``, ``r23_signoff.rst``, ``r24_signoff.rst``, ``t1_clock_trials.rst``, ``t15_clock_trials.rst``, ``e1_eco_trial.rst``, ``e2_eco_stage.rst``, ``e3_eco_antenna.rst``.
