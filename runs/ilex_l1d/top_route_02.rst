===============================================
top_route_02: a 62 um spine with the new RTL
===============================================

The RTL moved the miss tracker's write-back slot reservation ahead of the
lookup and added a skid register behind the write-back output. The netlist
grew to 26,043 cells. To ease the spine, this run widened it from 56 to
62 um, and the die followed the 1.6:1 outline.

1. Results
==========

Global routing left 91 edges over their adjusted capacity, against 1,668 at
56 um. Setup and hold were met at global route with estimated wires. The
repair at global route again put 13,548 buffers on 11,505 nets:

::

  [INFO RSZ-9972] Found 10583 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 13548 buffers in 11505 nets.
  GRT       Total 2558528 920018 35.96%   2 / 3 / 91
  final |  1050 | 11612 | 570 | ... | 27.268 | 0.0 | 0 |

The detailed route did not close: it left 335 violations, 75 of them shorts,
and extraction refused the layout (RCX-0577, 69 faults). The next run turned
the crosstalk buffering off, since no sign-off limit asks for it.
