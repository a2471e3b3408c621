=====================================================================
eco1_route_03: ECO 1 on the base, port nets taking logic
=====================================================================

``make signoff VARIANT=sp`` at commit 4e54855 (7,803 s, beside the release
runs of the partition and of the base's top) built ECO 1 on the routed top
of top_sp_route_04: 24 spare cells from four clusters (the register and 15
gates from clusters c00 and c01 by the ring station, one inverter and one
XOR2 from c02, the synchronizer's two stages and four gates from c03 by
the error log), 48 nets touched, every signal net routed again by the
flow's stages with no violation left. The log term was gated at the
event's AND-OR input (``ECO_LOG gate at _28701_/B1``), and the two scan
flip-flops went in front of ``u_top_registers.u_station.out_frame_q[40]``
on the ring clock leaf and ``u_top_registers.send_info_q[19]`` on a clk
leaf.

Its whole sign-off run passed 28 checks, frozen among them (no change of
the base layers, placement, clock tree, pins, pin order, outline, ports, M8
and M9; 0 cells added, removed, moved or resized; 18,035 nets with other
wiring), and failed one:

::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 3 ports meet logic with no buffer or pad between:
        ring_in_frame[1], ring_in_frame[34], ring_in_frame[35]

The edit took the address and write-data bits from the net behind a port
only where a single buffer (BUF*) followed the port. Behind these three
ports the base's flow had put an inverter pair or a hold buffer and a
buffer, so the edit tied spare inputs to the port nets themselves. It now
follows the chain of single buffers and inverters after each port to its
last net of the port's polarity (commit 4a97d25), and the ECO's stage
was run again as eco1_route_04.

Flat timing of this ECO was SS +37.6 / +32.6 ps and FF +260.6 / +9.7 ps,
with every bus copy within its budgets (least max +27.7 ps, least min
+32.5 ps at FF). The scan shift run passed through all 60 chains.
