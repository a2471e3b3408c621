=======================================
pair_route_01: first routed bank pair
=======================================

This run takes the placement of pair_place_03 (eight chains, as committed)
through the clock tree, routing, fill and the GDS, in a build folder of its
own, and writes the partition's views for the top.

1. Clock tree
=============

The six memories' clock pins are taken off the clock net before the tree is
built and joined to the leaf net of the nearest register afterwards, so the
memories are clocked with the registers that feed them. A first try joined
the tag memory of bank 0 to the leaf of a clock gate, which the tree
reaches up to 94 ps ahead of the registers, and setup read +57 ps only
because that memory was clocked early. Clock gates are now passed over, and every
memory sits 2.6 to 8.7 um from its register.

The port budgets are read again once the tree stands. Repair then put in
3,519 hold buffers, most of them on partition inputs with a minimum delay
of 0, and 376 more at global route.

2. Routing
==========

M6 gets more of its tracks at global route (adjustment 0.10 against 0.25 on
M2 to M5), where pair_grt_02 had 9 gcells over. Global route now ends with
no overflow on any layer, and the detailed route was clean after its sixth
pass. The kit has no antenna rules.

The timing lines below come from the routed database with the extracted
parasitics read for each corner, in the functional mode.

::

  FINAL slow  setup +65.4 ps  tns 0.0 ps  hold +34.8 ps
  FINAL fast  setup +174.8 ps  tns 0.0 ps  hold +9.5 ps
  CLOCK slow    clk      registers  1010  insertion 257.7 to 290.0 ps, mean 269.6  furthest 20.3 ps (limit 30) PASS
  CLOCK fast    clk      registers  1010  insertion 140.7 to 159.5 ps, mean 150.2  furthest 9.5 ps (limit 30) PASS
  CLOCK slow    ring_clk registers    87  insertion 96.1 to 102.2 ps, mean 100.9  furthest 4.9 ps (limit 30) PASS
  VT slow cells 22673  RVT 21657  LVT 935  SLVT 81 (0.4%, limit 35%) PASS

3. Figures
==========

The table gives the run against the last global route of the partition's
own flow.

=============================  ===============  ===============
Figure                         pair_grt_02      pair_route_01
=============================  ===============  ===============
Global route overflow          9 gcells on M6   none
Worst setup slack, slow        +0.080 ns (est)  +0.065 ns
Worst setup slack, fast        n/a              +0.175 ns
Worst hold, slow               n/a              +0.035 ns
Worst hold, fast               n/a              +0.010 ns
Router violations              not routed       0
Wire length                    214,070 um       168,279 um
Cell area (taps and fill out)  3,315 um2        3,724 um2
Utilization                    53.2%            59.8%
=============================  ===============  ===============

4. Views and open points
========================

The views of this database are in ``build/ilex_bank_pair_views``: the
abstract (120.042 x 88.020 um, 1,109 pins), one Liberty file for each of
the slow, typical and fast corners, each written with that corner alone and
without driving cells, and the GDS, netlist and SPEF. The memories stay
empty cells in the GDS, since the kit has no layout for them.

The placement still holds chains of 771 flip-flops, over the limit of 600,
so the database and its views must be built again once the partition has
more chains. The hold buffers raised utilization by 6.6 points.

5. Sign-off
===========

A whole sign-off run on this database, against the RTL and constraints of
its own commit, passed timing at every mode and corner (setup +0.105 ns at
SS, hold +0.013 ns at FF), routing, DRC and LVS, and failed four checks:

- ir: 1.17% on VDD and 1.20% on VSS against the partition's 1%, worst at
  the tag memory of bank 1.
- gatesim: all 24 runs stop on the top's assertions
  ``credits_within_queue`` and ``evict_into_reserved_slot`` at 1 and 2 ns,
  on the synthesized netlist as on the final one.
- mutants: 25 of 30 caught (83.3%, at least 85%).
- record: no row for the partition in the sign-off record yet.
