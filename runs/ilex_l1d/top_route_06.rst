======================================================
top_route_06: twelve chains a partition, scan fixes
======================================================

The partition went to twelve scan chains, so the top's scan bus grew to 60
bits and its own chains moved to bits 59:48. This run rebuilt the top from
synthesis on that RTL and on the partition's new routed views (1,117 pins),
with two fixes from a partial sign-off of top_route_05:

::

  fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[32], scan_out[33], ...
  fail setup/shift/SS: -4.3933 ns (at least 0), rst_n to u_core_reset_sync.stage1_q$_DFF_P_/D

The last flip-flop of each of the top's chains also drives logic, so the
stitch now puts a buffer beside each scan output pin. In shift mode the
reset synchronizers are chain stages and both reset pins stay inactive, so
the shift constraints hold them at 1 by case analysis. The one-period bound
on the reset inputs then applies in functional mode only, where their input
budget is 420 ps.

1. Results
==========

::

  FLW-0973  48 partition chain ends retimed at the top, 4 of them on ring_clk
  CTS-0901  Latency 149.3 - 443.2 ps, skew 293.9 ps, largest slew at a register 37.9 ps
  PORTS slow  clk  registers 1319  min 412.7  max 430.8  skew 18.1  off mean 11.0
  GRT       Total 2234971 897653 40.16%   3 / 5 / 1270
  DRT-0199  Number of violations = 0.
  FLW-0943  11088 supply and 12483 signal shapes on M7 keep clear of 1554 reserved tracks
  STAGE 6_final  slow  setup ws  39.8 tns 0.0  hold ws 36.6
  STAGE 6_final  fast  setup ws 264.2 tns 0.0  hold ws 13.8

2. Flat timing
==============

With the partition's own netlist and SPEF under each copy, both levels close
at both corners. The worst flat hold is at the store port buffer, fed from
the load-store inputs with a minimum input delay of 0.

::

  FLAT slow setup  40.4 tns 0.0 hold 16.1 worst budget margin -429.7
  FLAT fast setup 278.9 tns 0.0 hold  8.6 worst budget margin  -40.2

Of the 184 partition port buses of the four copies, 70 exceed their budget
at the slow corner and 4 at the fast corner, all with positive flat slack.
The largest are the fill data and fill word inputs of the copies far from
the L2 interface (up to 780 ps against 350 ps) and the partition reset
(670 ps against 350 ps).
