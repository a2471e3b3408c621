===================================================
top_route_01: first clock tree and route of the top
===================================================

This run took the placed top through the clock tree, global and detailed
routing. The partitions were timed by views written from the bank pair's
clock tree database, one corner per session with propagated clocks, so that
the tree builder balanced the top's registers against the partitions'
insertion delay (200 to 250 ps at the slow corner).

1. Pin access of the flipped copies
===================================

The first global route stopped before it began, because the router found no
access point on 1,276 partition pins:

::

  [ERROR DRT-0073] No access point for u_pair0/rsp_valid[0] (ilex_bank_pair).
  1276 pins have none (ilex_bank_pair/clk FS: 1, ilex_bank_pair/clk S: 1, ...

The partition has pins on M4 and M6, and its track offsets on the two layers
are not symmetric, so the copies in MX and R180 keep M6 on the top's tracks
and leave every M4 pin between two tracks. The floorplan now gives M4 a
second track pattern over the north row, in the phase of the flipped pins,
which starts at least one pitch above the last track of the south pattern.
All pins then had an access point.

2. Results
==========

The tree reached the port registers within 12 ps of the clock's mean arrival
at the slow corner. The detailed route closed with no violation, and every
M7 shape kept clear of the reserved tracks.

::

  CTS-0901  Latency 141.5 - 405.3 ps, skew 263.8 ps, largest slew at a register 47.4 ps
  PORTS slow  clk  registers 1409  min 370.1  max 392.5  skew 22.4  off mean 11.8
  GRT       Total 2235990 911379 40.76%   3 / 5 / 1668
  FLW-0943  11088 supply and 13923 signal shapes on M7 keep clear of 1554 reserved tracks
  STAGE 6_final  slow  setup ws -29.8 tns -2980.4  hold ws 28.4
  STAGE 6_final  fast  setup ws 239.2 tns     0.0  hold ws 10.8

The worst paths end at the miss tracker's return ID valid bits, which the
RTL changed after this run. Global routing left 1,668 gcell edges over their
adjusted capacity, all with free tracks, on M3, M5 and M7 in the spine.
Repair at global route had inserted 13,744 buffers, which the next runs
traced to the router's crosstalk buffering of nets over the partitions.
The partition views rest on estimated wires inside the partition.
