=====================================================================
eco2_route_02: ECO 2 on ECO 1, signed off from a clean checkout
=====================================================================

Release 1.4 was built from a clean checkout by one ``make signoff
VARIANT=sp``, which makes the base partition, the base top, ECO 1 and then
ECO 2 (``make signoff-eco2``: the patched RTL's synthesis, the edit with
its touched nets routed by the flow's stages, flat timing, the picture,
the whole sign-off run with ``--record``, the frozen check against ECO 1's
top, the scan shift run with the chain comparison against ECO 1 and the
reset check). It ran twice:

* at commit cd00bea, in 10,034 s (``SIGNOFF_RC 0``), beside the window DRC
  of ECO 2's die run from an earlier build of the same edit;
* at commit 16dac63, on a machine with an empty cache, in 5,454 s
  (``SIGNOFF_RC 0``), beside the rebuild of Releases 1.1 to 1.3
  (``release_rebuild_03``). The commits between change documents, run
  records, figures and the hand-off target, and no input of a layout.

Both runs recorded their figures into ``runs/signoff.csv``; the second
left that file byte-identical to the first's, for all four
configurations. The figures below are the second run's. The edit read the
netlist and took the same nine spares as in ``eco2_route_01``:

::

  ECO_FREED spare_c00_xor0
  ECO_CELL spare_c02_nand1          NAND2x1_ASAP7_75t_R     127.116   98.280
  ECO_CELL spare_c03_inv1           INVx1_ASAP7_75t_R       138.240   98.280
  ECO_CELL spare_c03_nor1           NOR2x1_ASAP7_75t_R      137.754   98.280
  ECO_CELL spare_c02_nor1           NOR2x1_ASAP7_75t_R      127.764   98.280
  ECO_CELL spare_c02_inv1           INVx1_ASAP7_75t_R       128.250   98.280
  ECO_CELL spare_c02_nor0           NOR2x1_ASAP7_75t_R      127.440   98.280
  ECO_CELL spare_c05_nor0           NOR2x1_ASAP7_75t_R      147.420  108.270
  ECO_CELL spare_c07_nor0           NOR2x1_ASAP7_75t_R      137.430  118.260
  ECO_CELL spare_c04_inv0           INVx1_ASAP7_75t_R       148.068   98.550
  ECO_SUMMARY spares 9 pins_moved 76 nets_touched 29 nets_unrouted 29 route touched
  SIGNOFF PASS ilex_bank_pair-sp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ilex_l1d-sp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS ilex_l1d-eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  SIGNOFF PASS ilex_l1d-eco2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock is not applicable in a clone outside the project's work tree,
where the specification's lock folder is absent; ``signoff lock`` in the
work tree compares the limits equal. An ECO 2 layout built a third time,
by the flow targets alone in another clone at 16dac63
(``release_rebuild_03``), gave the same DEF and netlist and the same GDS
without its time stamps.

1. Figures
==========

================================  =====================  =====================
Figure                            eco1_route_04          eco2_route_02
================================  =====================  =====================
Setup at SS / TT / FF             +67 / +200 / +265 ps   +67 / +202 / +266 ps
Hold at SS / TT / FF              +30 / +20 / +12 ps     +30 / +20 / +12 ps
Flat SS setup / hold              +37.6 / +32.2 ps       +37.6 / +32.2 ps
Flat FF setup / hold              +258.4 / +10.0 ps      +258.4 / +10.0 ps
Least max / min budget margin     +24.5 / +31.3 ps       +24.4 / +31.3 ps
Least min budget margin at SS     +59.8 ps               +59.7 ps
IR drop VDD / VSS (2%)            1.00% / 0.96%          1.00% / 0.96%
Clock slew at TT                  34.7 ps                34.7 ps
Port registers from the mean      23.3 ps                23.3 ps
Power in the workload at TT       187.0 mW               187.0 mW
M7 signal shapes clear of the     10,950                 10,946
1,554 reserved tracks
Router violations                 0                      0
Synthesized cells (patched RTL)   26,861                 26,380
Cells added, removed, moved       0, 0, 0 (resized 0)    0, 0, 0 (resized 0)
against the base's top
Nets with other wiring than the   18,252                 18,264
base's top
================================  =====================  =====================

Flat timing (``scripts/flat_timing.tcl``, both netlists with each copy's
parasitics):

::

  FLAT slow setup 37.6 tns 0.0 hold 32.2 worst budget margin 24.4 min budget margin 59.7
  FLAT fast setup 258.4 tns 0.0 hold 10.0 worst budget margin 389.3 min budget margin 31.3

Every one of the 184 bus copies is within its max and its min budget at
both corners; the least min margin, +31.3 ps at FF, is above the 15 ps that
the release asks.

2. Checks of the ECO
====================

Against ECO 1's routed top (``make eco2-frozen-eco1``: the configuration's
frozen check with ECO 1's DEF as its start):

::

  PASS  frozen       9 of 9 items passed, 70 s
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=50

The 50 nets are the 29 touched nets and 21 neighbours whose wires the
router moved. Against the base's top the whole run's frozen check passed 9
of 9 items (base layers, placement, clock tree, pins, pin order, outline,
ports, M8 and M9), and its goals hold cells added, removed and moved at 0.

Equivalence of the ECO's netlist with the synthesis of the RTL with both
patches and with that RTL passed (6,332 registers' next states, 421
outputs, 2,788 macro inputs). The crossings check lists the crossing with
the reset of its ``clk`` half moved: three reset crossings of ``rst_n``,
the send toggle and acknowledge synchronizers, 321 qualified crossings of
the held fields and ECO 1's ``CONTROL`` [1] synchronizer.

The bench with both patches passed its 12 runs, the new ones included
(``+test=errors,parity,eco2_log``, ``+test=ring,eco2_ring``,
``+test=core_reset,eco2_core``), and the 96 gate-level runs on the
synthesized and the final netlist (24 tests from four starts each).
Coverage 99.8% of lines and 98.5% of branches; mutants 28 of 30 and 20 of
20, the two survivors the base's own (a write-back bank compare and a
crossbar request term), none in ECO 2's logic.

Scan shift through every chain of ECO 2's top, with one chain opened as a
self test, and the comparison with ECO 1's chains:

::

  self test: chain 59 fails and no other, as expected
  SCAN PASS: 60 chains of ilex_l1d
  CHAINS PASS: 60 chains, longer: none

The four-state reset check passed at both levels (``RESET PASS``), and each
of its self tests failed as it must.

3. Release runs
===============

On the layouts of the second build, the commands of ``make release
VARIANT=sp`` for the partition and ECO 2 ran side by side, four checks at
a time each, beside the window DRC (``top_drc_03``) and the hand-off
builds (``handoff_sp_02``). Each compares its figures with those recorded
in ``runs/signoff.csv``:

::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ilex_bank_pair-sp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ilex_l1d-eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults

The partition's run took 1,032 s and ECO 2's 2,996 s. The base top's and
ECO 1's release runs were not repeated; their layouts are Release 1.3's
(``release_rebuild_03``), whose release runs passed.

4. Picture
==========

``doc/figures/ilex_l1d-eco2_layout.png`` (this run) marks the 26 spare
clusters of the top, the nine spare gates that ECO 2 took with the nine
nets they drive, three nets to which it moved pins, and ECO 1's cells
apart (23, since ECO 2 freed ECO 1's XOR2). Its legend gives those
counts. The second run wrote the same picture file as the first.
