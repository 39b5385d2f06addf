route-14: the changes after freeze on the frozen outline
========================================================

route-14 is built by the committed flow in ``build/flow`` at commit e4c0dab,
from synthesis to GDS. It is the first layout with all of the changes after
freeze together: the port-1 tie-off with the clock held high
(``doc/spec.rst``, Changes after freeze), the floorplan of route-13, the
clock tree of route-12, and the routing stage's propagated clocks. Its RTL
adds the first-stripe spacing check, the lock-bit rule after a lock clear
and the record wait limit.

Results
-------

======================================  ===========  ===========
figure                                  route-12     route-14
======================================  ===========  ===========
cells after synthesis                   45,770       46,430
starting utilization                    46.07%       46.21%
clock delay buffers                     not noted    437
trunk nets                              385          510
trunk segments off met3/met4            304          402
closer than twice minimum spacing       26           29
clk_core insertion, skew (ns)           3.173,       3.233,
                                        0.482        0.486
routed WNS ss, hold ff (ns)             +0.284,      +0.520,
                                        +0.168       +0.113
router DRC, antenna nets                4, 0         0, 0
port-1 pins reached                     not wired    64 of 64
======================================  ===========  ===========

The routed timing lines of route-14 are from the routing stage, which now
propagates the clocks; those of route-12 were taken with ideal clocks after
global routing, so the hold figures do not compare directly::

    timing routed       ss_100C_1v60  WNS   0.520 ns  TNS     0.000 ns  hold   0.355 ns
    timing routed       ff_n40C_1v95  WNS   4.847 ns  TNS     0.000 ns  hold   0.113 ns

The project's checks on the routed database::

    trunk segments off met3/met4: 402 (510 of 510 trunk nets routed)
    trunk segments closer than twice minimum spacing: 29 of 2312 trunk segments on met3/met4
    padding violations: 0 of 21334 padded cells
    block shapes on reserved tracks: 0 (signal 0, supply 0, pins 0) over 572 tracks
    RULES FAIL
    clk_core  6947 sinks  insertion  3.233 ns  skew  0.486 ns
    CLOCK PASS
    port-1 pins: 64 on six SRAMs, 30 tie cells, 0 not reached
    TIES PASS

Trunk rule
----------

The trunk count rose from 304 to 402 with the floorplan of route-13, which
packs the logic into fewer tap regions, so more trunk nets run between close
pins: 230 segments lie on the nets into delay buffers, 111 on the tap nets
near the inputs of gate copies and delay buffers, and 37 on mid-inverter
nets. In each case the detailed router joins pins a few microns apart on
met1 or met2, outside the met3/met4 guides. The rule stays open in
``signoff/pending`` with these figures.

Not run here
------------

The whole sign-off run on route-14 is recorded in ``signoff-05.rst``. No
trial of the trunk rule was made on route-14.
