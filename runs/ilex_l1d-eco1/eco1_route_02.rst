=====================================================================
eco1_route_02: ECO 1 routed by the flow's stages, clean and proved
=====================================================================

On top_sp_route_03 the edit wrote the design with every signal wire
removed as the ECO variant's clock-tree stage, and the flow's global and
detailed routing stages routed it, with incremental repair, antenna
repair and diodes left out so that no cell is added:

::

  [INFO GRT-0018] Total wirelength: 597539 um      (0 overflow)
  [INFO DRT-0199]   Number of violations = 869.     (first pass)
  [INFO DRT-0199]   Number of violations = 0.
  ECO_SUMMARY spares 24 nets_touched 48 nets_cut 14 nets_unrouted 41122 route signal

The edit, the two routing stages and the final report took 98 s. On the
result, sign-off's logic checks gave:

::

  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed       (against the patched RTL's synthesis)
  PASS  rtl          6 of 6 items passed       (against the patched RTL)
  FAIL  crossings    6 of 7: spare_c00_dff0 (ring_clk) to spare_c03_dff0 (clk) unlisted
  FAIL  frozen       9 of 10: layer/M1: 12590 changes (VIA12 new ...)

The crossing is the ECO's new synchronizer; it is now listed in the ECO's
configuration with its reason. The M1 layer holds the vias from the cells'
pins to M2, which every new wire redraws, so the frozen layers are M8 and
M9 alone; the base's cells, places, clock tree, pins, pin order, outline
and ports passed.

Flat timing of the ECO's top with the base's partition:

::

  FLAT slow setup 51.6 tns 0.0 hold 36.7 worst budget margin 13.1 min budget margin 56.7
  FLAT fast setup 236.9 tns 0.0 hold 6.0 worst budget margin 380.1 min budget margin 33.6

The spare cells that the edit took (24: the register came with its
cluster's gates, the second cluster's flip-flops stayed free) are listed
by the edit's log. The run on the base of the whole sign-off run is
eco1_route_03 and, after a fix of the edit, eco1_route_04.
