=====================================================================
top950_route_11: the inputs' hold target on a new partition layout
=====================================================================

On the views of pair950_route_06, the top with the flow of top950_route_09
(top950_route_10) left one input copy short of 15 ps at FF:

::

  FLAT fast setup 173.3 tns 0.0 hold 14.0 worst budget margin 337.1 min budget margin 13.5
  u_pair3  req_ld_addr  inp  ...  early 83.5  min 70.0  margin 13.5

The gap between the flow's view and the flat report at the inputs is
measured, not derived, and it moved by 8 ps with the new partition layout
(20 ps sufficed in top950_route_09). The inputs' gap was raised from 20 to
30 ps (commit dc6b9db), with everything else unchanged.

::

  FLAT slow setup 39.4 tns 0.0 hold 32.2 worst budget margin 24.6 min budget margin 42.4
  FLAT fast setup 179.9 tns 0.0 hold 14.0 worst budget margin 342.3 min budget margin 22.1

===============================  ===============  ===============
Figure                           top950_route_10  top950_route_11
===============================  ===============  ===============
Flat setup SS / FF (ps)          +32.4 / +173.3   +39.4 / +179.9
Flat hold SS / FF (ps)           +24.9 / +14.0    +32.2 / +14.0
Least max budget margin (ps)     +6.8             +24.6
Least min budget margin SS (ps)  +40.7            +42.4
Least min budget margin FF (ps)  +13.5            +22.1
===============================  ===============  ===============

The hold buffers of top950_route_11 by class: partition input pins 266,
partition output paths 497, die input ports 1,304, scan shift paths 280,
memory pins 889, register to register 3,077, in all 6,313 (16.1% of 39,209
cells, 508.5 um2). The register-to-register class here is mostly chains
between gates on paths that leave or enter the partitions, where the
repair met the min budgets of the pins; the release's top had 121 such
buffers and 4,653 in all.

This flow is the one of ``make signoff GRADE=950`` at dc6b9db.

Sign-off
========

``make signoff GRADE=950`` from a clean checkout at dc6b9db built the same
top layout (the final DEF is the same file) on the views of
pair950_route_06 and ran the whole sign-off with ``--record``, then the
scan shift through every chain of both routed levels, the four-state reset
check and the assertion cases, in 4,113 s in all:

::

  levels: ilex_bank_pair: build/950/signoff/ilex_bank_pair_full/report.json says PASS
  goals: period_ns: 1.053 (at most 1.053)
  SIGNOFF PASS ilex_l1d-950: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SCAN PASS: 60 chains of ilex_l1d

==============================  ==========================
Figure                          top950_route_11
==============================  ==========================
Setup SS / TT / FF (ps)         +34.1 / +133.2 / +183.4
Hold SS / TT / FF (ps)          +40.2 / +24.5 / +12.9
IR drop VDD / VSS               1.09% / 1.11% (limit 2%),
                                each partition at 46.0 mW
Power, workload at TT           213.5 mW with the partitions
                                at 46.0 mW; 29.5 mW own
Port registers from the mean    6.1 ps (limit 52.7 ps)
Clock slew at TT                34.4 ps (limit 60 ps)
Mutants                         28 of 30, 20 of 20
Coverage, lines / branches      99.8% / 98.5%
M7 reservation                  62,228 supply and 10,491
                                signal shapes clear of
                                1,554 reserved tracks
SLVT share                      top 17.7%, whole block
                                10.1% of 124,149 cells
==============================  ==========================

The top's own chains took 31 lockup latches in this layout (157 in
top950_route_02, whose tree differed).

Release run
===========

``make release GRADE=950`` on the layouts and records of that sign-off
(3,221 s, exit 0), after the partition's first release run had been
interrupted (record pair950_route_06):

::

  SIGNOFF PASS ilex_bank_pair-950: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ilex_l1d-950: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
