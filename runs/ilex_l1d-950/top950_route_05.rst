=====================================================================
top950_route_05: min budgets at SS and FF, inputs and outputs held
=====================================================================

The grade's review asked that every bus copy keep at least 15 ps of min
budget margin in the flat report at SS and FF, that the top's flow hold the
partitions' outputs as well as their inputs, and that the setup cost of the
min delays be given bus by bus. Three runs of the top on the views of
pair950_route_03 decided it.

1. Runs
=======

top950_route_04 (commit b043ff1). The view sessions read the input hold
slacks behind the budgets' BUFx2 driver instead of an ideal edge, and the
top sets a min delay of each output's own hold slack on the paths through
its pin (1,744 output pins, 2,436 input pins). The flat report:

::

  FLAT slow setup 22.5 tns 0.0 hold 34.8 worst budget margin -50.1 min budget margin 36.8
  FLAT fast setup 183.1 tns 0.0 hold 12.9 worst budget margin 315.3 min budget margin -4.6

The inputs were still short at FF (``req_ld_addr`` into ``u_pair0`` at
-4.6 ps, ``fill_data`` into ``u_pair0`` at +2.1 ps), while every output
came out between 37 and 72 ps, far past the 15 ps that the flow aims at.
The over-held outputs took setup at SS: five output buses went over their
max budget, worst ``evict_word`` out of ``u_pair3`` at -50.1 ps.

top950_control_04, the same run without any min delay, gave flat setup
+55.9 ps at SS, least max budget margin +1.9 ps (``rsp_data``), and least
min budget margin -32.7 ps at FF (``fill_word``), with 13 bus copies
early at FF.

top950_route_05 (commit 68ad316). The measured gaps are added to the top's
targets: 20 ps more on the inputs, 20 ps less on the outputs.

::

  [INFO FLW-0995] min budgets: 1744 output pins get a min delay of their hold slack, gaps 20 ps in and -20 ps out (65 values)
  FLAT slow setup 55.4 tns 0.0 hold 34.8 worst budget margin 17.4 min budget margin 22.0
  FLAT fast setup 186.6 tns 0.0 hold 12.9 worst budget margin 338.6 min budget margin 24.4

Every one of the 156 core bus copies is within its max budget at SS
(least +17.4 ps) and keeps at least 22.0 ps of min budget margin at SS and
24.4 ps at FF.

2. The gap
==========

The cause of the inputs' gap was taken to be the ideal edge at which the
view session read the hold slacks (the release's SS view read -17.7 ps on
``fill_data`` where its sign-off read +13 ps). Reading them behind the
budgets' driver did not close it: the inputs stayed up to 20 ps short at
FF. The outputs' opposite gap, 22 ps or more, points at terms that the
view counts once more than the flat netlist, such as the partition's own
hold uncertainty and the early derate applied again to the view's
clock-to-output arcs at the top, and the clock reconvergence credit that
only the flat netlist gets. These were not separated; the gaps are
measured, not derived, and hold for this floorplan and tree.

3. Setup cost of the min delays, bus by bus
===========================================

Exceptions hold per mode in the flow, and its layout runs one mode with
two corners, so a min delay cannot differ between SS and FF. The table
below gives the cost that the min delays of top950_route_04 put on setup
at SS: the top's share of each bus's latest copy with the min delays
against the control without them, and the least max budget margin of
each. Buses not listed moved less than 30 ps.

==================  ===  ==========  =============  ================
Bus                 Dir  Share cost  Margin with    Margin without
==================  ===  ==========  =============  ================
``rst_n``           in   +294.2      +183.2         +319.7
``fill_last``       in   +276.8      +145.8         +377.1
``fill_error``      in   +269.1      +208.9         +477.8
``req_st_be``       in   +266.7      +38.2          +119.6
``fill_credit``     out  +191.7      +464.1         +650.9
``fill_set``        in   +184.1      +120.9         +281.7
``grant_lock``      in   +172.4      +307.9         +466.0
``evict_word``      out  +160.2      -50.1          +110.1
``rsp_id``          out  +153.8      +82.4          +236.2
``fill_word``       in   +150.6      +165.1         +314.7
``miss_tag``        out  +149.0      +109.6         +165.1
``evict_none``      out  +137.9      +60.3          +198.2
``evict_valid``     out  +135.3      +8.1           +36.2
``req_st_id``       in   +101.2      +191.1         +213.9
``rsp_valid``       out  +98.5       +10.6          +68.7
``miss_victim_tag`` out  +95.5       +344.9         +414.4
``miss_kind``       out  +83.7       +37.6          +91.1
``miss_victim_va.`` out  +81.0       +35.5          +108.6
``req_ld_id``       in   +77.1       +181.1         +244.3
``req_st_data``     in   +77.0       +61.0          +18.2
``miss_replace``    out  +76.5       +38.2          +112.8
``evict_data``      out  +66.3       -8.8           +46.3
``rsp_data``        out  +66.2       -25.6          +1.9
``req_ld_addr``     in   +62.5       +77.8          +140.3
``req_ld_valid``    in   +60.1       +35.4          +79.7
``evict_last``      out  +59.2       +103.1         +102.3
``miss_word``       out  +57.9       -14.5          +29.8
``miss_id``         out  +34.5       +178.6         +177.0
``miss_valid``      out  +33.3       -29.9          +3.4
``miss_set``        out  +33.0       +19.3          +42.3
``req_st_valid``    in   +32.0       +82.7          +54.0
==================  ===  ==========  =============  ================

A hold buffer that the FF target asks for is slower at SS by about half
again, and where it sits on a bus's latest bit it counts in full. With the
outputs' target lowered by 20 ps (top950_route_05), the least max budget
margin at SS is +17.4 ps, more than the control's +1.9 ps.

4. Figures
==========

==============================  ===============  ==================  ===============
Figure                          top950_route_04  top950_control_04   top950_route_05
==============================  ===============  ==================  ===============
Flat setup SS / FF (ps)         +22.5 / +183.1   +55.9 / +190.8      +55.4 / +186.6
Flat hold SS / FF (ps)          +34.8 / +12.9    +32.5 / +12.9       +34.8 / +12.9
Least max budget margin (ps)    -50.1            +1.9                +17.4
Least min budget margin SS/FF   +36.8 / -4.6     +18.4 / -32.7       +22.0 / +24.4
Hold buffers (top)              --               --                  3,858
==============================  ===============  ==================  ===============

The hold buffers of top950_route_05 by class: partition input pins 285,
partition output paths 68, die input ports 1,712, scan shift paths 340,
memory pins 814, register to register 639 (10.6% of 36,327 cells). The
budgets were then derived once more from this run's flat report (commit
e9c0126).
