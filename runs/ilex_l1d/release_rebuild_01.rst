=====================================================================
release_rebuild_01: the 850 MHz release rebuilt beside the grade
=====================================================================

The 950 MHz grade changed files that the release's flow also reads: the
make includes (grade suffixes), the partition's synthesis script (the SDC
by variable), the flat timing script (ideal clocks for a placement), the
top's post-tree hook (restitched chains, only where the grade sets
``ILEX_SCAN_LEAVES``), the top's min-budget hook (outputs, gaps and max
budgets, only where the grade sets them) and the partition's view script
(slacks behind a driver, only where the grade sets it). To show that none
of them changes the release's result, the release's flow was run from a
clean clone at commit aa5d899 with the same thread counts as ``make
signoff`` (partition 8, top 4), from synthesis to GDS, in 665 s, beside the
grade's ``make signoff``, and its files were compared with those of the
clean build at 35ccef1 (pair_route_11, top_route_18).

==============================================  ======================
File                                            Against 35ccef1
==============================================  ======================
Partition final DEF and netlist                 identical (SHA-256)
Partition slow Liberty view and LEF abstract    identical (SHA-256)
Top synthesized netlist                         identical (SHA-256)
Top final DEF and netlist                       identical (SHA-256)
Partition and top GDS                           same geometry (KLayout
                                                layout compare); the
                                                files differ only in
                                                their time stamps
==============================================  ======================

The release's sign-off runs were not repeated: their inputs are the same
files, so ``runs/signoff.csv`` and the release's pictures stand as
recorded.
