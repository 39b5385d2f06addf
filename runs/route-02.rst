route-02: outline from the synthesized area, port 1 open
========================================================

The same flow after the outline was derived from the synthesized area at
46% starting utilization (die 2,627.5 x 1,751.7 um) and the SRAMs' port-1
clock and address pins were left open, at commit bd00e26.

=================================  ==============  ==============
figure                             route-01        route-02
=================================  ==============  ==============
router DRC                         4               0
antenna violations                 0               0
slow corner WNS, hold              +0.634, +0.381  +0.501, +0.340
fast corner hold                   +0.091          +0.066
clk_core insertion                 2.720 ns        2.911 ns
clk_core skew                      1.326 ns        1.542 ns
trunk segments off met3/met4       1,309           1,165
=================================  ==============  ==============

Slacks are the router's own figures after repair at the two corners; the
sign-off timer has not run on this layout. The shorts are gone with the
port-1 pins. The trunk count and the skew still fail, so the rule report
stops the flow before the final views. The sign-off command's netlist
reader also refused the routed netlist, because the trunk script gives a
buffer and its net the same name (``clock_entry``).
