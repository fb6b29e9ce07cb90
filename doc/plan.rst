bonham-llr plan
===============

bonham-llr is the line-locked resampler of the composite-video decoder. It takes
the two free-running 10-bit AFE channels at 86.4 MS/s, halves their rate, stores
each line in SRAM, times the line's sync edges and colour burst, and then
resamples the stored line to exactly 1,728 (PAL) or 1,716 (NTSC) beats. A beat
is one luma and one chroma sample at the same position. The output feeds the
comb filter and the chroma demodulator.

The block is one flat level, ``bonham_llr``, in sky130hd with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Its ports, registers and the
behaviour seen at them are specified in ``interface.rst``. This document
specifies what happens inside, and the floorplan, clocking and budgets that
carry it.

Data flow
---------

- Each AFE channel (``afe_luma``, composite or luma, and ``afe_chroma``) passes
  a half-band decimator on clk_adc. The decimated rate is 43.2 MS/s, one sample
  pair every two clk_adc cycles.
- The sync separator and the horizontal PLL work on decimated luma. They time
  each leading sync edge to 1/65,536 of a decimated sample, track the line
  length, replace a missing sync by a predicted edge, find the field from the
  broad pulses and report lock.
- The burst tracker measures each line's burst phase against a subcarrier NCO.
- A delay line of 32 decimated samples per channel feeds the line writer, which
  packs three samples into a 32-bit word and writes each line into one of two
  slots of the line buffer.
- Once a line's trailing edge is known, the writer divides the line length by
  the beat count and pushes a line descriptor into a four-entry asynchronous
  FIFO.
- The reader on clk_pix takes the descriptors in order. A phase accumulator
  walks the stored line, and a polyphase interpolator that alternates between
  luma and chroma produces one sample per clk_pix cycle.
- Configuration lives in clk_cfg registers, which reach the other domains
  through toggle handshakes.

Sample formats
--------------

AFE samples are 10-bit unsigned. The composite and luma test signals have their
sync tip at 64, blanking at 256 and white at 940. Chroma on the S-video input
is centred on 512. Stored and output samples are 10-bit unsigned.

The decimated sample index ``m`` counts from 0 after the adc reset and is kept
as a 16-bit counter (``sample_index``). It wraps every 1.52 ms, about 24 lines,
so all index arithmetic is modulo 65,536 and every difference we use stays
below 32,768.

Half-band decimator
-------------------

``x[n]`` is the AFE sample captured at the n-th clk_adc edge after the adc
domain leaves reset. If ``rst_adc_n`` rises between edges e0 and e1, at least
1 ns before e1, the reset synchronizer releases at e2 and the decimator's input
register captures ``x[0]`` at e3. Samples before ``x[0]`` count as zero. The
coefficients sum to 16,384::

    c[0..18] = 21, 0, -150, 0, 496, 0, -1348, 0, 5077, 8192,
               5077, 0, -1348, 0, 496, 0, -150, 0, 21

    y[m] = clamp((sum over j = 0..18 of c[j] * x[2m - j] + 8192) >>> 14, 0, 1023)

The shift is arithmetic (floor). The luma and chroma decimators leave reset
together and run in lock-step, so ``y_luma[m]`` and ``y_chroma[m]`` appear in
the same cycle. The sum needs a 26-bit signed accumulator (the sum of the
coefficient magnitudes times 1,023 is 22.9 million). Only inputs near the rails
reach the clamp, whose extremes before clamping are 1,210 and -187.

The response below was computed from the integer coefficients at 86.4 MS/s.
The filter has linear phase and a delay of nine input samples (104.2 ns).

==================================  ==============================
figure                              value
==================================  ==============================
DC gain                             exactly 1
ripple, 0 to 6 MHz                  0.000 to +0.009 dB
ripple, 0 to 12 MHz                 -0.005 to +0.019 dB
-0.1 dB / -1 dB / -3 dB points      14.7 / 17.4 / 19.7 MHz
gain at 21.6 MHz (half band)        -6.02 dB
stopband, 33.2 to 43.2 MHz          -59.6 dB or lower
stopband, 31.2 to 43.2 MHz          -53.4 dB or lower
==================================  ==============================

The band from 37.2 to 43.2 MHz folds onto 0 to 6 MHz after decimation, so video
content is protected by at least 59.6 dB.

Sync separator
--------------

The separator compares decimated luma with the threshold ``T`` (working copy of
SYNC_THRESHOLD, default 160, halfway between sync tip and blanking).

- A candidate starts at sample ``m`` when ``y[m-1] >= T`` and ``y[m] < T`` while
  no pulse is in progress. Its integer edge is ``e = m - 1`` and its fraction is
  ``f = floor(((y[m-1] - T) << 16) / (y[m-1] - y[m]))``, which is below 65,536
  because ``y[m] < T``. A sequential divider computes ``f`` while the pulse is
  being confirmed.
- The candidate is confirmed when luma stays below ``T`` for samples ``m`` to
  ``m + 15``. Confirmation happens at sample index ``e + 16``. A pulse that
  ends earlier is noise and is discarded.
- A pulse ends at the first sample at or above ``T``. Its width ``w`` is the
  number of samples below ``T``. A pulse with ``w >= 400`` (9.3 us) is a broad
  pulse of the vertical interval. Normal syncs are about 203 samples wide and
  equalizing pulses about 101.

The separator registers the decimated stream once and passes it on with its
index (``stream_index``). It reports each confirmed edge as a 16.16 position
(``candidate_edge``) and, when a broad pulse ends, that pulse's own leading
edge (``broad_edge``).

Horizontal PLL
--------------

Positions are 16.16 fixed point in decimated samples, with the integer part
wrapping at 65,536. The nominal line length ``Lnom`` is 2,764.8 samples for PAL
(``0x0ACC_CCCD``) and 2,745.6 for NTSC (``0x0AB9_999A``), chosen by the working
standard bit. The length estimate ``Lest`` (12.16) starts at ``Lnom`` after
reset and whenever the standard changes. The predicted next edge is
``P = Eprev + Lest`` with integer part ``p``.

Search and lock
~~~~~~~~~~~~~~~

While unlocked, the PLL accepts a confirmed edge ``E`` when there is no previous
edge or ``E - Eprev >= 2048.0`` samples (47.4 us), which rejects the
half-line equalizing pulses. If the previous edge exists and
``|(E - Eprev) - Lest| <= 8.0``, the hit count goes up by one, otherwise it
restarts at 1. The PLL locks when the count reaches 8, and the line of that
eighth edge is already flagged locked.

Tracking and missing syncs
~~~~~~~~~~~~~~~~~~~~~~~~~~

While locked, the window is ``e`` in ``[p - 8, p + 7]``. The first confirmed edge
in the window is accepted as measured and clears the miss count. Confirmed
edges outside the window are ignored. If no edge has been accepted when the
sample index reaches ``p + 23``, the PLL accepts ``E = P`` as a predicted edge
and counts a miss. The eighth consecutive predicted edge is still accepted and
emitted, with locked at 0, and the PLL returns to search with the hit count at
zero.

On every accepted edge, measured or predicted, ``Lest`` is updated when both
this edge and ``Eprev`` were measured and the interval is a hit
(``|(E - Eprev) - Lest| <= 8.0``)::

    Lest = Lest + (((E - Eprev) - Lest) >>> 4)     (signed, floor)

Other intervals leave ``Lest`` alone, so a long gap without sync while the PLL
searches does not pull the estimate away from the line length.

and then ``Eprev = E``. The integer part of ``Lest``, the lock state and the
field are status (ADC_STATUS, LINE_LENGTH).

Field and line number
~~~~~~~~~~~~~~~~~~~~~

A broad-pulse event that follows eight accepted lines without one is the first
broad pulse of a vertical interval. With ``d`` the integer part of that pulse's
leading edge minus ``Eprev``, the field is 1 when
``Lest/4 <= d < 3*Lest/4`` and 0 otherwise. The new field and line number 1
apply from the next accepted edge. Otherwise the line number goes up by one per
accepted edge and wraps at 1,024. Lines before the first vertical interval are
numbered from 1 after reset. The edge event carries ``vertical = 1`` when a
broad pulse ended since the previous accepted edge.

Event timing
~~~~~~~~~~~~

Each accepted edge with integer part ``e`` reaches the writer and the burst
tracker by sample index ``e + 23`` at the latest. Measured edges arrive at
``e + 16`` or ``e + 17``, and predicted edges at ``p + 23``. The event carries
the 16.16 edge, the predicted flag, the lock state after this edge, the field,
the 10-bit line number and the vertical flag.

Burst phase
-----------

The burst phase of a line is the phase, at the line's leading sync edge, of the
subcarrier that its burst defines, in units of 1/65,536 of a cycle. A burst
``u(t) = A*cos(2*pi*fsc*t + theta)``, with ``t`` measured from the edge, has the
burst phase ``theta * 65536 / (2*pi)``. One degree is 182 LSB, and the tracker
must agree with the true phase of a clean test signal within 182 LSB.

The source is decimated luma in composite mode and decimated chroma in S-video
mode, taken from the working mode at the line's edge event. The NCO increment
per decimated sample is 440,792,767 for PAL and 355,880,339 for NTSC. For an
accepted edge ``(e, f)``::

    B      = (sum over k = 0..15 of src[e + 216 + k]) >> 4    (composite)
    B      = 512                                              (S-video)
    u[k]   = src[e + 248 + k] - B                             k = 0..77, 11-bit signed
    phi[k] = ((248 + k) * inc - ((f * inc) >> 16)) mod 2^32
    idx[k] = (phi[k] + 2^25)[31:26]
    I      = sum of u[k] * cos_t[idx[k]]
    Q      = sum of u[k] * sin_t[idx[k]]

with ``cos_t[i] = round(511*cos(2*pi*i/64))`` and
``sin_t[i] = round(511*sin(2*pi*i/64))``. Both sums fit in 28 bits. The
baseline window covers 5.00 to 5.35 us after the edge and the burst window 5.74
to 7.52 us, inside the burst of both standards. The table index is rounded, so
the NCO adds no fixed phase offset.

The angle comes from a 16-step CORDIC in vectoring mode on ``x = I >>> 6`` and
``y = (-Q) >>> 6``. If ``x < 0``, both are negated and the angle starts at
32,768. In step ``i`` (0 to 15), with ``y >= 0`` the update is
``(x + (y >>> i), y - (x >>> i), angle + A[i])``, otherwise
``(x - (y >>> i), y + (x >>> i), angle - A[i])``, all from the old values, with
``A[i] = round(atan(2^-i) * 65536 / (2*pi))``. The burst phase is the angle
modulo 65,536. The RTL and the reference model agree bit for bit.

A new edge event before the window completes abandons the measurement, and that
line carries the last valid phase. The CORDIC shifts its operands one place a
cycle, 136 cycles in all, so the result for edge ``e`` is ready 141 clk_adc
cycles (about 71 samples) after the tracker takes sample ``e + 325``, long
before the line's descriptor is pushed.

Line writer and line buffer
---------------------------

Delay line and packing
~~~~~~~~~~~~~~~~~~~~~~

A delay line of 32 decimated samples per channel sits ahead of the writer, so
when the live index is ``m`` the writer handles sample ``m - 32``. The length
is the latest edge event (``e + 23``) plus the eight guard samples ahead of the
edge, plus one sample so that the event arrives before the writer reaches
sample ``e - 8``.

Samples are packed three to a word by a global lane counter,
``lane = m mod 3``, counted from reset over the unbounded index. Lane 0 goes to
bits 9:0, lane 1 to bits 19:10 and lane 2 to bits 29:20. Bits 31:30 are zero and
are tied low at the macros. A word is complete after its lane-2 sample. Because
packing is global, a word written to both slots at a line boundary is the same
word, and the writer drives both slots' data from its one packing register.
Each column therefore has a single 30-bit write bus.

Slots and guard words
~~~~~~~~~~~~~~~~~~~~~

Each channel has two slots of 1,024 words, and each slot is one line held in two
macros. Line ``L`` with leading edge ``E_L = (e_L, f_L)`` is stored from the word
that holds sample ``e_L - 8`` (word 0) to the word that holds
``e_(L+1) + 8``, where ``E_(L+1)`` is the next accepted edge. The words around
each boundary, about six, belong to both lines and are written to both slots.

Word 0's lane is ``l0 = (e_L - 8) mod 3``, so the edge lies
``l0 + 8 + f_L/65536`` samples into the line. The descriptor gives this as
``edge_word = (l0 + 8) / 3``, ``edge_lane = (l0 + 8) % 3`` and
``edge_fraction = f_L``.

Lines alternate between slot 0 and slot 1. Word ``k`` of slot ``s`` goes to
macro row ``2s + k[0]`` at address ``k >> 1``, with luma in the west column and
chroma in the east column.

A line is dropped when ``len = E_(L+1) - E_L`` exceeds 3,054.0 samples or its
word count would exceed 1,024. The limit is the slot's 3,072 samples less the 16
guard samples and up to two lane offsets. PAL nominal plus 10% is 3,041
samples, so every line of a working source fits.

Word counts
~~~~~~~~~~~

Lines are counted in a 12-bit monotonic word count. Line ``L`` starts at count
``S_L`` and has ``n_L`` words, and the next line starts at ``S_L + n_L`` when
``L`` gets a descriptor. A dropped line rewinds the count, so the next line
starts at the dropped line's start and in its slot. Counts therefore stay
contiguous, and only the release count crosses between the domains. The write
count never leaves clk_adc.

Chase rule and overrun
~~~~~~~~~~~~~~~~~~~~~~

For each slot, ``P_s`` is the start count of the last line in that slot that got
a descriptor, or none since reset or the last hand-off clear. ``R`` is the
release count synchronized into clk_adc. Word ``k`` of a line in slot ``s`` may
be written only when ``P_s`` is none or::

    k < ((R - P_s) mod 4096) < 2560

The writer can thus follow the reader through a slot, which a jittery source
needs because draining a line takes a full nominal line time. The upper bound
is needed. While the reader is still on the line before ``P_s``'s line, ``R`` is
below ``P_s`` and the plain modulo difference is close to 4,096, which would
let the writer overwrite a line that has not been read. With slots strictly
alternating, ``R - P_s`` lies between -1,031 and +2,048 words, so any bound
from 2,049 to 3,064 separates the two cases, and 2,560 is the simplest.

The writer makes the test at one word of each line. When the next line's edge
arrives, line ``L`` has reached the word that holds ``e_(L+1) - 8`` and its
last word ``k_last`` is known. The line is dropped there if it is too long, or
if ``k_last`` fails the chase rule (an overrun). Otherwise its tail is written
with no further test. The reader releases words in order, so a tail that passes
at ``k_last`` cannot be caught later. The test is slightly early, by the six
or so words of the tail.

An overrun line gets no descriptor, OVERRUN_COUNT goes up by one, and writing
resumes at the next accepted edge. The delay line still holds that edge's guard
samples, so the next line is complete and each overrun costs one line. Neither
side ever waits on the other. A line dropped before its end keeps counting its
words without writing them, and it is counted, as an overrun or a blanking
drop, at the next edge's first line word, and only if its length shows that it
would have been stored. A line that is too long anyway is not counted as an
overrun.

Blanking-interval drop
~~~~~~~~~~~~~~~~~~~~~~

A source 50 ppm fast gains one line on the reader every 20,000 lines (1.28 s).
Left to the overrun rule, the loss falls on whatever line is being written,
usually an active one. The writer therefore watches the backlog. At each
descriptor push of line ``M``::

    backlog = ((S_M + n_M) - R) mod 4096

If ``backlog > n_M + (n_M >> 1)``, the backlog flag is set. If
``backlog <= n_M + 5``, it is cleared. While the flag is set, the next line whose
edge event has ``vertical = 1`` is dropped on purpose. It is not written, gets
no descriptor, BLANKING_DROP_COUNT goes up by one and the flag clears. The
first push after the drop belongs to the line that was open during it, whose
backlog does not yet show the dropped line. That push may clear the flag but
not set it, so each backlog event costs exactly one line. With the
reader keeping up at nominal rates the backlog is one line or slightly less at
each push, so the flag stays clear. Vertical intervals are at most 313 lines
apart, and a 50 ppm source gains 0.016 line in that time, so the deliberate
drop always comes first. The overrun rule remains for faster sources. A line dropped
on purpose is not written, so it can never also count as an overrun.

The five words in the clear rule are what a drained reader still shows of line
``M - 1`` when the flag is judged, two clk_adc cycles after the push. We derive
them from the RTL with the built window of eight taps:

- An idle reader has released line ``M - 1`` only up to its last fetch. The
  rest is released when the descriptor of ``M`` reaches the reader, which is
  after the judgement. The last beat's window starts at about
  ``e_M - step - 3`` and ends seven samples later, while the line is stored to
  the word that holds ``e_M + 8``. Five or six samples stay unfetched, which
  is one or two words for every step below two samples a beat. Every stored
  line has such a step, since 3,054 samples over 1,716 beats is 1.78. A wider
  window only shortens this tail, and the early first fetch of a five-word
  window changes only the start of a line.
- A word fetched shortly before the push may not be counted yet. The release
  count follows the fetch through four clk_pix registers (target, ready, count
  and Gray code) and then takes up to four clk_adc periods: one of phase, one
  in case the first synchronizer stage resolves to the old code, and one each
  for the second stage and the binary register. While clk_adc is at least
  as fast as clk_pix, this is at most eight clk_pix cycles, or four beats. The
  fetch moves at most one word a beat, and with a step below two samples, at
  most three words in four beats.

A drained reader therefore shows at most ``n_M + 5``, and one that drained
before the push by more than the crossing time shows ``n_M + 1`` or
``n_M + 2``. A reader a line or more behind still holds all of line ``M - 1``,
at least seven words, so it shows ``n_M + 7`` or more and never clears the
flag. The standard enters only through the beat count, which the step bound
covers, and the input mode does not enter the word counts, so the bound holds
for both standards and both modes.

Step
~~~~

The writer computes the resampling step of line ``L`` while the tail is
written::

    step = floor(len * 2^22 / beats)          (24 bits, 2.22)

``beats`` is 1,728 for PAL and 1,716 for NTSC, from the standard latched at
line ``L``'s own edge. Nominal lines of both standards give 1.6 samples per beat
(6,710,886). A sequential divider takes 24 clk_adc cycles, and the tail after
the next edge's event lasts 17 samples (34 cycles). The descriptor is pushed
once the word that holds ``e_(L+1) + 8`` has been written.

The standard and mode in the descriptor are the working copy latched at the
line's own edge, and the reader takes the beat count and mode only from the
descriptor.

Line descriptor
---------------

The descriptor is the packed ``line_descriptor_t`` of ``bonham_llr_pkg``, 88
bits, in this order from the most significant field.

==============  =====  =================================================
field           bits   meaning
==============  =====  =================================================
slot            1      slot that holds the line
start_count     12     word count of word 0
edge_word       2      word of the leading edge, ``(l0 + 8) / 3``
edge_lane       2      lane of the leading edge, ``(l0 + 8) % 3``
edge_fraction   16     fraction of the leading edge
step            24     samples per beat, 2.22
standard        1      0 PAL (1,728 beats), 1 NTSC (1,716 beats)
mode            1      0 composite, 1 S-video
burst_phase     16     burst phase of the line
line_number     10     line number
field           1      field
locked          1      PLL locked after the leading edge
predicted       1      leading edge was predicted
==============  =====  =================================================

Line hand-off
-------------

Descriptors cross to clk_pix through a four-entry asynchronous FIFO with 3-bit
Gray pointers and two-flop synchronizers. The entries are flops written in
clk_adc and read in clk_pix only after the synchronized write pointer covers
them. The pointer synchronization follows "Asynchronous FIFO design: Gray-code
almost_full/empty generation and verification", section 2, "Gray-code pointer
synchronization".

The release count ``R`` is a 12-bit count in clk_pix that moves by at most one
per cycle. It crosses to clk_adc as a Gray code through a two-flop synchronizer
per bit and is converted back to binary there. The SRAM itself is the data
crossing. A word is read only after the descriptor that covers it was pushed,
and the push follows the word's write.

Each side of the hand-off has a clear. It is the side's own reset, asserted
asynchronously, or the other domain's reset, passed through a two-flop
synchronizer and applied as a synchronous clear. A clear returns the FIFO
pointers, ``R``, ``P_s`` and the writer's open lines to zero or none, and the
reader ends any line at once with ``vid_valid`` low.

Reader and interpolator
-----------------------

Line order and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~

The reader takes a descriptor when it is idle or while the current line's last
beat is being fetched, so back-to-back lines leave one beat every two cycles
with no gap. It starts no new line while the working hold bit
(READER_CONTROL) is 1. A PAL line takes 3,456 clk_pix cycles (64.0 us) and an
NTSC line 3,432 cycles (63.56 us), the nominal line times. At nominal rates the
reader is therefore busy all the time, a faster source builds a backlog, and a
slower one leaves ``vid_valid`` low between lines.

Accumulator and window
~~~~~~~~~~~~~~~~~~~~~~

The phase accumulator is 32 bits, 12 integer and 20 fraction bits::

    a[0]   = ((edge_word * 3 + edge_lane) << 20) | (edge_fraction << 4)
    a[j+1] = a[j] + (step >> 2)

Beat ``j`` uses ``i = a[j][31:20]`` and ``phase = a[j][19:14]``, and its window
is samples ``s[i - TAPS/2 + 1]`` to ``s[i + TAPS/2]`` of the slot, where sample
``x`` is lane ``x % 3`` of word ``x / 3``. The accumulator and window select
update in one clk_pix cycle, because the next window depends on them.

The guard samples cover the window at both ends for every ``TAPS`` from 8 to 12.
The first window starts at sample ``l0 + 8 - TAPS/2 + 1``, at least
``l0 + 3``. The last beat sits one step before the trailing edge, so its window
ends at most ``TAPS/2 - step`` samples after the edge, 4.4 samples at
``TAPS = 12`` against the 8 guard samples stored. Truncating the step and
dropping its two low bits in the accumulator move the last beat at most 0.002
samples early.

A window of ten samples spans at most four words. The reader fetches one word
per channel per cycle, three samples against the 0.8 that a beat every two
cycles consumes, and it fetches the next line's first window during the last
beats of the current line.

Coefficients
~~~~~~~~~~~~

The coefficient ROM holds ``coef[p][t]`` for 64 phases and ``TAPS`` taps,
12-bit signed. ``TAPS`` is 8. The plan allowed 8 to 12 once synthesis gave the
area, and the first full synthesis at 10 taps gave 40,113 cells with the
flow's delay-mapping ABC script, about 1,050 cells a tap, which is already above
the 35,000 placed cells planned. Eight taps come nearest, and the guard samples
and latency hold for every value from 8 to 12. They are a Kaiser-windowed sinc (beta 6) with
its cutoff at 0.30 of 43.2 MS/s (12.96 MHz), tap ``t`` at
``(t - TAPS/2 + 1) - p/64`` samples from the output position, and every phase
sums to exactly 2,048. The window is taken at the same offset, with a half
width of ``TAPS/2``. Each phase is scaled to sum 2,048 and every tap rounded
down. The taps with the largest remainders then get one more each until the sum
is 2,048, the lower tap first on a tie. ``model/coefficients.py`` generates the table and
``rtl/coefficient_rom.sv``. Each output sample is::

    out = clamp((sum over t of coef[phase][t] * s[t] + 1024) >>> 11, 0, 1023)

with the samples zero-extended to 11-bit signed. The interpolator alternates
luma and chroma cycle by cycle, and a beat pairs the two results for the same
``a[j]``.

Pipeline
~~~~~~~~

The planned pipeline is below. It counts clk_pix edges from the edge E0 that
registers a read address in a macro.

=========  =====================================================================
edge       stage
=========  =====================================================================
E0         read address and chip select enter the macros (port 1)
E0 + T/2   ``dout1`` valid 0.42 to 0.58 ns after the falling edge (estimate)
E1         read-data registers beside the macros capture the even or odd word
E2         window registers and tap alignment
E3         products, ``TAPS`` multipliers of 11-bit samples by 12-bit coefficients
E4         adder tree
E5         rounding and saturation to 10 bits
E6         luma held one cycle to pair with chroma
E7         output registers drive ``vid_*``
=========  =====================================================================

The planned read-to-output latency is seven cycles against a limit of 11, which
the downstream timing generator needs because it inserts blanking and sync codes
by count. The four spare cycles are for retiming. An assertion in the RTL checks
the limit, and a second one checks that every read of a line stays in its
slot's two macros. Only the path from ``dout1`` to the read-data registers has
half a cycle.

Release
~~~~~~~

``R`` advances by one per cycle to the line's start count plus the lowest word
that a later beat of the line still needs. At the end of a line it advances to
the next descriptor's start count, which is the line's start plus its word
count, or stops at the last needed word plus one until the next descriptor
arrives. The SRAM gives no defined result for a read and a write of one
address in the same cycle, so ``R`` passes a word only two clk_pix cycles after
the reader issues that word's last read. The macro has then latched the read
address, and the synchronizer and the writer's pipeline add at least four
clk_adc cycles before the reused word is written.

Clocks and test modes
---------------------

The four clocks are asynchronous to one another. Setup uncertainty is 3% of the
period and hold uncertainty 0.05 ns.

========  ===========  ======================  ===============================
clock     period (ns)  source                  setup / hold uncertainty (ns)
========  ===========  ======================  ===============================
clk_adc   11.574       AFE sampling PLL        0.348 / 0.05
clk_pix   18.518       chip PLL                0.556 / 0.05
clk_cfg   37.037       crystal buffer          1.112 / 0.05
scan_clk  40.0         test controller         1.2 / 0.05
========  ===========  ======================  ===============================

=========  ==========  ========  ===================  ===================  =========
mode       scan_mode   scan_en   adc domain           pix domain           cfg
=========  ==========  ========  ===================  ===================  =========
func       0           0         clk_adc              clk_pix              clk_cfg
shift      1           1         scan_clk             scan_clk             scan_clk
capture    1           0         clk_adc pulse pairs  clk_pix pulse pairs  scan_clk
=========  ==========  ========  ===================  ===================  =========

Clock controllers
~~~~~~~~~~~~~~~~~

clk_adc and clk_pix each have a ``clock_controller`` beside their clock pin.
It is an OR (``clock_or``, ``sky130_fd_sc_hd__or2_4``) of two ``clock_gate``
legs (``sky130_fd_sc_hd__sdlclkp_4`` with the test pin tied low), one on the
functional clock and one on scan_clk.

- The functional leg's enable is a flop on the ungated functional clock. It is
  1 while ``scan_mode``, synchronized into that clock, is 0. When the
  synchronized ``scan_mode`` is 1, the leg closes at its own clock edge, and the
  gate's latch keeps the last pulse whole.
- In capture, a rising edge of the synchronized trigger (``scan_trigger_adc``
  or ``scan_trigger_pix``), while the synchronized "scan leg closed" flag
  (``~(scan_en & scan_mode)``) is 1, opens the functional leg for exactly two
  functional periods. Triggers during an open pair are ignored.
- The scan leg's enable is ``scan_en & scan_mode & ~functional_leg_open``,
  without a synchronizer. ``functional_leg_open`` is the functional leg's
  enable flop, so the scan leg cannot open while the functional leg is open.
- The controller's own flops and the reset synchronizers are not scanned.

The cfg domain has no controller. A static ``clock_mux``
(``sky130_fd_sc_hd__mux2_4``) selected by ``scan_mode`` gives it scan_clk in
both test modes. Register banks that load rarely, such as the burst tracker's
accumulators, use functional clock gates with ``scan_en`` on the test pin.

Test-program rules
~~~~~~~~~~~~~~~~~~

The controllers are free of runt and merged pulses only when the test program
keeps these rules.

1. ``scan_mode`` changes only while ``scan_en`` is 0 and ``rst_cfg_n`` is held
   low, because the cfg clock mux is static.
2. ``scan_en`` changes only while scan_clk is low, and at most 1 ns after
   scan_clk falls. The gate latches then pass whole scan_clk pulses in every
   domain at once, and every scan-enable pin has the new value before the next
   rising edge.
3. ``scan_en`` rises at least 150 ns after ``scan_mode`` rises or after a
   capture trigger.

The 150 ns are eight clk_pix periods. The functional leg closes at most four and
a half clk_pix periods after ``scan_mode`` rises (three for the synchronizer,
one for the enable flop, half for the gate latch). A capture pair ends at most
six periods after its trigger (three for the synchronizer, two pulses, one to
close).

Rule 2 is timed in shift. ``constraints/shift.sdc`` gives ``scan_en`` an input
delay on scan_clk of 21 ns (max) after the rising edge, which is the falling
edge at 20 ns (40 ns period, 50% duty) plus the 1 ns window, and of 0 ns (min)
after the falling edge. Both count from the mean scan_clk arrival at the
registers, as every port budget does. The rest of the low phase carries
``scan_en`` to the ``SCE`` pins of the scan flops and functional clock gates
and to the scan-leg gate enables of both controllers. Its paths into the two
scan-closed synchronizers are crossings, bounded by the 40 ns period with the
input delay counted.

The window is short because the ``scan_en`` tree is slow. On run R18's layout
its farthest pins, in the clk_adc controller, are about 11.3 ns of buffers from
the port at ss. ``make scan-enable-report`` on R18's final database, with no
flow stage rerun, misses setup there by 7.9 ns at ss with a 10 ns window. With
the earliest change counted from the rising edge, it misses hold by up to
0.082 ns at ff on read-address registers of ``u_macro_r3_chroma`` beside the
port. As rule 2 stands, hold has about 20 ns of slack. The figures for the
committed SDC are in the integration notes ("Scan port timing").

Runt and merged pulses
~~~~~~~~~~~~~~~~~~~~~~

A runt or merged pulse is defined by the phases seen at the controller outputs
and at the macro clock pins, where the tree has already changed them. We assume
that every clock reaches its pin with a duty cycle between 45% and 55%, so a
source phase lasts at least 0.45 T. The tree then lengthens a high phase by its
fall latency less its rise latency from the clock pin, and shortens the next low
phase by the same amount, or the reverse when that difference is negative. We
call the size of the difference the distortion, and we allow 0.5 ns of it at
every checked pin, at both corners and on both legs of a controller.

The shortest legal phase at a checked pin is therefore 0.45 T - 0.5 ns, and the
longest legal high phase is 0.55 T + 0.5 ns, with T the period of the clock
that drives the pulse.

==========  ===========  =====================  ==========================
clock       period (ns)  shortest phase (ns)    longest high phase (ns)
==========  ===========  =====================  ==========================
clk_adc     11.574       4.708                  6.866
clk_pix     18.518       7.833                  10.685
scan_clk    40.0         17.500                 22.500
==========  ===========  =====================  ==========================

- A high phase shorter than the functional clock's shortest phase is a runt.
- A high phase that lies in neither its functional clock's range nor
  scan_clk's is a merged pulse.
- A low phase between two pulses must last at least the longer of their two
  shortest phases, so a low phase inside a shift burst is a runt below 17.5 ns.

The distortion is read from the timer with the corner's extracted parasitics,
on the late paths from each clock pin. On the routed run R9 it is at most
0.41 ns at ss and 0.21 ns at ff, both at the ``clk0`` pin of
``u_macro_r1_chroma`` on clk_adc. The functional legs lengthen the high phase
by 0.23 to 0.41 ns at ss, of which the controller's gate and OR give 0.23 ns.
The scan legs change it by -0.02 to +0.16 ns. The 0.5 ns allowance rounds the
ss figure up, and ``tests/controller_routed`` fails when the timer gives more
at any checked pin. At the macro pins the last stage is timed with the SRAM's
typical pin capacitance at both corners, so those figures are estimates.

That test simulates the cells that drive the two controller outputs and all
sixteen macro clock pins, cut by script from the routed netlist, with delays
that OpenSTA writes from the extracted parasitics at ss and at ff. It runs the
RTL test's program and phase offsets, with one more step that enters scan with
clk_adc stopped, once with every clock at 45% duty and once at 55%. Besides the
phase limits above, each pulse must follow its source edge by the same latency
(within 5 ps) as every other pulse of its kind at that pin, and each capture
trigger must give exactly two functional pulses one period apart (within
2 ps).

Scan
~~~~

The flow adds eight chains, balanced within 10% (about 690 flops each) and
stitched by location, after placement. A lockup latch
(``sky130_fd_sc_hd__dlxtn``) sits wherever a chain changes domain, and no chain
ends on a synchronizer's first stage. The RTL ties ``scan_out`` low and leaves
``scan_in`` unread.

The test program pulses the two controllers in separate windows. That is the
written reason for excluding cross-domain paths from at-speed timing in capture
only. The crossings keep the same bounded maximum delay and hold exclusion in
capture as in func, and clock groups are not used.

Resets
------

``rst_adc_n``, ``rst_pix_n`` and ``rst_cfg_n`` are asserted asynchronously and
released through a two-stage ``reset_sync`` in their domain. In ``scan_mode``
the synchronizer is bypassed and the port drives the domain reset. A reset
reaches any other domain as a synchronous clear, through a two-flop synchronizer
in that domain.

- An adc or pix reset clears both sides of the line hand-off, the other side by
  its synchronized clear. The next line out is the first complete line measured
  after both domains have left reset.
- Each register handshake is reset as a pair. The target's reset clears the cfg
  half through a synchronizer, and the cfg reset clears the target half the same
  way. When a target leaves reset, or after a cfg reset, the cfg side sends that
  domain's registers again (the reload).
- A cfg reset restores SCRATCH and the cfg copies to their defaults. The
  staging and working copies follow through the reload after release.

A reset also clears handshake toggles and hand-off pointers at once, and that
change crosses to the other domain as data, up to one edge ahead of the
synchronized clear when two first stages resolve apart. No receiver acts on it.

- The return toggles pass a third flop in clk_cfg, and the request toggles a
  third flop in their target domain, so a cleared toggle arrives with or after
  the clear. An access completes only while its target is seen running.
- The hand-off's pointers and release count reach the other side only through
  registers that its clear also resets (the descriptor valid flag, the write
  pointer and the release count). The reader takes no line and the writer
  changes no state while its clear is active, which is one edge later at most.
- A target samples the bundle that the cfg side loads when the request toggles.
  The bundle has no reset, so a cfg reset never changes one in flight.

Minimum length
~~~~~~~~~~~~~~

A reset must last until every domain it reaches has cleared and its cleared
state has crossed back, so that the resetting domain never resumes against a
stale toggle or pointer. A foreign domain of period ``Tf`` has its clear active
at most ``4 Tf`` after the assertion (up to three edges through the synchronizer
and one to clear). The resetting domain's own synchronizers, reset with it,
sample the foreign side again ``2 Tx`` after the port releases. The length
``t`` must therefore meet ``t + 2 Tx >= 4 Tf``.

=============  ===================  ========================  ==========
reset          foreign domain       requirement               needed
=============  ===================  ========================  ==========
``rst_adc_n``  cfg (handshake)      4 x 37.04 - 2 x 11.57     125.0 ns
``rst_adc_n``  pix (hand-off)       4 x 18.52 - 2 x 11.57     50.9 ns
``rst_pix_n``  cfg (handshake)      4 x 37.04 - 2 x 18.52     111.1 ns
``rst_pix_n``  adc (hand-off)       4 x 11.57 - 2 x 18.52     9.3 ns
``rst_cfg_n``  adc, pix             4 x 18.52 - 2 x 37.04     0 ns
=============  ===================  ========================  ==========

The worst case needs 125 ns. The port rule in ``interface.rst`` asks for eight
clk_cfg periods (296.3 ns) for every reset, alone or together, which is 2.4
times the need.

Floorplan
---------

The figures below are the plan's, from the estimated cell area. The outline is
fixed at RTL freeze from the measured placed cell area, by the same rules, and
the frozen outline closes this section.

Outline
~~~~~~~

The outline is 1.6 times as wide as it is tall and is sized for 45% starting
utilization, counting cells, taps and macros over the core. We keep a 10 um
margin between core and die for the pins.

=======================  ==============================================
item                     value
=======================  ==============================================
macros                   8 x 683.1 x 416.54 um = 2.276 mm2
cells (estimate)         0.40 mm2
taps (estimate)          0.09 mm2
core at 45%              2.766 / 0.45 = 6.147 mm2, 3,142 x 1,956 um
die                      3,162 x 1,976 um (1.6 : 1)
keep-out                 395 x 395 um in the south-west die corner
macro array              1,486 um wide, centred
logic regions            828 um wide on each side of the array
=======================  ==============================================

The logic regions hold 0.40 mm2 of cells in 3.2 mm2, a light fill, because the
macros take 37% of the core.

Keep-out
~~~~~~~~

The south-west corner of the die holds a square keep-out for the ADC trim fuse
bank, one fifth of the die height (395 um) on a side. It has no rows, no cells
and no shapes on met1 to met3 (a hard placement blockage and routing
obstructions). Routes on met4 and met5 may cross it. The clk_adc logic fills the west
region above and beside it.

Macro array and channels
~~~~~~~~~~~~~~~~~~~~~~~~

The macros form two columns (luma west, chroma east) of four rows, separated by
a 120 um vertical channel, and span the full core height with five horizontal
channels. Rows 0 and 2 are placed R0 and rows 1 and 3 MX. In R0 the read edge
(port 1, ``dout1``) is on top and the write edge (port 0, ``din0``) at the
bottom, so the read edges of each slot face each other across its read channel.

===========  ==========  ===========  ===============================================
band         y from      height       contents
===========  ==========  ===========  ===============================================
W0           0           34.8         write channel, row 0 write edge
row 0        34.8        416.5        slot 0, even words, R0
A            451.3       73.4         read channel of slot 0
row 1        524.7       416.5        slot 0, odd words, MX
W1           941.2       80.3         write channel, rows 1 and 2 write edges
row 2        1,021.5     416.5        slot 1, even words, R0
B            1,438.0     66.5         read channel of slot 1
row 3        1,504.5     416.5        slot 1, odd words, MX
W2           1,921.0     40.1         write channel, row 3 write edge
===========  ==========  ===========  ===============================================

Heights are in um from the core's bottom edge, as placed from commit
``6f31ef8`` (run R15). The bands fill the core's 1,961.1 um. The flow asks for
70 um read channels and an 80 um W1, where the pin registers of two rows face
each other, and shares the rest between W0 and W2. It then moves each macro so
that its top edge lies 0.1 um below a multiple of 6.9 um, the global-route cell
height, which shifts a channel edge by up to 3.5 um: a top edge that enters a
cell leaves that cell and the one above it without vertical capacity in the
global router (``runs/r12_signoff.rst``). Runs up to R14 had three write
channels of 51.7 um; in R14, with every pin register beside its pin, global
routing overflowed in W1 alone (``runs/r14_global_route.rst``).

Every macro pin sits on one of four edges.

- Write edge (met4): ``addr0[1:0]`` and ``wmask0`` at 80 to 109 um from the
  macro's west end, ``din0`` at 116 to 296 um, ``dout0`` (unused) at 141 to
  530 um and ``addr1[8:7]`` at 616 um.
- Read edge (met4): ``dout1`` at 143 to 531 um, ``addr1[1:0]`` at 592 to
  599 um and ``clk1`` at 654 um.
- West side (met3): ``csb0``, ``clk0`` and ``web0`` 40 to 50 um from the write
  edge, ``addr0[8:2]`` 141 to 185 um from it.
- East side (met3): ``addr1[6:2]`` 68 to 97 um from the write edge and ``csb1``
  20 um from the read edge.

Each pin group has its own register or driver beside it. The flow puts every
register that drives a macro input in rows just outside the pin's edge, as
near its pin as the registers before it allow, and removes the buffers that
timing-driven placement put between them (``flow/global_place.tcl``). The
floorplan check requires each such input to be driven by its register, and
any hold cell or buffer between them, from within 100 um. Up to run R13 only
the chroma write registers were moved, to the west end of their channels,
and the buffers between them and their pins stayed behind, up to 900 um
away: those pin nets made R12's four antenna misses.

The west column's west-side groups face the west region, and the east
column's face the vertical channel. The read-side groups of the west column
sit at the vertical channel, and those of the east column at the east region.
``wmask0`` is tied high,
``web0`` low and ``din0[31:30]`` low by local tie cells.

Track budget
~~~~~~~~~~~~

We count horizontal runs on met3 (0.68 um pitch) and vertical runs on met2
(0.46 um pitch). The cells in the channel rows use met1, and the macro pin stubs
and power straps use met4. We reserve 20% of the tracks for clock
shielding, pin access and router detours. A 50 um channel then has 58 usable
tracks, a 70 um channel 82, and the vertical channel 208.

The nets that cross the channels are these.

- Luma and chroma write buses, 30 nets each, shared by both slots.
- Write address of slot ``s``, 11 nets (word bits 9:0 and the enable). The
  write-edge groups use bits 2:1 only.
- Read address, 12 nets (word bits 9:0, enable and slot), shared by all eight
  macros.
- Read data, 30 nets per column, after the even/odd select beside the macros.
- Clock trunks, three tracks each with double spacing, and single branches.

The chroma write bus crosses in read channel A, whose west segment otherwise
carries only the luma read data, and reaches W0, W1 and W2 through the vertical
channel. The slot-0 and
slot-1 write addresses cross in W0 and W2. The read address for the west
column crosses in the east segment of W1.

=========  ======  =========  =====================  =====================  =========  ======
channel    usable  west       west segment           east segment           east       worst
                   mouth                                                    mouth      use
=========  ======  =========  =====================  =====================  =========  ======
W0         58      42         14                     33                     2          72%
A          82      30         65                     65                     65         79%
W1         58      37         5                      47                     14         81%
B          82      0          35                     65                     65         79%
W2         58      42         14                     33                     2          72%
=========  ======  =========  =====================  =====================  =========  ======

- W0 and W2 west mouth: a write bus (30), the slot's write address (11) and a
  clk_adc branch. Past the luma registers, 14 nets run on to the vertical
  channel. The east segment holds the chroma registers' feed (30 data, 2
  address) and a clock branch.
- A and B: 30 read-data nets per column, 2 read-address nets for the read-edge
  group and the clk_pix trunk. A also carries the chroma write bus in its west
  segment.
- W1 west mouth: the luma bus, the write-edge address bits of both slots and the
  clk_adc trunk. The east segment holds the chroma registers' feed for rows 1
  and 2, the read address on its way west and a clock branch.
- Vertical channel: the chroma bus (30), one slot's write address (11), the
  read address (12), the clk_adc trunk and a clk_pix branch, 57 of 208 tracks.

The vertical channel was first 60 um wide. In run R3 global routing overflowed
where it crosses W1, since repair buffers and the chroma pin registers of rows
1 and 2 gather there, and the router spilled over the macros on either side.
The channel is therefore 120 um wide, and the logic regions 30 um narrower.

As built, the global router keeps 20% of the met1 and met2 tracks and 10% of
the met3 and met4 tracks in reserve (``flow/global_route.tcl``). The budget
above left the clock distribution at three tracks a trunk. Up to run R15 the
distribution as built ran one wire from the trunk's end to each repeater
chain, about 57 a clock, most of them across the array through W1, A and B.
Those wires and the buffered nets of the logic filled met3 in W1 and B, and
global routing of run R15 ended 748 tracks over there
(``runs/r15_signoff.rst``). With the groups of a channel sharing one branch,
run R16 has 20 and 21 such wires, and its global routing ends with none over
(``runs/r16_signoff.rst``).

The budget needs the single write bus per column. With separate buses per slot,
A's west segment would need 95 tracks and W1's east segment 77. Soft
placement blockages keep unrelated logic out of the channels.

Pins
~~~~

==============  ===========================  ======  ==============================
edge            ports                        layer   place
==============  ===========================  ======  ==============================
west            ``afe_*``, ``rst_adc_n``     met3    middle third of the edge
west            ``clk_adc``                  met3    mid-height
east            ``vid_*``, ``rst_pix_n``     met3    middle third of the edge
east            ``clk_pix``                  met3    mid-height
north           ``cfg_*``, ``clk_cfg``,      met2    above the west region
                ``rst_cfg_n``
north           ``scan_*``                   met2    above the east region
==============  ===========================  ======  ==============================

The west middle third (659 to 1,318 um of die height) lies well above the
keep-out. The register file sits in the north of the west region under its pins.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid has met1 follow-pins (0.48 um), met4 vertical straps of 1.6 um at a
54.28 um pitch, twice the kit's, to leave met4 tracks for signals, and met5
horizontal straps of 1.6 um at a 27.2 um pitch, with the block pins on met5.
The met5 straps cross the macros and join their met4 supply rails (``vccd1``,
``vssd1``). No met4 strap runs in a horizontal channel, because every ``din0``
and ``dout1`` pin is a met4 stub that a strap could cover. Rows in the
channels are fed along their met1 rails from the straps in the logic regions
and in the vertical channel.

The budget is 3% of 1.8 V, 54 mV per rail. The load is 6 mW per macro (48 mW)
and about 30 mW of logic, 43.3 mA per rail. We assume the decoder top feeds the
met5 pins only at the block's west and east edges, which bounds the drop that
sign-off computes with every met5 pin fed. Logic current is taken at its local
peak everywhere, 30 mW on 0.40 mm2 of cells placed at 65% density
(49 mW/mm2). Each macro's 3.33 mA enters through the 15 met5 straps of each net
that cross it.

==================================================  ==========
path                                                drop
==================================================  ==========
met5 strap, 3,142 um, fed at both ends              9.6 mV
met4 strap between met5 straps (27.2 um)            below 0.01 mV
met1 rail between met4 straps (54.28 um)            below 0.01 mV
met1 rail in a channel, 683 um between feeds        2.2 mV
total, worst point                                  11.8 mV
==================================================  ==========

The met5 drop grows with the pitch. At 136 um (five times ours) it reaches
48 mV, which with the channel rails fills the budget, so the pitch we use keeps
42 mV of margin. The met4 and met1 drops are negligible, so those pitches can
follow the routing. Sign-off feeds every met5 pin and should read about 2 mV.

Frozen outline
~~~~~~~~~~~~~~

The RTL is frozen at commit ``cab2806``, and the outline with it. The outline
comes from the placed database of run P3 (commit ``d200853``), whose standard
cells without taps cover 435,350 um2, against 293,152 um2 after synthesis. Scan
muxes, the ``scan_en`` buffer tree and timing repair account for the growth.
``scripts/freeze_outline.tcl`` derives the outline from that figure and writes
``flow/outline.mk``.

With cell area C, macro area M and one tap cell of 0.46 um width every 28 um
of row outside the macros (tap density t = 0.46 / 28), the core area A solves

.. math::

   C + t (A - M) + M = 0.45 A

so A = (C + M (1 - t)) / (0.45 - t). The die keeps a margin of 22 sites
(10.12 um) at each side and 4 rows (10.88 um) at top and bottom. Its height is
chosen so that the die is 1.6 times as wide as it is tall, and the core is then
rounded up to whole rows and to whole sites.

=======================  ==============================================
item                     value
=======================  ==============================================
placed cells (run P3)    435,350 um2
macros                   2,276,308 um2
taps (estimate)          64,168 um2
core                     3,152.38 x 1,961.12 um (6.182 mm2)
die                      3,172.62 x 1,982.88 um (6.291 mm2, 1.600 : 1)
starting utilization     44.9%
=======================  ==============================================

After freeze, the outline changes only with the RTL, and an RTL change needs a
reason from a report, a review finding or a failing test, named in its commit.

Size
~~~~

The plan counted about 35,000 placed cells, from an early estimate of the
logic. The routed run R12 places 52,274 (``scripts/instance_classes.tcl``):

==============================  ======  ==================================
class                           cells   source
==============================  ======  ==================================
synthesized logic               32,395  ABC's delay mapping at ``TAPS`` 8
scan flops and lockup latches   5,756   one scan flop per register
scan trees and chain buffers    220     scan_en, scan_mode, chain ends
clock distribution              2,158   trunks, taps, tree builder
hold and delay cells            619     hold repair and balancing
repair buffers                  9,088   placement, wire and slew repair
antenna diodes                  1,889   five antenna rounds
ports and ties                  149
total                           52,274
==============================  ======  ==================================

The planned size is therefore 52,000 cells: the synthesized netlist of
38,151 cells, plus 37% for the physical classes. The repair buffers are the
largest of these. 7,585 come from the repair of slew, capacitance and
wire length inside timing-driven placement, which the flow keeps. Run R10 dropped them and ended at 44,830 cells before
the tree, but that run also moved registers and did not route, so the
saving is not measured on a routed layout. The outline was frozen from
run P3's placed cell area (435,350 um2) and holds R12's 512,151 um2 at 46%.
Run R24 places 51,827 cells with 518,350 um2 of cell area, within the
planned 52,000 (``runs/r24_signoff.rst``).

Clock distribution
------------------

The clock pins sit at mid-height of the west and east edges, each controller
beside its pin. A trunk of ``clkbuf_16`` built by script starts at each
controller, and the tree builder takes over at the trunk's taps.

- clk_adc runs east on met3 through the west region and W1 to the vertical
  channel in two stages of 790 um. There a buffer drives one buffer up and one
  down the vertical channel on met4, 887 um each, to the east column's ``clk0``
  pins, the farthest clk_adc sinks at about 2.5 mm.
- clk_pix runs 870 um west on met3 to a met4 spine beside the array's east
  edge, which reaches read channels A and B (2 x 477 um). From each end a
  buffer drives 1,293 um west on met3 to the west column's read-data registers,
  the farthest clk_pix sinks at about 2.6 mm.

The horizontal runs are on met3 because met4 holds the vertical power straps.
The estimate uses the ss_100C_1v60 tables, the platform's wire values (met3 and
met4 0.157 ohm/um, 0.215 and 0.148 fF/um) with Elmore wire delay, four
``clkbuf_8`` taps on every trunk buffer, and a ``clkbuf_8`` leaf driving an SRAM
clock pin and 24 flops.

=============================  =============  =============
stage                          clk_adc (ns)   clk_pix (ns)
=============================  =============  =============
controller (gate and OR)       0.87           0.87
trunk stage 1                  0.45           0.47
trunk stage 2                  0.55           0.53
trunk stage 3                  0.51           0.66
leaf                           0.46           0.55
insertion at ss                2.83           3.08
with 5% late derate            2.97           3.23
=============================  =============  =============

Both stay under the 3.5 ns limit, clk_pix with the smaller margin. Slews stay
below 0.5 ns. A trial tree at the floorplan stage checks the estimate before
routing. If it misses, each trunk stage can take two ``clkbuf_16`` in parallel.
The 3.5 ns limit applies to clk_adc and clk_pix from their pins through their
controllers in func and capture at every corner. The 0.6 ns skew limit applies
within each domain in every mode, counting macro clock pins.

As built
~~~~~~~~

The estimate above left out the controller's own cells and the width of the
domains, and the first routed trees missed it by more than a nanosecond. We
now build the distribution from the measured cost of a stage. A ``clkbuf_16``
costs about 0.25 ns at ss with a light load and a sharp input, and 0.5 to
1.0 ns once it drives a millimetre of wire or takes a slow input. Every long
wire therefore ends at a buffer, and every path from a controller passes the
same cells:

- a ``clkbuf_8`` beside each functional clock pin, behind which the
  controller stands, so the controller's own registers have a tree;
- the controller's gate and OR;
- the trunk, one ``clkinv_16`` beside the controller and two in parallel at
  the trunk's end, beside the macro array at the height of the sinks'
  middle (``clkinv_16`` drives a long wire about 0.2 ns faster than
  ``clkbuf_16``);
- ``clkbuf_16`` quadrant buffers at the trunk's end, shared by the two last
  inverters, one for each branch;
- a chain of ``clkbuf_16`` repeaters from each quadrant buffer to its branch
  buffer, the same number on every path of a clock, enough that no hop spans
  more than 550 um along the shortest path around the macros to the farthest
  branch. The repeaters stand at equal steps along that path, found by a
  search over a 10 um grid that keeps 10 um off every macro. A branch buffer
  stands amid up to four groups of one quadrant that share a channel (the
  channel between two macro rows, or the side of the array). Up to run R15
  every group had a chain of its own, about 57 a clock, on the straight line
  to the group and pushed out of the macros where that line crossed them;
- a ``clkbuf_16`` group buffer amid each group of three taps, or two beyond
  700 um from the trunk's end, all in one channel. Up to run R13 one repeater
  stood among its taps, or halfway to them beyond 700 um, which left quadrant
  wires of up to 820 um and 0.84 ns of slew at ss in run R12;
- a ``clkbuf_16`` tap buffer in the middle of each tap of at most 100 sinks
  and 300 um;
- the tree builder's levels below its root. The builder puts a root buffer
  beside each tap buffer, which drives nothing else, and the ECO stage takes
  it out, so the tap buffer drives the first level.

Clock gates hang on the trunk's end through a buffer of their own, since the
tree builder gives a gated net one level more than a tap. A balancing step
after the tree puts delay cells ahead of branches that arrive more than
0.35 ns before their domain's latest sink, on the placement estimate, and
the ECO stage balances again on the routed wires (below).

Run R10 moved every clk_pix register west of the array and every clk_adc
register east of it to its own side, with the logic next to them. That put
the latest sinks 0.2 to 0.3 ns earlier, but the moved logic and its buffers
filled the channels, and global routing ended 27,604 tracks over, most of
them over the macros (``runs/r10_global_route.rst``). The flow no longer
moves them, so the line hand-off's clk_pix registers and the register file's
clk_pix snapshots again stand where placement puts them, west of the array,
and their taps are among the far ones.

The budget at ss, per level, with the figures of run R10 on the tree stage's
placement estimate, with each domain on its own side of the array:

========================================  ==========  =====================
level                                     budget      R10, tree stage (ns)
                                          (ns)
========================================  ==========  =====================
port buffer                               0.30        0.33 to 0.35
controller gate and OR                    0.70        about 1.0 at the OR
trunk, about 800 um in three inverters    0.70        1.68 to 1.72
quadrant buffer                           0.35        2.02 to 2.28
repeater                                  0.35        2.30 to 2.88
tap buffer                                0.25        2.78 to 3.66 with
                                                      delay cells
tree builder, root and leaf               0.55        3.43 to 3.80
total                                     3.20
========================================  ==========  =====================

The far repeaters, whose taps lie up to 1.3 mm beyond them, take up to
0.6 ns more than their budget, and the balancing delay cells bring the near
taps up to them.

Run R12 (commit 1dcd8bd) routed this distribution on R9's placement. On its
extracted parasitics at ss, clk_adc reaches its sinks in 3.43 to 4.30 ns
(skew 0.87 ns) and clk_pix in 3.58 to 4.47 ns (skew 0.90 ns), against 3.5 ns
and 0.6 ns. At ff both domains meet the limits (1.31 to 1.61 ns and 1.34 to
1.67 ns). The tree stage's estimate for the same structure on the same
placement was 3.63 to 3.99 ns and 3.76 to 4.14 ns, so the routed wires add
about 0.3 ns to the latest sinks and 0.5 ns of skew. The distribution as
built misses the insertion and skew limits at ss (``signoff/pending``). Trials T1 to T12 (``runs/t1_clock_trials.rst``) found no
structure that meets both the 0.5 ns slew limit and the 3.5 ns insertion
limit at ss on this outline. Repeaters closer to the far taps bring the slew
down and add a stage, and fewer stages leave single wires of up to 1.8 mm.

Run R15 (placement at commit 6f31ef8) routed the chains of repeaters, four a
path, on a placement with every pin register beside its pin. On extracted
parasitics at ss, clk_adc reaches its sinks in 4.05 to 4.77 ns (skew 0.72 ns)
and clk_pix in 3.96 to 5.15 ns (skew 1.19 ns); at ff 1.52 to 1.80 ns and 1.50
to 1.92 ns. The chains took the clock distribution's slew misses at ss from 18
pins (R12) to 11, but each extra repeater costs a light-load stage, and at the
tree stage the latest sinks came 0.65 ns later than with one repeater a path
on the same placement (run R15b: 3.99 and 4.02 ns, against 4.64 and
4.68 ns). The 57 or so separate wires that run from each trunk's end to its
groups, most of them across the array, also fill met3 in the channels
(``runs/r15_signoff.rst``). Trial T14 carried each trunk across the array once
and hung the far groups on its far end, which halved the clock nets in the
overflowing cells but not the latest arrival.

Run R16 (tree stage at commit 1ff1e23, on R15's placement) routed the
distribution in branches: 41 wires leave the two trunks' ends, against 111.
Global routing ends without overflow, and no clock pin breaks the slew limit.
On extracted parasitics at ss, clk_adc reaches its sinks in 3.89 to 4.65 ns
(skew 0.755 ns) and clk_pix in 4.41 to 5.00 ns (skew 0.593 ns); at ff 1.46 to
1.76 ns and 1.64 to 1.88 ns (``runs/r16_signoff.rst``). The group buffer adds a
stage on every path, and clk_pix's longest path around the macros, 2.4 mm,
takes five repeaters. clk_adc's skew comes from the burst tracker's gated
registers, 0.25 ns ahead of its earliest tap on the routed wires. A
distribution that meets 3.5 ns at ss has not been found on this outline.

The ECO stage therefore balances the trees once more on the routed layout,
with the extracted parasitics at ss. Its balance step walks the same roots
as the tree stage and puts a delay cell ahead of each net whose sinks all
arrive more than 0.5 ns before the domain's latest sink, the shortest cell
that brings them within that window. On R16's routed database (run R18) it
added seven cells to clk_adc, five of them ahead of clock gates, and two to
clk_pix. The skew at ss fell from 0.755 to 0.487 ns in clk_adc and from
0.593 to 0.479 ns in clk_pix, and the latest sinks stayed at 4.63 and
5.00 ns (``runs/r18_signoff.rst``). Release 1.1 (run R22) rebuilds R18's
layout byte for byte, so these are its figures too
(``runs/r22_signoff.rst``).

Before the balance, the ECO stage's clock step takes out the tree builder's
root buffer beside each of the 224 taps, which saves one ``clkbuf_16`` stage
of 0.22 to 0.24 ns at ss on every tap. On R23's routed database (run R24) the
latest sinks then came at 4.47 ns (clk_adc) and 4.97 ns (clk_pix), with skew
of 0.494 and 0.459 ns after one more delay cell (``runs/r24_signoff.rst``).

Stage budget
~~~~~~~~~~~~

Each stage of R16's distribution costs 0.24 to 0.36 ns, and most of that is
the cell's own delay, so the latest paths only come down with fewer stages.
The budget below is for a distribution whose every stage below the trunk's
end is a ``clkinv_16``, which drives up to 1.25 mm of met3 in one stage, and
a controller whose legs are enable latches and NAND cells joined by a NAND.
It gives the latest path of each domain at ss, from the ss_100C_1v60 tables
with the loads of R20's placement and the platform's met3 wire
(0.215 fF/um), and it sums to 3.2 ns at most, which leaves 0.3 ns of the
3.5 ns limit for the routed wires.

========================================  ==========  ==============  ==============
cell                                      load (pF)   clk_adc (ns)    clk_pix (ns)
========================================  ==========  ==============  ==============
clock pin and wire to the controller      0.02        0.08            0.08
leg NAND (``nand2_4``)                    0.02        0.15            0.15
select NAND (``nand2_8``)                 0.04        0.17            0.17
trunk inverter, about 820 um              0.32-0.36   0.34            0.37
trunk end inverter, five quadrants        0.18-0.26   0.42            0.38
quadrant inverter, first hop (1.2 mm)     0.30        0.37            0.37
branch repeater, second hop (1.2 mm)      0.30        0.40            0.43
branch inverter, up to four groups        0.12        0.29            0.30
group inverter, up to three taps          0.05        0.13            0.15
tap buffer (``clkbuf_16``)                0.01        0.22            0.22
tree builder's root (``clkbuf_16``)       0.05        0.27            0.27
tree builder's leaf (``clkbuf_16``)       0.05        0.29            0.29
total                                                 3.13            3.18
========================================  ==========  ==============  ==============

clk_adc's gated registers take the controller and the trunk (1.2 ns), a
``clkbuf_16`` feed buffer halfway to the gate (0.46 ns), the gate
(``sdlclkp_4``, 0.38 ns) and three levels of the tree builder (1.07 ns), so
3.1 ns. With the gate and OR cells of the present controller the budget grows
by 0.35 ns. Trials T15 to T19 (``runs/t15_clock_trials.rst``) measured each
step at the tree stage, and runs R20 and R21 (``runs/r21_route.rst``) built
it on the branch ``insertion-attempt-4``. On R21's routed wires the latest
sinks came at 3.28 ns (clk_adc) and 3.36 ns (clk_pix), but a 1.2 mm hop
reached 0.63 ns of slew at its far end, where the budget gave the wire's own
RC 0.02 ns, and clk_pix's skew was 0.74 ns. The ECO stage's balance step
could not route the 61 delay cells that it needed, so the design keeps R18's
distribution.

scan_clk's own tree is the tree builder's, from a ``clkbuf_16`` beside its
pin to the two scan clock gates and the cfg clock mux. The builder places its
root and first level in the middle of the die, so the ECO stage's clock step
puts ``clkbuf_16`` repeaters every 600 um on any clock net with a load over
0.45 ns of slew at ss. On R24 that was eight repeaters on three scan_clk
nets, whose pins had reached 0.63 ns against the 0.5 ns limit.

In shift every domain runs on ``scan_clk``. The clk_cfg tree is about 2 ns
shorter than the trees behind the controllers, so delay cells after the cfg
clock mux bring the cfg registers' mean arrival in shift to that of the other
registers. Hold in shift is then repaired on its own, since the functional
repair sees the paths between domains as crossings without a hold check.

Timing budgets
--------------

Stages
~~~~~~

The figures are ss_100C_1v60 values. Flops with reset and a scan mux
(``sdfrtp_1``) have 0.73 to 0.79 ns clock-to-Q and 0.68 ns setup, and ``fa_1``
takes 1.14 to 1.20 ns from A to SUM.

==============================  =========  =========  =========
item (ns)                       clk_adc    clk_pix    clk_cfg
==============================  =========  =========  =========
period                          11.574     18.518     37.037
setup uncertainty (3%)          0.347      0.556      1.111
clock-to-Q                      0.79       0.79       0.79
setup with scan mux             0.68       0.68       0.68
skew                            0.60       0.60       0.60
clock OCV                       0.20       0.20       0.20
left for logic and wire         8.96       15.69      33.66
after 5% data derate            8.53       14.94      32.06
full-adder levels budgeted      6          11         not binding
==============================  =========  =========  =========

Six full-adder levels (7.2 ns) leave 1.3 ns of a clk_adc stage for wire and
fan-out. Seven would leave 0.1 ns. The 32-bit accumulator add of the reader
needs a carry-lookahead adder (about 4 ns), since a ripple carry through 32
full adders takes about 29 ns.

SRAM paths
~~~~~~~~~~

The SRAM has a typical Liberty view only, used at every corner with a 10% derate,
so these figures are estimates.

- Read. ``dout1`` changes after the falling edge of ``clk1``, 0.38 ns at light
  load to 0.53 ns at its 27.6 fF maximum load (0.58 ns derated). Half a period (9.26 ns)
  less 0.58 access, 0.56 uncertainty, 0.47 setup (``sdfxtp_1``, since the
  read-data registers need no reset), 0.60 skew and 0.20 clock OCV leaves
  6.85 ns for the select mux and wire. The pin's capacitance limit binds first
  and allows about 110 um of met3, so the read-data registers sit in the read
  channel between the two rows.
- Write. One clk_adc stage from the local pin registers leaves 9.5 ns after
  0.79 clock-to-Q, 0.11 ns setup (0.103 ns typical, derated) and the same
  margins. The
  binding item is the 0.04 ns transition limit on ``addr0``, ``addr1`` and
  ``wmask0``, which no cell meets at ss. The flow uses a run-time copy of the
  Liberty view without that limit, the SDC sets its own limit on those pins, and
  sign-off lists them as macro pins with that reason. The macro's setup figure
  is characterized only up to 0.04 ns input transition.

Ports
~~~~~

The port budgets are in ``interface.rst``.

- AFE inputs leave 5.75 ns after the 4.6 ns input delay, uncertainty, setup and
  clock OCV. The input registers sit beside the west pins on the first trunk
  tap. Their clock latency at ff is about 0.6 ns against the 0.8 ns minimum
  input delay, which leaves about 0.15 ns of hold slack before repair.
- The output registers sit beside the east pins on an early tap with about
  1.8 ns of latency at ss. After the 8.3 ns output delay, uncertainty and
  clock-to-Q, 7.1 ns remain for the path to the pins.
- The register port has 18.5 ns of external delay on each side of a 37 ns
  period and leaves more than 15 ns inside.

Timing level
~~~~~~~~~~~~

bonham_llr is one level with no hierarchy below it. Its sign-off timing is
therefore the flat timing of the whole block, and no partition boundary needs a
separate flat check. The whole 54 mV IR budget also belongs to this level.
