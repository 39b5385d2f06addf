route-06 and route-07: RTL after the second review, SRAM read nets, antenna diodes
==================================================================================

route-06 is the first layout of the RTL at commit 801c109 (strobes held
across a disable, bridge access registers without reset, the velocity over
the frame's own grid samples), built by the flow of commit ceed866 in a
build folder of its own. A whole sign-off run on it found two layout
misses that route-05 did not have, and route-07 is the trial that fixed
them (commit d5215d1).

SRAM read nets
--------------

The electrical check failed on one SRAM output of route-06::

    fail capacitance/func/ss_100C_1v60: 3 pins over; worst
      u_channel1.u_frame_ram0.u_macro/dout0[5] 30.45 fF (at most 27.56)

The net ran 165 um from the pin to an inverter (``rebuffer290``). The
placement script moves each read register beside its ``dout0`` pin after
global placement, but timing-driven global placement runs its own repair
first, which had already put a buffer or an inverter pair on 178 of the 192
read nets. Only 14 registers were found and moved, and the later repairs
moved the inverters away from the pins. The ``dout0`` nets are now
dont-touch from before global placement, so all 192 registers are moved,
and route-07 passes the electrical check (19 of 19 items).

Antenna diodes
--------------

route-06 passed the router's antenna check and failed sign-off's on five
nets, 1 to 5% over on met4 (for example ``net4868``, 2,979 against 2,952).
Both run the same kind of check, so the same net was checked in both::

    router    net4868 met4 partial area ratio  149.45, side 797.84 (limit 2952.08)
    sign-off  net4868 met4 partial area ratio  558.03, side 2979.12 (limit 2952.08)

The ratios differ by 3.73 on this net and by 8.24 on an SRAM address net.
Those are (0.159 + 0.4347) / 0.159 and (0.06 + 0.4347) / 0.06: the router
adds the diode's diffusion area to the gate area of the ratio, and also
raises the allowed ratio for it. A repair that stops at one diode therefore
leaves nets that sign-off reads as over. Raising the repair margin from 30%
to 70% only moved the misses to four other nets. Each diode that the repair
or the detailed router inserts now gets two partners beside it, which
raises the allowed ratio by about 12%, and route-07 passes sign-off's
antenna check. It adds 36 diodes.

Results
-------

=================================  ==============  ==============
figure                             route-06        route-07
=================================  ==============  ==============
cells after synthesis              45,770          45,770
slow corner WNS, hold (router)     +0.598, +0.573  +0.548, +0.655
fast corner WNS, hold (router)     +4.630, +0.173  +4.939, +0.166
read registers beside their pins   14 of 192       192 of 192
antenna diodes                     18              54
sign-off antenna                   5 nets over     pass
sign-off electrical                3 pins over     pass
clk_core insertion, skew           3.219, 0.289    not measured
trunk segments off met3/met4       246             not measured
=================================  ==============  ==============

The whole sign-off run on route-06 is recorded in
`signoff-03 <signoff-03.rst>`_. route-07 was judged by the antenna and
electrical checks only.
