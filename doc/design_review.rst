bonham-llr design review
========================

The plan was reviewed before design work by working concrete cases through it:
ordinary operation, limits, errors and mode changes, and the budgets. Each
finding below has its failing case, its severity, the fix now in ``plan.rst``
or ``interface.rst`` (or the reason for none), and the test or run that covers
it. Bench runs are named by their plusargs. The status gives the result of the
last run that covers the item.

The statuses below are those of run R24, release 1.2: ``make signoff`` at
commit 80a5b42 in the clone of run R23, whose synthesis, placement, tree and
routing it keeps, with the ECO stage, the design's own checks and sign-off
run again. Sign-off gives SIGNOFF PASS with the release bars. Of the
design's own checks only the clock report's insertion at ss fails (DR-5).
In R24 every bench run passes on the RTL and on the synthesized and routed
netlists, and at seeds 1 to 5. An item that R24 does not cover keeps the run
that last did.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 19 8

   * - item
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - DR-1
     - A source 0.1% fast filled the 2,048-word ring during a line. The writer
       resumed only at the next detected sync, so the next line lost its
       pre-edge samples and its descriptor. With the FIFO empty the release
       pointer then stopped until reset.
     - high
     - A 32-sample delay line ahead of the writer, a per-word chase against the
       release count, the dropped line's slot reused at once and writing resumed
       at the next accepted edge. Each overrun costs one line.
     - ``+test=overrun`` (source 1% fast, reader held, several overruns),
       ``+test=sources`` and ``+test=backlog_drain`` (no sync for 192 us,
       then a normal signal)
     - passes (bench, run R24)
   * - DR-2
     - A 922-word line in a 2,048-word ring could start at any word, so nine
       lines in ten spread over four macros per channel instead of two.
     - high
     - Two slots per channel, one line per slot from word 0, guard words
       written to both slots.
     - RTL slot assertion in every bench run, exact-output checks of
       ``+test=pal_workload`` and ``+test=ntsc_workload``
     - passes (bench, run R24)
   * - DR-3
     - The scan leg's enable was synchronized in scan_clk. At shift to capture
       two slow scan_clk edges still reached the adc and pix flops, and at
       capture to shift the cfg domain shifted two bits that the others missed.
     - high
     - The scan leg's enable is ``scan_en & scan_mode`` without a synchronizer,
       ``scan_en`` changes only while scan_clk is low, and only the trigger and
       the "scan leg closed" flag are synchronized.
     - ``tests/controller``, pulses counted in each domain around every
       ``scan_en`` edge and trigger, scan_clk running and stopped, eight phase
       offsets or more
     - passes at 10 offsets at commit fa895f9, and
       ``tests/controller_routed`` passes 20 of 20 runs at ss and at ff on
       run R24's routed layout
   * - DR-4
     - After an even number of writes both toggles were 0. An adc reset put
       the shadow back to PAL with nothing to reload while the register read
       NTSC. A write during a pix reset was lost, and a status read across one
       returned the old value.
     - high
     - Each handshake is reset as a pair from both sides, the cfg side reloads
       a domain after its reset, accesses to it wait for the reload, and a
       write made during the reset is delivered by it.
     - ``+test=resets``, ``+test=register_port`` (both toggle parities against a
       reset at each handshake phase, a write and a status read in the first
       cycle after each reset)
     - passes (bench, run R24)
   * - DR-5
     - With clock pins anywhere and no trunk plan, the farthest clk_adc sinks
       were 2.85 mm away, and insertion was 3.46 ns at ss before extraction and
       3.63 ns derated, against 3.5 ns.
     - high
     - Clock pins at mid-height with the controllers beside them, scripted
       ``clkbuf_16`` trunks, horizontal runs on met3 and vertical on met4.
       Estimate 2.83 ns for clk_adc and 3.08 ns for clk_pix at ss.
     - trial tree after placement, then the project's clock script after the
       tree and after routing at both corners
     - open: routed (run R24) at ss in func and capture, clk_adc 3.97 to
       4.47 ns and clk_pix 4.51 to 4.97 ns. Skew is 0.494 and 0.459 ns,
       within 0.6 ns in every mode, and the fast corner meets both (1.49 to
       1.70 ns and 1.68 to 1.88 ns). A fourth attempt, with NAND controller
       legs after trials T15 to T19 (``runs/t15_clock_trials.rst``), met the
       limit on run R21's routed tree before the ECO stage's balance step,
       whose reroute of 109 nets failed, so it did not land
       (``runs/r21_route.rst``).
   * - DR-6
     - The writer divided by its own beat count and the reader counted beats
       from its own copy, one or two lines later. After a change from NTSC to
       PAL a line with step 1.611 was read for 1,728 beats, and its last window
       reached 22 samples past the trailing edge.
     - medium
     - The descriptor carries the standard and the mode latched at the line's
       own edge, and the reader takes them only from there.
     - ``+test=standard_change``
     - passes (bench, run R24)
   * - DR-7
     - A clk_pix register loaded only at a line start. With no video, a second
       write to it either hung the port or changed data under a pending load.
     - medium
     - A staging register in the target domain acknowledges within a bounded
       round trip, and the working copy loads at the next line boundary or at
       once when the domain is idle.
     - ``+test=register_port``, repeated writes with and without video, value
       and first line checked
     - passes (bench, run R24)
   * - DR-8
     - The master drops ``cfg_req`` one edge after ``cfg_ack``, so the block
       sampled the old request again and its acknowledge was taken for the
       master's next access.
     - medium
     - The block ignores ``cfg_req`` at the first edge after ``cfg_ack``, as
       ``interface.rst`` states.
     - ``+test=register_port``, back-to-back accesses, a write right after a
       status read, a read right after a write to one address
     - passes (bench, run R24)
   * - DR-9
     - Logically exclusive clock groups between clk_adc and clk_pix in capture
       removed the bound from every crossing, and sign-off's ``constrained``
       check failed.
     - medium
     - Capture keeps the func mode's maximum delay and hold exclusion on every
       crossing, with the written reason that the controllers pulse in separate
       windows. No clock groups.
     - ``signoff run --only timing`` in capture, ``constrained`` and
       ``exceptions`` clean
     - ``constrained``, ``exceptions`` and ``crossings`` pass in all modes on
       the routed layout, with a reason for each of the 57 exceptions
       (run R24)
   * - DR-10
     - A 70 um read channel has 82 usable met3 tracks against the 126 to 134
       planned nets, and the middle write channel 58 against about 75.
     - medium
     - Each slot's two rows hold a whole line per column with the even/odd
       word select beside the macros, so a read channel carries one word per
       column per cycle. One write bus per column, a track budget for every
       channel and mouth (worst 81%) and soft blockages over the channels.
     - global-route congestion per channel at the first placement trial, with
       the map committed
     - passes: global routing in run R23, whose routing R24 keeps, ends
       with no overflow on any layer, and R24's routing ends with no
       violation. R16's branch distribution
       first removed the overflow (R12: 514 tracks over, R15: 748). The
       vertical channel is 120 um wide.
   * - DR-11
     - ``addr1`` pins lie on three edges, and the 0.04 ns transition limit on
       the address pins is met only by a ``clkinv_16`` within 30 um, so 144
       pins failed and repair stopped at ss.
     - medium
     - A register or driver beside each pin group, a run-time Liberty copy
       without the limit, the SDC's own limit there, the pins listed as macro
       pins with the reason, ``wmask0`` tied high.
     - sign-off's electrical check after routing
     - the 144 macro pins are held to the SDC's limit and meet it in every
       mode and corner (run R24), and ``electrical`` passes in every mode
       and corner
   * - DR-12
     - Once skew and clock OCV count, a clk_adc stage at ss has about 8.75 ns
       before wire, so seven full-adder levels (8.6 ns) left 0.15 ns.
     - medium
     - Six full-adder levels budgeted per clk_adc stage.
     - placed timing at ss with scan flops, clock gates, OCV and uncertainty
     - routed setup met at ss in func and capture (run R24). The worst
       clk_adc path, in the burst tracker, has +0.920 ns and is the worst
       of func and capture. clk_pix's worst has +3.16 ns.
   * - DR-13
     - The throughput figure counted only lines whose successor was queued when
       they began, which needs a full line of backlog that a two-slot buffer
       never holds.
     - medium
     - Pairs whose second descriptor is queued before the first line's last
       beat, and a workload that holds the reader for a line to create them.
     - ``+test=pal_workload`` and ``+test=ntsc_workload`` print the figures, and
       sign-off's ``goals`` check reads them
     - passes, 3,456 and 3,432 (run R24)
   * - DR-14
     - The limits file allows 70,000 cells, twice the planned 35,000.
     - low
     - Not adopted. The value is a ceiling at twice the estimate, because
       synthesis settings alone move the count by about half. The placed-cell
       count against 35,000 is tracked, with ``TAPS`` as its parameter.
     - placed-cell count in each run record
     - 51,827 placed in run R24 (R12: 52,274). The plan's size is corrected
       from R12 (``plan.rst``, "Size").

Further cases
-------------

A second reading of the plan found four more faults.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 19 8

   * - item
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - DR-15
     - A reset of one domain cleared hand-off flops of the other, running domain
       asynchronously. ``vid_valid`` could then fall at any phase of clk_pix,
       and flops released near a clock edge could go metastable.
     - high
     - A foreign reset passes a two-flop synchronizer and acts as a synchronous
       clear. Each domain's own reset still asserts asynchronously. Toggles
       and pointers that a reset clears at once also cross as data, and no
       receiver uses them. The handshake toggles pass a third flop, and the
       targets sample sent bundles that have no reset (``plan.rst``,
       "Resets").
     - ``+test=resets`` (each reset alone, together and in random sets, at its
       minimum length in mid-traffic), ``+test=register_port`` (target and
       cfg resets at each step of the handshake, target resets in each
       clk_cfg cycle of status reads with video, and an acknowledge during a
       target reset is an error in every access), ``+test=reset_sweep`` (adc
       and pix resets swept one clk_pix cycle at a time ahead of a line's
       start), ``make sync-skew`` (those three runs with synchronizers whose
       first stage may resolve one edge late), ``tests/reset_x``, sign-off's
       crossings check
     - passes in run R24 (the three bench runs on the RTL and both netlists,
       and ``crossings`` in every mode). ``tests/reset_x`` passes at commit
       15f8a7e. ``make sync-skew`` at 15f8a7e passes register_port and
       reset_sweep at seeds 1 to 8, and its resets run fails at seed 3 on a
       capture-test check unrelated to resets (``signoff/pending``)
   * - DR-16
     - A dropped line left a gap in the monotonic word counts. A Gray-coded
       release count cannot cross such a gap, which is a multi-bit jump, unless
       it lags a line behind for every overrun.
     - high
     - The writer rewinds its local count to the dropped line's start. Counts
       stay contiguous, and only the release count crosses.
     - ``+test=overrun``, ``+test=blanking_drop``, ``+test=ratio_sweep``
     - passes (bench, run R24)
   * - DR-17
     - A source 50 ppm fast fills the one-line backlog after about 20,000 lines
       (1.3 s). The overrun rule then drops whichever line is being written,
       usually an active one, and the field shifts by a line.
     - high
     - When the backlog exceeds half a line at a descriptor push, the next
       vertical-interval line is dropped on purpose and counted in
       BLANKING_DROP_COUNT. The overrun rule stays as the fallback.
     - ``+test=blanking_drop``
     - passes (bench, run R24), with one line of 16 dropped
   * - DR-18
     - The scan leg had no interlock with the functional leg. Raising
       ``scan_mode`` and ``scan_en`` while the functional clock ran could open
       the scan leg while the functional leg was still open, giving a merged or
       runt pulse.
     - medium
     - The functional leg closes at its own clock edge, the scan leg's enable
       includes ``~functional_leg_open``, and the test-program rules order
       ``scan_mode``, ``scan_en`` and a 150 ns wait.
     - ``tests/controller``
     - passes at 10 offsets at commit fa895f9, and
       ``tests/controller_routed`` passes 20 of 20 runs at ss and at ff on
       run R24's routed layout

The analysis of the surviving mutants after RTL freeze found one more.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 19 8

   * - item
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - DR-19
     - The backlog flag's clear rule (``backlog <= n_M``) can never act while
       the flag is set. The reader never releases the last word of the line
       before ``M``, so the backlog at a push stays at least ``n_M + 1``. A
       reader that drains during a gap without sync leaves the flag set, and
       the next vertical interval drops a line that was not behind.
     - low
     - The clear rule is ``backlog <= n_M + 5``. At the judgement a drained
       reader shows at most five words of line ``M - 1``, one or two never
       fetched and up to three whose release is still crossing, while a reader
       a line behind shows at least seven (``plan.rst``, "Blanking-interval
       drop").
     - ``+test=backlog_drain`` on ``gap_then_vertical``: the reader is held
       until the flag sets and drains in the gap before lock, ADC_STATUS is
       read after the next push, and the vertical interval that follows must
       lose no line
     - passes (bench, run R24). The frozen RTL fails it, with ADC_STATUS
       0x0004 after the drain and the first line of the vertical interval
       dropped

The ratio sweep runs the two clocks at non-integer ratios around nominal, as
in "Lesson 10: asynchronous FIFO verification", section 3, "Stress test: random
frequency ratios". ``+test=nominal_clocks`` runs all four clocks at their design
periods, and the read-to-output latency assertion in the RTL is active in every
bench run.

Weaknesses of the bench
-----------------------

Runs of the bench at seeds 1 to 5 (``make bench-seeds``) found three faults in
the bench itself, with the RTL behaving as ``interface.rst`` describes. All
three are fixed in the bench, and every run now passes at seeds 1 to 5 and at
the default seed that sign-off uses (run R24, 60 of 60 at seeds 1 to 5).

- ``+test=register_port +seed=3``: the latency check took the time one
  clk_cfg cycle after the acknowledge and compared it with the bound for the
  acknowledge, so a cfg reset released 0.5 to 1 ns after a clk_cfg edge failed
  a correct design. The check now takes the time at which the acknowledge is
  seen.
- ``+test=resets +seed=1`` and ``+seed=2``: a read posted just before a cfg
  reset, but not yet presented, was not abandoned. It went out during the reset
  and was taken as a new access after it, so the IDENT read meant for the
  first cycle after the reset went out late. The master now abandons a posted
  request when the cfg reset falls, as it does one already presented.
- The reader hold expected exactly one more line to start when the hold was
  written during a line, which holds only when the next line is queued before
  the last beat of the line in progress. The bench now checks this against
  ``queued.hex`` and stops with both lines named when it fails. In
  ``+test=pal_workload`` the next line is pushed too close to that beat for the
  check to pass, because the reader keeps up at nominal rates, so the first
  hold of the workload runs is now written while the reader is idle, before the
  first push.

Some limits remain:

- ``queued.hex`` gives a time by which a descriptor has certainly been pushed,
  about 50 AFE samples after the push itself by the model's estimate. A hold
  written during a line therefore has a checked outcome only when the source is
  fast enough, or the reader far enough behind, for the next line to be queued
  by then.
- Sign-off accepts at most twelve bench runs. ``+test=backlog_drain`` took the
  place of ``+test=no_sync``, and the ``no_sync_gap`` case now runs in
  ``+test=sources``.
- ``make bench-seeds`` builds the bench with Verilator as sign-off does, but
  with its own functional models of the six kit cells in the RTL
  (``tests/bench_seeds/cells.sv``). Under Verilator the bench fails with the
  kit's UDP models of these cells.
- The capture test in ``+test=resets`` lowers a clk_pix trigger and raises
  it again one period later, inside the open pair and with no edge of margin.
  When ``make sync-skew`` resolves that rise one edge late, it reaches the
  controller after the pair has closed and starts a second pair, and the
  check fails (seed 3 at skew probability 0.5, commit 15f8a7e). The bench
  expects the rise to be ignored, which holds only while it reaches the
  controller inside the pair (``plan.rst``, "Clock controllers").

In the release run of R24, sign-off's mutant check (patience 16) caught 27
of 30 mutants and 15 of 20 control mutants, and proved four and one others
equivalent (sign-off's ``mutants.csv``). Mutant 95 (``stream_valid``
inverted as the load condition of the line writer's ``delayed_chroma``)
counts as a survivor there because its equivalence proof stopped at its
time limit. In R24's run in the clone, beside another flow run, that proof
completed and the proof of mutant 12 (``total[24]`` of the clamp stuck at 0)
stopped instead, which gave 26 of 30 and 16 of 20. The proofs of mutants 0,
12 and 95 therefore sit near the time limit at patience 16. R22's draw held
mutant 111 (the clear condition of the backlog flag stuck at 0), which
``+test=backlog_drain`` caught. R24 leaves three survivors and four control
survivors beside mutant 95, and no new test was written for them.

The three survivors were analysed on earlier RTL. ``rtl/horizontal_pll.sv``
and ``rtl/reset_sync.sv`` are unchanged since, so the analyses of mutants 5
and 17 still apply. Mutant 14 lies in the register file, whose handshake has
changed.

- Mutant 5 (bit 7 of ``broad_from_predicted``) acts only where a broad pulse
  ends on the sample of a prediction. The specification leaves that order
  open, and ``make_cases.py`` refuses such a case.
- Mutant 14 (a first synchronizer stage of ``pix_cfg_running`` without reset)
  lets the flag rise one clk_pix edge early after a pix reset. A bounded
  proof on the handshake before the request toggles' third flop found that
  this never reaches ``pix_capture`` or ``pix_return``. The proof has not
  been run on the present register file.
- Mutant 17 (the pix controller's reset synchronizer bypassed) delays the pix
  reset release only when ``scan_mode`` toggles during the reset, and the
  specification does not fix that release time.

The four control survivors have not been analysed.

- Mutant 91 inverts ``broad_valid`` where ``broad_from_previous`` loads.
- Mutant 94 holds ``adc_request_seen ^ adc_return`` at 1 in
  ``adc_capture``, so the adc half of the handshake loads the sent bundle
  and the status snapshot at every clk_adc edge while it sees the cfg domain
  running, not only when a request arrives.
- Mutants 104 and 107 hold ``!mix_strobe`` and ``!coefficient_valid`` at 1 in
  the burst tracker's ``drained`` (R22's control survivors 103 and 106).
