===================================================
pair_place_02: bank pair in the 120 x 88 um outline
===================================================

The partition was synthesized again from the current RTL and placed in the
outline of 120 x 88 um that pair_place_01 called for. The run is the whole
CI flow: synthesis, floorplan with scan swap, global placement, chain
stitch, repair, detailed placement, the placement check, equivalence, the
early sign-off run and the floorplan check.

1. Results
==========

Synthesis gave 16,584 cells, 5,514 of them registers. The placed design
meets setup with ideal clocks at both corners and is proved equal to the
RTL with the scan enable held low. The early sign-off run passes its five
checks. The floorplan check passes all but the chain length.

::

  SUMMARY slow setup 0.070 ns
  SUMMARY fast setup 0.162 ns
  tns max 0.00
  CHECK PASS utilization: 53.3% (3319 um2 of cells over 6233 um2, ...)
  CHECK FAIL scan_chains: 5514 scan flip-flops in chains {0:clk:771 ...
             7:ring_clk:115}, at most 600 each
  SIGNOFF PARTIAL ilex_bank_pair (not signed off): 5 passed

2. Nearest paths
================

No path fails. The paths with the least slack are inside the banks and in
the pair registers, and they are the ones to watch when the clock tree
comes in.

====================================================  ==========  ======  =======
Path                                                  Arrival     Levels  Slack
====================================================  ==========  ======  =======
``u_queue.head_q`` to ``lookup_row_q`` (bank 1)       1,041 ps    16      +70 ps
``lookup_set_q`` to ``u_output.data_q`` (bank 0)      1,023 ps    15      +76 ps
tag macro ``rd_out`` to ``u_registers.batch_count``   1,020 ps    19      +79 ps
====================================================  ==========  ======  =======

The first runs from the queue head pointer through the head entry's
selection and the set checks of the slot choice to the row register, with a
net of 30 loads after 240 ps. The second selects the output buffer's write
data by the looked-up set, behind a select net of 48 loads and an INVx1
that drives 11 fF with a 196 ps slew. The third, seen in pair_place_01,
carries the tag parity result of the lookup cycle straight into the parity
error batch counter of the ring registers: the macro's 240 ps read, five
levels of parity, the error merge across both banks and the count adder.
Registering the parity error in the bank before the count would take that
path off the lookup cycle.

3. Figures
==========

The table gives the run against pair_place_01.

=========================  ===============  ===============
Figure                     pair_place_01    pair_place_02
=========================  ===============  ===============
Outline (um)               120 x 78         120 x 88
Cells after synthesis      15,821           16,584
Utilization                65.3%            53.3%
Worst setup slack, slow    +0.086 ns        +0.070 ns
Worst setup slack, fast    n/a              +0.162 ns
Worst hold, before tree    -0.005 ns        -0.011 ns
SLVT share                 1.2%             0.4%
Longest chain              763              772
=========================  ===============  ===============

4. Steps and times
==================

The CI flow took 3 minutes on 8 threads.

========================  ======
Step                      Time
========================  ======
Synthesis                 5 s
Floorplan to placement    46 s
Equivalence               6 s
Early sign-off            120 s
Floorplan check           3 s
========================  ======

5. Sign-off checks on the placed layout
=======================================

The placed DEF was also given to sign-off as the final layout, in a
configuration under build/ that differs only in that path. These checks
passed: crossings (the four listed crossings, in functional mode), structure
(the eight lockup latches listed), size (16,489 of 40,000 cells), macros,
grid, equiv and rtl (both with ``scan_en`` at 0 and the scan outputs left
out).

Not checked here: clock tree, routing, parasitics, the shift mode's slack
and every sign-off check beyond the early ones. Hold is not repaired before
the clock tree.
