place-01: first placement of the full design
============================================

The first synthesis of the whole RTL, both channels and the six SRAMs, went
through floorplan, power grid, scan swap and global and detailed placement.
The outline was still the plan's (2,591 x 1,727 um).

=============================  ===================
figure                         value
=============================  ===================
cells after synthesis          54,515 (7,454 flops)
``lms_equalizer``, each        12,327 (plan 7,000)
starting utilization           48.8%
placed WNS, func               +0.528 ns
placed WNS, shift              +3.527 ns
worst hold                     +0.395 ns
=============================  ===================

The timing-loop stages had 0.53 ns (Horner), 0.70 ns (phase detector),
1.45 ns (loop filter) and 0.69 ns (NCO) of slack with ideal clocks, so no
RTL change was needed for the loop. The size was 47% over the plan, almost
all of it in the equalizer's 16 full multipliers and the detector, which
led to ``EQ_TAPS`` 6 in place-02.

An earlier placement at 8 threads gave -0.229 ns into the equalizer from a
configuration register. Placement at a fixed thread count repeats exactly,
so the thread count is pinned.
