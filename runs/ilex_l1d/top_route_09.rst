==========================================================
top_route_09 to top_route_13: global route of the spine
==========================================================

These runs placed and routed the top on the partition views of
pair_route_03, with the layer adjustments of ``route_layers.tcl`` (M2 25%,
M3 12%, M4 15%, M5 8%, M6 10%, M7 5%) in place of the platform's 25% on
every layer. They were judged at global route.

1. Cause
========

In top_route_07 the 1,140 edges over the adjusted capacity were vertical
edges of the spine's centre on M3 (499), M5 (384) and M7 (238), every one
with free tracks left. The derating keeps room for pin access, which only
M2 to M4 need in the spine, and M7 has already lost one track in three and
its straps to blockages. A global route of the placed top_route_07 at the
new adjustments left 1 edge over instead of 799.

2. Runs
=======

The table gives each run's change and its global route.

=============  ====================================  ==============================
Run            Change                                Global route
=============  ====================================  ==============================
top_route_09   new adjustments                       3,179 edges over, stopped
top_route_10   hard blockage over both channels      stopped in detailed placement
top_route_11   soft blockage over both channels      1 edge over (M7), clean route
top_route_12   placement density 0.48 for 0.55       4 edges over
top_route_13   full global route after the repairs   1 edge over (M7), clean route
=============  ====================================  ==============================

In top_route_09 the placer put 1,921 cells into the channels between the
partitions (867 east, 1,054 west), and their wires crowded the mouth of
the east channel:

::

  [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill, up to 183% near (177.8, 96.9) um.
  [WARNING GRT-1285] 662 nets must cross the edge of the area from (0.0, 0.0) to (177.3, 186.6) um ...

A hard blockage over the channels covered the taps and edge cells of their
rows (DPL-0033 in detailed placement). A soft blockage kept the logic out
and the taps in. In top_route_11 the repairs at global route left 26 edges
over after hold repair and 1 after the last incremental route; a full
global route of every net after the repairs, with 100 rip-up rounds, as
the partition has, ended top_route_13 with the same one edge, again an M7
edge of the spine. A lower placement density spread the spine's logic into
longer wires and did worse, so it was not kept. M7 now keeps its full
unblocked capacity for the closure run. Detailed routing of top_route_11
and top_route_13 ended with no violation, the M7 check passed, and the
timing ECO found nothing to change (top_route_11: setup +48.1 ps, hold
+14.1 ps).
