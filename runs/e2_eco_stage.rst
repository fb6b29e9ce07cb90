E2: scripted ECO stage on R9's routed database
==============================================

``flow/eco.tcl`` repairs a routed database in the flow's own environment and
routes the change incrementally. ``make eco`` runs it once for each step of
``ECO_STEPS``. A step names one mode and one corner and gets its own openroad
session, with parasitics that ``scripts/write_views.tcl`` extracted from that
step's input. Each session does the following:

- It reads the mode's SDC with the tree built, then the corner's libraries
  and SPEF.
- It removes the filler cells and records every cell's master and pin boxes.
- It runs ``global_route -start_incremental``, then ``repair_design`` (slow
  steps only, 10% margins) and ``repair_timing -hold`` (0.05 ns margin).
- It legalizes with every untouched cell locked.
- It destroys the wires of every net that reaches a new cell or a moved pin,
  and then runs ``global_route -end_incremental``.
- It runs ``detailed_route`` with the route stage's arguments, followed by
  antenna rounds until the input's antenna count is reached, then places
  the fillers again.

A session that changes nothing writes no database. The flow's final report
and GDS steps run on the last database. Four threads were used throughout.

One corner a session
--------------------

The first version loaded both corners in one session. Hold at ff then read
+0.052 ns on R9 in shift, where sign-off reads -0.053 ns. The shift SDC
counts the scan port budgets from scan_clk's mean arrival, and with both
corners loaded that arrival is the slow corner's. With only the fast corner
loaded, the session reads -0.073 ns on R9.

DRT-1231 on the reload
----------------------

E1's reload with no change was a plain ``openroad`` session. It ran
``read_db`` on R6's ``5_2_route.odb`` followed by ``detailed_route -verbose 1
-droute_end_iter 1``, and it stopped in the first iteration::

    [ERROR DRT-1231] Pin u_register_file.adc_return$_DFFE_PN0P_/RESET_B does not have access point

The route stage loads the database through the flow's ``load_design``
(libraries, SDC, ``setRC.tcl``) and runs
``detailed_route -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5``. It
gets its layer range from the database. On reload, R9's block still holds
met1 to met4 for signals and met3 to met4 for clocks, and all of its 374,244
guides. We reloaded R9's ``6_final.odb`` through ``make ... run`` in the
flow's environment, removed the fillers, and ran the route stage's
``detailed_route`` with no change. The router finished at 0 violations in
5.4 minutes, without DRT-1231. The pin access summary shows 4 standard-cell
pins without an access point in every session: R9's route stage, E1's
reload and each ECO session. In the router's source, DRT-1231 is raised
when a worker takes up a net whose pin has no access point inside that
worker.

The same reload of R6's ``5_2_route.odb`` in the flow's environment (without
the SDC, which the router does not read) stopped after 337 s on the same
pin, at the same 70% of the first iteration. The cause is therefore R6's
database and not the session's settings. The libraries, the layer range,
the routing arguments and the thread count had no part in it. In R6 the
router finds no access point for the flop's RESET_B pin within the worker
that takes up its routed net, and R9's reload met no such pin. Why R6's
route stage could still route that pin in its own session was not traced.

The workaround from the tool notes works here. In a third reload we
destroyed the wire of that pin's net (``net22960``) and left its guides in
place. The router then passed the first iteration with 4 violations and
ended at 0 after the second, in 435 s. ``flow/eco.tcl`` does not do this on
its own. A session that meets DRT-1231 stops, and the flagged net's wire
must be added to the destroyed ones by hand.

Traps met on the way
--------------------

- ``repair_antennas`` reroutes the diode nets globally, and on this
  congested design it marks 540 guides as congested. ``detailed_route`` then
  refuses every guide (``DRT-0352 Input route guides are congested``). The
  flow allows congestion in every global route, so the script writes those
  guides again unmarked before each detailed route.
- In R9 the route stage had placed antenna diodes against three ``conb_1``
  cells, which breaks their padding (``DPL-0011``). ``check_placement``
  therefore runs without the ``conb_1`` padding. New cells are padded by one
  site while they are legalized, and the padding is cleared before the
  fillers go in.
- ``sta::max_fanout_violation_count`` crashed the session (signal 11 in
  ``CheckFanouts::check``), so the session reports do not count fanout.

Runs
----

E2a repaired slew and capacitance, then hold.
``make eco ECO_ODB=.../r9/6_final.odb ECO_VARIANT=eco1`` ran the steps
``func:slow shift:fast capture:fast func:fast``. The script of that run also
repaired slew at ff, and its ``shift:fast`` step put in 44 buffers for that
before it failed the placement check after the fillers (the padding above).
The remaining steps were then run again with the present script, as
``ECO_VARIANT=eco2`` on ``eco1/eco_func_slow.odb``.

===============  ===========================================================
step             result
===============  ===========================================================
func, slow       291 slew pins before. Repair put in 38 buffers and resized
                 25 cells, and 135 nets were routed again, among them one
                 clock leaf net (``clknet_1_1__leaf_clk_pix_tap_19``),
                 whose flop was resized. Detailed routing went from 1,537
                 to 0 violations in seven iterations. Antenna nets went
                 from 20 to 8 to 2 in two rounds (127 and 44 diodes),
                 against 7 in R9. The step took 29 minutes.
shift, fast      hold -0.063 ns at ``u_line_handoff.entry[3][77]`` SCD
                 before, +0.059 ns after one hold buffer. Two nets were
                 routed again, with 0 violations. The step took 8 minutes.
capture, fast    worst hold +0.084 ns, no change
func, fast       worst hold +0.084 ns, no change
===============  ===========================================================

E2a broke setup, slew and capacitance. ``repair_design`` runs on read-in
parasitics, and the nets that it creates have none::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

It therefore sized its repeaters as if they had no wire to drive. Sign-off
found ``wire28149`` (``clkbuf_1``) on 220.9 fF with 4.02 ns of slew, which
puts the reset synchronizer's path into ``u_line_handoff.descriptor_out``
4.14 ns over its budget at ss. The antenna diodes added to the same long
nets reach 5.12 ns. The slow steps were then taken out of the default
``ECO_STEPS``.

E2b repaired hold only. It was run as ``make eco ECO_ODB=.../r9/6_final.odb
ECO_VARIANT=eco3`` with the default steps.

===============  ===========================================================
step             result
===============  ===========================================================
shift, fast      hold -0.073 ns at ``u_line_handoff.entry[3][77]`` SCD
                 before, +0.052 ns after one hold buffer. Two nets were
                 routed again. The router went from 2 violations (R9's met2
                 short at ``u_macro_r1_chroma``) to 0. There were 7 antenna
                 nets, as in R9, and no antenna round ran. The step took
                 10 minutes.
capture, fast    worst hold +0.084 ns, no change
func, fast       worst hold +0.084 ns, no change
===============  ===========================================================

The whole target, with the final report and GDS, took about 16 minutes.

Sign-off
--------

``signoff run signoff/bonham_llr.toml --only slack,electrical -D
results=.../eco2`` (or ``eco3``) ``--out build/signoff-eco -j 4``. Each
folder holds ``6_final.odb`` and ``6_final.gds`` from the flow's final
steps and ``1_2_yosys.v`` from R9. The R9 column is R9's recorded sign-off.

======================  ===================  ===================  ===================
check                   R9                   E2a (eco2)           E2b (eco3)
======================  ===================  ===================  ===================
setup, func/capture ss  +1.073 ns            -4.142 ns, 58        +1.073 ns
                                             endpoints
hold, func/capture      +0.40 / +0.146 /     +0.41 / +0.146 /     +0.40 / +0.146 /
ss / tt / ff            +0.083 ns            +0.084 ns            +0.083 ns
setup, shift ss         +6.247 ns            +6.248 ns            +6.247 ns
hold, shift ss          +0.155 ns            +0.413 ns            +0.404 ns
hold, shift tt          -0.023 ns, 1         +0.079 ns            +0.067 ns
                        endpoint
hold, shift ff          -0.053 ns, 1         +0.047 ns            +0.041 ns
                        endpoint
slew pins ss / tt / ff  291 / 64 / 4         708 / 187 / 107      291 / 64 / 4
capacitance pins ss     1 (SRAM dout1,       16 (``wire28175``    1 (as R9)
                        27.76 fF)            282 fF)
======================  ===================  ===================  ===================

For E2b, every slack item passes. The slack check fails only because the
pending row for shift hold now has nothing under it. Electrical is
unchanged from R9: the worst pins are the clk_adc cross buffer's input
(1.33 ns) and ``scan_out[4]`` (1.16 ns), and the SRAM ``dout1[29]`` pin is
0.2 fF over its limit.

Open points
-----------

- The signal-net slew misses of R9 (``scan_out[4]`` at 1.16 ns, the
  write-data registers beside ``u_macro_r0_chroma``) are not repaired.
  ``repair_design`` in the ECO needs parasitics for the nets that it creates.
  One option is ``estimate_parasitics -placement`` for those nets only.
  This was not tried.
- Why R6's route stage could route the pin that its reload cannot reach
  was not traced.
- Hold at tt is not loaded in any session. The ff repair and its margin are
  relied on there.
- R9's route log ends every detailed route with 2 violations, a met2 short
  between ``net24567`` and ``u_line_buffer.u_macro_r1_chroma/u_sram``, while
  ``r9_signoff.rst`` records 0 router violations.
- Sign-off ran only slack and electrical. DRC, LVS, antenna and the
  routing check were not run on the ECO's layouts.
- The ``eco`` target's last line was changed after E2a, since ORFS's
  ``do-6_final.sdc`` wants a ``5_route.sdc``. E2a's final report and GDS
  were started by hand with the command that the target now runs.
