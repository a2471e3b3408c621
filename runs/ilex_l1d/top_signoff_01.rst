==================================================
top_signoff_01: first sign-off runs of the top
==================================================

The top of top_route_06 was signed off in parts, with the partition's own
routed views and GDS (twelve chains) as its hardened block. A whole run could
not start before the partition's own whole run had ended, and one machine
takes one whole run at a time, so the timing, layout and logic checks ran
together, and the decks in a run of their own.

1. Results
==========

Setup and hold are met in both modes at every corner, and routing,
electrical limits, constraints and exceptions pass. The table gives the
worst slack of each mode and corner (ns).

=====  ======  =======  ======
Mode   Corner  Setup    Hold
=====  ======  =======  ======
func   SS      +0.046   +0.038
func   TT      +0.202   +0.024
func   FF      +0.270   +0.013
shift  SS      +0.288   +0.038
shift  TT      +0.565   +0.024
shift  FF      +0.713   +0.013
=====  ======  =======  ======

Two checks failed:

::

  FAIL  crossings    7 of 8 items passed, 101 s
        fail other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
  FAIL  clocks       14 of 16 items passed, 1579 s
        fail slew/func/TT: 123.82 ps (at most 60), g_wb[1].u_wb_buffer.beat_addr_q[2]$_SDFFE_PP0P_/CLK; 28 of 6313 pins over
  figures: synth_cells=26014 die_area_um2=55643 cell_area_um2=5610.7 wire_length_um=5.1613e+05
           setup_slack_ns=0.046199 hold_slack_ns=0.013263 timed_endpoints=32159 exceptions=9

2. Causes and fixes
===================

The shift mode now holds both resets inactive, so the configuration's
shift-mode entry for the reset pins matched nothing. The entry was removed.

The write-back macros' clock pins were hung straight on the leaf net of the
nearest register. Their 50 fF slowed that leaf, and the 28 registers on it
saw a clock edge of 124 ps at the typical corner. Each macro clock pin now
gets a buffer of its own on that leaf (top_route_07).

3. Second round
===============

The route of top_route_07 first broke extraction: the macro clock nets were
named from the escaped instance names, and the parasitics file did not
parse (STA-1670). The names now leave the escapes out, and the layout is
otherwise that of top_route_07. On it the reset crossings pass, and setup,
hold, slew, capacitance and fanout are met in both modes at every corner.
The decks ran on the layout of top_route_06, and LVS passed.

=====  ======  =======  ======
Mode   Corner  Setup    Hold
=====  ======  =======  ======
func   SS      +0.039   +0.038
func   TT      +0.210   +0.023
func   FF      +0.282   +0.013
shift  SS      +0.302   +0.038
shift  TT      +0.574   +0.023
shift  FF      +0.718   +0.013
=====  ======  =======  ======

::

  PASS  crossings    7 of 7 items passed, 160 s
  PASS  electrical   13 of 13 items passed, 513 s
  PASS  slack        36 of 36 items passed, 516 s
  PASS  lvs          7 of 7 items passed, 696 s

4. Not checked
==============

No whole run was made: the function checks (bench, coverage, mutants,
gatesim), equivalence, power, static drop, levels, goals and record were not
run on this layout. The partition's whole run had not passed, so the levels
check cannot pass yet.

The clock check then passed on the buffered macro clock pins:

::

  PASS  clocks       16 of 16 items passed, 1506 s
  figures: period_ns=1.176 setup_slack_ns=0.038954 hold_slack_ns=0.013439
