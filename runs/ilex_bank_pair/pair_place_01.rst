===============================================
pair_place_01: first placement of the bank pair
===============================================

The first full RTL of the partition was synthesized and placed in the
planned outline of 120 x 78 um, with the data row on the south edge, the tag
macros over the channel mouths and every signal pin on the east edge.

1. Results
==========

Synthesis gave 15,821 cells, 5,456 of them registers, and 5,633 um2 with the
memories. The placed design met timing with ideal clocks, but the floorplan
check failed on utilization and on the scan chains.

::

  CHECK FAIL utilization: 65.3% (3303 um2 of cells over 5055 um2, core 8944
             less 3889 of macros and halos), at most 60%
  CHECK FAIL scan_chains: 5452 scan flip-flops in chains {0:clk:762 ...
             6:clk:763 7:ring_clk:115}, at most 600 each

2. Cause and fix
================

The partition holds 5,456 registers against the 3,500 that sized the first
outline, so its cells need about 3,300 um2 with scan flip-flops and port
buffers instead of 2,500. The outline grew to 120 x 88 um, which keeps the
width that the die's spine plan depends on and brings utilization by the
specification's definition to 53%. The die grows from about 180 to 186 um in
height.

Eight chains of at most 600 flip-flops hold 4,800, so 5,452 scan flip-flops
cannot meet the chain limit with the eight scan inputs of the interface. The
flow now spreads them over eight chains and the check keeps failing until
the interface or the limit changes (ten chains per partition would do).

Two faults of the flow itself showed on the way. The first power grid gave
the memories their own M5 straps and left M2 rails beside the tag macros
without a strap, which the grid builder could not repair, so the memories now take the core's M5 straps
with M4 to M5 vias only. The lockup latches were created after the grid's
connections and had open supply pins, which the placement check caught, so
the stitch script ends with ``global_connect``.

3. Figures
==========

The table compares this run with the next one.

=========================  ===============  ===============
Figure                     pair_place_01    pair_place_02
=========================  ===============  ===============
Outline (um)               120 x 78         120 x 88
Utilization                65.3%            53.3%
Worst setup slack, slow    +0.086 ns        +0.079 ns
Total negative slack       0                0
Worst hold, before tree    -0.005 ns        -0.005 ns
Scan flip-flops            5,452            5,510
Longest chain              763              771
=========================  ===============  ===============

Hold is not repaired before the clock tree, so the hold figure is only
recorded. Nothing was routed.
