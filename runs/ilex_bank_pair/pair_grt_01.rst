========================================
pair_grt_01: macro pins off their tracks
========================================

A first global route of the partition, run past CI's stop at placement to
see whether the floorplan routes, stopped before routing began.

1. Failure
==========

The router found no access point on 686 pins of the memories, starting
with ``rd_out[0]`` of the tag macro of bank 0, and stopped. Every signal
pin of the six memories was off the M4 tracks. The macro script set each
memory's location directly, on the core's south edge at 1.080 um, which is
not a multiple of the 48 nm M4 pitch, so no pin could be reached.
Neither the placement check nor the early sign-off run looks at pin access,
so both had passed.

2. Fix
======

The macro script now places each memory with ``place_macro``, which moves it
onto the grid with its pins on their tracks (the row moved up by 24 nm to
1.104 um). The placement check now also holds every macro signal pin to a
track of its layer, and reports the 686 pins of the old placement.

3. Figures
==========

The table gives global routing after the fix.

==============================  =================  ====================
Figure                          Before             After
==============================  =================  ====================
Macro pins off their tracks     686                0
Global route                    stops              done, 12 gcells over
                                                   on M6
Worst setup slack at global     n/a                +0.056 ns
route, slow
Total negative slack            n/a                0
Wire length                     n/a                212,368 um
==============================  =================  ====================

The busiest area is beside the east half of bank 1, at (93.5, 38.8) um,
where M6 carries both pin wires from the east edge and the grid's straps.
Detailed routing was not run.
