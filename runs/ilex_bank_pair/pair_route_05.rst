===============================================================
pair_route_05: scan chains by clock leaf, a latch at every leaf
===============================================================

After the tree, each chain kept its flip-flops but took them leaf by leaf,
in the order in which its walk first met each leaf, with a lockup latch on
the launching leaf at every change of leaf. The placement was that of
pair_route_03.

::

  FLW-0923  712 lockup latches between clock leaves in 12 chains
  FINAL slow  setup +41.1 ps  tns 0.0 ps  hold +17.9 ps
  FINAL fast  setup +126.8 ps  tns 0.0 ps  hold +11.8 ps

The scan shift hold buffers fell from 1,300 to 74, and all hold buffers
to 1,507, but the latches cost more area than the buffers they freed: cell
area rose from 3,599 to 3,692 um2. The sign-off slack check passed in both
modes with the shift constraints of commit 462e3fd (36 of 36 items), and
the clock check passed (16 of 16, clock slew at TT within 60 ps). The next
run puts a latch only where it is needed.

Commit names
============

The commits named in this record belong to a history of the repository
that was rewritten before it was published, and cannot be checked out.
Their changes stand in the commits from 2a96870 to 9f14f5c. The closure
was repeated from a clean checkout in pair_route_09 and top_route_16.
