=================================================================
top_route_18: the top of the clean make signoff at 35ccef1
=================================================================

The build folder of top_route_17 was lost with the machine's cache, so
``make signoff`` was run once more from a clean checkout, at commit
35ccef1, to give the release runs, the window DRC run (record
top_drc_02) and the hand-off views a build of their own. No input of
either level's flow changed since 94b0c1d, and the flow runs on pinned
thread counts, so this run repeats top_route_17: the top's whole sign-off
run with ``--record`` left ``runs/signoff.csv`` unchanged, the layout
picture that ``make signoff`` draws is the same file, and every figure of
the record top_route_17 holds for this run. The partition came out as
pair_route_11, the same layout as pair_route_10.

1. Verdict
==========

The whole ``make signoff`` took 4,100 s (68 minutes), beside the window
DRC run and the hand-off build for its last 15 minutes. It ended with the
scan shift of both routed levels (12 and 60 chains), the four-state reset
check and the six assertion cases, all passing.

::

  PASS  gatesim      24 of 24 items passed, 1317 s
  PASS  drc          3 of 3 items passed, 2409 s
  PASS  mutants      4 of 4 items passed, 2442 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS ilex_l1d: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  EXIT 0 4100 s

2. Figures
==========

Setup slack +76 / +214 / +275 ps and hold slack +33 / +24 / +14 ps at
SS / TT / FF; port registers within 10.8 ps of their mean; clock slew
35.5 ps at TT; drop 1.00% VDD and 0.95% VSS with each partition drawing
39.3 mW; block power 184.2 mW; 36,922 placed cells at the top, of which
4,644 SLVT (12.6%; whole block 4.1% of 119,862 cells); no global-route
overflow and no router violation; mutants 28 of 30 and 20 of 20.

::

  FLAT slow setup 61.7 tns 0.0 hold 29.3 worst budget margin 69.5 min budget margin 6.8
  FLAT fast setup 277.0 tns 0.0 hold 7.2 worst budget margin 370.1 min budget margin 4.4

Every one of the 184 bus copies in the boundary report is within its max
and its min budget at SS and FF.

3. Hand-off
===========

``make handoff`` (commit 0e11ce2, on this build) wrote all 39 hand-off
files in 382 s, and the equivalence of the flat block netlist against the
RTL with ``scan_en`` at 0 ended EQUIVALENT (exit 0) after 272 s on 2
threads, with both resets held for four ticks and unreset registers free
after reset. The netlist of top_route_16 had stayed undecided under the
job without those two keys.

4. Release runs
===============

``make release`` then ran both levels with the release bars on this
build, in 3,236 s beside the window DRC run. Each compared its 20
recorded figures with ``runs/signoff.csv`` and passed:

::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ilex_bank_pair: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ilex_l1d: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  EXIT 0 3236 s
