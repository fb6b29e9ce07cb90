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

Not run
-------

Sign-off, the clock report and the own checks were not run on R13, so its
timing, slew and clock figures are not known. The change is on branch
``trial-r13`` and not on ``main``, whose release is R12.
