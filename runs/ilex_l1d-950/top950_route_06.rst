=====================================================================
top950_route_06: closure on the re-derived budgets, evict_data over
=====================================================================

Both levels were built again on the budgets derived after the first
closure (commit e9c0126). The partition (pair950_route_04) met setup at SS
by 0.3 ps, on ``miss_take`` inputs, whose own share grew from 120.6 ps in
pair950_route_03 to 147.7 ps and took all 25 ps of the partition's margin.
The top (top950_route_06) closed flat timing but not the budgets:

::

  FINAL slow  setup +0.3 ps  tns 0.0 ps  hold +27.3 ps        (partition)
  FLAT slow setup 13.8 tns 0.0 hold 21.6 worst budget margin -34.1 min budget margin 34.9
  FLAT fast setup 194.4 tns 0.0 hold 14.0 worst budget margin 340.6 min budget margin 10.0

  u_pair3  evict_data  out  759.1  725.0  -34.1
  u_pair1  rsp_valid   out  824.1  820.0   -4.1

Cause. The top's share of ``evict_data`` out of ``u_pair3`` was 655 ps in
top950_route_05 and 759 ps here. The path runs from the partition pin
across the spine's east half to the write-back macro ``g_wb[1]``, through
the bank mux, and carries nine hold buffers (about 360 ps at SS) placed
after the mux at the macro's ``wdata_in`` pin, which the macro's late
clock needs for its shortest sources. The top's repair saw room for them:
it times the partition by its view, whose clock-to-output lies ahead of
the budget by the partition's own setup slack at the pin, and it had
nothing that held it to the max budget but its 60 ps repair margin. The
min side at FF fell to +10.0 ps on ``miss_tag`` outputs, since their
target had been lowered by 20 ps.

Fix (next runs). The partition now repairs 20 ps past zero. Its view
sessions also write each core port's setup slack against its max budget,
and the grade's top sets a max delay of the period less that slack on each
partition pin, so that its setup check at the pin is the budget itself;
``set_max_delay 1053`` through a pin was checked to give the same slack as
the pin's own setup check, and 1000 ps 53 ps less. With the budgets held,
the top's repair margin goes from 60 to 30 ps.
