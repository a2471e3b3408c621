=====================================================================
handoff_sp_02: hand-off of Release 1.4, flat equivalence decided
=====================================================================

``handoff_sp_01`` left the equivalence of Release 1.3's flat block netlist
against the patched RTL undecided (exit 2 after 2,816 s, no relation found
between the registers). This record gives the cause, the fix and the
hand-off sets of Release 1.4 and, once more, of Release 1.3, both built at
commit 16dac63 from the layouts of the clean ``make signoff VARIANT=sp``
there (``eco2_route_02``).

1. Cause
========

The job is the one that proved Release 1.1's flat netlist in 272 s: the
flat netlist against the RTL's synthesis with the memories as boxes,
``scan_en`` at 0, both resets held for four cycles and registers without a
reset free after it. Set side by side, the two jobs differ only in the
netlists' register names. In Release 1.1 every flip-flop of the flat
netlist bears the name that synthesis gave its register, and the
equivalence tool pairs registers by name first. In Release 1.3, ECO 1 had
built ``CONTROL`` [1]'s register and its two-stage synchronizer from
spare flip-flops, which keep their spare names in the layout
(``spare_c00_dff0``, ``spare_c03_dff0``, ``spare_c03_dff1``), so the
RTL's ``error_log_q`` and ``u_error_sync`` stages had no partner by name.
Paired by behaviour, they looked like copies of ``control_q`` and its
synchronizer, which are written by the same ``CONTROL`` write, reset to
1 by the same reset and synchronized the same way, and the tool found no
relation that held. Apart from these three, the flat netlist's registers
bear their synthesized names, as in Release 1.1, so neither the
spare-cell synthesis nor the kept modules stand in the way; leaving the
unused spare cells out did not decide the proof either (handoff_sp_01).

The earlier trial that renamed the three flops gave them the RTL's names;
the name that decides is the synthesized one, suffix included. With a
plain flip-flop's suffix on the synchronizer stages a trial on the top
alone stayed undecided.

2. Fix
======

The hand-off target renames the three flops in the compared copy of the
flat netlist only (``scripts/rename_registers.py``, which refuses a name
that is ambiguous or already taken), from a list of the variant in the
make include of the hand-off. The delivered netlist is not changed. After
every pass the same job runs on a copy of the flat netlist with one buffer
made an inverter in front of a register that drives an output
(``scripts/invert_buffer.py``), and that run must fail. ECO 2 takes no
flip-flop, so the list is the same for both releases.

3. Runs
=======

``make handoff VARIANT=sp`` (Release 1.4, 307 s) and ``make handoff
VARIANT=sp HANDOFF_ECO=eco1`` (Release 1.3, 303 s, with its manifest
written into the build folder):

::

  Release 1.4
  PIN ORDER PASS: 941 signal pins (482 south, 371 north, 88 west) match the LEF
  PIN ORDER EQUAL 941 pins
  pin order case swapped: fails as expected
  RENAMED spare_c00_dff0 (SDFHx1_ASAP7_75t_R) to u_top_registers.error_log_q$_SDFFE_PP1P_
  RENAMED spare_c03_dff0 (SDFHx1_ASAP7_75t_R) to u_top_registers.u_error_sync.stage1_q$_SDFF_PP1_
  RENAMED spare_c03_dff1 (SDFHx1_ASAP7_75t_R) to u_top_registers.u_error_sync.stage2_q$_SDFF_PP1_
  Verdict: EQUIVALENT (exit 0)
  EQUIV PASS: flat netlist against the RTL, scan_en at 0, exit 0, 233 s
  Verdict: NOT-EQUIVALENT (exit 1)
  EQUIV FAIL: flat netlist with one inverted buffer, scan_en at 0, exit 1, 13 s
  equivalence case inverted buffer: fails as expected
  MANIFEST 39 files  doc/handoff_manifest-sp-eco2.rst
  HANDOFF 307 s, equivalence PASS

  Release 1.3
  EQUIV PASS: flat netlist against the RTL, scan_en at 0, exit 0, 218 s
  EQUIV FAIL: flat netlist with one inverted buffer, scan_en at 0, exit 1, 11 s
  HANDOFF 303 s, equivalence PASS

Release 1.4's RTL is ECO 1's and ECO 2's patches applied in that order.
During the work on the fix, at commit cdfbac9, Release 1.4's flat netlist
compared against ECO 1's RTL alone ended NOT-EQUIVALENT at
``ring_out_frame[16]``, the bit of ``INFO`` that ECO 2 changes; that trial
was not repeated here.

4. The sets
===========

Release 1.4's set (``doc/handoff_manifest-sp-eco2.rst``) has 39 files. Its
three pin order files and the block LEF have the same checksums as those
of Release 1.1's and Release 1.3's sets, and its partition views are
Release 1.3's.

Release 1.3's set built again has the same 39 files as the one listed in
its manifest (``doc/handoff_manifest-sp.rst``, written at 8c65a54), and
36 of them have the same checksum, the flat netlist
(``082fc4604b13...``) among them. The three others are the equivalence
verdict and report, now PASS, and the GDS, whose time stamps differ; its
hash without them equals that of Release 1.3's layout built at its own
commit (``release_rebuild_03``). Release 1.3's manifest is left as
released; the open row of the sign-off pending list is closed.
