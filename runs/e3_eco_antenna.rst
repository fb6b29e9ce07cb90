E3: antenna buffers in the ECO stage
====================================

``make eco`` on run R12's routed database (commit 037b5d6's ``flow/eco.tcl``,
eight threads), with a ``buf_4`` placed 4 um outside the macro beside each
SRAM pin that ``check_antennas`` lists. R12 left four such nets after five
rounds of diodes: ``din0[8]`` and ``din0[10]`` of ``u_macro_r0_chroma``,
``din0[6]`` of ``u_macro_r3_luma`` (met4) and ``csb1`` of ``u_macro_r2_luma``
(met3), with side-area ratios up to 14,491 against 7,495 to 13,589.

What was seen
-------------

- The shift session at ff placed the four buffers and one hold buffer, and
  timing stayed clean (0 hold and 0 setup endpoints before and after).
- The first detailed route stopped with DRT-1231 on the ``RESET_B`` pin of
  ``u_horizontal_pll.broad_from_predicted[0]``, a flop 1.5 mm from any
  change. Removing that net's wire and routing again got past it. The stage
  now does this by itself, reading the pin from its log.
- ``check_antennas`` then found 0 nets, with no round of diodes.
- The router ended at 25 violations and kept that count through every
  iteration. All are shorts between the rerouted antenna nets and their
  neighbours in the bottom write channel and beside ``u_macro_r3_luma``
  (9 of them between ``csb1``'s net and ``net26667``). Removing the wires of
  all eleven named nets and routing again, twice, gave 25 each time.

Decision
--------

The session fails on any routing violation, so nothing was written. The
antenna buffers stay in ``flow/eco.tcl`` behind ``ECO_ANTENNA_BUFFERS=1``,
and the default stage repairs hold only. The four nets stay open in
``signoff/pending``. Why the router could not clear the shorts was not
found; the rerouted nets' guides were not read.
