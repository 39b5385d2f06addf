signoff-02: whole sign-off runs on route-04 and route-05
========================================================

Two whole ``signoff run`` calls followed the fixes of signoff-01, one on
route-04 and one on route-05, the layout that the committed flow builds
(commit a87a011). Every check ran to its end on route-04 (56 minutes).
On route-05 every check but the RTL comparison had ended when this record
was written, and the final ones (goals, record) had not been reached.

================  ==================  ==================  ===================================
check             route-04            route-05            note
================  ==================  ==================  ===================================
lock, design      pass                pass
size, bench       pass                pass                17 of 17 bench items
coverage          pass                pass
mutants           pass                pass
gatesim           pass                pass                24 of 24
equiv             pass                pass
rtl               pass                not finished        still running after 70 minutes
structure         pass                pass
crossings         pass                pass                9 of 9
grid, macros      pass                pass
placement         pass                pass
routing           pass                pass
parasitics        pass                pass
slack             pass                pass                45 of 45, both modes, three corners
corners           pass                pass
exceptions        pass                pass
constrained       pass                pass
power, ir         pass                pass                fed at both ends of the met5 straps
lvs               pass                pass                11 of 11
sdc               fail                pass                scan ports had no budget in func
electrical        fail                pass                two SRAM outputs over capacity,
                                                          four scan inputs unbuffered
antenna           fail, 6 nets        fail, 1 net         3,131 against 3,060 on met4
clocks            fail                fail                clock-pin slew at tt 501 ps
                                                          against 150 ps on 6,720 pins
drc               fail, npc.2 x 28    fail, npc.2 x 22
goals             pass                not reached         500 samples per 1000 cycles
record            error               not reached         no ``runs/signoff.csv`` yet
================  ==================  ==================  ===================================

Causes and what follows:

* Clock-pin slew. Every leaf buffer (``clkbuf_8``) and clock-gate copy
  drives 32 registers, which gives about 500 ps of slew at the typical
  corner. Smaller leaves on stronger drivers are the next change to the
  tree, with its insertion delay measured again.
* Antenna. One internal net on met4 is about 2% over the ratio, a margin
  that the router's repair, run with a 30% margin, did not see. A diode
  placed by an ECO on the routed database is the next step.
* DRC. All 28 npc.2 markers of route-04 lie at an ``and2_0`` that the
  placer had flipped (FN or S) beside another cell, and route-05 has 22
  of the same rule. Synthesis and every
  placement step now keep ``and2_0`` out of the netlist; the DRC deck has
  not been run since.
* Record. ``runs/signoff.csv`` is written by a whole run with
  ``--record`` on the final layout, which has not been made yet.
