=========================================================
top_route_08: denser M7 over the partitions, M8 at 5.4 um
=========================================================

The top's drop with the partitions' own power was 2.59% on VDD and 2.73%
on VSS against its 2% (top_signoff_02). This run rebuilt the grid at
commit 58944f2 on the partition views of pair_route_02: five VDD/VSS
pairs of single-track M7 straps in every 42 tracks over each partition in
place of one, M8 straps every 5.4 um per rail in place of 10.8 um, and V7
arrays of 19 rows so that the cuts stay clear of the M8 edges.

1. Static drop
==============

The sign-off power and ir checks ran on the routed top with 39.3 mW per
partition. The table gives the drop by layer and via level on VDD from the
analysis's segment currents (``scripts/ir_layers.py``).

=====================  ==============  ==============
Figure                 top_route_07    top_route_08
=====================  ==============  ==============
Worst M6 segment       5.73 mV         1.78 mV
Worst M7 segment       15.86 mV        5.23 mV
Worst M8 segment       1.21 mV         0.37 mV
Largest V6 current     2.32 mA         0.83 mA
Largest V7 current     1.83 mA         0.51 mA
Power lost in M6, M7   2.70 mW         0.88 mW
Drop, VDD              2.59%           1.00% (7.0 mV)
Drop, VSS              2.73%           0.95% (6.6 mV)
=====================  ==============  ==============

::

  pass drop/VDD: 0.99943 % (at most 2), 7 mV at g_wb[0].u_wb_buffer.u_ram.u_macro (143.941, 154.856)
  pass drop/VSS: 0.94671 % (at most 2), 6.63 mV at u_pair0 (59.977, 142.106)

The worst VDD point moved from the partitions' pins to a write-back
memory in the spine, whose M7 straps keep the spine's pitch.

2. V7 enclosure
===============

A check of every V7 cut against the M7 shape around it found 99 cuts with
4 nm of end enclosure (the rule asks 11 nm) on top_route_07, all where an
M7 strap ends on its last M8 strap, against the 10 markers of
V7.M7.EN.1 that the sign-off deck found in the fifth of the windows it ran
on. On top_route_08 none of 576,898 cuts is under 11 nm; the worst is 14 nm,
where a partition's own M7 straps end on an M8 strap at the partition's
edge.

3. What failed
==============

Global route kept the platform's layer adjustments, since these are fixed
at the floorplan: 1,730 gcell edges over the adjusted capacity. The router
found three minimum-step markers on M8 where the M8 straps ended beside a
partition grid's via (``Min Step ... on Layer M8``), so M8 now runs to the
die's edge.

::

  FLW-0952  worst setup 93.3 ps at the slow corner, worst hold 13.7 ps at the fast corner

Commit names
============

The commits named in this record belong to a history of the repository
that was rewritten before it was published, and cannot be checked out.
Their changes stand in the commits from 2a96870 to 9f14f5c. The closure
was repeated from a clean checkout in pair_route_09 and top_route_16.
