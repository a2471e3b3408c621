=====================================================================
top950_route_02: top hold buffers by class, chains by clock leaf
=====================================================================

top950_route_01 was the first routed top at 1.053 ns, on the views of the
grade's first routed partition (pair950_route_01) and the scaled budgets,
with the release's top flow unchanged. It closed: flat setup +25.6 ps at SS
and +169.9 ps at FF, flat hold +29.9 and +13.1 ps, every bus copy within
its max budget (least +19.1 ps). It also held 4,454 hold buffers among
37,519 cells, and no breakdown of the top's hold buffers existed. This
run counts them by class (``scripts/hold_buffers.tcl`` with
``HOLD_LEVEL=top``), fixes the largest class at its cause, and is the
routed trial from which the grade's budgets are derived.

1. Hold buffers by class
========================

A buffer counts in the first class that its chain matches, in the order of
the table. The release's top (top_route_18) is counted the same way for
comparison and is not changed.

======================  ==============  ===============  ===============
Class                   top_route_18    top950_route_01  top950_route_02
======================  ==============  ===============  ===============
Partition input pins    26              63               51
Partition output paths  4               4                1
Die input ports         1,575           1,513            1,446
Scan shift paths        1,912           1,889            291
Memory pins             1,015           333              367
Register to register    121             652              733
Total                   4,653           4,454            2,889
Area (um2)              389.5           369.2            249.7
Leakage at SS (nW)      11,237          10,742           7,577
Share of cells          12.6%           11.9%            8.2%
======================  ==============  ===============  ===============

2. Cause of the largest class
=============================

Scan shift paths took 1,889 buffers in top950_route_01, 1,649 of them one
per pin. At 1,733 of the 1,766 pins the launching and the capturing
flip-flop hang on different clock nets, mostly the subtrees of two sibling
clock gates (``u_port_buffer`` slots, write-back slots). The top's chains
are stitched by location after the first global placement, before the
tree exists, so each chain hops between gate subtrees whose arrivals differ
by more than the 15 ps hold margin on a QN to SI wire of a few um. The
partition had the same fault and mended it by stitching again by clock
leaf (pair_route_03).

Fix (commit 0e96001): once the tree stands, the grade's flow takes each of
the top's twelve chains leaf by leaf in the order in which the chain first
meets each leaf (``flow/ilex_l1d/scan_leaves.tcl``, enabled by
``ILEX_SCAN_LEAVES`` in the grade's configuration), with a lockup latch on
the launching leaf where a hop goes to a leaf more than 5 ps later. The
chains keep their flip-flops, ports and length. 157 latches were placed:

::

  [INFO FLW-0922] chain 57: 561 flip-flops on 115 leaves, 19 lockup latches
  [INFO FLW-0923] 157 lockup latches between clock leaves in 12 chains

Scan shift hold buffers fell from 1,889 to 291 and all hold buffers from
4,454 to 2,889 (area 369.2 to 249.7 um2, hold buffer leakage at SS 10.7 to
7.6 uW), against 157 latches of 0.29 um2 each. The clock tree itself is
unchanged, so no top share of a bus moves by a skew change.

The largest class is now die input ports (1,446), mostly ``l2_fill_data``,
``ls_st_data`` and the load and store addresses. Their min input delay is
0 from the mean clock arrival, as the specification's port limits allow
at most, and their capture registers sit on leaves that the clock reaches
after the mean. It was not changed.

3. Figures
==========

=============================  ===============  ===============
Figure                         top950_route_01  top950_route_02
=============================  ===============  ===============
Flat setup SS / FF (ps)        +25.6 / +169.9   +24.5 / +173.3
Flat hold SS / FF (ps)         +29.9 / +13.1    +36.8 / +12.8
Least max budget margin (ps)   +19.1            +28.5
Least min budget margin SS/FF  +22.5 / -8.3     +14.3 / -5.4
Routing violations             0                0
=============================  ===============  ===============

The min budget margins of both runs are against the scaled budgets, and
short of 15 ps at FF, which is the subject of top950_route_03. The budgets
of the grade were then derived from this run's flat reports at SS and FF
and pair950_route_01's port slack (commit 89087cb): every bus keeps at
least 58 ps after both shares (``evict_data``), so no register moves.
