=====================================================================
top_sp_route_01 to 03: the base's top, spare regions and routing room
=====================================================================

Three tops of the spare-cell base were built on the partition of
pair_sp_route_01, each from placement to its final report and flat timing,
to place the spare regions and to try the ECO's routing on them.

1. Spare regions
================

The top's pins took Release 1.1's places from the committed order file:
all 941 pins of the release's hand-off order files stood at the same edge,
layer and position, and the flow's pin placer found none left to place.
The spare script placed its clusters before the first global placement.
In top_sp_route_01 the regions followed the release's averages, with the
error-log region 22 to 47 um north of the channel. Two regions found no
room: the floorplan blocks placement in the channels, so the west and
channel regions were dropped, and the grid covers the spine alone.

On top_sp_route_01 the ECO's script took its synchronizer stages from the
nearest clk cluster with two free flip-flops, 23 um from the loads of the
log event (x 136.8, y 98.2, just north of the channel). The log region was
moved there (x +1 to +31 um from the spine's west edge, y -4 to +26 um
from the channel's north edge, 10 um pitch), beside the two ring_clk
clusters by the ring station (x 127.2, y 107.4 on average):

===================  ===============  ===============  ===============
Figure               top_sp_route_01  top_sp_route_02  top_sp_route_03
===================  ===============  ===============  ===============
Spare clusters       24               26               26
Spare cells          336              364              364
Flat SS setup, hold  +51.6, +31.2 ps  +51.6, +34.0 ps  +51.6, +36.7 ps
Flat FF hold         +12.8 ps         +7.0 ps          +6.0 ps
Least max margin     +32.1 ps         +25.0 ps         +20.3 ps
Least min margin     +34.6 ps (FF)    +31.5 ps (FF)    +34.9 ps (FF)
Hold buffers, top    4,596            5,235            5,436
===================  ===============  ===============  ===============

2. Routing room over the spares
===============================

top_sp_route_03 added global-routing region adjustments of 0.5 on M2 to
M4 over each cluster and 1 um around it, to give the ECO's new nets room at
the spares' pins. The ECO's incremental routing on it still began with
1,038 violations (eco1_route_01), so the room was taken out again; the
base of the whole sign-off run has none. On top_sp_route_03 sign-off's
slack and electrical checks passed (36 of 36 and 13 of 13 items).

3. Not checked here
===================

The tops' sign-off runs other than slack and electrical were not made on
these trials; the base's whole run is top_sp_route_04.
