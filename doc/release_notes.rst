==========================================
Ilex-L1D Release Notes
==========================================

Release 1.0 of Ilex-L1D is the hard block ``ilex_l1d``, the 32 KB
word-granularity banked sector L1 data cache of one vector server core. It
holds eight direct-mapped 4 KB banks in four placements of the bank-pair
partition ``ilex_bank_pair``, a spine of top logic with the crossbars, the
24-entry miss tracker and the write-back buffer, and 26 memory macros. It
is built in ASAP7 for 850 MHz (1.176 ns) at the SS corner, on a die of
298.244 x 186.570 um.

The release is commit 2faf8fa. Its layouts were built from a clean
checkout by ``make signoff`` at commit 82993d0 (partition ``pair_route_08``,
top ``top_route_15``), and its hand-off views by ``make handoff`` on those
layouts.

1. Contents
===========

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

2. Source of Each Figure
========================

The runs behind this release are given in the table below, with the commit
at which each was made. The records are in ``runs/``.

==================  ==============  =======  ==============================================
Run                 Level           Commit   Use in this release
==================  ==============  =======  ==============================================
``pair_route_08``   Partition       82993d0  Partition layout, views, whole sign-off run
``top_route_15``    Top             82993d0  Block layout, GDS, netlists, pins, flat timing,
                                             whole sign-off run
``top_route_14``    Top             94b4000  Full-die DRC run of the flow's own deck,
                                             stopped unfinished
==================  ==============  =======  ==============================================

3. Signed Off
=============

The checks that pass at release are given in the table below.

============================================  ==============================  ==================
Check                                         Result                          Run
============================================  ==============================  ==================
Whole sign-off run, partition                 SIGNOFF PASS, 27 checks         ``pair_route_08``
Release run (``--release``), partition        SIGNOFF PASS, 28 checks         ``pair_route_08``
Whole sign-off run, top                       SIGNOFF PASS, 28 checks         ``top_route_15``
Release run (``--release``), top              SIGNOFF PASS, 29 checks         ``top_route_15``
Setup at SS / TT / FF, partition              +0.043 / +0.081 / +0.096 ns     ``pair_route_08``
Hold at SS / TT / FF, partition               +0.013 / +0.015 / +0.014 ns     ``pair_route_08``
Setup at SS / TT / FF, top                    +0.010 / +0.175 / +0.250 ns     ``top_route_15``
Hold at SS / TT / FF, top                     +0.033 / +0.019 / +0.010 ns     ``top_route_15``
Flat timing, SS (setup / hold)                +0.005 / +0.029 ns              ``top_route_15``
Flat timing, FF (setup / hold)                +0.250 / +0.012 ns              ``top_route_15``
Static IR drop, partition (1%)                0.43% VDD, 0.64% VSS            ``pair_route_08``
Static IR drop, top (2%)                      1.00% VDD, 0.95% VSS            ``top_route_15``
DRC (sampled windows) and LVS                 Pass at both levels             ``pair_route_08``,
                                                                              ``top_route_15``
Router violations, global route overflow      0 at both levels                ``pair_route_08``,
                                                                              ``top_route_15``
M7 reservation                                1,554 tracks clear              ``top_route_15``
SLVT share                                    0.2% of 120,003 cells           ``top_route_15``
Flat block netlist against the RTL            Equivalent, ``scan_en`` at 0    ``top_route_15``
Scan shift, reset check, assertion cases      Pass                            ``make signoff``
Mutants, partition / top                      28 of 30 / 28 of 30             ``pair_route_08``,
                                                                              ``top_route_15``
Load hit latency                              5 cycles                        bench
Throughput, distinct banks                    300 per 100 cycles              bench
8-element gather                              4 cycles                        bench
============================================  ==============================  ==================

4. Open
=======

The items below stand open at release.

* Partition port budgets (``signoff/pending``, key ``flat_budgets``): 6 of
  156 bus copies take more than their budget at SS in the flat timing of
  ``top_route_15``, all miss-channel outputs (worst ``miss_word`` out of
  ``u_pair2``, 59 ps over), while flat timing closes at +5.3 ps. Three
  sets of budgets were tried (hand-set, derived from ``top_route_07``,
  derived from ``top_route_14``), and the two shares of these outputs
  leave only 5 to 35 ps between them.
* The flow's own DRC deck over the whole die (``make top-drc``) ran on the
  GDS of ``top_route_14`` for 2 h 55 min and was stopped unfinished at line
  186 of its 561 lines. Sign-off's
  deck, which reads 114 of the die's 570 windows, passes at both levels.
* Three partition mutants survive with no test, with the reasons given in
  the record of ``pair_route_08``.
* The repository keeps no tags, so the release is named by its commit.
