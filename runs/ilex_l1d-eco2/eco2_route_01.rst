=====================================================================
eco2_route_01: first ECO 2 on ECO 1's routed top, touched nets alone
=====================================================================

ECO 2's edit (flow/ilex_l1d-eco2/eco.tcl) ran by ``make eco2-layout
VARIANT=sp`` at commit d4433c4 on the final database of ``eco1_route_04``
(the build of Release 1.3 from the clean clone at 4e54855, with ECO 1
remade at 4a97d25). It read the netlist first and confirmed what the
change needs:

::

  ECO_COUNT crossing_registers 42 batch_registers 40
  ECO_SPARES free_gates 239 taken_gates 21
  ECO_COUNT reset_terms_own 2 shared_selects 2
  ECO_SEND select u_top_registers._0720_ input u_top_registers._0152_ reads 0 with the batch empty
  ECO_SEND select u_top_registers._0719_ input u_top_registers._0151_ reads 1 with the batch empty
  ECO_SELECT batch hold polarity 1 pins 12
  ECO_SELECT batch load polarity 0 pins 5
  ECO_SELECT batch load polarity 1 pins 33
  ECO_RESET u_top_registers._1003_/B polarity 0
  ECO_RESET u_top_registers._0998_/B polarity 1
  ECO_FREED spare_c00_xor0
  ECO_SUMMARY spares 9 pins_moved 76 nets_touched 29 nets_unrouted 29 route touched

The 42 crossing registers of the plan are there, but synthesis did not
give each its own reset term. The core reset reaches 40 of them through
two shared selects, OR2 of the reset and the send term or its complement,
which the 40 batch registers also read through their repeater trees, and
the two acknowledge synchronizer stages through one gate each. The edit
therefore moves the reset pins of the two selects and of the two own terms
to the ring reset seen in ``clk`` (4 pins), which makes both selects the
crossing's own, and builds the batch's selects anew from spares: the send
term held in the ring reset (NAND2 and an inverter), and NOR2 of the core
reset and that term for each group of at most 12 loads, with an inverter
where a load read the select's own polarity. The send term's polarity was
found by constant propagation with the batch empty. Bit 16 of the read
data goes back to the station's own net, which makes INFO read 8'h03, and
ECO 1's XOR2 on it is freed (inputs on its cluster's low tie, output
open). Nine gates were taken (one NAND2, five NOR2, three inverters), each
only after its inputs were found on its own cluster's tie nets and its
output open, so none of ECO 1's 21 gates was taken again. No flip-flop is
needed.

Only the 29 touched nets lost their wire. The flow's global and detailed
route stages routed them among ECO 1's other wires: 24, 7, 3 and 0
violations in four passes of the detailed router, 5 s. ECO 1 had routed
its touched nets in the router's incremental session on the base and was
left with a thousand violations or more (eco1_route_01); here the flow's
own stages did it, on ECO 1's wiring, which they had made whole. Whether
that form would have closed ECO 1 on its base was not tried. Against ECO 1's routed top the
frozen check counts 50 nets with other wiring (the 29 and 21 neighbours)
and no cell added, removed, resized or moved.

Trial checks on this layout, before the testbench patch:

::

  PASS  frozen       9 of 9 items passed            (against the base)
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  crossings    8 of 8 items passed
  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  routing      6 of 6 items passed
  FLAT slow setup 37.6 tns 0.0 hold 32.2 worst budget margin 24.4 min budget margin 59.7
  FLAT fast setup 258.4 tns 0.0 hold 10.0 worst budget margin 389.3 min budget margin 31.3
  CHAINS PASS: 60 chains, longer: none

Placement, grid, size, macros, parasitics, corners, LVS, clocks, SDC,
constrained and exceptions passed in a second trial; power and IR failed
there, because the workload still ran ECO 1's testbench, which expects
version 8'h02. The trial's sign-off DRC and the levels and goals checks
were stopped unfinished to free the machine for the clean build. The same
edit, run at 4 threads in place of 8, gives the same DEF, and a GDS that
differs only in its time stamps, so the window DRC of ECO 2's die ran on
this GDS.
