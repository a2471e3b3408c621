====================================================
top_route_05: the top on the partition's own views
====================================================

The partition's own flow wrote its routed views: Liberty for the slow,
typical and fast corners from one session each, without the driving cell,
and its LEF, GDS, netlist and SPEF. This run rebuilt the top on them from
synthesis on, at the RTL of the eight-chain scan plan, with the 56 um spine
and the layout tool's crosstalk buffering off. The partition's registers now
see 180 to 280 ps of its own tree, so the top's tree grew to match.

1. Results
==========

::

  CTS-0901  Latency 177.3 - 486.9 ps, skew 309.6 ps, largest slew at a register 45.5 ps
  GRT       Total 2234770 891270 39.88%   3 / 5 / 836
  DRT-0199  Number of violations = 0.
  FLW-0943  11088 supply and 11433 signal shapes on M7 keep clear of 1554 reserved tracks
  STAGE 6_final  slow  setup ws  14.5 tns 0.0  hold ws 32.8
  STAGE 6_final  fast  setup ws 251.8 tns 0.0  hold ws 13.4

Global routing ends with 836 gcell edges over their adjusted capacity, all
with free tracks, and the detailed router closed without a violation.

2. Flat timing
==============

Both levels were timed flat with the partition's own netlist and SPEF read
for each copy under its instance path. Setup and hold close at both corners.

::

  FLAT slow setup  15.0 tns 0.0 hold 26.3 worst budget margin -470.3
  FLAT fast setup 258.3 tns 0.0 hold 13.4 worst budget margin  -51.0

The table lists the partition pins where the top takes the most beyond the
partition's budget at the slow corner (times in ps).

==========  ============  =======  ======  ==========  ===========
Instance    Port          Top      Budget  Flat setup  Flat hold
==========  ============  =======  ======  ==========  ===========
u_pair1     fill_data     820.3    350.0   +145.7      +690.5
u_pair3     fill_data     738.1    350.0   +239.7      +619.0
u_pair2     rst_n         706.1    350.0   +300.1      +571.3
u_pair0     rst_n         658.4    350.0   +344.9      +521.6
u_pair2     fill_word     601.7    350.0   +369.0      +501.8
==========  ============  =======  ======  ==========  ===========

At the slow corner 69 port buses of the four copies exceed their budget,
three at the fast corner. Each still closes flat, because the partition
registers these inputs at once and keeps the rest of the cycle. The fill
data crosses the die from the L2 interface in the spine's north end to the
south partitions, so its budget is the one to raise, or the fill path needs
a register stage at the spine's centre.
