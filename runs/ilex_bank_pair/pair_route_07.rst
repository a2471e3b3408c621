=============================================
pair_route_07: closure run, SIGNOFF PASS
=============================================

This is the partition of ``make signoff`` from a clean checkout at commit
39d8c42, built from synthesis to GDS and views and judged by a whole
sign-off run with ``--record`` (runs/signoff.csv). It carries every fix of
pair_route_03 to pair_route_06: the memories' own M5 straps, the derived
port budgets (the specification's Section 14.9) with their min delays in
both modes, leaf clusters of at most 30 um, and scan chains taken leaf by
leaf after the tree with a lockup latch only into a later leaf.

1. Verdict
==========

::

  PASS  slack        36 of 36 items passed, 254 s
  PASS  clocks       16 of 16 items passed, 1001 s
  PASS  gatesim      24 of 24 items passed, 1081 s
  PASS  drc          3 of 3 items passed, 1141 s
  PASS  mutants      4 of 4 items passed, 1194 s
  PASS  ir           2 of 2 items passed, 1279 s
  SIGNOFF PASS ilex_bank_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` had no locked copy to compare in the clean checkout, which holds no
copy of the specification's lock folder. The limits files in signoff/ are
the locked ones unchanged.

2. Figures
==========

The table gives the sign-off figures of the functional mode against
pair_route_02, the last whole run before closure.

=============================  ===============  ===============
Figure                         pair_route_02    pair_route_07
=============================  ===============  ===============
Setup slack, SS / TT / FF      +95 / +166 /     +71 / +126 /
                               +190 ps          +151 ps
Hold slack, SS / TT / FF       +36 / +20 /      +21 / +18 /
                               +11 ps           +13 ps
Port registers from the mean   24.6 ps          12.9 ps
Clock slew at TT               57.9 ps          58.3 ps
Drop, VDD / VSS (limit 1%)     1.17 / 1.20%     0.53 / 0.64%
Power                          39.3 mW          39.05 mW
Mutants                        25 of 30         28 of 30 (93%)
Control mutants                14 of 20         18 of 20 (90%)
Gate-level runs                fail             96 of 96
Lines / branches covered       98.7 / 96.8%     100 / 98.1%
Cells (placed)                 23,033           21,089
Hold buffers                   4,056            1,962
Cell area                      3,751 um2        3,554 um2
Wire length                    166,620 um       177,794 um
=============================  ===============  ===============

The hold buffers split into 114 on input ports, 252 on scan shift paths,
131 at memory pins, 1,193 between registers and 272 on output ports; their
area is 163.2 um2 and their leakage 4.7 uW at SS. The chains hold 29
lockup latches between clock leaves. The drop by layer on VDD has its
worst M4 segment at 1.58 mV and its worst M5 segment at 0.83 mV.

3. What stays weak
==================

The global route ended with two gcell edges over the adjusted capacity
(one on M2, one on M5, beside bank 1 at (79.2, 44.5) um), both with free
tracks, and detailed routing was clean. The two surviving mutants were
proved equivalent by the check. The survivors that no test reaches, the
store ID bit that reaches no output and the valid/dirty clock-gate enable
during the reset sweep, were not drawn this time.

Commit names
============

The commits named in this record belong to a history of the repository
that was rewritten before it was published, and cannot be checked out.
Their changes stand in the commits from 2a96870 to 9f14f5c. The closure
was repeated from a clean checkout in pair_route_09 and top_route_16.
