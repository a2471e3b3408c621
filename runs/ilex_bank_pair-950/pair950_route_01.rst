=================================================================
pair950_route_01: the partition routed at 1.053 ns, first layout
=================================================================

The partition was taken from its placement at 1.053 ns (top950_place_01)
through the clock tree, routing and the GDS with the release's finish flow
unchanged, on the scaled budgets (commit 161fa11, ``make GRADE=950
pair-full pair-full-clock``, 2 min 37 s on 8 threads). Repair now works to
the grade's period, and the slot-choice paths that the release's layout
missed by 61 ps at 1.053 ns (top950_place_01) close in this layout.

==========================  =============  =================
Figure                      pair_route_11  pair950_route_01
==========================  =============  =================
Period (ns)                 1.176          1.053
Setup SS / FF (ps)          +37.5 / +97.2  +12.2 / +82.2
Hold SS / FF (ps)           +16.2 / +14.5  +23.9 / +10.2
Hold buffers                1,592          1,483
SLVT share                  0.3%           4.3%
Port registers at SS        24.8 ps        20.7 ps from mean
==========================  =============  =================

The worst setup paths at SS are the outputs ``miss_valid[0]`` (+12.2 ps)
and ``evict_valid[0]`` (+13.1 ps) against the scaled budgets, then
``rsp_take_q`` inside the bank (+17.4 ps). The port slack of this layout
with no outside delay (``scripts/pair_port_timing.tcl``) gave the
partition's shares of the grade's budget table (commit 89087cb).

Not checked in this run: sign-off, IR drop and DRC, which the closure runs
of the grade take up.
