====================================================
top_route_07: buffered write-back macro clock pins
====================================================

This run repeated top_route_06 from the clock tree on, with each write-back
macro clock pin behind a BUFx4 of its own on the register leaf beside it,
after sign-off found the leaf's clock edge at 124 ps (top_signoff_01).

1. Results
==========

::

  FLW-0983  g_wb\[1\].u_wb_buffer.u_ram.u_macro/wclk on clknet_leaf_159_clk, beside ... (3.4 um)
  DRT-0199  Number of violations = 0.
  FLW-0943  11088 supply and 12807 signal shapes on M7 keep clear of 1554 reserved tracks
  STAGE 6_final  slow  setup ws  38.4 tns 0.0  hold ws 38.0
  STAGE 6_final  fast  setup ws 277.1 tns 0.0  hold ws 14.0
  FLAT slow setup  38.9 tns 0.0 hold 22.4 worst budget margin -455.5
  FLAT fast setup 291.3 tns 0.0 hold  5.9 worst budget margin  -47.1

The worst flat hold is on the store port buffer behind the load-store
inputs (+5.9 ps at the fast corner). At the slow corner 67 partition port
buses take more than their budget and 3 at the fast corner, all with
positive flat slack.
