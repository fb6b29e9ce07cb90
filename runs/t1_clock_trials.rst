T1 to T12: clock distribution trials at the tree stage
======================================================

Twelve variants of ``flow/clock_trunk.tcl``, each run through the flow's tree
stage (``do-4_1_cts``, three threads) on run R6's placement, the one that R7 to
R9 used. Each was read in a session of its own with the func SDC at ss, the
placement estimate of the parasitics and propagated clocks. Sink arrivals
leave out the controllers' own registers, which hang on the port buffers.
All figures are estimates, and R6's placement still has the clk_pix
registers west of the array that ``flow/domain_sides.tcl`` now moves, so
clk_pix reads late in every trial. Run R7's routed clk_adc came out 0.08 ns
earlier than its tree-stage estimate.

Trials
------

=====  ===================================================  ===============  ===============  =========
trial  distribution below the trunk                         clk_adc (ns)     clk_pix (ns)     worst
                                                                                              slew (ns)
=====  ===================================================  ===============  ===============  =========
T1     branch tree, 2 levels of 5 equal slices              4.23 to 4.60     4.10 to 4.47     0.76
T2     branch tree, 3 levels of 3 (adc) and 4 (pix)         4.14 to 4.52     4.46 to 4.95     0.63
T3     T1 with the trunk ending at the sinks' centroid      4.38 to 4.75     4.20 to 4.59     0.76
T4     quadrant buffers at the trunk's end, 4 taps each     3.43 to 3.80     3.51 to 3.87     0.87
       (runs R7 to R9, commit 49b9aca)
T5     T4, last inverter at the trunk's end, 2 taps each    3.70 to 4.04     3.81 to 4.15     0.85
T6     T4 with a buffer at the centre of each group         3.81 to 4.21     3.93 to 4.42     0.82
T7     T4, two last inverters at the trunk's end, 3 taps    3.33 to 3.70     3.51 to 3.85     0.86
T8     T4 with groups cut at 0.25 pF of estimated load      3.64 to 3.99     3.80 to 4.20     0.79
T9     T7, repeater 400 um short of each group beyond       3.57 to 4.05     3.64 to 4.08     0.72
       800 um
T10    T7, repeater halfway to each group beyond 700 um     3.57 to 3.93     3.64 to 4.08     0.68
T11    T10, groups beyond 700 um of two taps                3.61 to 3.99     3.71 to 4.14     0.59
T12    T11 with a repeater on every group, among its taps   3.62 to 3.99     3.80 to 4.14     0.59
       when they are near
=====  ===================================================  ===============  ===============  =========

The worst slew is the worst output of the distribution's own buffers
(trunk, branch, quadrant, repeater); the tree builder's leaves stay below
0.17 ns in every trial.

Cause and choice
----------------

A clkbuf_16 stage costs about 0.25 ns at light load and 0.5 to 1.0 ns when
it drives a millimetre of wire or takes a slow input. The controller and
the trunk use 1.6 to 1.7 ns before the distribution starts, and the tap
buffer with the tree builder's two levels another 0.75 ns. That leaves
about 1 ns for the distribution itself within 3.5 ns.

- The branch trees (T1 to T3) add a stage on every path, and their upper
  nets span a fifth to a third of the domain, so each stage costs 0.4 to
  0.8 ns. They end 0.8 ns after T4.
- T4 is the fastest single structure, one stage from the trunk's end to the
  taps, but its quadrant nets reach taps up to 1.8 mm away on single wires
  and break the 0.5 ns slew limit (0.87 ns here, 1.27 ns routed in R7).
- Splitting the trunk's last inverter (T7) takes 0.1 ns off clk_adc.
- A repeater on the far groups (T9 to T11) brings the worst slew from
  0.86 to 0.59 ns at the cost of about 0.3 ns of insertion on those paths.

- A repeater on the near groups too (T12) gives every path the same stages
  at no cost in insertion.

Run R10 takes T12, since the slew limit is a sign-off item, and runs on the
new placement with each domain on its own side of the array. At this
estimate it stays about 0.4 ns above the 3.5 ns insertion limit at ss.

Not checked
-----------

The trials were not routed, and shift and the fast corner were not read.
