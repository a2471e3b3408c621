=====================================================================
handoff_sp_01: hand-off of Release 1.3, equivalence undecided
=====================================================================

``make handoff VARIANT=sp`` at commit 8c65a54 built the 39 files of the
hand-off set from the block with ECO 1 made (eco1_route_04) and the base's
partition (pair_sp_route_02) in 2,938 s, beside the release runs. The pin
order files equal the committed order file, and the copy with two pins
swapped fails that check:

::

  PIN ORDER PASS: 941 signal pins (482 south, 371 north, 88 west) match the LEF
  PIN ORDER EQUAL 941 pins
  pin order case swapped: fails as expected

The three edge files and the block LEF are byte-identical to those of
Release 1.1's hand-off (top_route_18). The equivalence of the flat block
netlist against the patched RTL, with ``scan_en`` at 0, both resets held
and registers without a reset free after it (the job that proved Release
1.1's flat netlist in 272 s), was not decided:

::

  EQUIV OPEN: flat netlist against the RTL, scan_en at 0, exit 2, 2816 s
  Verdict: INCONCLUSIVE (exit 2): ... no relation between the registers was found

Two trials on copies of the job, outside the hand-off target, were not
decided either: with the ECO's three flip-flops renamed to the patched
RTL's registers (exit 2 after 1,259 s), and with the 1,056 unused spare
cells of both levels also taken out of the copy (exit 2 after 1,254 s).
Neither change entered the flow. Sign-off's own equiv and rtl checks prove
the ECO's top netlist equal to the patched RTL and the base's partition
to its RTL. The item stands in ``signoff/pending`` as
``handoff_equivalence_sp``.
