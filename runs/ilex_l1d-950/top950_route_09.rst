=====================================================================
top950_route_09: max budgets held in the top's flow
=====================================================================

top950_route_06 took ``evict_data`` out of ``u_pair3`` 34 ps past its max
budget, with nine hold buffers at the write-back macro's data pin on the
bus's latest path. Three runs of the top on the views of pair950_route_05
decided the fix. All three keep the inputs' targets of top950_route_05.

1. Runs
=======

top950_route_07 (max budgets held). Each view session of the partition now
writes every core port's setup slack against its max budget, and the top
sets a max delay of the period less that slack on each partition pin
(4,004 pins, commit 1a16a38), so that its setup check at the pin is the
budget, with the repair margin lowered from 60 to 30 ps. Every bus copy
kept its max budget (least +20.3 ps). One output copy lost its min margin
at SS: ``miss_victim_tag`` out of ``u_pair2`` at +2.2 ps, while every copy
kept at least 15.5 ps at FF. Its outputs' targets were still lowered by
20 ps, and an output's own hold slack is 30 to 50 ps larger at SS than at
FF, which the FF target leaves out.

top950_route_08 (the larger of the SS and FF slacks). Each output pin took
the larger of its two slacks. The min margins rose to +89.9 ps at SS and
+25.4 ps at FF, but the top took 11,787 hold buffers (26.8% of its cells,
992.6 um2), 6,171 of them in chains of up to 16 between gates. Rejected.

top950_route_09 (outputs at their FF slack, no gap). With the max budgets
held, an output's hold buffers can no longer push its bus past the
budget, so the outputs' target goes back to their FF slack with no gap.

::

  [INFO FLW-0996] max budgets: 4004 partition pins get a max delay of the period less their setup slack (127 values)
  FLAT slow setup 32.8 tns 0.0 hold 32.4 worst budget margin 13.2 min budget margin 23.9
  FLAT fast setup 170.6 tns 0.0 hold 13.6 worst budget margin 339.4 min budget margin 24.6

2. Figures
==========

===============================  ===============  ===============  ===============
Figure                           top950_route_07  top950_route_08  top950_route_09
===============================  ===============  ===============  ===============
Flat setup SS / FF (ps)          +38.7 / +180.2   +21.7 / +174.8   +32.8 / +170.6
Flat hold SS / FF (ps)           +34.7 / +13.6    +35.7 / +13.6    +32.4 / +13.6
Least max budget margin (ps)     +20.3            +3.7             +13.2
Least min budget margin SS (ps)  +2.2             +89.9            +23.9
Least min budget margin FF (ps)  +15.5            +25.4            +24.6
Hold buffers (top)               --               11,787           5,483
===============================  ===============  ===============  ===============

The hold buffers of top950_route_09 by class: partition input pins 217,
partition output paths 252, die input ports 1,284, scan shift paths 351,
memory pins 1,005, register to register 2,374 (14.5% of 37,752 cells, 448.0
um2). Against top950_route_05 (3,858) the max budgets move hold buffers off
the buses' latest paths and onto shorter ones. This configuration is the
one of ``make signoff GRADE=950``.
