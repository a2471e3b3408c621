=====================================================================
pair950_route_02: closure run on the trial's budgets, setup missed
=====================================================================

The first closure run of the partition at 1.053 ns, on the budgets derived
from the routed trial top950_route_02 (commit 89087cb), with the same flow
as pair950_route_01. It missed setup at SS:

::

  FINAL slow  setup -6.3 ps  tns -38.8 ps  hold +17.1 ps
  FINAL fast  setup +75.6 ps  tns 0.0 ps  hold +2.7 ps

  g_bank[0].u_bank.u_fill_slots.in_data_q[28]$_DFF_P_/D  1227.73 1234.01  -6.27 (VIOLATED)
  g_bank[0].u_bank.u_fill_slots.in_data_q[34]$_DFF_P_/D  1227.06 1233.18  -6.13 (VIOLATED)

Cause. The derivation sets a bus's min budget to the top's earliest
arrival in the trial less 25 ps. The trial's top delivered ``fill_data``
at 29.6 ps after the mean at SS, below the 35 ps that it had been asked
for, so the rule gave ``fill_data`` a min budget of 0 ps (and 13 other
inputs lower ones). The partition must then hold its fill slot registers
against an input at 0 ps, and its repair put 1,696 hold buffers in
(1,483 in pair950_route_01), on the same fill data paths whose max budget
leaves the partition 223 ps. Setup went from +12.2 to -6.3 ps.

A lower min budget does not help the top either: the top's flow holds each
input to its min budget with its own 15 ps margin, so the top's target
falls with the budget. Fix (commit 7fa0eea): in the grade's derivation an
input keeps the min budget of the table on which the trial was built,
where that is higher. Max budgets and the outputs' min budgets are as
derived.

==============================  ================  ================
Figure                          pair950_route_01  pair950_route_02
==============================  ================  ================
``fill_data`` budget (ps)       35 to 780         0 to 795
Setup SS / FF (ps)              +12.2 / +82.2     -6.3 / +75.6
Hold SS / FF (ps)               +23.9 / +10.2     +17.1 / +2.7
Hold buffers                    1,483             1,696
==============================  ================  ================

The top was built on this run's views as well (top950_route_03x), to try
the held outputs: every output copy kept at least 15 ps of min budget
margin at SS and FF. Its input margins were not judged, since the table
changed under them.
