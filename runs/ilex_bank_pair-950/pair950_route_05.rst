=====================================================================
pair950_route_05: partition repair 20 ps past zero
=====================================================================

pair950_route_04, built on the budgets derived after the first closure
(commit e9c0126), met setup at SS by 0.3 ps: the partition's own share of
``miss_take`` grew from 120.6 ps (pair950_route_03, from which the budget
kept 25 ps for the partition) to 147.7 ps in the new layout. The partition's
repair aimed at zero slack, so nothing held a margin for such moves.

Fix (commit 1a16a38): the grade's partition flow sets
``SETUP_SLACK_MARGIN = 20`` at placement and after the clock tree. The
layout is otherwise built as before.

::

  FINAL slow  setup +15.8 ps  tns 0.0 ps  hold +23.8 ps
  FINAL fast  setup +67.9 ps  tns 0.0 ps  hold +13.6 ps
  VT slow cells 20956  RVT 18061  LVT 1643  SLVT 1252 (6.0%, limit 35%) PASS

==============================  ================  ================
Figure                          pair950_route_04  pair950_route_05
==============================  ================  ================
Setup SS / FF (ps)              +0.3 / +66.9      +15.8 / +67.9
Hold SS / FF (ps)               +27.3 / +14.0     +23.8 / +13.6
SLVT share                      5.3%              6.0%
Port registers at SS from mean  --                22.0 ps
==============================  ================  ================

``make signoff GRADE=950`` from a clean checkout at aa5d899 built the same
layout (the final DEF is the same file, since the flow repeats exactly at
its fixed thread counts), and its whole sign-off run passed 26 checks and
failed one:

::

  FAIL  electrical   12 of 13 items passed, 113 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: fill_set[0]
  SIGNOFF FAIL ilex_bank_pair-950 (not signed off): 26 passed; failed: electrical

Its power figure was 41.4 mW and its setup slack +15.7 ps. Repair, aiming
20 ps past zero, had removed the input buffer of ``fill_set[0]``, which
fed a register directly. The fix is in pair950_route_06.
