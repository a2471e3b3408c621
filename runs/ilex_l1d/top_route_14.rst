===============================================
top_route_14: first closure run, SIGNOFF PASS
===============================================

This is the top of ``make signoff`` from a clean checkout at commit
39d8c42, on the partition of pair_route_07. Its GDS merge found no
partition layout, because the make that started before the partition's
views existed exported an empty ``PAIR_GDS`` (fixed in 94b4000), and the
top was built again from synthesis at 94b4000 in the same build. It was
judged by a whole sign-off run with ``--record``.

1. Verdict
==========

::

  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS ilex_l1d: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``levels`` read the partition's whole run (pair_route_07, PASS) on the same
GDS and RTL. The deck ran on 114 of the die's 570 windows, as sign-off
samples them, and found no marker beyond a stock block's (122,856 markers
in the 14 rules that stock blocks break too).

2. Figures
==========

The table gives the sign-off figures against top_route_07.

=============================  ===============  ===============
Figure                         top_route_07     top_route_14
=============================  ===============  ===============
Setup slack, SS / TT / FF      +39 ps (SS)      +30 / +186 /
                                                +261 ps
Hold slack, SS / TT / FF       +38 / - /        +41 / +24 /
                               +13 ps           +13 ps
Port registers from the mean   not recorded     10.7 ps
Clock slew at TT               not recorded     34.6 ps
Drop, VDD / VSS (limit 2%)     2.59 / 2.73%     1.00 / 0.95%
Power, block                   184.5 mW         184.2 mW
V7.M7.EN.1 markers             10 (sampled)     0
Global route, edges over       1,140            0
Mutants, control mutants       27/30, 19/20     28/30, 20/20
Lines / branches covered       98.7 / 96.8%     99.8 / 98.5%
Cells (placed)                 37,868           37,340
Cell area                      5,586 um2        5,531 um2
=============================  ===============  ===============

The timing ECO found nothing to change (setup +54.6 ps, hold +13.7 ps in
its own extraction). The M7 check passed with 62,228 supply and 10,088
signal shapes clear of the 1,554 reserved tracks. The SLVT share is 0% at
the top and 0.6% of the whole block's 121,696 cells (partition 0.9%).

3. Flat timing and budgets
==========================

::

  FLAT slow setup 26.3 tns 0.0 hold 39.4 worst budget margin -36.3
  FLAT fast setup 262.1 tns 0.0 hold 13.2 worst budget margin 380.1

Flat timing closed at both corners, but four bus copies took more than
their budget at SS: ``req_ld_addr`` into u_pair0 and u_pair1 (826 and
811 ps against 790) and ``evict_valid`` out of u_pair1 and u_pair3 (935
and 928 ps against 920). The budgets had been derived from top_route_07,
and the top's share of ``req_ld_addr`` had moved by 147 ps since. The
budgets were derived again from this run (commit 3df0595), leaving each
partition its measured share and 25 ps, for the second closure run.

4. What failed after the run
============================

``make signoff`` then stopped in the scan shift and reset checks: the tag
macro model now imports its upset package, which the simulator targets
left out (fixed in 890b169). Run by hand after the fix, the scan shift
passed through all 12 chains of the routed partition (1 to 7 lockup
latches each) and all 60 chains of the top, the reset check passed, and
all six assertion cases fired. The Vt target had an empty prerequisite and
did not run in the make (fixed in ca87c88); the figures above come from
the same script run by hand.

Commit names
============

The commits named in this record belong to a history of the repository
that was rewritten before it was published, and cannot be checked out.
Their changes stand in the commits from 2a96870 to 9f14f5c. The closure
was repeated from a clean checkout in pair_route_09 and top_route_16.
