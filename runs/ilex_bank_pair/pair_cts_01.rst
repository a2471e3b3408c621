===============================================
pair_cts_01: clock tree on the placed bank pair
===============================================

This run carried the placed design of pair_place_02 through clock tree
synthesis, to see what the tree does to the paths that placement left with
the least slack. The constraints are read again once the tree exists, so
that the port budgets count from the registers' mean clock arrival, and
setup and hold are then repaired at both corners.

1. Results
==========

The core clock's tree has 311 buffers in six levels over 5,415 sinks, with
243 to 271 ps of latency, 28 ps of skew and at most 46 ps of slew at a
register. The ring clock's tree has 10 buffers. Hold repair found 1,802
endpoints short and inserted 2,608 buffers. Setup and hold are then met at
both corners with estimated wires.

::

  SUMMARY 4_cts slow setup 0.030 ns
  SUMMARY 4_cts slow hold 0.022 ns
  SUMMARY 4_cts fast setup 0.134 ns
  SUMMARY 4_cts fast hold 0.013 ns

2. Observations
===============

The least setup slack is now on the scan outputs in functional timing
(+30 ps), where the lockup latch opens on the falling edge and the output
budget is 300 ps. Inside the banks the queue head to row register path
keeps +38 ps. Hold repair inserted 2,608 buffers, mostly on partition
inputs, whose minimum delay budget is 0, and on the memories' data and
address pins. A minimum input budget of 50 ps, if the top can promise it,
would save most of those at the inputs.

3. Figures
==========

The table gives the run against the placement it started from.

=========================  ===============  ===============
Figure                     pair_place_02    pair_cts_01
=========================  ===============  ===============
Worst setup slack, slow    +0.070 ns        +0.030 ns
Worst setup slack, fast    +0.162 ns        +0.134 ns
Worst hold, slow           -0.009 ns        +0.022 ns
Worst hold, fast           -0.011 ns        +0.013 ns
Design area (with macros)  6,359 um2        6,622 um2
=========================  ===============  ===============

The memories' clock pins stayed on the tree that the tree builder made for
them, and nothing was routed, so these figures rest on estimated wires and
the memories' typical views with a 10% derate.
