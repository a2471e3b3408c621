=====================================================
top_drc_01: the flow's DRC deck over every window
=====================================================

The flow's own DRC deck had been run once over the whole top GDS in one
KLayout process (``make top-drc``, top_route_14). It was stopped after
2 h 55 min at line 186 of the deck, holding 22 GB. That line is the
latch-up rule ``ACTIVE.LUP.1``, which sizes every device's active area by
30 um and tests what is left against the taps, so that in deep mode one
run over a 298 x 187 um die works on polygons that span most of it.

1. Method
=========

``scripts/drc_windows.py`` (``make top-drc-windows``) cuts the die into 10
x 8 windows of 29.8 x 23.3 um, clips each with a 2 um halo into a GDS of
its own, and runs the unchanged deck on it in a KLayout process of its own,
seven at a time. A deep run reports a marker in the cell where it lies, in
that cell's coordinates. A marker of the window's top cell, or of a cell
that the clip made at a window edge, is placed by the report's reference
and counts only in the window whose core holds its centre, so markers that
the cut makes in a halo, and markers seen by two windows, drop out. A
marker inside an intact cell (a standard cell, a via or one of its
orientation variants) holds for every placement of that cell and is counted
once over all windows.

``make drc-window-case`` builds a two-window layout with a V7 enclosure
fault on the window boundary in the top cell, the same fault inside a cell
placed twice, and a legal M2 cell that the left window's clip cuts to a
10 nm sliver in its halo. The run must count each fault once and report no
M2 rule. A merge that takes clipped cells for intact ones reports the
sliver (``M2.W.1``) and fails the case; a deck that cannot run leaves no
report and fails the script.

2. Run
======

The windows were clipped from the GDS of the clean ``make signoff`` at
d83e04d, whose geometry equals that of 99e6a0c (checked by a layout
comparison). The ECO stage of a979167 then gave 12 cells another flavour of
the same footprint; the 11 windows whose clip boxes hold one of them were
clipped again from the GDS of a979167 and run again, so every window's
report belongs to the released layout. The runs shared the machine with
the sign-off runs and took 3 h 30 min in all, 40 s to 45 minutes a window.

3. Result
=========

Every window ran to the end of the deck with a report, and no log holds
an error. The merged report holds 17,247 markers in window cores and 91 in
intact cells; 192,672 markers lay in halos and were dropped. Compared with
the rules that the top's whole sign-off run found and passed as a stock
block's (``scripts/drc_classes.py``), one rule stands beyond them:

::

  DRC GATE.S.1                  605  stock
  DRC LIG.LISD.S.7                4  stock
  DRC LIG.S.4-5                  11  stock
  DRC M1.S.2                     13  stock
  DRC M4.S.2                     24  beyond stock
  DRC M4.S.3                    288  stock
  DRC M4.S.4                    114  stock
  DRC M4.S.5                  12552  stock
  DRC M5.S.5                   3600  stock
  DRC V0.S.1                      2  stock
  DRC V1.S.4                      3  stock
  DRC V2.M3.AUX.2                 1  stock
  DRC V4.M5.AUX.2                66  stock
  DRC V5.M6.AUX.2                13  stock
  DRC V7.M8.AUX.2                42  stock
  DRC 17338 markers in 15 rules, 24 in 1 rules beyond a stock block's

The deck writes ``LIG.LISD.S.7`` with its description joined to the name
and ``M1.S.2`` under a blank name; the comparison reads both as their rules
(bad case ``tests/cases/drc/deck_names.lyrdb``). No marker of
``V7.M7.EN.1`` is left anywhere on the die: the fault of top_route_07 at
the M7 strap ends is gone.

The 24 ``M4.S.2`` markers (minimum horizontal spacing of M4, 40 nm) lie in
12 pairs at x = 158.425 and 158.457 um, 2.3 um or more apart from y = 139.1 to
162.9 um, along the east edge of the write-back macro ``g_wb[1]``, which
is mirrored (MY) so that its pins face the spine. At each, the M4 landing
pad of a ``VIA45`` of the macro grid ends 32 nm short of the router's M4
wire into the macro's pin. The unmirrored ``g_wb[0]`` shows none. The router takes the pair as
legal, and the sign-off deck's sampled windows did not reach this edge. The
fix belongs in the top's grid script, which must keep the macro grid's
straps off the pin edge of a mirrored macro; it was not made, and the item
stands in ``signoff/pending`` as ``drc_windows``.

4. What the windows do not see
==============================

Rules whose reach exceeds the 2 um halo are judged inside each window
only: ``ACTIVE.LUP.1`` (30 um), and ``GATE.AUX.2`` and ``ACTIVE.AUX.3``,
which look 1 mm along the gate and the active area. Cutting can only add
markers of these rules near a window edge, never hide one inside a core,
except where a fault's partner lies more than 2 um beyond the window. The
deck itself was not changed, and no other deck was run.
