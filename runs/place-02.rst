place-02: placement with six equalizer taps
===========================================

``EQ_TAPS`` was set to 6, the nearest setting to the planned 37,000 cells,
and the flow was run from synthesis to placement at 8 threads.

=====================  ============  ============
figure                 place-01      place-02
=====================  ============  ============
cells after synthesis  54,515        46,024
flops                  7,454         7,152
placed utilization     49.0%         47.8%
WNS, func              +0.528 ns     +0.455 ns
WNS, shift             +3.527 ns     +3.199 ns
worst hold             +0.395 ns     +0.467 ns
=====================  ============  ============

Worst setup slack by unit (ns), channel 0 and channel 1::

    u_timing_loop.u_farrow_interpolator   0.455   0.613
    u_timing_loop.u_phase_detector        0.779   0.758
    u_timing_loop.u_loop_filter           1.142   1.142
    u_timing_loop.u_nco                   0.714   0.618
    u_lms_equalizer                       0.495   0.507
    u_ml_detector                         0.747   0.651
    u_burst_timing                        0.487   0.746

The worst path is the first Horner multiply-add, a carry chain of full
adders from the window register to ``coefficient2``. No setting of 6 to 12
taps comes within 10% of 37,000 cells, so the plan's size figures stand
corrected by the counts in the specification's size table.

The picture (``doc/figures/placement.png``) shows the logic gathered in one
cluster around the middle of the core, straddling the band between the SRAM
rows, and not in the east region that the floorplan plans for it. No region
constraint holds the channels yet.
