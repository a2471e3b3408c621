==========================================
Ilex-L1D Integration Notes
==========================================

Ilex-L1D (top cell ``ilex_l1d``) is delivered as a hard block, placed once
per core. It contains four placements of the bank-pair partition
``ilex_bank_pair`` around a spine of top logic, and 26 memory macros. The
block is built in ASAP7 and closed for 850 MHz at the SS corner (Release
1.1), in a 950 MHz speed grade (Release 1.2) that Section 9 describes, as
a spare-cell base with one metal-only ECO (Release 1.3) that Section 10
describes, and with a second metal-only ECO on that base (Release 1.4)
that Section 11 describes.
The views named here are built by ``make handoff`` into ``build/handoff``
and listed, with their checksums and source runs, in "Ilex-L1D Hand-off
Manifest"; the grade's by ``make handoff GRADE=950`` into
``build/950/handoff``.

Every figure in these notes names the run that produced it (records in
``runs/``). Outside Section 9 the figures come from the release build of
``make signoff`` at commit 35ccef1: the routed partition ``pair_route_11``
and the routed top ``top_route_18``, each with its whole sign-off run.
Section 9 takes the grade's from ``make signoff GRADE=950`` at commit
dc6b9db: ``pair950_route_06`` and ``top950_route_11``. Section 10 takes
Release 1.3's from ``make signoff VARIANT=sp`` at commit 4e54855:
``pair_sp_route_02``, ``top_sp_route_04`` and ``eco1_route_04``. Section
11 takes Release 1.4's from ``make signoff VARIANT=sp`` at commit 16dac63
(design inputs of cd00bea): ``pair_sp_route_02`` and ``eco2_route_02``,
and its hand-off from ``handoff_sp_02``.

1. Hand-off Views
=================

The views are given in the table below. Each Liberty view was written in a
session with one corner loaded, from the functional constraints without
``set_driving_cell``, so that no view carries a driver on the clock or any
other input.

==========================================  ==================================================
File                                        Contents
==========================================  ==================================================
``gds/ilex_l1d.gds``                        Block layout, with the four partitions merged. The
                                            memory macros are empty cells, since the PDK has
                                            no layout for them
``lef/ilex_l1d.lef``                        Block abstract: pins, M9 supply pins, obstructions
``lib/ilex_l1d_{slow,typical,fast}.lib``    Block timing at SS, TT and FF
``netlist/ilex_l1d.v``                      Top netlist, partitions as instances
``netlist/ilex_bank_pair.v``                Partition netlist
``netlist/ilex_l1d_flat.v``                 Whole block flat down to cells and macros
``lef/ilex_bank_pair.lef``,                 Partition views as the top was built with them
``lib/ilex_bank_pair_*.lib``
``spef/ilex_l1d_*.spef``,                   Parasitics of each level, one file per corner
``spef/ilex_bank_pair_*.spef``
``sdc/``                                    Constraints of both levels, per mode
``pins/ilex_l1d_pins_*.csv``                Pin order of each edge (south, north, west)
``budgets/``                                Partition port budgets
``timing/boundary_{slow,fast}.txt``         Flat timing of both levels, with the slack of each
                                            partition port bus against its budget
``equivalence/``                            Job and report of the flat netlist against the
                                            RTL with ``scan_en`` at 0: equivalent
==========================================  ==================================================

The PDK has one set of extraction rules, so the three SPEF files of a level
hold the same extraction. The SDC files source the sign-off installation's
helper ``/opt/signoff/sdc.tcl``, which places the port delays at the mean
clock arrival of the port registers.

2. Outline and Pins
===================

2.1 Outline
-----------

The block is a rectangle of 298.244 x 186.570 um (55,643 um2). The spine
of top logic is 56 um wide in the middle of the die (x = 121.122 to
177.122 um). The partitions fill the four corners, with an 8 um channel
between the two partitions of each side. Signal pins sit on three edges,
as given in the table below (``top_route_18``).

=====  ===============================================  ====  =====  ========================
Edge   Ports                                            Pins  Layer  Span (um)
=====  ===============================================  ====  =====  ========================
South  ``ls_*``, ``scan_*``, ``clk``, ``rst_n``         482   M5     x = 122.124 to 176.076
North  ``l2_*``                                         371   M5     x = 128.844 to 173.916
West   ``ring_*``, ``ring_clk``, ``ring_rst_n``         88    M4     y = 89.868 to 95.532
East   none                                             0
=====  ===============================================  ====  =====  ========================

The west pins lie in the channel between ``u_pair1`` and ``u_pair0``. The
L2 tag is 9 bits wide, for the 24 tracker entries of the delivered block.

2.2 Pin order files
-------------------

Each edge has one CSV file, written from the routed database. It has one
row per pin, in order along the edge (west to east on the south and north
edges, south to north on the west edge). The columns are given in the
table below.

=============  ==============================================================
Column         Meaning
=============  ==============================================================
``order``      Position along the edge, from 1
``pin``        Pin name, with its bit index
``bus``        Bus name (the pin name for a single-bit port)
``bit``        Bit index, empty for a single-bit port
``direction``  ``input`` or ``output``
``layer``      Pin layer
``x_um``       Centre of the pin shape
``y_um``       Centre of the pin shape
=============  ==============================================================

The pins of a bus are not in bit order along the edge, because each pin
was placed near the logic it connects to. The neighbor must follow the
files, not the bit index. The hand-off target checks every row against the
block LEF (pin, direction, layer and centre within 1 nm), and checks that
a pin moved in the LEF fails that check.

3. Supply and Power
===================

3.1 Supply pins
---------------

VDD and VSS are pins on M9 only, as vertical straps of 1.6 um over the
block's height (y = 1.071 to 185.499 um). Each net has a strap every
10.8 um, VSS from x = 2.28 um (28 straps) and VDD from x = 5.08 um (27
straps). The chip's grid must land on every strap. The block uses M9 for
nothing else.

3.2 Power
---------

The block's power, as the sign-off power checks give it, is shown in the
table below.

======================================  ========  =====  ========  ==================
Part                                    Power     Count  Total     Run
======================================  ========  =====  ========  ==================
Top logic and write-back macros         27.0 mW   1      27.0 mW   ``top_route_18``
Partition, as the top's analysis draws  39.3 mW   4      157.2 mW  ``top_route_18``
Block                                                    184.2 mW
======================================  ========  =====  ========  ==================

At the 0.7 V nominal supply this is about 263 mA on each rail. The top's
analysis draws 39.3 mW at each partition's pins, at least the 39.2 mW of
the partition's own run (``pair_route_11``). The memory powers inside
these figures are estimates, because the macro models carry no measured
power.

3.3 IR drop
-----------

The block's static IR drop budget is 3% of the supply on each rail, counted
from its M9 pins to every cell and macro. It is split as 1% inside a
partition and 2% in the top's grid. Any drop in the chip's grid up to the
M9 pins comes on top of this budget and is the chip's own. The measured
drops are given in the table below.

==========  ======  ============  ============  ===========================================
Level       Limit   VDD           VSS           Run
==========  ======  ============  ============  ===========================================
Partition   1%      0.43% (3.0)   0.64% (4.5)   ``pair_route_11``
Top         2%      1.00% (7.0)   0.95% (6.6)   ``top_route_18``
Block       3%      1.43%         1.59%         Sum of the two worst points
==========  ======  ============  ============  ===========================================

Values in parentheses are millivolts. The top's figures were taken with
each partition drawing 39.3 mW at its supply pins. Both levels are within
their shares, so the chip's grid has the remaining 2% or more up to the
block's M9 pins to itself, as its own budget gives it.

4. Routing over the Block
=========================

The core reserves one M7 track in three over the whole outline for its
vector register file buses. The block's M7 tracks are at a 0.064 um pitch
from x = 0.016 um, and the reserved ones are every third track from the
first, at x = 0.016 + 0.192 k um for k = 0 to 1553 (1,554 tracks) over the
full height. The block keeps every supply and signal shape on M7 clear of
them by at least one spacing (62,228 supply and 11,499 signal shapes
checked in ``top_route_18``).

The LEF blocks M7 in 1,553 strips between the reserved tracks, each one
spacing (0.032 um) clear of the reserved wire, so the core can route on
every reserved track and on no other M7 track. M1 to M6 and M8 are blocked
over the whole outline, and M9 carries the supply pins alone.

5. Clocks and Resets
====================

5.1 Clocks
----------

The block has two clocks, asynchronous to each other. They are given in the
table below.

============  =========  =========  ====================  =====================================
Clock         ``func``   ``shift``  Pin                   Drives
============  =========  =========  ====================  =====================================
``clk``       1.176 ns   10 ns      South, x = 147.228    Top logic, the four partitions and
                                                          the write-back macros
``ring_clk``  10 ns      10 ns      West, y = 93.660      The five ring stations and the ring
                                                          side of the crossings
============  =========  =========  ====================  =====================================

``clk`` is the core clock at 850 MHz. ``ring_clk`` runs at 100 MHz and may
have any phase to ``clk``. Every signal between the two domains crosses
inside the block through two-flop synchronizers, so the chip needs no
timing between them. The Liberty views carry each clock's insertion delay to the port
registers.

5.2 Resets
----------

Both resets are active low and asynchronous at the pins. Each is
synchronized inside the block by two flops on its own clock, and registered
once more at each partition boundary. ``rst_n`` is on the south edge at
x = 129.132 um, ``ring_rst_n`` on the west edge at y = 92.892 um.

At power-up both resets must be asserted together, each for at least four
cycles of its running clock. This also clears the epoch bit of the L2 tag.
After a core reset is released, the block runs in this order:

#. Each bank writes its 64 tag words to invalid in 64 cycles, then returns
   its four queue credits.
#. The block waits until ``l2_req_idle`` has been seen high since the
   release. L2 must drive it high only when it holds no read of this cache
   that it has yet to return.
#. The load-store ports raise ``ready``. Ready rises 71 cycles after the
   release, or two cycles after ``l2_req_idle`` is first seen high if that
   is later ("Ilex-L1D Specification", Section 9.1, gives how the cycles
   are counted).

While the core reset is asserted, ``l2_req_valid`` and ``l2_wb_valid``
fall even if a transfer is pending, and dirty words in the cache are lost.
Between the release and ``ready``, every fill is accepted and dropped. A
ring reset alone returns the ring registers to their reset values and holds
``ring_in_ready`` low until every station has left reset, and core traffic
goes on.

Section 11.3 gives the minimum width of a ring reset alone in Release
1.4, and Section 11.4 the longer core reset that Releases 1.1 to 1.3 need.

6. L2 Ordering Rule
===================

The block sends reads on ``l2_req_`` and write-backs on ``l2_wb_``, which
are separate channels. L2 must return, for a read accepted after a
write-back beat to the same word, the data of that beat. The block never
requests a word that it still holds in its write-back buffer, and relies on
this rule for the rest ("Ilex-L1D Specification", Section 7.5, "L2 ordering
rule").

7. Scan
=======

The block is fully scanned with 60 chains, as given in the table below. A
chain holds flops of one clock only, and at most 562 flops (limit 600) in
the scan shift run of the routed netlists of ``top_route_18`` and
``pair_route_11``.

=============  ==============  ============  =========================================
Chains         Bits            Clock         Logic
=============  ==============  ============  =========================================
12k to 12k+10  11 per k        ``clk``       Partition ``u_pair<k>``, k = 0 to 3
12k+11         1 per k         ``ring_clk``  Partition ``u_pair<k>``
48 to 58       11              ``clk``       Top logic
59             1               ``ring_clk``  Top logic
=============  ==============  ============  =========================================

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.

``scan_en`` is high in shift mode, with both clocks at 10 ns, and must be
held low in functional mode. It is a pin on the south edge. Each partition
chain ends in a lockup latch, and the top adds one flop on the chain's own
clock next to its scan output, so a partition chain is one bit longer at the
block's pins than inside the partition. Inside a partition a chain takes
its flops clock leaf by clock leaf, with a lockup latch where it moves to a
leaf that the clock reaches later (18 latches in a partition); a pattern
shifts as through a plain chain of the same length.

8. External Delays
==================

The block was closed in functional mode against the external delays in the
table below (input and output delays alike), on top of 35 ps setup and
8 ps hold uncertainty and 5% OCV. Each delay is taken at the mean clock
arrival of the port registers. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output drives 10 fF.

======================================  ============  ==========  ===============================
Ports                                   Clock         Max delay   Left inside the block
======================================  ============  ==========  ===============================
``ls_*``                                ``clk``       420 ps      721 ps
``l2_*``                                ``clk``       640 ps      501 ps
``ring_*``                              ``ring_clk``  5 ns        4.965 ns
``scan_en``, ``scan_in``, ``scan_out``  Chain clock   420 ps
``rst_n``                               ``clk``       420 ps      Bounded to 1.176 ns, no hold
``ring_rst_n``                          ``ring_clk``  420 ps      Bounded to 1.176 ns, no hold
======================================  ============  ==========  ===============================

Every minimum delay is 0. In shift mode every port has 5 ns at a 10 ns
clock. The chip's own paths to these ports must fit in the given external
delays at SS, and meet hold with 0 ps external delay at FF.

9. The 950 MHz Grade
====================

The 950 MHz grade (Release 1.2) is the same block at a 1.053 ns core clock
at SS. It takes the place of Release 1.1 in the chip floorplan: the
outline, the edge and layer of every pin, the M9 supply straps, the M7
reservation, the scan ports and chain lengths and the resets are the same,
and the hand-off set has the same 39 files ("Ilex-L1D Hand-off Manifest,
950 MHz Grade"). The order of the pins along each edge is not the same:
the grade's top placed its pins again for its own netlist, so the
load-store and L2 neighbours must take the grade's pin order files
(Section 2.2) in place of the release's. The top's own chains take their
flip-flops in another order, with lockup latches between clock leaves
(Section 7). What changes for the chip is given below.

9.1 Timing at the edges
-----------------------

The external delays of Section 8 are unchanged, so the time left inside
the block shrinks with the cycle, as the table below shows. The chip's own
paths must still fit in the external delays at SS and meet hold with 0 ps
at FF.

======================================  ============  ==========  ===============================
Ports                                   Clock         Max delay   Left inside the block
======================================  ============  ==========  ===============================
``ls_*``                                ``clk``       420 ps      598 ps
``l2_*``                                ``clk``       640 ps      378 ps
``ring_*``                              ``ring_clk``  5 ns        4.965 ns
``rst_n``, ``ring_rst_n``               pin clock     420 ps      Bounded to 1.053 ns, no hold
======================================  ============  ==========  ===============================

The block's Liberty views for the chip's timing are those of the grade's
hand-off set, written at 1.053 ns.

9.2 Power for the chip's grid
-----------------------------

The grade's power, as its sign-off power checks give it, is shown in the
table below.

======================================  ========  =====  ========  ==================
Part                                    Power     Count  Total     Run
======================================  ========  =====  ========  ==================
Top logic and write-back macros         29.5 mW   1      29.5 mW   ``top950_route_11``
Partition, as its own run gives it      41.5 mW   4      166.0 mW  ``pair950_route_06``
Block                                                    195.5 mW
======================================  ========  =====  ========  ==================

At the 0.7 V nominal supply this is about 279 mA on each rail, 16 mA more
than Release 1.1. The top's IR analysis draws 46.0 mW at each partition's
pins, above the 41.5 mW of the partition's own run. The drops are 0.63%
VDD and 0.69% VSS in a partition and 1.09% VDD and 1.11% VSS at the top,
within the shares of 1% and 2%, so the chip's grid keeps the same 2% or
more of its own as for Release 1.1. The memory powers inside these
figures are estimates, as in Section 3.2.

10. Release 1.3: Spare Cells and ECO 1
=======================================

Release 1.3 is a new 850 MHz base of the same RTL, outline, pin edges and
pin order as Release 1.1, with spare cells in both levels, and on it one
metal-only change of function, ECO 1, at the top's ring station. The
hand-off set is that of the block with ECO 1 made ("Ilex-L1D Hand-off
Manifest, Release 1.3", built by ``make handoff VARIANT=sp`` into
``build/sp/handoff``). It takes the place of Release 1.1 in the chip
floorplan. What changes for the chip is given below.

10.1 What stays the same
------------------------

The outline, the edge, layer, place and order of every pin, the M9 supply
straps, the M7 reservation, the external delays, the resets and the
partition port budgets are those of Release 1.1. The top's pins take their
places from a committed order file that holds Release 1.1's hand-off pin
order files, so the load-store and L2 neighbours keep Release 1.1's pin
order files and the block's abstract keeps its pins; the hand-off checks
that its pin order files equal that file. The scan chains keep their ports
and clocks; ECO 1 makes two top chains one flip-flop longer, chain 50
(``clk``, 562 flip-flops) and chain 59 (``ring_clk``, 88), and the scan
shift run of ``eco1_route_04`` shifts through every chain.

10.2 Register map
-----------------

ECO 1 changes two fields of the top station ("Ilex-L1D Interface
Specification", Section 4.1), as the table below shows. The partitions'
stations are unchanged.

===================  ==================  ===============================================
Register             Release 1.1 / 1.2   Release 1.3 with ECO 1
===================  ==================  ===============================================
``INFO`` [23:16]     8'h01               8'h02
``CONTROL`` [1]      reads 0             RW, reset 1 by the ring reset: log fill errors
===================  ==================  ===============================================

Software that writes ``CONTROL`` must now write bit 1 as well: a write of 1
turns the logging of fill errors off. A core reset alone keeps the bit.

10.3 Power and spare cells
--------------------------

The spare cells add about 2.1 uW to the block's power, their leakage at SS
with inputs tied (four partitions of 373 nW and the top's 606 nW), and
ECO 1's cells switch only with ring writes and fill errors; the block's
power with ECO 1 is 187.0 mW in the workload at TT (``eco1_route_04``),
of which the top's analysis gives 40.0 mW to each partition. The base's partition draws 39.2 mW in its own run
(``pair_sp_route_02``), the release's figure, and the top's analysis gives
each partition 40.0 mW. The drops stay within their shares, as given in
"Ilex-L1D Release Notes", Section 2.4.

Each level keeps spare clusters for later metal-only changes, as the table
below shows ("Ilex-L1D Specification", Section 14.10). ECO 1 took 24 of
the top's spare cells from four clusters by the ring station and the error
log, so the top keeps 22 clusters untouched, five of them by the station
and the log, and the partitions keep all of theirs.

==========  ========  =====  ======================  ====================================
Level       Clusters  Cells  Flip-flops (clock)      Dense by
==========  ========  =====  ======================  ====================================
Partition   16        224    4 ring_clk, 28 clk      ring pins, east-edge port buffers
Top         26        364    4 ring_clk, 48 clk      ring station, error log, fill logic,
                                                     south and north port buffers
==========  ========  =====  ======================  ====================================

10.4 The ECO procedure
----------------------

A metal-only ECO of this base is made on its routed top database by a
script (``flow/ilex_l1d-eco1/eco.tcl`` for ECO 1) and signed off as a
configuration of its own (``signoff/ilex_l1d-eco1.toml``). The script finds
the nets at the ports of the top registers and the ring station, which the
base's synthesis keeps whole, takes the nearest free spares by query,
moves their pins from the tie nets to the new nets, and splices any new
scan flip-flop into the nearest chain on its own clock leaf. The RTL and
testbench changes are patches in ``eco/``, which make applies to a copy.
Sign-off's frozen check then shows the base's cells in their places, and
the base's clock tree, pins, pin order, outline and ports unchanged, with
no cell added, removed or moved. Routing the touched nets alone did not
close on this base (``eco1_route_01``), so the ECO's script hands the
design to the flow's routing stages, which route every signal net again
in metal: an ECO of this base changes every metal and via mask from M1's
vias to M7, but no base layer and not the supply mesh on M8 and M9.

11. Release 1.4: ECO 2
======================

Release 1.4 is Release 1.3's base partition and top with ECO 1 and a
second metal-only change, ECO 2, made on them. ECO 2 changes the reset of
the top's error crossing, from spare cells and with no flip-flop added,
and corrects an erratum of the error log in Releases 1.1 to 1.3 (Section
11.4). What changes for the chip is given below.

11.1 What stays the same
------------------------

The ports, the outline, the edge, layer, place and order of every pin, the
M9 supply straps, the M7 reservation, the external delays, the partition
port budgets and the partition itself are those of Release 1.3 (Section
10.1). The hand-off set holds the same views, built from the top with ECO 2
made by ``make handoff VARIANT=sp`` and listed in "Ilex-L1D Hand-off
Manifest, Release 1.4"; its three pin order files and the block LEF are
byte-identical to those of Releases 1.1 and 1.3, and its flat netlist is
proved equal to the RTL with both ECOs' patches (``handoff_sp_02``). ECO 2
adds no flip-flop, so every scan chain keeps its Release 1.3 length
(``eco2_route_02``).

The timing, power and drop at the block's edges are Release 1.3's within
rounding, as the table below shows (``eco2_route_02`` against
``eco1_route_04``).

============================================  ========================  ===========================
Figure                                        Release 1.3 (ECO 1)       Release 1.4 (ECO 2)
============================================  ========================  ===========================
Setup at SS / TT / FF                         +67 / +200 / +265 ps      +67 / +202 / +266 ps
Hold at SS / TT / FF                          +30 / +20 / +12 ps        +30 / +20 / +12 ps
Flat timing at SS, setup / hold               +37.6 / +32.2 ps          +37.6 / +32.2 ps
Flat timing at FF, setup / hold               +258.4 / +10.0 ps         +258.4 / +10.0 ps
Least min budget margin of a bus copy (FF)    +31.3 ps                  +31.3 ps
Power in the workload at TT                   187.0 mW                  187.0 mW
Static IR drop, top (2%), VDD / VSS           1.00% / 0.96%             1.00% / 0.96%
Spare gates of the top taken                  21 gates, 3 flip-flops    29 gates (9 more, 1 freed),
                                                                        3 flip-flops
============================================  ========================  ===========================

ECO 2 took nine gates from the top's spare clusters by the error log and
the station and freed one of ECO 1's, so 231 of the top's spare gates stay
free (239 before ECO 2), and the partitions keep all of theirs.

11.2 Register map
-----------------

ECO 2 changes one field of the top station ("Ilex-L1D Interface
Specification", Section 4.1), by which software can tell the releases
apart, as the table below shows. The partitions' stations are unchanged.

===================  ==================  =====================  =====================
Register             Release 1.1 / 1.2   Release 1.3 (ECO 1)    Release 1.4 (ECO 2)
===================  ==================  =====================  =====================
``INFO`` [23:16]     8'h01               8'h02                  8'h03
``CONTROL`` [1]      reads 0             RW, log fill errors    As in Release 1.3
===================  ==================  =====================  =====================

11.3 Resets
-----------

In Release 1.4 the whole error crossing of the top follows the ring reset
("Ilex-L1D Specification", Section 12.2). For the chip this changes the
points below. The other rules of Section 5.2 stand.

* A ring reset alone must be held for at least four ring cycles (40 ns),
  as at power-up. A shorter pulse can leave the two halves of the crossing
  out of step, and a batch of errors can then be logged twice or lost.
* A core reset alone no longer disturbs the error log. A batch of errors
  already sent is logged once. Errors still being gathered in the core
  domain are lost, as in every release.
* A ring reset clears the log, and no error logged before it appears again
  after it. Errors that the core detects during the ring reset are logged
  after it.

11.4 Erratum of Releases 1.1 to 1.3
-----------------------------------

In Releases 1.1, 1.2 and 1.3 a reset of one domain alone, or of both at
their minimum widths, can log a batch of errors in the top station twice
("Ilex-L1D Release Notes", Section 5).
After a ring reset alone, the last batch logged before it can be logged
again a few ring cycles after the release. After a core reset alone
shorter than four ring cycles, or both resets at their minimum widths, a
batch sent just after the release can be logged twice, and while stale
fills keep coming a later batch can be logged up to three times or be
lost. The chip's reset controller and software avoid both cases with the
steps below.

#. Hold the core reset asserted for at least four ring cycles (40 ns)
   every time it is asserted, alone or with the ring reset. That is at
   least 35 core cycles at 850 MHz and 38 at 950 MHz. At power-up both
   resets are held together for at least that long.
#. After a ring reset alone, have the ring master write 3 to the top
   station's ``STATUS`` (hop 0, register 2), clearing both bits, no earlier
   than eight ring cycles after the ring reset is released. If a core reset ends within
   that time, count the eight cycles from its release instead. Read the
   top station's log only after that write has returned done.

Step 1 removes the second case. The core reset returns the send toggle to
0 at the third core edge after the pin falls, and the ring side has taken
and acknowledged that value within three ring cycles more, 34 ns after the
pin falls at most. A core reset of 40 ns keeps the core half in reset until
then, so it starts again with both toggles at 0 and takes no stale
acknowledge as that of a new batch. With both resets held together for
40 ns, both halves are in reset at the same time and start in step.

Step 2 deals with the first case, which no reset width avoids, because
the core half keeps its toggle through a ring reset alone. The repeated
batch is logged at most five ring cycles after the release (two for the
reset synchronizer, two for the toggle synchronizer, one for the
acknowledge), so a write taken eight ring cycles after the release comes
after it and clears ``STATUS`` and ``ERR_COUNT`` of it. ``ERR_INFO`` keeps
the fields of the repeated batch until the next error, which is harmless,
since its contents count only while ``STATUS`` is set. A ring reset
asserted together with the core reset under step 1 needs no write, since
both halves are then reset at the same time.

Step 1 costs about 35 core cycles at each core reset, beside the 71 cycles
or more that the block already takes before ``ready`` rises, and loses
nothing from the log. Step 2 loses the errors logged between the ring
reset and the write, about twelve ring cycles with the shortest ring
reset, from ``STATUS`` and ``ERR_COUNT``. A ring reset clears the log in
every release, so software reads the log before it in any case. Resetting
the core with every ring reset, as in step 1, would also avoid the first
case, but it costs the cache's contents, which is why the write is used
instead.

12. Status
==========

Both levels end their whole sign-off runs with SIGNOFF PASS (partition
``pair_route_11``, top ``top_route_18``), and flat timing across both
levels closes at SS and FF with every partition bus copy within its max
and its min budget, as shown in the table below.

============================================  ===================  ===============================
Check                                         Result               Run
============================================  ===================  ===============================
Sign-off, partition                           SIGNOFF PASS         ``pair_route_11``
Sign-off, top                                 SIGNOFF PASS         ``top_route_18``
Setup at SS, top                              +0.076 ns            ``top_route_18``
Hold at SS and FF, top                        +0.033 / +0.014 ns   ``top_route_18``
Flat setup and hold, SS                       +0.062 / +0.029 ns   ``top_route_18``
Flat setup and hold, FF                       +0.277 / +0.007 ns   ``top_route_18``
Port budgets, max and min side                184 of 184 copies    ``top_route_18``
Router violations                             0 at both levels     ``top_route_18``,
                                                                   ``pair_route_11``
DRC, flow's deck over every window            No rule beyond a     ``top_drc_02``
                                              stock block's
Flat netlist against the RTL, ``scan_en`` 0   Equivalent           ``top_route_18``,
                                                                   ``pair_route_11``
============================================  ===================  ===============================

The 950 MHz grade ends both whole sign-off runs with SIGNOFF PASS as well
(partition ``pair950_route_06``, 27 checks; top ``top950_route_11``, 28
checks, with the levels check on the grade's partition). Its top has setup
+0.034 ns and hold +0.040 / +0.013 ns at SS and FF, flat timing +0.039 /
+0.032 ns at SS and +0.180 / +0.014 ns at FF, and all 184 bus copies
within their grade budgets, with at least 22.1 ps of min budget margin.

Release 1.3 ends every whole sign-off run with SIGNOFF PASS as well
(partition ``pair_sp_route_02``, 27 checks; base top ``top_sp_route_04``,
28 checks; ECO 1 ``eco1_route_04``, 29 checks, the frozen check among
them), and its release runs pass. Its block with ECO 1 has setup +0.067 ns
and hold +0.030 / +0.012 ns at SS and FF, flat timing +0.038 / +0.032 ns
at SS and +0.258 / +0.010 ns at FF, and all 184 bus copies within their
budgets, with at least 31.3 ps of min budget margin.

Release 1.4 ends ECO 2's whole sign-off run with SIGNOFF PASS
(``eco2_route_02``, 29 checks, the frozen check among them) beside the
base partition's (27 checks), and its release runs pass. Its block has
setup +0.067 ns and hold +0.030 / +0.012 ns at SS and FF, flat timing
+0.038 / +0.032 ns at SS and +0.258 / +0.010 ns at FF, and all 184 bus
copies within their budgets, with at least 31.3 ps of min budget margin.
The flat netlist of Release 1.4, and that of Release 1.3 by the same fix,
is proved equal to its RTL (``handoff_sp_02``), which closes the one item
that Release 1.3 had left open ("Ilex-L1D Release Notes", Section 2.5).
These limitations are known:

* In Release 1.1 the least min budget margin is 4.4 ps (``fill_set`` into
  ``u_pair1`` at FF), and the outputs' min budgets are held by the top's
  hold paths without a target of their own in the flow (least margin
  6.8 ps). The grade holds both in its flow. The chip sees no effect of
  this; it matters only to a later change of either level.
* Three partition mutants survive with no test (release notes,
  Section 4.5).
