signoff-03: whole sign-off runs on route-06 and route-08, stopped
=================================================================

Two whole ``signoff run`` calls were made while the flow changed under the
second review's RTL, and both were stopped before their end once their
misses were known, to free the cores for the next layout. Neither wrote the
record. Checks not listed had not ended.

================  ========================  ==========================
check             route-06                  route-08
================  ========================  ==========================
lock, design      pass                      pass
size, structure   pass                      pass
bench, coverage   pass                      pass
mutants           pass                      not reached
equiv, rtl        pass, pass                pass, not reached
crossings         pass                      pass
grid, placement   pass                      pass
parasitics        pass                      pass
slack, corners    pass (45 of 45)           pass (45 of 45)
sdc, constrained  pass                      pass
exceptions        pass                      pass
power, ir         pass                      not reached
routing, macros   pass                      not reached, pass
electrical        fail, 3 SRAM outputs      pass
antenna           5 nets over               1 net at its limit
clocks            slew 504 ps at tt         slew passes, pending row
                                            left over
lvs               SRAMs misplaced in GDS    SRAMs misplaced in GDS
gatesim           fail, see below           not reached
drc               stopped after 2 h         not reached
================  ========================  ==========================

* route-06: the electrical and antenna misses are explained and fixed in
  `route-06 <route-06.rst>`_ (route-07), and the slew by the clock tree of
  `route-08 <route-08.rst>`_. The gate-level runs of ``disable`` and
  ``adc_reset`` failed because the bench and those two cases were being
  changed while the run read them (``events.hex entry 2 has unknown kind
  20``: new cases against the old bench); both pass on the RTL and in
  signoff-04. The DRC deck had run for over two hours on a GDS whose SRAMs
  overlapped the logic, and was stopped.
* route-08: the slew now passes (the only failing clocks item was the
  pending row that no longer matched a miss). LVS found the SRAMs away from
  their places and the antenna check one net at exactly 400.00 against
  400.00; both are explained in `route-08 <route-08.rst>`_ and fixed in
  route-09.
