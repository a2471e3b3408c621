=====================================================================
release_rebuild_02: Releases 1.1 and 1.2 rebuilt beside the base
=====================================================================

The spare-cell base changed files that the releases' flows also read: the
make includes (builds by variant, constraint suffix apart, the top's
synthesis able to keep modules whole), the scan stitching of both levels
and the top's and partition's chains by clock leaf (spare cells skipped by
name), and the flow's environment (the list of kept port nets, which no
release script reads). To show that none of them changes a release's
result, both releases' flows were run from a clean clone at commit 8e0c766
with the thread counts of ``make signoff`` (partition 8, top 4), from
synthesis to GDS: Release 1.1 in 677 s and Release 1.2 (``GRADE=950``) in
858 s. Their files were compared with those of the clean builds of
Release 1.1 at 35ccef1 (pair_route_11, top_route_18) and Release 1.2 at
dc6b9db (pair950_route_06, top950_route_11).

==============================================  =============  =============
File                                            Release 1.1    Release 1.2
==============================================  =============  =============
Partition final DEF and netlist                 identical      identical
Partition slow Liberty view and LEF abstract    identical      identical
Top synthesized netlist                         identical      identical
Top final DEF and netlist                       identical      identical
==============================================  =============  =============

Identical means the same SHA-256. The GDS files were not compared this
time; they are streamed from these DEFs by the same flow step. Commits
after 8e0c766 change, among the files that the releases' flows read, only
scripts that count and check (the Vt mix, the hold-buffer classes, the
partition's clock report and the floorplan and scan check, which now count
spare cells apart and find none in a release), and make targets that the
releases do not run; the rebuild was not repeated at the last commit. The
releases' sign-off runs were not repeated: their inputs are the same files,
so ``runs/signoff.csv`` and the releases' pictures stand as recorded.
