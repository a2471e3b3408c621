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

The release is commit a979167. Its layouts were built from a clean
checkout by one ``make signoff`` at that commit (partition
``pair_route_09``, top ``top_route_16``), and its hand-off views by ``make
handoff`` on those layouts. Later commits change documents, run records
and the window DRC script alone.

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
``pair_route_09``   Partition       a979167  Partition layout, views, whole sign-off run
``top_route_16``    Top             a979167  Block layout, GDS, netlists, pins, flat timing,
                                             whole sign-off run
``top_drc_01``      Top             a979167  The flow's own DRC deck over every window of
                                             the die
==================  ==============  =======  ==============================================

3. Signed Off
=============

The checks that pass at release are given in the table below.

============================================  ==============================  ==================
Check                                         Result                          Run
============================================  ==============================  ==================
Whole sign-off run, partition                 SIGNOFF PASS, 27 checks         ``pair_route_09``
Release run (``--release``), partition        SIGNOFF PASS, 28 checks         ``pair_route_09``
Whole sign-off run, top                       SIGNOFF PASS, 28 checks         ``top_route_16``
Release run (``--release``), top              SIGNOFF PASS, 29 checks         ``top_route_16``
Setup at SS / TT / FF, partition              +0.043 / +0.081 / +0.096 ns     ``pair_route_09``
Hold at SS / TT / FF, partition               +0.013 / +0.015 / +0.014 ns     ``pair_route_09``
Setup at SS / TT / FF, top                    +0.079 / +0.210 / +0.277 ns     ``top_route_16``
Hold at SS / TT / FF, top                     +0.037 / +0.024 / +0.012 ns     ``top_route_16``
Flat timing, SS (setup / hold)                +0.062 / +0.029 ns              ``top_route_16``
Flat timing, FF (setup / hold)                +0.263 / +0.012 ns              ``top_route_16``
Port budgets, max side                        156 of 156 bus copies within    ``top_route_16``
Static IR drop, partition (1%)                0.43% VDD, 0.64% VSS            ``pair_route_09``
Static IR drop, top (2%)                      1.00% VDD, 0.95% VSS            ``top_route_16``
DRC (sampled windows) and LVS                 Pass at both levels             ``pair_route_09``,
                                                                              ``top_route_16``
Router violations, global route overflow      0 at both levels                ``pair_route_09``,
                                                                              ``top_route_16``
M7 reservation                                1,554 tracks clear              ``top_route_16``
SLVT share                                    4.7% of 121,661 cells           ``top_route_16``
Scan shift, reset check, assertion cases      Pass                            ``make signoff``
Mutants, partition / top                      28 of 30 / 28 of 30             ``pair_route_09``,
                                                                              ``top_route_16``
Load hit latency                              5 cycles                        bench
Throughput, distinct banks                    300 per 100 cycles              bench
8-element gather                              4 cycles                        bench
============================================  ==============================  ==================

4. Open
=======

The items below stand open at release.

* Partition port budgets, min side (``signoff/pending``, key
  ``flat_min_budgets``): at FF, 5 of 156 input bus copies of
  ``top_route_16`` arrive earlier than their min budget, worst
  ``fill_word`` into ``u_pair1`` at 62.5 ps against 85 ps, while flat hold
  at those pins is +101 ps or more. The partition was closed against the
  min budgets, so its hold margin at these inputs is 22.5 ps smaller than
  it assumed; the chip sees no effect, since flat hold closes.
* DRC of the flow's own deck over every window of the die (record
  ``top_drc_01``): one rule beyond a stock block's, M4.S.2, with 24 markers
  along the east edge of the mirrored write-back macro ``g_wb[1]``, where
  the macro grid's V4 landing pad ends 32 nm from the router's wire into
  the macro's pin (rule 40 nm). Sign-off's sampled deck passes at both
  levels.
* The flat block netlist of ``top_route_16`` was not decided against the
  RTL with ``scan_en`` at 0 (``signoff/pending``, key
  ``handoff_equivalence``): the check ended with no answer after 472 s,
  and again after 2,771 s with both resets named. Sign-off's own
  equivalence check passes at both levels.
* Three partition mutants survive with no test, with the reasons given in
  the record of ``pair_route_08``.
* The repository keeps no tags, so the release is named by its commit.
