R13: macro tops on the routing grid
===================================

Commit 498d372 on branch ``trial-r13``: R12's flow (1dcd8bd) with each
macro 0.9 um lower, so that every top edge stands 0.1 um below a multiple
of the 6.9 um global-route cell and enters no cell above it
(``r12_signoff.rst``, "Global-route capacity at the macro edges"). Seven
threads, from the floorplan, in a build folder of its own.

Global route
------------

::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    met1      911490   166640      18.28%        1 /  0 /     3
    met2      872043   147779      16.95%        0 /  0 /     0
    met3      616763    70017      11.35%        3 /  0 /   201
    met4      420649    24465       5.82%        0 /  5 /   136
    Total    2820945   408901      14.50%        4 /  5 /   340

Total 340 tracks, against R12's 514, and met2 is clear. The congestion
report lists 15 entries, 7 at macro edges. The rest of the overflow lies
on met3 and met4 in the channels between the macro rows, as in the trial on
R12's database (337).

Detailed route
--------------

The first route reached 0 violations after nine passes (R12: twelve). The
five antenna rounds found 508, 75, 33, 15 and 11 nets, each rerouted to 0
violations, and 5 nets remained (R12: 4). The run went on to GDS.

Sign-off, in part
-----------------

``signoff run ... --only slack,electrical,antenna,routing,drc,lvs`` on R13's
results, fourteen threads:

======================  ===========================  ===========================
check                   R13                          R12
======================  ===========================  ===========================
setup, func, ss / ff    +0.65 / +5.28 ns             +0.73 / +4.83 ns
hold, every mode,       +0.26 / +0.11 / +0.072 ns    +0.36 / +0.093 / +0.022 ns
ss / tt / ff
slew pins, ss / tt      279 / 6                      200 / 3
antenna                 5 nets, SRAM din0 on met4    4 nets
routing, DRC, LVS       pass                         pass
======================  ===========================  ===========================

The worst slew pins are again the clk_pix repeaters' inputs (0.82 ns).

Not run
-------

The clock report, the own checks, the bench and the rest of sign-off were
not run on R13. The change is on branch ``trial-r13`` and not on ``main``,
whose release is R12: R13 clears the edge overflow but not the channels,
and has more slew and antenna misses than R12.
