=====================================================================
top_sp_route_04: the base's top, signed off
=====================================================================

The top of Release 1.3's base was built on pair_sp_route_02 by the same
``make signoff VARIANT=sp`` at commit 4e54855. Its 941 pins stand at
Release 1.1's places, and its 26 spare clusters (364 cells, 46.63 um2,
605.5 nW at SS, 0.98% of the 37,314 design cells) are those of
top_sp_route_02. Its whole sign-off run passed, the levels check reading
the base's partition:

::

  FLAT slow setup 37.6 tns 0.0 hold 32.8 worst budget margin 35.1 min budget margin 60.0
  FLAT fast setup 258.2 tns 0.0 hold 9.9 worst budget margin 379.8 min budget margin 31.5
  VT share  top 3.4%  partition 0.2%  whole block 1.2% of 122266 cells (limit 35%) PASS
  SIGNOFF PASS ilex_l1d-sp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The hold buffers by class (``make top-hold``) are given in the table
below, with Release 1.1's top counted the same way (top_route_18).

======================  ==============  ===============
Class                   top_route_18    top_sp_route_04
======================  ==============  ===============
Partition input pins    26              277
Partition output paths  4               76
Die input ports         1,575           1,208
Scan shift paths        1,912           262
Memory pins             1,015           620
Register to register    121             1,232
Total                   4,653           3,675
Leakage at SS (nW)      11,237          9,587
======================  ==============  ===============

The chains taken clock leaf by clock leaf after the tree remove most of the
scan shift class, as in the 950 MHz grade. The min budgets held at the
partition pins and the view-to-flat gap add buffers at the partition pins
and between registers; the least min margin of a bus copy is +31.5 ps at
FF (4.4 ps in Release 1.1). The scan shift run, the four-state reset check
and the six assertion cases passed on this base.
