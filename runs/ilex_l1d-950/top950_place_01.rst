====================================================================
top950_place_01: first placement of both levels at 1.053 ns
====================================================================

Both levels were synthesized and placed at the grade's 1.053 ns core
period with the release's flow, floorplan and RTL unchanged (commit
161fa11, ``make GRADE=950``), the partition's ports on the release's
budgets scaled by 1,018/1,141. Synthesis of the partition reported the
clock missed by 95 ps by its own estimate, on ``evict_valid[0]``. Both
placements then met the period. The flat timing of the two placements
(``scripts/placed_parasitics.tcl`` for the netlists and estimated wires,
``scripts/path_classes.tcl`` with ideal clocks) gave:

=========================  ========================================  ========  ======
Class                      Worst group                               Slack ps  Levels
=========================  ========================================  ========  ======
partition internal         ``u_bank.lookup_request_q`` (slot choice)  +27.3    21
spine                      miss tracker ``bank_q`` to ``id_valid_q``  +27.6    22
die port                   ``l2_req_ready`` to ``issued_q``           +35.6     8
partition output           ``miss_word``                              +45.7    19
=========================  ========================================  ========  ======

Every clk endpoint of both levels had at least 27.3 ps at SS, hold aside.
The boundary report of a placement is not read, since its budgets count
from a clock tree that does not exist yet.

1. The release's routed layouts at 1.053 ns
===========================================

To see which classes the clock tree and the wires would decide, the
release's routed layouts (top_route_18 and pair_route_11) were timed flat
at 1.053 ns. Flat setup at SS is -61.3 ps (TNS -6,655 ps), hold +29.3 ps,
and the classes under 0 ps are these.

=========================  ================================================  =========  ========  ======
Class                      Group                                             Endpoints  Worst ps  Levels
=========================  ================================================  =========  ========  ======
partition internal         ``u_bank.retry_ok_q``                               8        -61.3     20
die port                   ``l2_wb_ready`` to ``u_l2_interface.wb_data_q``    64        -51.3     10
partition internal         ``u_bank.lookup_row_q``                           128        -50.8     19
partition internal         ``u_bank.head_state_q``                            24        -38.1     19
die port                   ``l2_req_ready`` to ``u_l2_interface.req_addr_q``  37        -30.9     10
die port                   ``l2_req_ready`` to ``u_miss_tracker.check_addr``  37        -22.5     10
partition internal         ``u_bank.lookup_request_q``                         8        -14.6     20
=========================  ================================================  =========  ========  ======

No boundary bus, no crossbar and no miss tracker path misses. The causes:

* Partition internal (slot choice). The worst paths start at
  ``lookup_request_q`` and run through the drain check of the pending-write
  register, the victim and fill choice and ``request_go`` into the head
  state, the retry flag and the row bypass: 19 to 20 logic levels, mostly
  RVT and LVT, repaired for 1.176 ns only. It is logic depth, not wire.
* Die ports (``l2_wb_ready``, ``l2_req_ready``). The ready inputs take the
  640 ps outside delay and fan out to the enables of 64 data registers
  each (``rebuffer7801``, fanout 32). In the release the path also carries
  four hold buffers (about 150 ps), which its 1.176 ns allowed.

2. Conclusion
=============

Both causes are repair targets of the flow at the new period, not of the
RTL: placement at 1.053 ns already meets every class with 27 ps, and
``pair950_route_01`` routed the partition at 1.053 ns with +12.2 ps at SS.
No RTL change, register move or pin change was needed. Nothing in this
record was checked at FF.
