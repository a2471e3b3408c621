======================================================
pair_route_03: memory straps and the new port budgets
======================================================

This run placed and routed the partition at commit 58944f2, with M5 straps
of its own over each memory (1.08 um pitch, joined to M6) and with the
derived port budgets of the specification's Section 14.9, whose min
delays are no longer 0. Its sign-off checks were run one by one (power,
ir, clocks, slack).

1. Static drop
==============

The drop of pair_route_02 sat at the tag memories, whose M4 rails met the
core's M5 straps at 5.4 um only twice. The table gives the drop by layer
and via level on VDD from the analysis's segment currents
(``scripts/ir_layers.py``).

=====================  ==============  ==============
Figure                 pair_route_02   pair_route_03
=====================  ==============  ==============
Worst M4 segment       5.56 mV         1.58 mV
Worst M5 segment       1.74 mV         0.83 mV
Largest V4 current     0.55 mA         0.33 mA
Largest V5 current     1.44 mA         0.85 mA
Drop, VDD              1.17%           0.43% (3.0 mV)
Drop, VSS              1.20%           0.64% (4.5 mV)
Power                  39.3 mW         39.1 mW
=====================  ==============  ==============

::

  fail pending/drop/VDD: nothing fails under the pending row ilex_bank_pair:ir:drop/VDD: remove the row

2. What failed
==============

Hold in shift mode failed at every corner, on the request inputs:

::

  fail hold/shift/FF: -0.029451 ns (at least 0), req_st_addr[58] to g_bank[1].u_bank.store_addr_q[24]$_DFF_P_/D; 454 of 11538 endpoints miss

The flow no longer buffered these inputs for hold, since the functional
min budgets (55 to 105 ps on the requests) cover them, but the shift
constraints still gave them a min delay of 0. The same top registers launch
them in shift, so the shift constraints now take the table's min budgets
(commit 462e3fd).

The clock tree left a port register 33.4 ps from the mean at SS behind a
long leaf net, and 25 clock pins over the 60 ps slew limit at TT (worst
109.9 ps on ``miss_offered_q``); the leaf ECO swapped three leaves and did
not reach it. The next run limits the leaf clusters.

3. Figures
==========

::

  FINAL slow  setup +20.6 ps  tns 0.0 ps  hold +24.2 ps
  FINAL fast  setup +102.4 ps  tns 0.0 ps  hold +12.0 ps
  VT slow cells 22116  RVT 20778  LVT 951  SLVT 387 (1.7%, limit 35%) PASS

Commit names
============

The commits named in this record belong to a history of the repository
that was rewritten before it was published, and cannot be checked out.
Their changes stand in the commits from 2a96870 to 9f14f5c. The closure
was repeated from a clean checkout in pair_route_09 and top_route_16.
