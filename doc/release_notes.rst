==========================================
Ilex-L1D Release Notes
==========================================

Ilex-L1D is the hard block ``ilex_l1d``, the 32 KB word-granularity banked
sector L1 data cache of one vector server core. It holds eight
direct-mapped 4 KB banks in four placements of the bank-pair partition
``ilex_bank_pair``, a spine of top logic with the crossbars, the 24-entry
miss tracker and the write-back buffer, and 26 memory macros, on a die of
298.244 x 186.570 um in ASAP7. Four releases stand side by side: Release
1.1 at 850 MHz (1.176 ns) at the SS corner; Release 1.2, the 950 MHz
(1.053 ns) speed grade of the same RTL, outline and pin edges; Release
1.3, a new 850 MHz base with spare cells in both levels and the same pin
order as Release 1.1, with one metal-only change of function, ECO 1, made
on it; and Release 1.4. Release 1.3 takes the place of Release 1.1 in the
chip floorplan.

Release 1.4 is Release 1.3's base partition and top with ECO 1 and a
second metal-only change, ECO 2, made on them. ECO 2 puts the whole error
crossing of the top on the ring reset, which corrects the erratum of
Section 5, and ``INFO`` [23:16] then reads 8'h03. The partition, the ports
and the pins are those of Release 1.3.

1. Release 1.4, ECO 2
=====================

Release 1.4 is commit 16dac63, whose design inputs are those of commit
cd00bea. It was built from a clean checkout by one ``make signoff
VARIANT=sp``, which makes the base partition (``pair_sp_route_02``), the
base top (``top_sp_route_04``), ECO 1 (``eco1_route_04``) and ECO 2
(``eco2_route_02``) with each one's whole sign-off run: at cd00bea in
10,034 s beside the window DRC of ECO 2's die, and again at 16dac63, whose
commits after cd00bea change no input of a layout, in 5,454 s with
the same recorded figures. The release runs of the partition and of ECO 2
and the hand-off views (``make handoff VARIANT=sp``) were made on the
layouts of the second build. Later commits change documents, run records
and the project's scripts that compare builds, and no input of a layout.

1.1 Changes from Release 1.3
----------------------------

The partition, the base top and ECO 1 are Release 1.3's, rebuilt from the
same inputs into the same DEFs and netlists (``release_rebuild_03``). ECO 2
changes the top's error crossing alone ("Ilex-L1D Specification", Sections
10.6 and 12.2; "Ilex-L1D Interface Specification", Section 4.1):

* The crossing's ``clk`` half (the batch sent, its send toggle and the
  acknowledge synchronizer) takes the ring reset as seen in ``clk``
  (``ring_rst_clk_n``) in place of the core reset, so the ring reset
  clears both halves and a core reset alone clears only the batch still
  being gathered. This corrects both errata of Section 5.
* ``INFO`` [23:16] reads 8'h03.
* A ring reset alone must last at least four ring cycles, as at power-up.

ECO 2 is made on ECO 1's routed top by a scripted stage
(``flow/ilex_l1d-eco2/eco.tcl``) from nine spare gates (one NAND2, five
NOR2, three inverters), with no flip-flop, and frees ECO 1's XOR2 on bit
16 of the read data. It moves 76 pins on 29 nets. Only those 29 nets were
routed again, by the flow's own routing stages among ECO 1's other wires
(24, 7, 3 and 0 violations in four passes of the detailed router). No
cell is added, removed, resized or moved, against the base's routed top
and against ECO 1's; 50 nets have other wiring than in ECO 1. Every scan
chain keeps its Release 1.3 length.

1.2 Contents
------------

The release consists of the hand-off views of the block with ECO 1 and
ECO 2 made, listed with checksums in "Ilex-L1D Hand-off Manifest, Release
1.4", and of the documents of Section 4.2, which cover every release. The
ECOs' RTL and testbench are the patches in ``eco/eco1/`` and
``eco/eco2/``, applied in that order to copies of the RTL and testbench of
the checkout.

1.3 Source of Each Figure
-------------------------

The runs behind this release are given in the table below. The records are
in ``runs/``.

======================  ==============  =======  ==============================================
Run                     Level           Commit   Use in this release
======================  ==============  =======  ==============================================
``pair_sp_route_02``    Partition       4e54855  Partition layout, views, whole sign-off run
                                                 (built again at cd00bea and 16dac63)
``eco2_route_02``       Top (ECO 2)     cd00bea  Block layout, GDS, netlists, pins, flat timing,
                                                 whole sign-off run (built again at 16dac63),
                                                 release run, frozen check against ECO 1
``eco2_route_01``       Top (ECO 2)     d4433c4  First edit, trial checks, same DEF at 4 and 8
                                                 threads
``top_drc_03``          Top (ECO 2)     16dac63  Flow's DRC deck over every window of the die
``handoff_sp_02``       Both            16dac63  Hand-off views, equivalence of the flat netlist
``release_rebuild_03``  Both            16dac63  Releases 1.1 to 1.3 rebuilt unchanged
``make eco2-erratum``   Bench           16dac63  Release 1.4's bench on Release 1.3's RTL
======================  ==============  =======  ==============================================

1.4 Signed Off
--------------

The checks that pass at release are given in the table below.

============================================  ==============================  ====================
Check                                         Result                          Run
============================================  ==============================  ====================
Whole sign-off run, partition                 SIGNOFF PASS, 27 checks         ``pair_sp_route_02``
Release run (``--release``), partition        SIGNOFF PASS, 28 checks         ``pair_sp_route_02``
Whole sign-off run, ECO 2                     SIGNOFF PASS, 29 checks         ``eco2_route_02``
Release run (``--release``), ECO 2            SIGNOFF PASS, 30 checks         ``eco2_route_02``
Frozen base, ECO 2 against the base's top     9 of 9 items; 0 cells added,    ``eco2_route_02``
                                              removed or moved
Frozen check against ECO 1's top              0 cells added, removed,         ``eco2_route_02``
                                              resized or moved; 50 nets
                                              with other wiring
Equivalence with both patches, ECO 2          Pass (equiv and rtl)            ``eco2_route_02``
Flat netlist against both patches             Equivalent, ``scan_en`` 0       ``handoff_sp_02``
Setup at SS / TT / FF, ECO 2                  +0.067 / +0.202 / +0.266 ns     ``eco2_route_02``
Hold at SS / TT / FF, ECO 2                   +0.030 / +0.020 / +0.012 ns     ``eco2_route_02``
Flat timing, SS (setup / hold), ECO 2         +0.038 / +0.032 ns              ``eco2_route_02``
Flat timing, FF (setup / hold), ECO 2         +0.258 / +0.010 ns              ``eco2_route_02``
Port budgets, max side, ECO 2                 184 of 184 bus copies, least    ``eco2_route_02``
                                              +24.4 ps
Port budgets, min side, ECO 2                 184 of 184 bus copies, least    ``eco2_route_02``
                                              +31.3 ps at FF, +59.7 ps at SS
Static IR drop, top (2%), ECO 2               1.00% VDD, 0.96% VSS            ``eco2_route_02``
DRC (sampled windows) and LVS                 Pass                            ``eco2_route_02``
DRC, flow's deck over every window            No rule beyond a stock          ``top_drc_03``
                                              block's
Router violations                             0                               ``eco2_route_02``
Scan shift through every chain                Pass; chain lengths equal       ``eco2_route_02``
                                              ECO 1's
Reset check, assertion cases                  Pass                            ``eco2_route_02``
Pin order against Release 1.1                 941 of 941 pins equal           ``handoff_sp_02``
Bench with both patches                       12 of 12 runs                   ``eco2_route_02``
Erratum cases on Release 1.3's RTL            Four crossing cases fail        ``make eco2-erratum``
============================================  ==============================  ====================

1.5 Known Limitations
---------------------

No sign-off check fails at release, and no item is open. The limitations
below are known.

* The bench's case of both resets falling together at their minimum
  widths passes on Release 1.3's RTL at the phases it tries, so that part
  of erratum 5.2 stands from the review of the crossing, not from a
  failing run (Section 5.2).
* The bench's cases of a ``STATUS`` write meeting an arrival pass on
  Release 1.3's RTL too, as they should: ECO 2 keeps the count's rule
  there (an arrival in the write's cycle keeps the count of its batch),
  so they guard against a change, not against the erratum.
* The flat netlist's equivalence proof depends on names: ECO 1's three
  flip-flops are spare cells, and the compared copy gives them the names
  that synthesis of the patched RTL gives their registers
  (``handoff_sp_02``). A copy of the netlist with one buffer turned into
  an inverter fails the same proof.
* ECO 2 routes its touched nets alone with the flow's own stages, and
  closed; whether the same form would have closed ECO 1 on its base, which
  routed every signal net again, was not tried.
* The simulator outside sign-off fails one unchanged backpressure case of
  the bench (22 of 24 reads) on Release 1.3's RTL and on Release 1.4's
  alike; sign-off's own bench passes it.

2. Release 1.3, Spare-Cell Base and ECO 1
=========================================

Release 1.3 is commit 8c65a54. Its base was built from a clean checkout by
one ``make signoff VARIANT=sp`` at commit 4e54855 (partition
``pair_sp_route_02``, base top ``top_sp_route_04``), in 7,803 s beside the
release runs of the base's levels. ECO 1 in that run
(``eco1_route_03``) failed sign-off's electrical check, because its edit
had tied spare inputs to three ring input port nets; after the fix of the
edit (commit 4a97d25) its stage ran again on the same base by ``make
signoff-eco1 VARIANT=sp`` (``eco1_route_04``, 3,117 s). The release runs,
with the commands of ``make release VARIANT=sp`` started side by side, and
the hand-off views (``make handoff VARIANT=sp``) were made on those
layouts. Later commits change documents, run records and the tools' notes,
and no input of a layout.

2.1 Changes from Release 1.1
----------------------------

The RTL of the base, its constraints, outline, floorplan, pins and pin
order and its port budgets are Release 1.1's. The base differs in these
points:

* Spare clusters in both levels, placed and fixed before the design's
  cells, 16 in the partition and 26 in the top, denser by the ring
  stations, the error log, the fill logic and the port buffers
  ("Ilex-L1D Specification", Section 14.10). The chains, the floorplan and
  scan check and every cell count take them apart.
* The top's pins stand where Release 1.1 put them, from a committed order
  file generated from Release 1.1's hand-off pin order files, so the
  neighbours' pin order files and the block's abstract stay the same.
* The top's synthesis keeps the top registers and the ring station whole,
  so that an ECO finds the nets at their ports by name, and the nets that
  a change at the station cuts are left out of repair.
* The 950 MHz grade's flow improvements: the top's chains taken clock leaf
  by clock leaf after the tree, the partitions' outputs held to their min
  budgets, the measured view-to-flat gap (30 ps) in the inputs' hold
  targets, and the max budgets held by the top's repair. The budgets are
  Release 1.1's table; no bus of the base's routed trials or of its final
  layout came outside them.
* The partition keeps its port buffers through repair.

ECO 1 then changes the top's ring station alone ("Ilex-L1D Interface
Specification", Sections 4.1 and 5): ``INFO`` [23:16] reads 8'h02, and
``CONTROL`` [1], new, enables the logging of fill errors. It is built from
24 spare cells of four clusters (3 flip-flops, 21 gates), with no cell
added, removed or moved. The register bit and the second synchronizer
stage join the top's ``ring_clk`` chain and a ``clk`` chain, so those two
chains are one flip-flop longer.

2.2 Contents
------------

The release consists of the hand-off views of the block with ECO 1 made,
listed with checksums in "Ilex-L1D Hand-off Manifest, Release 1.3", and of
the documents of Section 4.2, which cover every release. The ECO's RTL and
testbench are the patches in ``eco/eco1/`` on the RTL and testbench of the
checkout.

2.3 Source of Each Figure
-------------------------

The runs behind this release are given in the table below. The records are
in ``runs/``.

======================  ==============  =======  ==============================================
Run                     Level           Commit   Use in this release
======================  ==============  =======  ==============================================
``pair_sp_route_02``    Partition       4e54855  Partition layout, views, whole sign-off run
``top_sp_route_04``     Top (base)      4e54855  Base layout, flat timing, whole sign-off run
``eco1_route_04``       Top (ECO 1)     4a97d25  Block layout, GDS, netlists, pins, flat timing,
                                                 whole sign-off run
``eco1_route_03``       Top (ECO 1)     4e54855  First ECO on the base, electrical check failed
``eco1_route_01``       Top (ECO 1)     d6ecb33  Incremental routing of the touched nets, not
                                                 closed
``make handoff``        Both            8c65a54  Hand-off views, equivalence of the flat netlist
======================  ==============  =======  ==============================================

2.4 Signed Off
--------------

The checks that pass at release are given in the table below.

============================================  ==============================  ====================
Check                                         Result                          Run
============================================  ==============================  ====================
Whole sign-off run, partition                 SIGNOFF PASS, 27 checks         ``pair_sp_route_02``
Release run (``--release``), partition        SIGNOFF PASS, 28 checks         ``pair_sp_route_02``
Whole sign-off run, base top                  SIGNOFF PASS, 28 checks         ``top_sp_route_04``
Release run (``--release``), base top         SIGNOFF PASS, 29 checks         ``top_sp_route_04``
Whole sign-off run, ECO 1                     SIGNOFF PASS, 29 checks         ``eco1_route_04``
Release run (``--release``), ECO 1            SIGNOFF PASS, 30 checks         ``eco1_route_04``
Frozen base, ECO 1                            9 of 9 items; 0 cells added,    ``eco1_route_04``
                                              removed or moved
Equivalence with the patched RTL, ECO 1       Pass (equiv and rtl)            ``eco1_route_04``
Setup at SS / TT / FF, partition              +0.045 / +0.083 / +0.099 ns     ``pair_sp_route_02``
Hold at SS / TT / FF, partition               +0.021 / +0.021 / +0.013 ns     ``pair_sp_route_02``
Setup at SS / TT / FF, ECO 1                  +0.067 / +0.200 / +0.265 ns     ``eco1_route_04``
Hold at SS / TT / FF, ECO 1                   +0.030 / +0.020 / +0.012 ns     ``eco1_route_04``
Flat timing, SS (setup / hold), ECO 1         +0.038 / +0.032 ns              ``eco1_route_04``
Flat timing, FF (setup / hold), ECO 1         +0.258 / +0.010 ns              ``eco1_route_04``
Port budgets, max side, ECO 1                 184 of 184 bus copies, least    ``eco1_route_04``
                                              +24.5 ps
Port budgets, min side, ECO 1                 184 of 184 bus copies, least    ``eco1_route_04``
                                              +31.3 ps at FF, +59.8 ps at SS
Static IR drop, partition (1%)                0.43% VDD, 0.64% VSS            ``pair_sp_route_02``
Static IR drop, top (2%), ECO 1               1.00% VDD, 0.96% VSS            ``eco1_route_04``
DRC (sampled windows) and LVS                 Pass at both levels and ECO 1   all three runs
Router violations, global route overflow      0 at both levels and ECO 1      all three runs
M7 reservation, ECO 1                         1,554 tracks clear              ``eco1_route_04``
SLVT share, base                              1.2% of 122,266 cells           ``top_sp_route_04``
Pin order against Release 1.1                 941 of 941 pins equal           ``make handoff``
Scan shift, reset check, assertion cases      Pass; two ECO chains one        both stages
                                              flip-flop longer
Load hit latency, throughput, gather          5, 300 per 100, 4 cycles        bench
                                              (throughput on loads and
                                              full-word stores that hit)
============================================  ==============================  ====================

2.5 Known Limitations
---------------------

No sign-off check fails at release. One item of the project's own was
open at release and has since been decided, and the limitations below are
known.

* The hand-off's equivalence proof of the flat block netlist against the
  patched RTL was not decided: exit 2 after 2,816 s, no relation found
  between the registers, and again in two trials on copies of the netlist,
  with the ECO's three flip-flops given their registers' names, and with
  the unused spare cells also left out. The same job proved Release
  1.1's flat netlist in 272 s. Sign-off's own equiv and rtl checks prove
  the ECO's top netlist equal to the patched RTL and the base's partition
  to its RTL. The proof has since been decided on the same flat netlist
  (EQUIVALENT in 218 s), with ECO 1's three spare flip-flops given their
  registers' synthesized names in the compared copy; a hand-off set built
  again from the same layouts differs from the one listed only in the
  equivalence verdict and report and in the GDS's time stamps
  (``handoff_sp_02``).
* Routing ECO 1's touched nets alone, with the base's other wires in
  place, left 1,038 to 2,585 router violations in every form tried
  (``eco1_route_01``), so the ECO routes every signal net again in metal.
  Its base layers, clock tree and supply mesh are the base's, but every
  metal and via mask from M1's vias to M7 changes.
* ECO 1 takes 21 gates, more than the plan's estimate of about fifteen,
  because the version field, the write select and the read-back are built
  from NAND, NOR and inverter spares and the address decode takes five.
* After a ring reset alone, the batch of errors that the core side sent
  last before it can be logged a second time: the core side's send toggle
  keeps its value while the ring side's acknowledge is reset. This holds
  in Releases 1.1 and 1.2 too and is not changed by ECO 1; the ECO's
  bench clears the log after its ring reset. Section 5 gives the erratum,
  which Release 1.4 corrects.
* No mutant of the three mutant draws on the patched RTL fell in ECO 1's
  new logic; the draws' mutants in the top registers were all caught.
* The spare regions follow the release's placement of the ring station,
  the error log and the fill logic, not the base's own.
* The flow's own DRC deck over every window of the die was not run on the
  base or on ECO 1; the sign-off deck passes on the windows it samples.
  It ran on Release 1.4's die, whose metal is ECO 1's but for the nets
  that ECO 2 touched (``top_drc_03``).

3. Release 1.2, 950 MHz Grade
=============================

Release 1.2 is commit dc6b9db. Its layouts were built from a clean
checkout by one ``make signoff GRADE=950`` at that commit (partition
``pair950_route_06``, top ``top950_route_11``), and its hand-off views by
``make handoff GRADE=950`` on those layouts at commit 24fc144. Later
commits change documents, run records, the hand-off manifest's title, a
comment of the grade's top configuration and CI, and no input of either
layout.

3.1 Changes from Release 1.1
----------------------------

The RTL, the testbench, the outline, the edge and layer of every pin and
the external delays are unchanged. The order of the pins along each edge
is the grade's own, so the chip's neighbours take the grade's pin order
files. The grade has its own constraints at 1.053 ns (crossings
bounded to one grade period), its own sign-off configurations, which
include the same locked limits, and its own port budgets, derived from a
routed trial of its top and once more after its first closure. Its flow
differs from the release's in these points:

* The top's own scan chains are taken clock leaf by clock leaf after the
  tree, with lockup latches where a chain moves to a later leaf. This
  removed 1,598 of the 1,889 scan shift hold buffers of the grade's first
  routed top.
* The top's flow holds the partitions' max budgets and their outputs' min
  budgets as well as their inputs' min budgets, and adds a measured 30 ps
  gap to the inputs' hold targets, so that every bus copy keeps at least
  15 ps of min budget margin in the flat report.
* The partition's repair aims 20 ps past zero and keeps its port buffers;
  the top's aims 30 ps past zero in place of 60 ps.

The top has 39,209 placed cells (36,922 in Release 1.1), 6,313 hold
buffers (4,653) and 17.7% SLVT cells (12.6%); the whole block has 10.1% SLVT
cells of 124,149. The block draws 195.5 mW with each partition at its own
run's 41.5 mW (184.2 mW in Release 1.1).

3.2 Contents
------------

The release consists of the hand-off views that ``make handoff GRADE=950``
builds, listed with checksums in "Ilex-L1D Hand-off Manifest, 950 MHz
Grade", and of the documents of Section 4.2, which cover every release.

3.3 Source of Each Figure
-------------------------

The runs behind this release are given in the table below, with the commit
at which each was made. The records are in ``runs/``.

======================  ==============  =======  ==============================================
Run                     Level           Commit   Use in this release
======================  ==============  =======  ==============================================
``pair950_route_06``    Partition       dc6b9db  Partition layout, views, whole sign-off run
``top950_route_11``     Top             dc6b9db  Block layout, GDS, netlists, pins, flat timing,
                                                 whole sign-off run
``top950_route_02``     Top             0e96001  Routed trial of the first budgets, hold buffers
                                                 by class
``top950_route_05``     Top             68ad316  First closure, from which the budgets were
                                                 derived once more
``make handoff``        Both            24fc144  Hand-off views, equivalence of the flat netlist
======================  ==============  =======  ==============================================

3.4 Signed Off
--------------

The checks that pass at release are given in the table below.

============================================  ==============================  ====================
Check                                         Result                          Run
============================================  ==============================  ====================
Whole sign-off run, partition                 SIGNOFF PASS, 27 checks         ``pair950_route_06``
Release run (``--release``), partition        SIGNOFF PASS, 28 checks         ``pair950_route_06``
Whole sign-off run, top                       SIGNOFF PASS, 28 checks         ``top950_route_11``
Release run (``--release``), top              SIGNOFF PASS, 29 checks         ``top950_route_11``
Core clock, both levels (goal)                1.053 ns                        both runs
Setup at SS / TT / FF, partition              +0.012 / +0.049 / +0.063 ns     ``pair950_route_06``
Hold at SS / TT / FF, partition               +0.019 / +0.020 / +0.013 ns     ``pair950_route_06``
Setup at SS / TT / FF, top                    +0.034 / +0.133 / +0.183 ns     ``top950_route_11``
Hold at SS / TT / FF, top                     +0.040 / +0.025 / +0.013 ns     ``top950_route_11``
Flat timing, SS (setup / hold)                +0.039 / +0.032 ns              ``top950_route_11``
Flat timing, FF (setup / hold)                +0.180 / +0.014 ns              ``top950_route_11``
Port budgets, max side                        184 of 184 bus copies, least    ``top950_route_11``
                                              +24.6 ps at SS
Port budgets, min side                        184 of 184 bus copies, least    ``top950_route_11``
                                              +42.4 ps at SS, +22.1 ps at FF
Static IR drop, partition (1%)                0.63% VDD, 0.69% VSS            ``pair950_route_06``
Static IR drop, top (2%)                      1.09% VDD, 1.11% VSS            ``top950_route_11``
DRC (sampled windows) and LVS                 Pass at both levels             both runs
Router violations, global route overflow      0 at both levels                both runs
M7 reservation                                1,554 tracks clear              ``top950_route_11``
SLVT share                                    10.1% of 124,149 cells          ``top950_route_11``
Flat netlist against the RTL, ``scan_en`` 0   Equivalent (210 s)              ``make handoff``
Scan shift, reset check, assertion cases      Pass                            ``make signoff``
Mutants, partition / top                      28 of 30 / 28 of 30             both runs
Load hit latency, throughput, gather          5, 300 per 100, 4 cycles        bench at 1.053 ns
                                              (throughput on loads and
                                              full-word stores that hit)
============================================  ==============================  ====================

3.5 Known Limitations
---------------------

No check fails at release. The limitations below are known.

* The view-to-flat gap of the min budgets is measured (30 ps on the
  inputs' targets, none on the outputs'), not derived from its causes.
* A min delay holds at both corners, so the FF hold targets also pad SS
  setup; the max budgets bound that cost, and ``top950_route_05`` gives it
  bus by bus.
* The grade's top holds 6,313 hold buffers, 16.1% of its cells.
* The pins keep their edges and layers but not their order along each
  edge, since the grade's top placed them again; Release 1.1's pin order
  files do not serve the grade.
* The flow's own DRC deck over every window of the die was not run on the
  grade's top.
* Three partition mutants survive with no test, as in Release 1.1.

4. Release 1.1, 850 MHz
=======================

The release is commit 35ccef1. Its layouts were built from a clean
checkout by one ``make signoff`` at that commit (partition
``pair_route_11``, top ``top_route_18``), and its hand-off views by ``make
handoff`` on those layouts at commit 0e11ce2, which changes only the run
names that the hand-off target writes. Later commits add the 950 MHz grade
and change files that the release's flow also reads, none of them in its
result: the release's flow rebuilt at commit aa5d899 gives the same
layouts and netlists (``release_rebuild_01``).

4.1 Changes from Release 1.0
----------------------------

Release 1.0 was commit a979167 (partition ``pair_route_09``, top
``top_route_16``). The RTL, the partition's layout, the outline, the pins
and the port budgets are unchanged. The top's layout is new, for two
causes:

* The top's power grid gives the mirrored write-back macro ``g_wb[1]`` a
  macro grid of its own, whose M5 straps mirror those of the unmirrored
  macro. The M4 spacing fault at its pins (24 markers of ``M4.S.2`` in
  Release 1.0) is gone.
* The top's flow sets, on each partition input pin, a min delay of the
  partition's own hold slack there, so that its hold repair brings every
  input to its min budget or later. Five input bus copies that arrived up
  to 22.5 ps before their min budget at FF in Release 1.0 now keep 7.0 to
  26.3 ps.

The top has 36,922 placed cells (38,721 in Release 1.0), 4,653 hold
buffers (6,001) and 12.6% SLVT cells (14.2%). The hand-off views are
rebuilt from the new layout, and the flat block netlist is now proved
equal to the RTL.

4.2 Contents
------------

The release consists of the hand-off views that ``make handoff`` builds,
listed with checksums in "Ilex-L1D Hand-off Manifest", and of the documents
in the table below.

===========================================  =========================================
Document                                     Use
===========================================  =========================================
"Ilex-L1D Specification"                     Function, pipeline, reset, floorplan
"Ilex-L1D Interface Specification"           Ports and the outcome of meeting requests
"Ilex-L1D Integration Notes"                 Placement, pins, supply, clocks, scan
"Ilex-L1D Hand-off Manifest"                 Every hand-off file with its source run
===========================================  =========================================

4.3 Source of Each Figure
-------------------------

The runs behind this release are given in the table below, with the commit
at which each was made. The records are in ``runs/``.

==================  ==============  =======  ==============================================
Run                 Level           Commit   Use in this release
==================  ==============  =======  ==============================================
``pair_route_11``   Partition       35ccef1  Partition layout, views, whole sign-off run
``top_route_18``    Top             35ccef1  Block layout, GDS, netlists, pins, flat timing,
                                             whole sign-off run
``top_drc_02``      Top             35ccef1  The flow's own DRC deck over every window of
                                             the die
``make handoff``    Both            0e11ce2  Hand-off views, equivalence of the flat netlist
==================  ==============  =======  ==============================================

``pair_route_11`` and ``top_route_18`` repeat the layouts of the clean
build at 94b0c1d (``pair_route_10``, ``top_route_17``), whose records give
the causes and the control run; no input of either flow changed between
the two commits, and the recorded figures are the same.

4.4 Signed Off
--------------

The checks that pass at release are given in the table below.

============================================  ==============================  ==================
Check                                         Result                          Run
============================================  ==============================  ==================
Whole sign-off run, partition                 SIGNOFF PASS, 27 checks         ``pair_route_11``
Release run (``--release``), partition        SIGNOFF PASS, 28 checks         ``pair_route_11``
Whole sign-off run, top                       SIGNOFF PASS, 28 checks         ``top_route_18``
Release run (``--release``), top              SIGNOFF PASS, 29 checks         ``top_route_18``
Setup at SS / TT / FF, partition              +0.043 / +0.081 / +0.096 ns     ``pair_route_11``
Hold at SS / TT / FF, partition               +0.013 / +0.015 / +0.014 ns     ``pair_route_11``
Setup at SS / TT / FF, top                    +0.076 / +0.214 / +0.275 ns     ``top_route_18``
Hold at SS / TT / FF, top                     +0.033 / +0.024 / +0.014 ns     ``top_route_18``
Flat timing, SS (setup / hold)                +0.062 / +0.029 ns              ``top_route_18``
Flat timing, FF (setup / hold)                +0.277 / +0.007 ns              ``top_route_18``
Port budgets, max and min side                184 of 184 bus copies within    ``top_route_18``
                                              both at SS and FF
Static IR drop, partition (1%)                0.43% VDD, 0.64% VSS            ``pair_route_11``
Static IR drop, top (2%)                      1.00% VDD, 0.95% VSS            ``top_route_18``
DRC (sampled windows) and LVS                 Pass at both levels             ``pair_route_11``,
                                                                              ``top_route_18``
DRC, flow's deck over every window            No rule beyond a stock block's  ``top_drc_02``
Router violations, global route overflow      0 at both levels                ``pair_route_11``,
                                                                              ``top_route_18``
M7 reservation                                1,554 tracks clear              ``top_route_18``
SLVT share                                    4.1% of 119,862 cells           ``top_route_18``
Flat netlist against the RTL, ``scan_en`` 0   Equivalent                      ``make handoff``
Scan shift, reset check, assertion cases      Pass                            ``make signoff``
Mutants, partition / top                      28 of 30 / 28 of 30             ``pair_route_11``,
                                                                              ``top_route_18``
Load hit latency                              5 cycles                        bench
Throughput, distinct banks                    300 per 100 cycles on loads     bench
                                              and full-word stores that hit
8-element gather                              4 cycles                        bench
============================================  ==============================  ==================

4.5 Known Limitations
---------------------

No check fails at release. The limitations below are known.

* The top's flow holds only the partitions' inputs to their min budgets;
  the outputs' min budgets are checked by the boundary report alone, and
  every output copy is within its budget by 6.8 ps at the least.
* The least min budget margin is 4.4 ps (``fill_set`` into ``u_pair1`` at
  FF). A later change of either level has little room there.
* Three partition mutants survive with no test, with the reasons given in
  the record of ``pair_route_08``.
* The window DRC judges rules whose reach exceeds its 2 um halo inside
  each window only (record ``top_drc_01``, Section 4).
* The repository keeps no tags, so the release is named by its commit.

5. Errata
=========

The errata of the released blocks are listed in the table below, with the
release that corrects each. The chip's workaround for the releases that
keep them is given in "Ilex-L1D Integration Notes", Section 11.4.

=======  ===================================================  ==================  ============
Section  Erratum                                              Releases            Corrected in
=======  ===================================================  ==================  ============
5.1      Batch of errors logged again after a ring reset      1.1, 1.2, 1.3       1.4 (ECO 2)
         alone
5.2      Batch of errors logged twice after a short core      1.1, 1.2, 1.3       1.4 (ECO 2)
         reset, alone or with the ring reset
=======  ===================================================  ==================  ============

Both errata lie in the top's error crossing, which sends each batch of
errors from the ``clk`` domain to the top station's registers with a
toggle, returned by the ring side as an acknowledgement ("Ilex-L1D
Specification", Section 12.2). In Releases 1.1 to 1.3 the crossing's
``clk`` half (send toggle, held fields, acknowledge synchronizer) takes the
core reset and its ring half (send-toggle synchronizer, acknowledge toggle)
the ring reset, so a reset of one half alone can leave the toggles out of
step with a batch on its way. The partitions' crossings show neither
erratum.

5.1 Batch Logged Again after a Ring Reset Alone
-----------------------------------------------

The failing sequence is a ring reset alone after an odd number of batches
has been sent since the ``clk`` half was last reset. The ring reset clears
the ring half and the log, while the ``clk`` half keeps its toggle at 1
and the fields of the last batch. A few ring cycles after the reset ends,
the ring half sees the toggle arrive and logs that batch, which it had
already logged before the reset.

Software then sees ``STATUS`` set with the flags of the last batch,
``ERR_INFO`` holding its first error and ``ERR_COUNT`` its count, although
no error has come since the reset. It cannot tell from the registers
whether a given ring reset will do this, since the number of batches sent
is not visible.

Release 1.4 corrects this. With ECO 2 the ring reset clears both halves of
the crossing, so no batch logged before a ring reset is logged again after
it.

5.2 Batch Logged Twice after a Short Core Reset
-----------------------------------------------

The failing sequence is a core reset alone, shorter than four ring cycles,
that comes while a send toggle is in the ring half's synchronizer, with an
error logged soon after the release. The ``clk`` half sends batch B just
before ring edge R0, at which the first synchronizer stage takes the
toggle. A core reset of four cycles returns the toggle to 0 before R1, so
the ring half acknowledges at R2 and again at R3. A stale fill logged just
after the release (stale fills are logged from the third core cycle after
it) makes batch F. F is sent after R2, while the acknowledge synchronizer,
just reset, still reads 0, and the ``clk`` half then takes the acknowledge
of R2 as that of F. The ring half logs F at R3 and again at R5.

Both resets falling together at their minimum widths, four cycles of each
clock, give the same sequence, because the ``clk`` half runs again about
8 ns after the pins fall and the ring half is reset only at the third ring
edge. This case stands in the erratum from the review of the crossing and
not from a failing run: the testbench's case of both resets at their
minimum widths passes on Release 1.3's RTL at the phases it tries, since
the second acknowledge there comes before the ring half's own reset, which
clears it.

The testbench of Release 1.4 shows the erratum on Release 1.3's RTL
(``make eco2-erratum``): the cases of a ring reset alone after an odd
number of batches, a ring reset swept across the crossing's phases,
back-to-back ring resets and a core reset alone swept across the ring's
synchronizer fail there and pass on Release 1.4's.

Software sees ``ERR_COUNT`` higher than the number of errors detected,
by the count of F. Stale fills after a core reset can come about once per
ring cycle, and while they do the two halves can stay out of step, so a
later batch can be logged up to three times or be lost and ``ERR_COUNT``
can be too high or too low. A core reset held for at least four ring
cycles does not give the sequence.

Release 1.4 corrects this. With ECO 2 the batch sent, its toggle and the
acknowledge synchronizer are reset by the ring reset alone, so a core reset
alone clears only the batch still being gathered. A batch already sent is
logged once and the crossing is not disturbed.
