===============================================
pair_route_08: second closure run, SIGNOFF PASS
===============================================

This is the partition of ``make signoff`` from a clean checkout at commit
d588e2a, with the port budgets derived again from the first closure run
(commit 3df0595: the partition keeps its measured share and 25 ps). Its
first whole run failed one check:

::

  FAIL  clocks       14 of 16 items passed, 1119 s
        fail slew/func/TT: 61.425 ps (at most 60), g_bank[0].u_bank.g_half[1].u_pending.set_q[2]$_DFF..; 11 of 5546 pins over

Both data memories of bank 0 had been hung on one register leaf after the
tree (leaf 35, 22 sinks over 32 x 53 um). Each memory clock pin now goes to
a leaf with no other memory (commit 82993d0), and the same build was made
again from the clock tree on, with the bench of commit d61f7c2 (the
pending-write case of the conflict run).

1. Verdict
==========

::

  PASS  clocks       16 of 16 items passed, 1172 s
  PASS  mutants      4 of 4 items passed, 1056 s
  PASS  ir           2 of 2 items passed, 1056 s
  SIGNOFF PASS ilex_bank_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

2. Figures
==========

The table gives the sign-off figures of the functional mode against the
first closure run.

=============================  ===============  ===============
Figure                         pair_route_07    pair_route_08
=============================  ===============  ===============
Setup slack, SS / TT / FF      +71 / +126 /     +43 / +81 /
                               +151 ps          +96 ps
Hold slack, SS / TT / FF       +21 / +18 /      +13 / +15 /
                               +13 ps           +14 ps
Port registers from the mean   12.9 ps          25.0 ps
Clock slew at TT               58.3 ps          56.9 ps
Drop, VDD / VSS (limit 1%)     0.53 / 0.64%     0.43 / 0.64%
Power                          39.05 mW         39.20 mW
Mutants                        28 of 30         28 of 30 (93%)
Control mutants                18 of 20         19 of 20 (95%)
Cells (placed)                 21,089           20,735
Hold buffers                   1,962            1,592
Cell area                      3,554 um2        3,542 um2
Wire length                    177,794 um       175,420 um
=============================  ===============  ===============

The setup slack fell because the budgets now leave the partition only its
measured share and 25 ps on each bus. The hold buffers split into 84 on
input ports, 355 on scan shift paths, 112 at memory pins, 805 between
registers and 236 on output ports (135.8 um2, 4.0 uW of leakage at SS),
and the chains hold 18 lockup latches between clock leaves.

3. Surviving mutants
====================

Three mutants survive and none has a test.

* 18: a store's element ID bit. The ID goes to the tracker on ``miss_id``
  with a store miss and is dropped there, so it reaches no output of the
  block.
* 29: the valid/dirty clock-gate enable of one set held off during reset.
  The reset's tag sweep writes every tag word invalid, so the set's first
  use is a sector miss whose accepted answer clears the row before any
  valid or dirty bit is read.
* 90: the bank's wait for a draining victim. Without it the replacement
  miss is offered early, the tracker refuses it until the victim's slot
  is free, and only the timing of the next L2 read moves, by 1 to 3
  cycles, which the specification does not fix.

Commit names
============

The commits named in this record belong to a history of the repository
that was rewritten before it was published, and cannot be checked out.
Their changes stand in the commits from 2a96870 to 9f14f5c. The closure
was repeated from a clean checkout in pair_route_09 and top_route_16.
