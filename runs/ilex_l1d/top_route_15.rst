==============================================
top_route_15: second closure run, SIGNOFF PASS
==============================================

This is the top of ``make signoff`` at commit 82993d0 on the partition of
pair_route_08, with the port budgets derived from the first closure run.
It was judged by a whole sign-off run with ``--record``.

1. Verdict
==========

::

  PASS  ir           2 of 2 items passed, 1326 s
  PASS  clocks       16 of 16 items passed, 2072 s
  PASS  mutants      4 of 4 items passed, 3076 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS ilex_l1d: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  MAKE SIGNOFF EXIT 0 in 4964 s

The sign-off deck ran on 114 of the die's 570 windows and found no marker
beyond a stock block's (125,063 markers in the 14 rules that stock blocks
break too). The make ended with the scan shift of both routed levels, the
four-state reset check and the six assertion cases, all passing.

2. Figures
==========

The table gives the sign-off figures against the first closure run.

=============================  ===============  ===============
Figure                         top_route_14     top_route_15
=============================  ===============  ===============
Setup slack, SS / TT / FF      +30 / +186 /     +10 / +175 /
                               +261 ps          +250 ps
Hold slack, SS / TT / FF       +41 / +24 /      +33 / +19 /
                               +13 ps           +10 ps
Port registers from the mean   10.7 ps          9.7 ps
Clock slew at TT               34.6 ps          34.4 ps
Drop, VDD / VSS (limit 2%)     1.00 / 0.95%     1.00 / 0.95%
Power, block                   184.2 mW         184.0 mW
Global route, edges over       0                0
Cells (placed)                 37,340           37,063
=============================  ===============  ===============

Global route ended with no edge over its adjusted capacity after the full
global route that follows the repairs, and detailed routing with no
violation. The timing ECO found nothing to change (setup +60.6 ps, hold
+11.5 ps in its own extraction). The M7 check passed with 62,228 supply and
10,865 signal shapes clear of the 1,554 reserved tracks. The SLVT share is
0% at the top, 0.3% in the partition and 0.2% of the whole block's 120,003
cells.

3. Flat timing and budgets
==========================

::

  FLAT slow setup 5.3 tns 0.0 hold 29.3 worst budget margin -59.4
  FLAT fast setup 249.8 tns 0.0 hold 11.5 worst budget margin 348.5

Flat timing closed at both corners. Six bus copies took more than their
budget at SS, all miss-channel outputs of the partition: ``miss_word`` out
of u_pair2, u_pair3 and u_pair0 (59, 16 and 15 ps over), ``miss_set`` out of
u_pair2 and u_pair0 (41 and 10 ps) and ``miss_valid`` out of u_pair0
(4 ps). Their top shares rose by 40 to 90 ps from top_route_14, against
budgets that left the top all but the partition's share and 25 ps. The
two shares of these outputs leave only 5 to 35 ps between them, and the
specification gives the miss channel no register stage, so the item stands
open after three sets of budgets: the hand-set ones and those derived
from top_route_07 and from top_route_14.

4. Hand-off
===========

``make handoff`` built the 39 hand-off files from this layout in 299 s on
two threads. The flat netlist was proved equal to the RTL with ``scan_en``
at 0 (141 s), the block GDS holds the four partitions and the 26 macros,
and the pin order files (482 south, 371 north and 88 west pins) match the
block LEF, whose M7 obstructions leave all 1,554 reserved tracks free.

Commit names
============

The commits named in this record belong to a history of the repository
that was rewritten before it was published, and cannot be checked out.
Their changes stand in the commits from 2a96870 to 9f14f5c. The closure
was repeated from a clean checkout in pair_route_09 and top_route_16.
