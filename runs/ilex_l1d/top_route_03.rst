==================================================
top_route_03: crosstalk buffering off, 62 um spine
==================================================

This run repeated top_route_02 with the layout tool's crosstalk buffering
of nets into and over hardened blocks turned off. The partition views and
GDS came from a routed copy of the bank pair's clock tree database, made in
the top's own build folder with the partition's unchanged flow, because the
partition's own routed views did not exist yet.

1. Results
==========

The repair at global route now inserted 126 buffers, and the overflow fell
from 91 to 35 edges, each one track over the adjusted capacity.

::

  [INFO RSZ-0038] Inserted 126 buffers in 125 nets.
  GRT       Total 2558633 919308 35.93%   1 / 3 / 35
  final | 203 | 6895 | 827 | ... | 36.324 | 0.0 | 0 |
  [WARNING DRT-9910] 307 violations are left after 5 rounds; this layout does not close.

Most of the detailed router's violations lie on M4 at the west edge of the
write-back macro u_wb[0]. Its pins are 24 nm squares beside the ends of its
M4 supply rails, and with the spine 3 um wider the macro stood 24 nm off the
lattice of the vertical tracks that it had at 56 um. The access wires then
reached the rails (72 shorts). The next run went back to the 56 um spine.
