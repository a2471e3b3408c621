==================================================
top_signoff_02: whole sign-off run of top_route_07
==================================================

The whole sign-off run was made on the routed top of top_route_07 (the
twelve-chain partition views of pair_route_02, 56 um spine), at commit
ff800b4, with the saved layout named by the configuration's variables.

1. Verdict
==========

The run ended SIGNOFF FAIL. 27 checks passed, drc and levels failed on
items that the open list already held, and record failed because the run
was not made with --record.

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  OPEN  drc          3 of 4 items passed
        fail rule/V7.M7.EN.1: 10 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
        note: the deck ran on 114 of the die's 570 windows
  OPEN  levels       0 of 1 items passed
  ERROR record       runs/signoff.csv has no row for ilex_l1d
  figures: synth_cells=26014 die_area_um2=55643 cell_area_um2=5585.9 setup_slack_ns=0.038954
           hold_slack_ns=0.013439 power_mw=27.338

2. IR drop with the partitions' power
=====================================

The ir check passed in this run because the partitions' Liberty views carry
no power, as the run's note said ("the power of fakeregfile_128x64,
ilex_bank_pair is only what Liberty and power.macro_mw state"). The top's
configuration now gives each partition the 39.3 mW of its own whole run
(pair_route_02). The power and ir checks were run again on the same layout
at commit 5ae99bf.

::

  figures: power_mw=184.54
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 2.589 % (at most 2), 18.1 mV at u_pair1 (60.088, 44.708)
        fail drop/VSS: 2.732 % (at most 2), 19.1 mV at u_pair0 (59.977, 142.106)

=================  ===============  ======================
Figure             Without          With partition power
=================  ===============  ======================
Power              27.3 mW          184.5 mW
Drop, VDD          pass             2.59%
Drop, VSS          pass             2.73%
=================  ===============  ======================

The worst drop lies at the partitions' supply pins, fed from 27 and 28 M9
pin shapes. The M8/M9 mesh and its supply pins need widening before the
next run. Neither fix was tried in this session.
