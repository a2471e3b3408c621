======================================================
top_route_16: repair past zero and SLVT at the top
======================================================

In top_route_15 six partition bus copies took more than their max budget
at SS, all outputs of the miss channel (worst ``miss_word`` out of
``u_pair2``, 964 ps against 905 ps), while flat setup closed at +5.3 ps.
The cause was in the top's repair, not in the budgets: the top's flow
times a partition output by the partition's view, which shows each miss
output up to 35 ps ahead of its budget, and the partition keeps 25 ps of
every bus. A top repaired to zero slack therefore spends up to 60 ps of the
partition's share. The top's repair now aims 60 ps past zero
(``SETUP_SLACK_MARGIN``) and may take SLVT cells, whose share was 0% at
the top against a limit of 35%. Synthesis still maps to RVT and LVT.

1. Trial and stops
==================

A trial route at d83e04d on the partition views of that commit's own
clean build judged the change at the flat timing before any sign-off run:

::

  FLAT slow setup 61.7 tns 0.0 hold 29.3 worst budget margin 4.6
  FLAT fast setup 262.8 tns 0.0 hold 11.5 worst budget margin 378.7

Two clean builds of ``make signoff`` then stopped on faults of their own
before the third signed off:

* At d83e04d the top's picture stopped: the DEF named SLVT fill and decap
  cells, and the picture script read only the RVT and LVT cell LEFs
  (fixed in 99e6a0c).
* At 99e6a0c the top's whole run failed ``electrical`` on one pin: a hold
  buffer (``BUFx4_ASAP7_75t_R``) driving 20 write-mask pins of a
  write-back macro reached 397 ps at SS against 320 ps, where the flow's
  own extraction had passed it. The ECO stage now gives a driver within a
  fifth of its slew limit the next faster flavour of its footprint
  (a979167): 13 cells, the buffer to SLVT, with the stage's own setup and
  hold unchanged at +76.2 and +11.5 ps. A check of ``electrical`` and
  ``slack`` alone on that layout passed before the clean build.

2. Verdict
==========

The third clean build, at a979167, ended as follows (6,803 s for the
whole ``make signoff``, beside the window DRC run). The make ended with the
scan shift of both routed levels, the four-state reset check and the six
assertion cases, all passing.

::

  PASS  electrical   13 of 13 items passed, 564 s
  PASS  ir           2 of 2 items passed, 1894 s
  PASS  clocks       16 of 16 items passed, 2171 s
  PASS  gatesim      24 of 24 items passed, 2191 s
  PASS  mutants      4 of 4 items passed, 3773 s
  PASS  drc          3 of 3 items passed, 3922 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS ilex_l1d: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  MAKE SIGNOFF EXIT 0 in 6803 s

3. Figures
==========

The table gives the sign-off figures against top_route_15.

=============================  ===============  ===============
Figure                         top_route_15     top_route_16
=============================  ===============  ===============
Setup slack, SS / TT / FF      +10 / +175 /     +79 / +210 /
                               +250 ps          +277 ps
Hold slack, SS / TT / FF       +33 / +19 /      +37 / +24 /
                               +10 ps           +12 ps
Port registers from the mean   9.7 ps           9.5 ps
Clock slew at TT               34.4 ps          35.2 ps
Drop, VDD / VSS (limit 2%)     1.00 / 0.95%     1.00 / 0.95%
Power, block                   184.0 mW         184.1 mW
Global route, edges over       0                0
Cells (placed)                 37,063           38,721
SLVT share, top                0%               14.2%
=============================  ===============  ===============

Global route ended with no edge over its adjusted capacity after the full
global route that follows the repairs, and detailed routing with no
violation. The M7 check passed with 62,228 supply and 11,840 signal shapes
clear of the 1,554 reserved tracks. The SLVT share is 14.2% at the top
(5,506 of 38,721 cells), 0.3% in the partition and 4.7% of the whole
block's 121,661 cells.

4. Flat timing and budgets
==========================

::

  FLAT slow setup 61.7 tns 0.0 hold 29.3 worst budget margin 4.6 min budget margin 6.6
  FLAT fast setup 262.8 tns 0.0 hold 11.5 worst budget margin 378.7 min budget margin -22.5

Every bus copy is within its max budget at both corners. The miss channel,
which had been over, now keeps 57 to 231 ps (``miss_set`` out of
``u_pair2`` the least); the least margin is 4.6 ps, on ``evict_data`` out
of ``u_pair3``.

The boundary report now also gives each bus's earliest bit against its
min budget. At FF five input copies arrive earlier than their min budget:

::

  instance port        top_ps budget_ps margin flat_setup flat_hold early_ps min_ps min_margin
  u_pair0  fill_error   166.3  925.0   758.7   932.3     101.1     106.5   115.0    -8.5
  u_pair1  fill_last    159.8  885.0   725.2   905.7     122.5     103.6   110.0    -6.4
  u_pair1  fill_word    170.1  905.0   734.9   915.2     114.4      62.5    85.0   -22.5
  u_pair3  fill_last    158.4  885.0   726.6   907.4     121.2     102.5   110.0    -7.5
  u_pair3  fill_word    169.8  905.0   735.2   915.6     114.2      66.4    85.0   -18.6

The fill bus leaves the miss tracker's fill registers through one or two
cells, and in this placement the south partitions' copies arrive up to
50 ps earlier than in top_route_14, from which the min budgets were derived
with 25 ps of margin. The top's hold repair times these pins by the
partition's own hold checks, which they meet by more than 100 ps, so
nothing pushed them later. Flat hold at these pins is +101 ps or more, so
the block is sound, but the partition was closed against arrivals 22.5 ps
later than these. The item stands open in ``signoff/pending`` as
``flat_min_budgets``. A fix would either derive the min budgets again with
a wider margin and close the partition again, or give the top's flow the
min budgets as its own hold targets at the partition pins; neither was run.
