=====================================================================
release_rebuild_03: Releases 1.1 to 1.3 rebuilt beside Release 1.4
=====================================================================

ECO 2 changed files that the earlier releases' flows also read: the make
includes (ECO 2's targets, the hand-off's register names), the Makefile
(ECO 2's stage in ``make signoff VARIANT=sp``) and the pictures' scripts.
To show that none of them changes a release's result, each release's flow
was run twice from clean clones on one machine, at the release's own
commit and at commit 16dac63, with the thread counts of ``make signoff``
(partition 8, top 4), from synthesis to GDS and views, by the flow targets
alone (``pair-synth pair-place``, ``pair-full``, ``top-synth top-place
top-cts top-route top-finish``, and for Release 1.3 ``eco1-synth
eco1-layout eco1-finish``):

=================================  ===========  ========  ====================  ==========
Release                            Own commit   Own run   At 16dac63            Compared
=================================  ===========  ========  ====================  ==========
1.1, 850 MHz                       35ccef1      452 s     451 s                 15 files
1.2, 950 MHz (``GRADE=950``)       dc6b9db      455 s     522 s                 15 files
1.3, spare-cell base and ECO 1     99b4ae5      467 s     within the clean      22 files
(``VARIANT=sp``)                                          build of Release 1.4
=================================  ===========  ========  ====================  ==========

99b4ae5 is the last commit of Release 1.3; its layouts were made at
4e54855 (base) and 4a97d25 (ECO 1), and no later commit of that release
changed an input of a layout. Release 1.3's files at 16dac63 are those of
the clean ``make signoff VARIANT=sp`` that built Release 1.4
(``eco2_route_02``).

1. Result
=========

Every file compared is the same as at the release's own commit:

=============================================  =============  =============  ===================
File                                           Release 1.1    Release 1.2    Release 1.3
=============================================  =============  =============  ===================
Partition synthesized netlist                  identical      identical      identical
Partition final DEF and netlist                identical      identical      identical
Partition Liberty views (slow, typical, fast)  identical      identical      identical
and LEF abstract
Top synthesized netlist (Release 1.3 also      identical      identical      identical
its hierarchical copy)
Top final DEF and netlist                      identical      identical      identical
ECO 1's synthesized netlist, final DEF and                                   identical
netlist
GDS of the partition and the top (ECO 1's      same without   same without   same without
included)                                      time stamps    time stamps    time stamps
=============================================  =============  =============  ===================

Identical means the same SHA-256. A GDS carries the time of its writing in
its library and structure headers, so the GDS files differ as files; with
those dates set to zero (``scripts/gds_undated_hash.py``) every pair gives
the same hash. That script refuses a stream cut short (a copy of a top's
GDS cut at 100,000 bytes ended with an error, not a hash), and two
different layouts (Release 1.1's and Release 1.2's tops) give different
hashes. The first 12 hex digits of the DEFs and netlists:

::

  Release 1.1  partition DEF 17a273d484b2  netlist be24e1960c6f  slow Liberty 1f2a4ed67251
               top DEF       feb4f588a621  netlist b781710b2411  synthesized dc284b9c4c64
  Release 1.2  partition DEF fff42f1f67d8  netlist a1cacf78baf2  slow Liberty e304bf84142e
               top DEF       3711028b0539  netlist d16eae28b2c1  synthesized ff5c6cce1bc4
  Release 1.3  partition DEF f966165bd3fc  netlist e29bdc61e212  slow Liberty f126743e5deb
               base top DEF  f6a0e0e81976  netlist 01b3604c160f  synthesized 651df2468b8f
               ECO 1 DEF     b0d09d990e3e  netlist ad3fe0963828  synthesized 3e290306f783

The releases' sign-off runs were not repeated here: their inputs are the
same files, so ``runs/signoff.csv`` and the releases' pictures stand as
recorded. Release 1.3's whole sign-off runs of the partition, the base top
and ECO 1 did run again inside the clean ``make signoff VARIANT=sp`` at
16dac63, and passed with the recorded figures (``eco2_route_02``).
