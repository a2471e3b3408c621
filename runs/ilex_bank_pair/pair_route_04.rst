=============================================
pair_route_04: leaf clusters of at most 30 um
=============================================

This run took the placement of pair_route_03 through a clock tree with
leaf clusters of at most 30 um and a 15 ps skew aim, to shorten the leaf
nets that left a port register 33.4 ps late and 25 clock pins over the slew
limit.

=============================  ===============  ===============
Figure                         pair_route_03    pair_route_04
=============================  ===============  ===============
Port registers from the mean   33.4 ps          22.3 ps
Worst setup slack, slow        +20.6 ps         +44.4 ps
Worst hold, fast               +12.0 ps         +8.3 ps
Cells                          22,116           21,645
Hold buffers                   not counted      2,576
=============================  ===============  ===============

The hold buffers by class (``scripts/hold_buffers.tcl``) were 182 on input
ports, 1,300 on scan shift paths, 84 at memory pins, 913 between registers
and 97 on output ports. Against pair_route_02 (1,438, 1,512, 150 and 956)
the min budgets removed almost all input buffers, and the scan shift paths
became the largest class.
