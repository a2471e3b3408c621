=========================================================
top_route_04: 56 um spine, crosstalk buffering off, GDS
=========================================================

This run kept the plan's die of 298.2 x 186.6 um with the 56 um spine and
the RTL of top_route_02, with the layout tool's crosstalk buffering off. It
is the database that the first whole sign-off run read. The partition views
and GDS are those of the routed copy of the bank pair described in
top_route_03.

1. Results
==========

The tree reached every port register of the core clock within 12 ps of its
mean arrival at the slow corner, and the detailed route closed with no
violation. Timing is from the flow's own extraction.

::

  CTS-0901  Latency 138.3 - 391.3 ps, skew 253.0 ps, largest slew at a register 46.3 ps
  PORTS slow  clk       registers  1303  min 363.2  max 382.4  skew 19.2  off mean 11.7
  PORTS slow  ring_clk  registers    90  min 283.8  max 285.5  skew  1.6  off mean  1.3
  GRT-9010  1333 gcell edges exceed the adjusted capacity by 1355 tracks; all have free tracks.
  DRT-0199  Number of violations = 0.
  FLW-0943  11088 supply and 12151 signal shapes on M7 keep clear of 1554 reserved tracks
  STAGE 6_final  slow  setup ws  29.8 tns 0.0  hold ws 18.0
  STAGE 6_final  fast  setup ws 262.3 tns 0.0  hold ws 13.1

Global routing still ends over the adjusted capacity of 1,333 gcell edges in
the spine (M3, M5 and M7), each with free tracks, and the detailed router
used them without a violation. The 62 um spine of top_route_03 brought that
to 35 edges but moved the write-back macros off the vertical track lattice.

2. Figures
==========

The table compares the runs of the top on the 56 um spine.

============================  ==============  ==============
Figure                        top_route_01    top_route_04
============================  ==============  ==============
Setup, slow (ps)              -29.8           +29.8
Setup TNS, slow (ps)          -2,980          0
Hold, slow / fast (ps)        +28.4 / +10.8   +18.0 / +13.1
Buffers at global route       13,744          113
Edges over adjusted capacity  1,668           1,333
Router violations             0               0
============================  ==============  ==============

3. Flat timing
==============

Both levels were timed flat, the four partition copies with the routed
copy's SPEF under their instance paths. Setup and hold close at both
corners, but the top takes more than the partition's budget on many
partition pins, which the partition's slack covers.

::

  FLAT slow setup  17.4 tns 0.0 hold 18.0 worst budget margin -490.5
  FLAT fast setup 270.8 tns 0.0 hold 13.1 worst budget margin  -47.1
