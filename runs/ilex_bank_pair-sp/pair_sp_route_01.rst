=====================================================================
pair_sp_route_01: first partition with spare cells, port buffers lost
=====================================================================

The partition of the spare-cell base was built from synthesis to its views
with the release's netlist, constraints and floorplan (commit 1155a9d and
the files of 8e35289). The spare clusters were placed and fixed ahead of
the first global placement by the partition's spare script:

::

  [INFO FLW-1004] spare region ring: 2 clusters on ring_clk at 10.0 um
  [INFO FLW-1004] spare region ports: 4 clusters on clk at 20.0 um
  [INFO FLW-1004] spare region grid: 10 clusters on clk at 25.0 um
  SPARES 16 clusters, 224 cells (1.06% of the 21221 design cells), 28.69 um2, leakage 372.6 nW

A first try of the script placed two grid points over the data memories
into one channel, 1 um apart; a point that moves onto another cluster's
place is now left out. The floorplan and scan check passed on the placed
partition, with every design flip-flop on its chain and the spares off
them:

::

  CHECK PASS utilization: 53.5% (3336 um2 of cells over 6230 um2, ...), at most 60%
  CHECK PASS scan_chains: 5514 of 5514 scan flip-flops in chains {...}, at most 600 each
  CHECK PASS spare_cells: 224 spare cells with 32 flip-flops, 0 faults

The routed partition met timing in the flow (setup +11.2 ps and hold
+11.9 ps at SS, hold +14.2 ps at FF), and sign-off's slack check passed,
but its electrical check failed:

::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 5 ports meet logic with no buffer or pad between:
        fill_last[0], fill_set[0], fill_set[1], fill_set[2], fill_set[5]

Repair had removed the input buffers of five fill ports, as it once did in
the 950 MHz grade (pair950_route_05). The base keeps the port buffers
(``SKIP_BUFFER_REMOVAL = 1`` at placement and after the tree), as the grade
does. The next partition is that of the base's whole sign-off run.

The leakage is the Liberty figure at SS, the mean over input states, for
the spare cells as tied.
