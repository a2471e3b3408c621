==========================================================
top_drc_03: the flow's DRC deck over every window of ECO 2
==========================================================

Every metal and via mask of the top has changed since Release 1.1
(top_drc_02): the spare-cell base was placed and routed anew, ECO 1 routed
every signal net again, and ECO 2 routed its 29 touched nets. This run
reads the GDS of Release 1.4's top, with ECO 1 and ECO 2 made, with the
method and the unchanged deck of top_drc_02.

1. Run
======

``make eco2-drc-windows VARIANT=sp`` at commit 16dac63 ran
``scripts/drc_windows.py`` with the arguments of ``make top-drc-windows``
(10 x 8 windows of 29.8 x 23.3 um, 2 um halo, seven at a time) on ECO 2's
GDS, built by the flow targets alone in a clean clone
(``release_rebuild_03``). That GDS was written from the same DEF as the
GDS of ``eco2_route_02`` and has the same hash once the time stamps are
set aside. It took 4,640 s, beside the release runs of the partition and
of ECO 2 and the hand-off builds; a window took 18 to 866 s.

::

  WINDOWS 80 of 29.8 x 23.3 um, halo 2.0 um, 7 at a time
  MARKERS 16352 in window cores, 91 in cells (once a cell), 192382 in halos dropped

All 80 windows ended with exit 0 and a report. The same run on the GDS of
``eco2_route_01``'s edit, at commit cd00bea, beside the first clean build
(9,470 s, six windows at a time), counted the same 16,443 markers in the
same 14 rules.

2. Result
=========

Compared with the rules that ECO 2's whole sign-off run
(``eco2_route_02``) found and passed as a stock block's
(``scripts/drc_classes.py``), no rule stands beyond them:

::

  DRC GATE.S.1                  220  stock
  DRC LIG.LISD.S.7                8  stock
  DRC LIG.S.4-5                   9  stock
  DRC M1.S.2                     11  stock
  DRC M4.S.3                    156  stock
  DRC M4.S.4                     96  stock
  DRC M4.S.5                  12656  stock
  DRC M5.S.5                   3160  stock
  DRC V0.S.1                      3  stock
  DRC V1.S.4                      2  stock
  DRC V2.M3.AUX.2                 1  stock
  DRC V4.M5.AUX.2                66  stock
  DRC V5.M6.AUX.2                13  stock
  DRC V7.M8.AUX.2                42  stock
  DRC 16443 markers in 14 rules, 0 in 0 rules beyond a stock block's

The rules are the 14 of top_drc_02, and the markers 166 fewer (16,609
there). By rule, GATE.S.1 (550 to 220), M4.S.3 (200 to 156) and M5.S.5
(3,390 to 3,160) fell, M4.S.5 rose (12,218 to 12,656), and the others
changed by four markers or fewer. No
marker of ``M4.S.2`` or ``V7.M7.EN.1`` appears. The rules whose reach
exceeds the halo are judged inside each window only, as top_drc_01,
Section 4, describes.
