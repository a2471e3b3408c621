=================================================================
pair_route_10: the partition of the clean make signoff at 94b0c1d
=================================================================

This is the partition of ``make signoff`` from a clean checkout at commit
94b0c1d, built from synthesis to GDS and views and judged by a whole
sign-off run with ``--record``. Its netlist, layout and every recorded
figure are those of pair_route_09: the final DEF is the same file, and the
record left ``runs/signoff.csv`` unchanged.

The one change at this level is in its view sessions: each corner's
session now also writes every input's worst hold slack against its min
budget, which the top's flow reads (record top_route_17). At FF the
slacks run from +11.4 ps (``fill_data[50]``) upwards; at SS they are up to
31 ps smaller on a few ``fill_data`` bits, down to -17.7 ps in a session
whose inputs switch with no driving cell, which the partition's sign-off
run, with its driving cells, passes at +13 ps.

1. Verdict
==========

::

  PASS  mutants      4 of 4 items passed, 1181 s
  PASS  ir           2 of 2 items passed, 1230 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS ilex_bank_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

2. Figures
==========

The figures are those of pair_route_09 (setup +43 / +81 / +96 ps and hold
+13 / +15 / +14 ps at SS / TT / FF, drop 0.43 / 0.64%, 20,735 cells,
1,592 hold buffers, mutants 28 of 30 and 19 of 20). The three surviving
mutants and their arguments are those of pair_route_08.
