=====================================================================
pair_sp_route_02: the base's partition, signed off
=====================================================================

The partition of Release 1.3 was built from a clean checkout by ``make
signoff VARIANT=sp`` at commit 4e54855, with the port buffers kept through
repair (pair_sp_route_01). Its spare clusters are those of
pair_sp_route_01 (16 clusters, 224 cells, 28.69 um2, 372.6 nW at SS, 1.05%
of the 21,238 design cells), and its whole sign-off run passed:

::

  FINAL slow  setup +25.0 ps  tns 0.0 ps  hold +17.6 ps
  FINAL fast  setup +103.0 ps  tns 0.0 ps  hold +13.3 ps
  VT fast cells 21238  RVT 20383  LVT 820  SLVT 35 (0.2%, limit 35%) PASS  spares 224 apart
  SIGNOFF PASS ilex_bank_pair-sp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The release run (``--release``) on the same layout and records passed with
28 checks. Its figures are given in the table below, with Release 1.1's
partition (pair_route_11) beside them.

==============================  ===================  ===================
Figure                          pair_route_11        pair_sp_route_02
==============================  ===================  ===================
Setup at SS / TT / FF           +43 / +81 / +96 ps   +45 / +83 / +99 ps
Hold at SS / TT / FF            +13 / +15 / +14 ps   +21 / +21 / +13 ps
IR drop VDD / VSS               0.43% / 0.64%        0.43% / 0.64%
Power (workload, TT)            39.2 mW              39.2 mW
Hold buffers                    1,592                1,877
Placed cells (sign-off count)   20,735               21,462
==============================  ===================  ===================

The sign-off command's placed-cell count includes the spare cells; the
project's own counts take them apart. Lock was not applicable in the
clean clone, which has no locked copy beside it; ``signoff lock`` passes in
the checkout.
