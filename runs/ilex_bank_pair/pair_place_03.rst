========================================================
pair_place_03: chains stitched before the main placement
========================================================

The chains were stitched after the placement of pair_place_02, so the
placer never saw the 5,500 scan nets. This run stitches them after the
first global placement, the one without pins, so that the timing-driven
global placement that follows places the scan nets with the rest.

1. Results
==========

Setup improved by 29 ps at the slow corner, with the same utilization. The
floorplan check first read the chains as broken, because repair had put
inverters on some scan nets and the check followed only buffers; it now
follows both.

::

  SUMMARY 3_place slow setup 0.099 ns
  SUMMARY 3_place fast setup 0.197 ns
  SUMMARY 3_place fast hold -0.002 ns
  CHECK PASS utilization: 53.2% (3315 um2 of cells over 6230 um2 ...)
  CHECK FAIL scan_chains: ... {0:clk:771 ... 7:ring_clk:115}, at most 600 each

2. Figures
==========

The table gives the run against pair_place_02, with the macros on their
tracks as in pair_grt_01.

=========================  ===============  ===============
Figure                     pair_place_02    pair_place_03
=========================  ===============  ===============
Chains stitched after      main placement   first placement
Worst setup slack, slow    +0.070 ns        +0.099 ns
Worst setup slack, fast    +0.162 ns        +0.197 ns
Worst hold, fast           -0.011 ns        -0.002 ns
Utilization                53.3%            53.2%
=========================  ===============  ===============

The chain length still breaks the 600 limit.
