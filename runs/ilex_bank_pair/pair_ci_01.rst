==========================================
pair_ci_01: the CI flow from a clean build
==========================================

The whole CI flow of the partition ran from an empty build folder, through
the top Makefile, on the RTL of the partition as it stood after the bank's
slot choice and lookup paths were shortened. It stops, as intended, at the
floorplan check, whose chain length target the interface cannot meet.

1. Steps and times
==================

The machine was shared with other flows (load 6 to 8 on 15 cores), which
stretched the layout steps. The idle column is the CI run of pair_place_02.
Each layout stage also spends about 15 s starting the tool and reading both
corners' libraries.

========================  ===========  ================
Step                      Loaded       Idle
========================  ===========  ================
Synthesis                 7 s          5 s
Floorplan to placement    308 s        46 s
Equivalence               9 s          6 s
Early sign-off            142 s        120 s
Bad floorplan cases       28 s         not in that run
Floorplan check           3 s          3 s
Total                     8.4 min      3.0 min
========================  ===========  ================

2. Results
==========

Synthesis gave 16,507 cells, 5,518 of them registers. The placed design
meets setup and is proved equal to the RTL.

::

  SUMMARY 3_place slow setup 0.085 ns
  SUMMARY 3_place fast setup 0.198 ns
  SUMMARY 3_place fast hold -0.001 ns
  SIGNOFF PARTIAL ilex_bank_pair (not signed off): 5 passed
  CHECK FAIL scan_chains: 5514 of 5514 scan flip-flops in chains ... at most 600 each

The least setup slack is on the slot choice of bank 1, from the queue head
pointer ``u_queue.head_q[1]`` to ``lookup_request_q``: 22 cell levels and
995 ps, with a net of 35 loads at 220 ps and a chain of four OA331 gates
from 560 ps on. It keeps +85 ps.
