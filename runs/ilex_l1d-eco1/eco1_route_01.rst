=====================================================================
eco1_route_01: incremental routing of ECO 1, not closed
=====================================================================

ECO 1's edit (flow/ilex_l1d-eco1/eco.tcl) takes 25 spare cells of the
base's top (the CONTROL[1] register on ring_clk by the ring station, two
synchronizer stages on clk by the error log, 22 gates), connects them and
splices the register and the second stage into scan chains. It touches 48
nets: 14 lose a pin (the three read-data bits and the log term that get a
new driver, the tie nets of the used clusters and the two chain links),
the rest are new or gain a pin. Every form of routing the touched nets
alone, with the rest of the wiring in place, left the router with a
thousand violations or more among the neighbours' wires:

=====  ==================================================  ==============  ============
Form   Routing of the touched nets                          First pass      End
=====  ==================================================  ==============  ============
a      incremental global route, the 48 nets' wires gone   1,606           2,133
b      as a, a full global route first                      1,606           (as a)
c      as a, only the 14 nets that lose a pin re-wired      1,104           2,585
d      the layout tool's own incremental session (c)        1,166           4,009 and up
e      as d, log term gated at its AND-OR's input           1,199           (stopped)
f      as d, scan splices left out                          1,211           (stopped)
g      as c, on a base with room kept over the spares       1,038           3,890 and up
=====  ==================================================  ==============  ============

Forms a to c ran on top_sp_route_01, d to f on top_sp_route_02 and g on
top_sp_route_03. The log term's net of some thirty pins (e) and the scan
enable nets of 23 and 27 pins that gain a pin (f) are not the cause. Two
single edits on top_sp_route_02 show it: one new two-pin net inside a
cluster took the router from 0 to 16 violations and then up to 87, and one
pin added to a port net to the west edge 137. The same session with no
edit routed with none. The spine's wiring leaves no free track over the
clusters, and the router's moves to make way spread.

A target that three well-founded forms miss stays open. The ECO therefore
routes every signal net of the top again in metal (eco1_route_02): its
cells and their places, the clock tree's cells and wires, the pins and the
supply mesh stay the base's, so it remains a metal-only change, but every
signal wire is new. The incremental form stays in the edit script as
``ECO_ROUTE=touched``.
