======================================================================
top_route_17: min budgets as the top's hold targets, mirrored macro grid
======================================================================

top_route_16 left two faults of its own layout open. At FF five input bus
copies of the partitions arrived up to 22.5 ps earlier than their min
budget (worst ``fill_word`` into ``u_pair1``), and the flow's DRC deck over
every window of the die found 24 markers of ``M4.S.2`` at the pin edge of
the mirrored write-back macro ``g_wb[1]`` (record top_drc_01). This run
changes the top's flow at both causes (commits 1066caf and 94b0c1d) and is
the top of ``make signoff`` from a clean checkout at 94b0c1d.

1. Causes and changes
=====================

Min budgets. The top times a partition input pin by the partition's
timing view, whose hold arc is the partition's real hold need at the pin.
That need lies below the pin's min budget by the partition's own hold
slack there, which is 60 to 105 ps on ``fill_word``, ``fill_last`` and
``fill_error`` at FF. The top's hold
repair therefore stopped as soon as the view's check passed, and a new
placement of the top (top_route_16, with SLVT cells) moved the earliest
arrivals up to 50 ps earlier than those from which the budgets had been
derived with 25 ps of margin. Each of the partition's view sessions now
writes every input's worst hold slack against its min budget, and after
the clock tree the top sets, on each input pin of each copy, a min delay of
that slack at FF (``flow/ilex_l1d/min_budgets.tcl``: 2,436 pins, 67
values). This raises the top's hold requirement at the pin by exactly the
partition's slack, so the top's hold repair, with its 15 ps of margin,
brings every input to its min budget or later. The exceptions stay in the
flow's constraints; sign-off reads the project's own. The budgets
themselves did not change. At SS the same delays ask up to 31 ps more than
the budget on a few ``fill_data`` bits, whose slack at SS is smaller; flat hold
at SS is +29.3 ps in this run.

Macro grid. The grid of the write-back macros counted its M5 strap offset
from the instance's west edge in both orientations, so in the mirrored
copy, whose pins lie on the east edge, a VDD strap stood 48 nm inside the
pin edge, and its V4 landing pad on M4 ended 32 nm from the router's wire
into the pin (rule 40 nm). The mirrored copy now has a grid of its own
whose straps mirror those of R0: VSS at 0.3 to 7.86 um and VDD at 1.188 to
7.668 um from the west edge, the last strap 0.44 um inside the pin edge, as
in R0. The count of straps is unchanged.

2. Trial and control
====================

A trial of the top's flow on the views of the clean build at a979167,
on 4 threads as ``make signoff`` runs it, gave the same layout as this
run (the final DEF and netlist are the same files). A control run with the
min delays left out and everything else equal had the same placement and
showed the cost and the effect of the change:

=================================  ==============  ==============
Figure                             without         with
=================================  ==============  ==============
Hold buffers (top)                 4,544           4,653
Flat min budget margin, FF         -15.6 ps        +4.4 ps
Input copies early at FF           4               0
Output copies early at FF          1 (2.1 ps)      0
Flat hold, FF                      +13.6 ps        +7.2 ps
Flat setup, SS                     +61.7 ps        +61.7 ps
=================================  ==============  ==============

The min delays cost 109 hold buffers. The flow sets them on the
partitions' inputs only: an output's min budget is held by the top's hold
path after the pin, which the flow does not yet raise by the partition's
slack there. In the control run one output copy (``evict_none`` out of
``u_pair0``) was 2.1 ps early; in this run every output copy is within its
min budget, by 6.8 ps at the least, but only the boundary report checks it.

3. Verdict
==========

The clean build at 94b0c1d took 5,629 s for the whole ``make signoff``,
beside the window DRC run. The partition came out as pair_route_09 (record
pair_route_10). The make ended with the scan shift of both routed levels
(12 and 60 chains), the four-state reset check and the six assertion cases,
all passing.

::

  PASS  ir           2 of 2 items passed, 1831 s
  PASS  gatesim      24 of 24 items passed, 2002 s
  PASS  mutants      4 of 4 items passed, 3299 s
  PASS  drc          3 of 3 items passed, 3337 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS ilex_l1d: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  EXIT 0 5629 s

4. Figures
==========

The table gives the sign-off figures against top_route_16.

=============================  ===============  ===============
Figure                         top_route_16     top_route_17
=============================  ===============  ===============
Setup slack, SS / TT / FF      +79 / +210 /     +76 / +214 /
                               +277 ps          +275 ps
Hold slack, SS / TT / FF       +37 / +24 /      +33 / +24 /
                               +12 ps           +14 ps
Port registers from the mean   9.5 ps           10.8 ps
Clock slew at TT               35.2 ps          35.5 ps
Drop, VDD / VSS (limit 2%)     1.00 / 0.95%     1.00 / 0.95%
Power, block                   184.1 mW         184.2 mW
Global route, edges over       0                0
Cells (placed)                 38,721           36,922
Hold buffers (top)             6,001            4,653
SLVT share, top                14.2%            12.6%
Mutants, control mutants       28 / 20 of       28 / 20 of
                               30 / 20          30 / 20
=============================  ===============  ===============

Global route ended with no edge over its adjusted capacity, and detailed
routing with no violation. The ECO stage gave 6 drivers near their slew
limit a faster flavour and left the flow's own timing at +118.0 ps of
setup at SS and +14.2 ps of hold at FF, with the min delays in force. The
M7 check passed with 62,228 supply and 11,499 signal shapes clear of the
1,554 reserved tracks. The SLVT share is 12.6% at the top (4,644 of 36,922
cells), 0.3% in the partition and 4.1% of the whole block's 119,862 cells.

5. Flat timing and budgets
==========================

::

  FLAT slow setup 61.7 tns 0.0 hold 29.3 worst budget margin 69.5 min budget margin 6.8
  FLAT fast setup 277.0 tns 0.0 hold 7.2 worst budget margin 370.1 min budget margin 4.4

Every one of the 184 bus copies in the boundary report is within its max
and its min budget at both corners. The five input copies that were early
in top_route_16 now keep 7.0 to 26.3 ps:

::

  instance port        top_ps budget_ps margin flat_setup flat_hold early_ps min_ps min_margin
  u_pair0  fill_error   203.8  925.0   721.2   893.8     135.6     141.1   115.0    26.1
  u_pair1  fill_last    175.6  885.0   709.4   888.9     142.7     120.8   110.0    10.8
  u_pair1  fill_word    174.9  905.0   730.1   911.2     121.3     111.3    85.0    26.3
  u_pair3  fill_last    171.3  885.0   713.7   894.0     137.7     117.0   110.0     7.0
  u_pair3  fill_word    178.1  905.0   726.9   907.5     124.7     105.8    85.0    20.8

The least min margin is 4.4 ps (``fill_set`` into ``u_pair1`` at FF),
10.6 ps less than the flow's hold margin of 15 ps: the flow times the pin
by the partition's view and the report by the flat netlist. The least max
margin is 69.5 ps (``evict_data`` out of ``u_pair1`` at SS), against
4.6 ps in top_route_16. Flat hold at FF fell from +11.5 to +7.2 ps; it is
met, and its worst path ends at the scan input of a top register
(``u_port_buffer.g_port[0].g_slot[0].g_load.entry_q[26]``), not at a pin
that the min delays raised.
