=============================================================
pair_route_09: the partition of the last clean make signoff
=============================================================

This is the partition of ``make signoff`` from a clean checkout at commit
a979167, built from synthesis to GDS and views and judged by a whole
sign-off run with ``--record``. Its inputs are those of pair_route_08, and
so are its results: the netlist, the layout and every figure that the run
records in ``runs/signoff.csv`` came out the same, and the file was left
unchanged by the record. Two earlier clean builds at d83e04d and 99e6a0c
gave the same partition.

1. Verdict
==========

::

  PASS  mutants      4 of 4 items passed, 1111 s
  PASS  ir           2 of 2 items passed, 1156 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS ilex_bank_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

2. Figures
==========

The figures are those of pair_route_08, given again in the table below.

=============================  ===============
Figure                         pair_route_09
=============================  ===============
Setup slack, SS / TT / FF      +43 / +81 / +96 ps
Hold slack, SS / TT / FF       +13 / +15 / +14 ps
Port registers from the mean   25.0 ps
Clock slew at TT               56.9 ps
Drop, VDD / VSS (limit 1%)     0.43 / 0.64%
Power                          39.20 mW
Mutants                        28 of 30 (93%)
Control mutants                19 of 20 (95%)
Cells (placed)                 20,735
Hold buffers                   1,592 (1,202 after the tree, 390 after global route)
SLVT share                     0.3% (63 cells)
=============================  ===============

The layout's own timing after the ECO stage read +37.5 ps of setup and
+16.2 ps of hold at the slow corner and +97.2 and +14.5 ps at the fast one.
The three surviving mutants and their arguments are those of pair_route_08.
