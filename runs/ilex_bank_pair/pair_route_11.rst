===================================================================
pair_route_11: the partition of the clean make signoff at 35ccef1
===================================================================

The build folder of pair_route_10 was lost with the machine's cache, so
``make signoff`` was run once more from a clean checkout, at commit
35ccef1, to give the release runs, the window DRC run and the hand-off
views a build of their own. No input of the partition's flow changed
since 94b0c1d. The partition's whole sign-off run with ``--record`` left
``runs/signoff.csv`` unchanged, so every recorded figure is that of
pair_route_10 and pair_route_09 (setup +43 / +81 / +96 ps and hold
+13 / +15 / +14 ps at SS / TT / FF, drop 0.43 / 0.64%, 20,735 cells,
1,592 hold buffers, mutants 28 of 30 and 19 of 20).

1. Verdict
==========

::

  PASS  gatesim      24 of 24 items passed, 754 s
  PASS  ir           2 of 2 items passed, 759 s
  PASS  mutants      4 of 4 items passed, 822 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS ilex_bank_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
