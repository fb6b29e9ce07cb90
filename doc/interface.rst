bonham-llr interface
====================

bonham-llr takes two 10-bit AFE channels on clk_adc and delivers a
valid-qualified stream of beats on clk_pix, each beat a luma and a chroma
sample at the same position of a resampled line. A PAL line has 1,728 beats and
an NTSC line 1,716. Configuration and status go through a request/acknowledge
register port on clk_cfg. This document specifies what is seen at the ports.
The function behind them is specified in ``plan.rst``.

Ports
-----

Resets are active low and asserted asynchronously. Every output is driven
straight from a flip-flop, except ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 10 54

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_adc``
     - in
     - 1
     -
     - AFE sampling clock, 86.4 MHz
   * - ``rst_adc_n``
     - in
     - 1
     -
     - reset of the adc domain
   * - ``afe_luma``
     - in
     - 10
     - clk_adc
     - composite or luma sample, unsigned
   * - ``afe_chroma``
     - in
     - 10
     - clk_adc
     - chroma sample (S-video), unsigned, centred on 512
   * - ``clk_pix``
     - in
     - 1
     -
     - output clock, 54 MHz
   * - ``rst_pix_n``
     - in
     - 1
     -
     - reset of the pix domain
   * - ``vid_valid``
     - out
     - 1
     - clk_pix
     - one pulse per beat
   * - ``vid_line_start``
     - out
     - 1
     - clk_pix
     - first beat of a line
   * - ``vid_field``
     - out
     - 1
     - clk_pix
     - field of the line
   * - ``vid_locked``
     - out
     - 1
     - clk_pix
     - horizontal PLL locked at the line's leading edge
   * - ``vid_luma``
     - out
     - 10
     - clk_pix
     - luma sample of the beat
   * - ``vid_chroma``
     - out
     - 10
     - clk_pix
     - chroma sample of the beat
   * - ``vid_burst_phase``
     - out
     - 16
     - clk_pix
     - burst phase of the line, 1/65,536 of a subcarrier cycle
   * - ``clk_cfg``
     - in
     - 1
     -
     - register port clock, 27 MHz
   * - ``rst_cfg_n``
     - in
     - 1
     -
     - reset of the cfg domain
   * - ``cfg_req``
     - in
     - 1
     - clk_cfg
     - request
   * - ``cfg_write``
     - in
     - 1
     - clk_cfg
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 8
     - clk_cfg
     - register address
   * - ``cfg_wdata``
     - in
     - 16
     - clk_cfg
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - clk_cfg
     - one-cycle acknowledge, also qualifies ``cfg_rdata``
   * - ``cfg_rdata``
     - out
     - 16
     - clk_cfg
     - read data
   * - ``scan_clk``
     - in
     - 1
     -
     - shift clock, 25 MHz
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_trigger_adc``
     - in
     - 1
     -
     - capture trigger of the clk_adc controller
   * - ``scan_trigger_pix``
     - in
     - 1
     -
     - capture trigger of the clk_pix controller
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - chain outputs, low in the RTL, connected by scan insertion

In functional operation ``scan_mode``, ``scan_en``, both triggers and
``scan_in`` are held low, and ``scan_clk`` may run. The test modes and the rules
a test program keeps are in ``plan.rst``.

Port timing
-----------

===============  =========  =================  ==================  ===============
ports            clock      input delay (ns)   output delay (ns)   modes
===============  =========  =================  ==================  ===============
``afe_*``        clk_adc    0.8 min, 4.6 max                       func, capture
``vid_*``        clk_pix                       0 min, 8.3 max      func, capture
``cfg_*``        clk_cfg    0 min, 18.5 max    0 min, 18.5 max     func
===============  =========  =================  ==================  ===============

Register port
-------------

The port carries one access at a time. The master drives ``cfg_req``,
``cfg_write``, ``cfg_addr`` and, for a write, ``cfg_wdata``, and holds them
stable until it samples ``cfg_ack`` high. ``cfg_ack`` is high for exactly one
cycle, and ``cfg_rdata`` is valid in that cycle only. A request withdrawn or
changed before its acknowledge has no defined outcome.

The master sees ``cfg_ack`` at the edge that ends the acknowledge cycle, and
only then changes its request. The block therefore ignores ``cfg_req`` at that
edge, the first edge after ``cfg_ack``, so a master may keep ``cfg_req`` high
and present its next access at once. The table shows an access to IDENT,
SCRATCH or an unmapped address whose request is first sampled at edge k.

==========  ==============================================  ==================================================
clk_cfg     master                                          block
==========  ==============================================  ==================================================
k           request present                                 samples the request
k + 1       holds                                           works
k + 2       holds                                           sets ``cfg_ack`` (and ``cfg_rdata`` for a read)
k + 3       sees ``cfg_ack``, may present the next access   clears ``cfg_ack``, does not sample ``cfg_req``
k + 4       next access present                             samples the next request
==========  ==============================================  ==================================================

Acknowledge times
~~~~~~~~~~~~~~~~~

- For IDENT, SCRATCH and unmapped addresses ``cfg_ack`` is set at edge k + 2,
  always outside a cfg reset.
- For every address of the adc domain (0x04, 0x05, 0x10 to 0x14) and of the
  pix domain (0x08, 0x18 to 0x1A), read or write, read-only or not,
  ``cfg_ack`` is set no later than edge k + 10 when the target domain is out
  of reset and its reload has completed. The exact edge depends on the phase of
  the target clock.
- While the target domain is in reset, or its reload has not completed, such an
  access waits without an acknowledge. It completes after the reload, and
  ``cfg_ack`` is set within 24 clk_cfg cycles after the target's reset port
  rises. After a cfg reset the same bound counts from the rise of
  ``rst_cfg_n``.

Registers
---------

Bits not listed read 0, and writes to them are ignored. Unmapped addresses read
0, ignore writes and are acknowledged like IDENT. Writes to read-only registers
are ignored and acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 7 18 6 7 32 12 18

   * - addr
     - name
     - access
     - domain
     - bits
     - reset value
     - takes effect
   * - 0x00
     - IDENT
     - RO
     - cfg
     - [15:0] 0x4C52
     - 0x4C52
     -
   * - 0x01
     - SCRATCH
     - RW
     - cfg
     - [15:0] free for software
     - 0x0000
     - at once
   * - 0x04
     - VIDEO_CONTROL
     - RW
     - adc
     - [0] standard, 0 PAL, 1 NTSC. [1] mode, 0 composite, 1 S-video
     - 0x0000
     - next accepted sync edge, at once when unlocked
   * - 0x05
     - SYNC_THRESHOLD
     - RW
     - adc
     - [9:0] sync slicing level
     - 0x00A0 (160)
     - next accepted sync edge, at once when unlocked
   * - 0x08
     - READER_CONTROL
     - RW
     - pix
     - [0] hold, 1 stops new lines from starting
     - 0x0000
     - next line start, at once when the reader is idle
   * - 0x10
     - ADC_STATUS
     - RO
     - adc
     - [0] locked. [1] field. [2] backlog flag
     - 0x0000
     -
   * - 0x11
     - LINE_LENGTH
     - RO
     - adc
     - [11:0] integer part of the line length estimate, in samples at 43.2 MS/s
     - 0x0ACC (2,764)
     -
   * - 0x12
     - OVERRUN_COUNT
     - RO
     - adc
     - [15:0] lines dropped because the writer caught the reader, wraps
     - 0x0000
     -
   * - 0x13
     - BLANKING_DROP_COUNT
     - RO
     - adc
     - [15:0] vertical-interval lines dropped to clear a backlog, wraps
     - 0x0000
     -
   * - 0x14
     - BURST_PHASE
     - RO
     - adc
     - [15:0] last measured burst phase
     - 0x0000
     -
   * - 0x18
     - PIX_STATUS
     - RO
     - pix
     - [0] line active. [1] hold active (working hold bit is 1 and no line is
       active). [2] predicted flag
       of the last line started
     - 0x0000
     -
   * - 0x19
     - LINES_OUT
     - RO
     - pix
     - [15:0] lines started, wraps
     - 0x0000
     -
   * - 0x1A
     - LAST_LINE_NUMBER
     - RO
     - pix
     - [9:0] line number of the last line started
     - 0x0000
     -

LINE_LENGTH reads 2,745 (0x0AB9) once NTSC is in the working copy, because the
estimate restarts at the nominal length whenever the standard changes.

How settings travel
~~~~~~~~~~~~~~~~~~~

A write to VIDEO_CONTROL, SYNC_THRESHOLD or READER_CONTROL updates the cfg copy,
which a read returns from then on. A toggle handshake then carries the whole
bundle of that domain (standard, mode and threshold for adc, hold for pix) to a
staging register in the target domain, and ``cfg_ack`` follows the return of the
handshake. The working copy, which the logic uses, loads from staging at the
next line boundary, or at once when that domain is idle.

- In the adc domain the boundary is the next accepted sync edge, and the
  domain is idle while the PLL is unlocked. A line latches the standard and
  mode at its own leading edge, before the load at that edge. A setting
  therefore applies from the line whose leading edge follows the edge at which
  it loaded. The threshold applies to every sample after the load.
- In the pix domain the boundary is the next line start, and the domain is idle
  while no line is active. The reader decides at a line start with the hold
  value from before the load, so a hold written while a line is active lets one
  more line start.

A status read sends a snapshot request to the target domain, which copies all of
its status in one cycle and answers. The read returns the selected field of that
snapshot, so two reads are two snapshots.

Output stream
-------------

A line is output as 1,728 (PAL) or 1,716 (NTSC) beats, the count following the
line's own standard. Each beat is one ``vid_valid`` pulse, and beats within a
line are two clk_pix cycles apart.

- ``vid_line_start`` is high with the first beat of each line and low at every
  other time.
- ``vid_luma`` and ``vid_chroma`` carry the beat's samples, 10-bit unsigned.
  Both channels are resampled in both modes.
- ``vid_field`` and ``vid_locked`` are valid with every beat and constant over a
  line. ``vid_locked`` is the PLL state after the line's leading edge, so a line
  whose edge was predicted may still be flagged locked.
- ``vid_burst_phase`` changes with the first beat of a line and holds until the
  next line's first beat.
- Outside ``vid_valid``, the values of ``vid_luma``, ``vid_chroma``,
  ``vid_field`` and ``vid_locked`` have no meaning.

When the next line is queued before the current line's last beat, its first
beat follows the last beat by two cycles, so a run of lines leaves with
no gap. The interval between the first beats of two such lines is therefore
exactly 3,456 clk_pix cycles for PAL and 3,432 for NTSC, and these are the
limits on the workload figures. Otherwise ``vid_valid`` stays low until the next
line is ready. An idle reader puts out a line's first beat within 20 clk_pix
cycles after the line's descriptor is pushed. While the hold bit is 1, no new line starts, and a line in
progress completes. There is no ready input, and lines that the block cannot
store are dropped and counted in OVERRUN_COUNT or BLANKING_DROP_COUNT.

Resets at the ports
-------------------

Each reset port must stay low for at least 296.3 ns, eight clk_cfg periods,
whether alone or together with others, and the resets may rise in any order.
The derivation is in ``plan.rst``. If a reset port rises between edges e0 and e1
of its clock, at least 1 ns before e1, the domain leaves reset at e2 and its
first functional edge is e3. The adc input register captures the first sample
(``x[0]``) at e3, and the register port first samples ``cfg_req`` at e3 of
clk_cfg.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - while low
     - after it rises
   * - ``rst_adc_n``
     - AFE samples are ignored. The line being written is lost and the pix
       side of the hand-off is cleared, so ``vid_valid`` is low no later than
       the fourth clk_pix edge after the fall, and any line being output ends
       there. Accesses to adc registers wait.
     - The PLL starts unlocked and in search. Status reads return the reset
       values. The next line out is the first complete line whose leading edge
       is accepted after both the adc and the pix domain have left reset.
   * - ``rst_pix_n``
     - ``vid_valid`` and ``vid_line_start`` go low at once. The adc side of the
       hand-off is cleared, so the lines being written are lost, while the PLL
       keeps its lock. Accesses to pix registers wait.
     - As for ``rst_adc_n``, the next line out is the first complete line
       whose leading edge is accepted after both domains have left reset. The
       pix status registers restart from their reset values, and
       PIX_STATUS[1] follows the hold bit that the reload delivers.
   * - ``rst_cfg_n``
     - ``cfg_ack`` is low and requests are ignored. Video continues with the
       working copies.
     - SCRATCH and the cfg copies of VIDEO_CONTROL, SYNC_THRESHOLD and
       READER_CONTROL are back at their reset values. The status registers keep
       showing their domains' state. The reload then carries the
       defaults to staging, and the working copies take them at their next line
       boundary or at once when idle. Accesses to adc and pix registers wait for
       the reload.

When resets overlap, each domain behaves as if its own reset and the clears it
receives had come one after the other. After all have risen, the next line out
is the first complete line measured after both the adc and pix domains have
left reset, and accesses to adc and pix registers wait for the reloads of
their domains.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ``cfg_req`` still high at the first edge after ``cfg_ack``
     - Not a request. A request seen at the following edge is a new access,
       even with the same address and data.
   * - A read right after a write to the same address
     - Returns the value written. For VIDEO_CONTROL, SYNC_THRESHOLD and
       READER_CONTROL this is the cfg copy, whether or not the working copy has
       loaded yet.
   * - A write to an adc or pix register while that domain's reload runs
     - Waits, without an acknowledge, until the reload completes, then takes its
       own handshake. Staging ends with the written value, never with the
       reloaded one.
   * - A write to an adc or pix register while that domain is in reset
     - The cfg copy takes the value at once, and the acknowledge waits. The
       reload after the reset delivers the value, and ``cfg_ack`` follows it.
   * - A write whose handshake is in flight when its target enters reset
     - The handshake pair is cleared. The cfg copy keeps the value, the reload
       delivers it, and ``cfg_ack`` follows the reload.
   * - A status read while its domain is in reset
     - Waits. It returns the snapshot taken after the reload, with the values
       after reset.
   * - A request at the moment ``rst_cfg_n`` falls
     - The access is abandoned without an acknowledge. A request still present
       after the release is sampled as a new access at e3.
   * - Two writes to registers of one domain within one line
     - The working copy takes the staging value present at the boundary, which
       is the later write. The earlier value never applies. Writes to
       VIDEO_CONTROL and SYNC_THRESHOLD within one line apply together.
   * - Standard or mode changed in the middle of line L, handshake complete
       before line L+1's edge
     - Line L and line L+1 keep the old setting. Line L+2 and later use the new
       one. With the PLL unlocked, the first line whose edge is accepted after
       the handshake uses it.
   * - Hold set while line L is output
     - Line L completes. If the next line is queued before line L ends, it
       still starts and the line after it waits. Otherwise the hold loads when
       line L ends, and the next line waits. A hold acknowledged less than 10
       clk_pix cycles before a line's first beat may count as set while that
       line is output.
   * - Hold set while the reader is idle and a line is ready
     - The order is free. That line either starts, and the hold applies to the
       next one, or it waits. A hold acknowledged less than 10 clk_pix cycles
       before a line's first beat may count as set while that line is output.
   * - Hold cleared
     - The working copy loads at once if no line is active, otherwise when the
       current line ends. The next queued line then starts.
   * - A status read meeting a counter or flag update
     - The snapshot is taken in one cycle of the target domain, so the fields of
       one read belong together. Whether the update is included is free.
   * - An adc or pix reset during a descriptor transfer or a count crossing
     - Both sides of the hand-off clear. No partial descriptor is used, and the
       next line out is as given for the resets.
   * - A line that would both overrun and be dropped for the backlog
     - It is a blanking drop. A line dropped on purpose is never written, so it
       cannot overrun, and only BLANKING_DROP_COUNT counts it.
