=====================================================================
eco1_route_04: ECO 1 on the base, signed off
=====================================================================

ECO 1's stage was run again on the base of top_sp_route_04 by ``make
signoff-eco1 VARIANT=sp`` at commit 4a97d25, in 3,117 s beside the base
top's release run: the patched RTL's synthesis, the edit, the flow's
routing and final stages, flat timing, the picture, the whole sign-off run
with ``--record``, the scan shift run with the chain comparison, the reset
check and the assertion cases. The edit now reads the ring inputs behind
their port cells (eco1_route_03) and took the same 24 spare cells:

::

  ECO_LOG gate at _28701_/B1
  ECO_SCAN spare_c00_dff0 before u_top_registers.u_station.out_frame_q\[40\]$_SDFFE_PP0P_ on clknet_leaf_5_ring_clk
  ECO_SCAN spare_c03_dff1 before u_top_registers.send_info_q\[19\]$_SDFFE_PP0P_ on clknet_leaf_204_clk
  ECO_SUMMARY spares 24 nets_touched 48 nets_cut 14 nets_unrouted 39130 route signal
  PASS  frozen       9 of 9 items passed
  PASS  electrical   13 of 13 items passed
  SIGNOFF PASS ilex_l1d-eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  CHAINS PASS: 60 chains, longer: scan_out[50] 561 to 562, scan_out[59] 87 to 88

Its figures are given in the table below, beside the base's.

================================  =====================  =====================
Figure                            top_sp_route_04        eco1_route_04
================================  =====================  =====================
Setup at SS / TT / FF             +67 / +200 / +265 ps   +67 / +200 / +265 ps
Hold at SS / TT / FF              +31 / +20 / +12 ps     +30 / +20 / +12 ps
Flat SS setup / hold              +37.6 / +32.8 ps       +37.6 / +32.2 ps
Flat FF setup / hold              +258.2 / +9.9 ps       +258.4 / +10.0 ps
Least max / min budget margin     +35.1 / +31.5 ps       +24.5 / +31.3 ps
IR drop VDD / VSS                 1.00% / 0.96%          1.00% / 0.96%
Clock slew at TT                  30.2 ps                34.7 ps
Cells added, removed, moved       (base)                 0, 0, 0 (resized 0)
Nets with other wiring            (base)                 18,252
================================  =====================  =====================

Equivalence of the ECO's netlist with the patched RTL's synthesis and with
the patched RTL passed (equiv, rtl), the new synchronizer is listed among
the crossings with its reason, and the patched testbench passed its 12 runs
on the RTL and 96 gate-level runs. The hand-off's equivalence of the flat
block netlist is in the hand-off record of the release notes.
