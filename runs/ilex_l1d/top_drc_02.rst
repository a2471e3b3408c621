==========================================================
top_drc_02: the flow's DRC deck over every window, again
==========================================================

top_drc_01 ran the flow's own DRC deck over every window of top_route_16
and found one rule beyond a stock block's: 24 markers of ``M4.S.2`` at the
pin edge of the mirrored write-back macro ``g_wb[1]``. The top's grid
script now gives the mirrored macro a grid of its own with mirrored M5
straps (commit 1066caf, record top_route_17). This run reads the GDS of
top_route_18, the top of the clean ``make signoff`` at 35ccef1, with the
same method and the unchanged deck.

1. Run
======

``scripts/drc_windows.py``, with the arguments of ``make
top-drc-windows`` (10 x 8 windows of 29.8 x 23.3 um, 2 um halo, seven at a
time), clipped every window from the one GDS and ran the deck on each.
It took 7,152 s, beside the last 15 minutes of ``make signoff`` and the
release runs; a window took 30 s to 15 minutes.

::

  WINDOWS 80 of 29.8 x 23.3 um, halo 2.0 um, 7 at a time
  MARKERS 16518 in window cores, 91 in cells (once a cell), 192739 in halos dropped
  EXIT 0 7152 s

All 80 windows ended with exit 0 and a report.

2. Result
=========

Compared with the rules that the top's whole sign-off run of top_route_18
found and passed as a stock block's (``scripts/drc_classes.py``), no rule
stands beyond them:

::

  DRC GATE.S.1                  550  stock
  DRC LIG.LISD.S.7                4  stock
  DRC LIG.S.4-5                  11  stock
  DRC M1.S.2                     13  stock
  DRC M4.S.3                    200  stock
  DRC M4.S.4                     96  stock
  DRC M4.S.5                  12218  stock
  DRC M5.S.5                   3390  stock
  DRC V0.S.1                      2  stock
  DRC V1.S.4                      3  stock
  DRC V2.M3.AUX.2                 1  stock
  DRC V4.M5.AUX.2                66  stock
  DRC V5.M6.AUX.2                13  stock
  DRC V7.M8.AUX.2                42  stock
  DRC 16609 markers in 14 rules, 0 in 0 rules beyond a stock block's

No marker of ``M4.S.2`` is left, and none of ``V7.M7.EN.1``. The stock
rules hold 729 markers fewer than in top_drc_01 (17,338), on a top with
1,799 placed cells fewer. The rules whose reach exceeds the halo are
judged inside each window only, as top_drc_01, Section 4, describes.
