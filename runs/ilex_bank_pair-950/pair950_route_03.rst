=====================================================================
pair950_route_03: first closure of the partition at 1.053 ns
=====================================================================

The partition's closure run on the budgets of commit 7fa0eea, in which the
grade's inputs keep their min budgets (pair950_route_02 had lost 6.3 ps of
setup to hold buffers on ``fill_data`` at a min budget of 0 ps). The flow
is that of pair950_route_01; the view sessions now also read each input's
hold slack behind the BUFx2 driver that the budgets assume, and each
output's (commit b043ff1).

::

  FINAL slow  setup +12.3 ps  tns 0.0 ps  hold +23.0 ps
  FINAL fast  setup +77.2 ps  tns 0.0 ps  hold +12.9 ps
  VIEW fast    output hold slacks of 436 ports

==============================  ================  ================  ================
Figure                          pair950_route_01  pair950_route_02  pair950_route_03
==============================  ================  ================  ================
Setup SS / FF (ps)              +12.2 / +82.2     -6.3 / +75.6      +12.3 / +77.2
Hold SS / FF (ps)               +23.9 / +10.2     +17.1 / +2.7      +23.0 / +12.9
Hold buffers                    1,483             1,696             1,477
SLVT share                      4.3%              5.2%              5.3%
Port registers at SS from mean  20.7 ps           --                21.8 ps
==============================  ================  ================  ================

Its port slack with no outside delay gave the partition's shares when the
budgets were derived once more after the first closure (commit e9c0126).
