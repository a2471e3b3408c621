=================================================
pair_route_02: twelve chains, routed and signed
=================================================

The partition now has twelve scan chains, so the placement of pair_route_01
no longer matches the RTL. This run places the committed design again with
the partition's own placement targets, in a build of its own, and takes it
through the same finishing flow to the GDS, the views and a whole sign-off
run.

1. Global route
===============

With M2 to M5 at the platform's 0.25, the new placement left 3 gcell edges
over capacity on M2 and M4 near (86, 31) um, beside bank 1. At 0.20 the
first global route was clean, but the incremental routes after hold repair
(554 buffers) left one edge over by one track, and 0.15 did no better. The
hook after global route now routes every net again once the repairs are
done, which ends with no overflow on any layer at 0.20. Detailed routing
was clean after its sixth pass, as before.

2. Port register clocks
=======================

The clock report showed the port registers at the slow corner up to
33.6 ps from the mean arrival of all registers, against a window of 30 ps.
The late ones hang on five leaf buffers with long nets. A scripted ECO on
the routed database, run before the final report, gives each leaf buffer
that drives a register over 25 ps late its twin of the same footprint in a
faster flavour, so no wire moves.

The LVT twins brought the window to 23.9 ps, but the sign-off run on that
database failed the clock slew at the typical corner on the same nets:

::

  fail slew/func/TT: 64.342 ps (at most 60), g_bank[0].u_bank.lookup_row_q[9]$_DFF_P_/CLK; 58 of 5530 pins over

Those nets had 75.5 ps with the RVT buffers, so the fault predates the ECO.
With the SLVT twins the worst edge is 58.2 ps at the typical corner. The
lines below are from the reports after that ECO.

::

  CLOCK slow    clk      all  5419  240.9 to 272.3 ps, mean 248.2  ports 1012  240.9 to 272.3 ps  furthest 24.1 ps (limit 30) PASS
  CLOCK slow    ring_clk all   117  84.4 to 90.1 ps, mean 89.6  ports   87  84.4 to 90.1 ps  furthest 5.2 ps (limit 30) PASS
  VT slow cells 23033  RVT 22231  LVT 744  SLVT 58 (0.3%, limit 35%) PASS
  FINAL slow  setup +64.1 ps  tns 0.0 ps  hold +28.7 ps
  FINAL fast  setup +171.4 ps  tns 0.0 ps  hold +9.2 ps

3. Figures
==========

The table gives the run against pair_route_01.

=============================  ===============  ===============
Figure                         pair_route_01    pair_route_02
=============================  ===============  ===============
Scan chains                    8                12
Global route overflow          none             none
Worst setup slack, slow        +0.065 ns        +0.064 ns
Worst setup slack, fast        +0.175 ns        +0.171 ns
Worst hold, slow               +0.035 ns        +0.029 ns
Worst hold, fast               +0.010 ns        +0.009 ns
Port registers from the mean   20.3 ps (1)      24.1 ps
Router violations              0                0
Hold buffers                   3,895            4,056
Wire length                    168,279 um       166,620 um
Cell area (taps and fill out)  3,724 um2        3,751 um2
Utilization                    59.8%            60.2%
=============================  ===============  ===============

(1) Against the mean of the port registers alone, as the report then read.

4. Views
========

The views in ``build/ilex_bank_pair_views`` are now those of this database
(1,117 pins).

5. Sign-off
===========

The whole sign-off run on the database with the SLVT leaves passed timing,
clocks, electrical, routing, DRC, LVS, equivalence and power, and failed
two checks, with the mutant figure open on the pending list:

::

  FAIL  gatesim      0 of 24 items passed, 984 s
  FAIL  ir           0 of 2 items passed, 984 s
  SIGNOFF FAIL ilex_bank_pair (not signed off): 24 passed; failed: gatesim, ir; open: mutants; ...

The table gives the sign-off figures of the functional mode.

===========================  ===========  ==========  ==========
Figure                       SS           TT          FF
===========================  ===========  ==========  ==========
Setup slack                  +0.095 ns    +0.166 ns   +0.190 ns
Hold slack                   +0.036 ns    +0.020 ns   +0.011 ns
===========================  ===========  ==========  ==========

Port skew was 24.6 ps, clock slew at the typical corner 57.9 ps and
static drop 1.20% (limit 1%) at the tag memory of bank 1. Every gate-level
test passes from the first random start and stops from the others within
the first reset, on the synthesized netlist too. Both open items are
listed in the pending list with their figures. The IR drop needs more
strap metal over the memories in the partition's grid, which this flow
does not build.
