signoff-01: first whole sign-off run
====================================

The first whole ``signoff run`` judged the routed layout of route-03
(commit 8f27569, with the SRAM slew constraint of the commit after it). It
was stopped after 35 minutes, with the DRC deck and the RTL comparison
still running, once its failures were understood.

=============  ======  =====================================================
check          result  cause
=============  ======  =====================================================
lock, design   pass
size, bench    pass    17 of 17 bench items
coverage       pass    94.3% lines, 92.8% branches
mutants        pass    26 of 30, 16 of 20 in control logic
gatesim        pass    24 of 24 runs on both netlists
equiv          pass    functional mode, ``scan_en`` and ``test_mode`` at 0
structure      pass    the open SRAM port-1 pins listed
grid, macros   pass
placement      pass
routing        pass
timing checks  error   ``set_max_transition`` on SRAM pins: the timer
                       accepts only the design, ports and clocks
power, ir      error   the same constraint line
antenna        fail    8 nets driven by input ports alone, ratio up to
                       8,747 against 2,774 (``scan_in[1]``, ``reg_req``)
lvs            fail    the six turned SRAMs stand at the wrong place in the
                       GDS
=============  ======  =====================================================

Fixes for the next run:

* The slew limit is now set on the design (1.5 ns, the cell library's own),
  and the SRAM address and mask pins are listed as held to it.
* Placement buffers every switching port (``buffer_ports``), so no long
  route is driven by a port with no diffusion to protect the gates. The
  scan stitcher was taught the inverting and double buffers that the port
  repair inserts on ``scan_en``.
* The GDS merge moved each turned SRAM by its outline: the DEF reader put
  the turned macro's origin, not its lower-left corner, at the DEF point.
  Measured in the merged GDS, each SRAM stood exactly one outline width or
  height away from its place in the database.
